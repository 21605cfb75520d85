# The database refuses to disconnect a pin of a dont_touch cell, so the flag is cleared around it.
set gate [$block findInst $::env(SPARE_CASE_GROUP)_nand0]
$gate setDoNotTouch 0
[$gate findITerm B] disconnect
$gate setDoNotTouch 1
