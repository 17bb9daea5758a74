foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply and signal wires would hide the cells, so only cells, macros, pins and, on a routed
# level, the clock wires are drawn.
set clocks [expr {[info exists ::env(PICTURE_CLOCKS)] ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock $clocks] \
  $::env(PICTURE_PNG)
