# The database refuses a new master for a dont_touch cell, so the flag is cleared around the swap.
set gate [$block findInst $::env(SPARE_CASE_GROUP)_nand0]
$gate setDoNotTouch 0
$gate swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
$gate setDoNotTouch 1
