[$block findInst $::env(SPARE_CASE_GROUP)_xor0] setPlacementStatus PLACED
