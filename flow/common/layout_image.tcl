read_lef [lindex $::env(IMAGE_LEF) 0]
foreach lef [lrange $::env(IMAGE_LEF) 1 end] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width $::env(IMAGE_PNG)
