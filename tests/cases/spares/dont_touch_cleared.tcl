[$block findInst $::env(SPARE_CASE_GROUP)_buf0] setDoNotTouch 0
