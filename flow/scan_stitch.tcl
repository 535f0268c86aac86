# scan chains by location
# SCAN_CHAINS pairs each clock with the bits of scan_in and scan_out that carry its chains, as in
# "core_clk {0 1 2 3}". A chain holds flops of one clock only, and no more than SCAN_MAX_FLOPS of them.
# SCAN_STRIPS is columns (the default), for ports on the south edge, or rows, for ports on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_flops $::env(SCAN_MAX_FLOPS)
set ::scan_strips [expr {[info exists ::env(SCAN_STRIPS)] ? $::env(SCAN_STRIPS) : "columns"}]
if {$::scan_strips ni {columns rows}} {
  error "SCAN_STRIPS is $::scan_strips, not columns or rows"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop's place across its strip, then along it
proc strip_centre {inst} {
  lassign [centre $inst] x y
  return [expr {$::scan_strips eq "rows" ? [list $y $x] : [list $x $y]}]
}

# order in a strip: along its first half and back along its second half, in 5 um bands, so that the chain
# starts and ends by the edge of its ports (up and down for columns, east and west for rows)
proc strip_order {flops} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[strip_centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap entry $side {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]
    }]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc net_of {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_net_[llength [$block getNets]]"]
    $iterm_or_bterm connect $net
  }
  return $net
}

# A port buffer beside the pin, as every switching port has. An input's buffer starts a new chain net, which
# is returned; an output's buffer takes the chain net given and replaces whatever drove the port.
proc port_buffer {port {chain_net ""}} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  if {$chain_net eq ""} {
    set chain_net [odb::dbNet_create $block ${name}_chain]
    [$buffer findITerm A] connect [net_of $port]
    [$buffer findITerm Y] connect $chain_net
  } else {
    if {[$port getNet] ne "NULL"} {
      $port disconnect
    }
    set port_net [odb::dbNet_create $block ${name}_port]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $chain_net
  }
  return $chain_net
}

# flops of each clock
set domain {}
foreach {clock bits} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] ne $clock} {
      error "[$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
    }
    dict set domain [$inst getName] $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    error "[$inst getName] belongs to no scan clock"
  }
}

# chains: one strip of the die each, west to east for columns and south to north for rows, in the order of
# their port bits
set record {}
foreach {clock bits} $::env(SCAN_CHAINS) {
  set flops {}
  dict for {name flop_clock} $domain {
    if {$flop_clock eq $clock} {
      lappend flops [$block findInst $name]
    }
  }
  set flops [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [strip_centre $inst] 0]}]]
  set count [llength $flops]
  set chains [llength $bits]
  if {$count > $chains * $max_flops} {
    error "$count flops of $clock do not fit $chains chains of $max_flops"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [strip_order [lmap entry [lrange $flops $first $last] {lindex $entry 0}]]

    # QN feeds the next SI, so the data inverts at every flop of the chain
    set source [port_buffer [$block findBTerm "scan_in\[$bit\]"]]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [net_of [$inst findITerm QN]]
      lappend record "$clock $bit [$inst getName]"
    }

    # the chain's last QN drives scan_out in place of the constant
    port_buffer [$block findBTerm "scan_out\[$bit\]"] $source
    puts "scan chain $clock scan_in\[$bit\] to scan_out\[$bit\]: [llength $order] flops"
  }
}

# constants and buffers left driving nothing, and nets left joining nothing
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      set swept 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $record \n]
close $file

# scan_en tree
# Sixteen loads at most on each buffer, grouped by place, level after level back to the port.
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq "NULL"} {
      error "[$inst getName]/SE is not connected"
    }
    lappend loads $pin
  }
}
set level 0
while {[llength $loads] > 16} {
  incr level
  set keyed [lmap pin $loads {
    lassign [centre [$pin getInst]] x y
    set row [expr {$y / (10 * $dbu)}]
    list $pin $row [expr {$row % 2 ? -$x : $x}]
  }]
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
  set groups [expr {([llength $ordered] + 15) / 16}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set pins [lrange $ordered [expr {$group * [llength $ordered] / $groups}] \
      [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
      -load_pins_on_diff_nets -location $location -buffer_name scan_en_l${level}_ -net_name scan_en_l${level}_]
    lappend next [[$block findInst [get_full_name $buffer]] findITerm A]
  }
  set loads $next
}
puts "scan_en tree: $level levels"

# supplies of the cells added here
global_connect
