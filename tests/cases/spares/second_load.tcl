set ff0 [$block findInst $::env(SPARE_CASE_GROUP)_ff0]
set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] case_second_load]
[$load findITerm A] connect [[$ff0 findITerm QN] getNet]
$load setLocation {*}[$ff0 getLocation]
$load setPlacementStatus PLACED
