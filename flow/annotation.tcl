# Drivers of nets that nothing reads (unused input bits, spare adder outputs, buffers that repair left open)
# carry no parasitics in an extracted SPEF, so only drivers with a load count as unannotated.
proc loaded_unannotated {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "the annotation report could not be read"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
      set object [get_ports -quiet $driver]
    }
    if {![llength $object]} {
      error "unannotated driver $driver is not in the design"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
      continue
    }
    set sinks [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
      [get_ports -quiet -of_objects $net -filter {direction == output}]]
    if {[llength $sinks]} {
      lappend loaded $driver
    }
  }
  return $loaded
}
