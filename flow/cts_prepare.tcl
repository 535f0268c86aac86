# clock wires on M5
# The platform estimates clock wires at the resistance of the thin layers. The tree is routed on M5, so it is
# sized with that layer's resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts SRAMs and blocks on a tree of their own, which clocks them well ahead of the flops. The
# SRAM clock pins are taken off their net here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string equal -nocase [[$iterm getMTerm] getName] clk]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
