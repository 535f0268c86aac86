# scan flops
# ASAP7's scan flops (SDFH, SDFL) have only QN, as the plain flops that synthesis leaves (DFFHQN, DFFLQN) do, so
# each flop takes its twin of the same drive with the same data and clock. A flop without a twin stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin_name]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "[$inst getName]: $twin_name is not in the libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan flops: $swapped flops replaced by their scan twins"
