# Layout picture of a placed or routed level, from its DEF, whole or of one area
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} { set area [list -area $::env(PICTURE_AREA)] }
set width 1600
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$area \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE_FILE)
