# Top clock tree

# IHP's Liberty allows a fanout of 8, clock nets included
set cts_cluster_size 8
set cts_buffer_distance 150.0
# The hop wires between partitions take no hold buffers, so their hold rests
# on the partitions' clock pins arriving together. At 0.2 ns a hop missed
# hold by 0.04 ns at the fast corner.
set cts_max_skew 0.1
# 150 ps at typical is the sign-off limit; slow is met with room
set cts_max_slew 0.15
set cts_small_clock_buffer sg13g2_buf_8
set hold_margin 0.05
# Hold repair keeps 0.1 ns of setup in hand. The delay cell that it put on
# deq_valid[1] at the tree left flat timing 6 ps short at the partition's
# payload address, which the partition's view read as met.
set ::hold_setup_margin 0.1

# Clock root cells, which the placer pulls towards their loads
set clock_root_patterns {
  u_clock_reset/u_root_mux/*
  u_clock_reset/g_group*u_gate/*
  u_clock_reset/u_shift_sequencer/*
}

# Sign-off wants a buffer between every port and its logic. Without this the
# repairs after the tree hung the TAP's reset synchroniser on trst_n.
set_opt_config -keep_port_buffers 1

# Inverters between the clock pin and the root mux
set clock_chain_inverter sg13g2_inv_8
