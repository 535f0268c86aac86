source [file join [file dirname [info script]] .. scan_replace.tcl]

# Each scan twin is a new instance, so the exceptions that named the flops it replaced are gone. The
# constraints are read again to bind them to the twins.
read_sdc $::env(FLOW_SDC_FILE)
