foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros in the outline, without rows, supply wiring and blockages
set hidden {}
foreach control {Rows/* Nets/Power Nets/Ground Blockages/Placement Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.08 {*}$hidden $::env(PICTURE_PNG)
