# Flow-only additions to the functional constraints, read after the SDC in
# every stage that times or repairs
#
# In capture and shift the chains' first flops take scan_in on test_clk,
# whose tree reaches them up to a few tenths of a nanosecond later than the
# core clock's mean arrival, which is all the functional mode sees. Their
# minimum input delay is lowered by 0.25 ns so that hold repair covers both.
set_input_delay {*}[at_mean_arrival clk] -min -0.25 [get_ports scan_in*]
