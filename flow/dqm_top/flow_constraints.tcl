# Flow-only additions to the functional constraints, read after the SDC in
# every stage that times or repairs
#
# The functional modes hold scan_en low. The flow frees it so that the chains
# are timed and repaired at the core clock as well. It then reaches the APB
# flops' scan enables as a crossing from the core clock, which only shifts in
# the test modes, where those flops run on test_clk, so it gets that period.
unset_case_analysis [get_ports scan_en]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
