# Partition clock tree

# IHP's Liberty allows a fanout of 8, clock nets included
set cts_cluster_size 8
set cts_buffer_distance 150.0
# The top adds its trunks and the partitions' spread to this, within 0.7 ns
set cts_max_skew 0.15
# 150 ps at typical is the sign-off limit; slow is met with room
set cts_max_slew 0.15
set hold_margin 0.1
set cts_small_clock_buffer sg13g2_buf_8
