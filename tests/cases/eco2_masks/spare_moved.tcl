# A used spare moved four sites to the right. A fixed cell cannot move, so its status is lowered
# around the move.
set cell [$block findInst $::env(SPARE_CASE_INSTANCE)]
if {$cell eq "NULL"} {
  error "no cell $::env(SPARE_CASE_INSTANCE)"
}
set status [$cell getPlacementStatus]
set keep [$cell isDoNotTouch]
$cell setDoNotTouch 0
$cell setPlacementStatus PLACED
lassign [$cell getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$cell setLocation [expr {$x + 4 * $site}] $y
$cell setPlacementStatus $status
$cell setDoNotTouch $keep
puts "[$cell getName] now at x [lindex [$cell getLocation] 0], was $x"
