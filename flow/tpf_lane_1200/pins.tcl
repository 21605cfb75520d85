# PIN PLACEMENT
# Every signal pin stands exactly where release 1.0's lane has it, so the top's die pins,
# stripe bus and band keep their places. The flow's own pin placement is skipped.
set handle [open $::env(LANE_PIN_TABLE)]
set placed 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ","] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $handle

set signals [llength [get_ports *]]
if {$placed != $signals} {
  error "placed $placed pins from $::env(LANE_PIN_TABLE), the lane has $signals ports"
}
