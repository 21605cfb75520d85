read_lef [lindex $::env(IMAGE_LEF) 0]
foreach lef [lrange $::env(IMAGE_LEF) 1 end] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1200 $::env(IMAGE_PNG)
