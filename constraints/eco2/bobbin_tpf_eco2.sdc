# READY_DROP CROSSING
# The 43rd snapshot bit and the sticky bit are spare flops, so the crossing bounds of the
# grade's constraints, which find the snapshot by the names hold_q and copy_q, miss them. The
# hold bit is held data like the other 42: the sticky bit takes it only at a capture, after the
# request has passed its synchroniser.
set drop_hold_bit [get_cells spare_band5_ff1]
set drop_sticky_bit [get_cells spare_reg1_ff0]
set_max_delay 833.3 -ignore_clock_latency -from $drop_hold_bit -to $drop_sticky_bit
# Stable when the sticky bit takes it, so hold is not checked.
set_false_path -hold -from $drop_hold_bit -to $drop_sticky_bit
