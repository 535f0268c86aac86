foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros in the outline, without rows, supply wiring and blockages
set hidden {}
foreach control {Rows/* Nets/Power Nets/Ground Blockages/Placement Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.08}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
