# Flow-only additions to the functional constraints, read after the SDC in
# every stage that times or repairs
#
# In capture and shift the local reset synchroniser is bypassed, and rst_n
# reaches every register's reset pin within the test modes' bound of 0.4 x
# 10 ns. The functional mode holds test_mode at 0, which hides that tree from
# timing repair, so the flow frees test_mode and bounds the bypass path at
# 3.6 ns (the 4.0 ns less a margin for the registers' recovery time).
unset_case_analysis [get_ports test_mode]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n] \
  -through [get_pins u_reset_sync/u_bypass/u_cell/X]
