# Sign-off of the top level, with the four partitions as hardened blocks
include = "signoff/dqm_top.limits.toml"
design = "designs/dqm_top.json"

[files]
synth = "build/dqm_top/synth.v"
def = "build/dqm_top/final.def"
gds = "build/dqm_top/final.gds"

# Port budgets beyond the specification's
# The scan pins get a fifth of the period against clk in func and bist, where
# scan_en is free, and against test_clk in capture and shift.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]
modes = ["func", "bist"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["capture", "shift"]

# The board drives tms and tdi on the falling edge of tck and samples tdo on the rising one
[[timing.port]]
name = "tms"
input_ns = [0.0, 50.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 50.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 20.0]

# The tester strobes the functional pins on test_clk and gets 40% of the period
[[timing.port]]
name = "in_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

[[timing.port]]
name = "drop_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

[[timing.port]]
name = "tod_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

[[timing.port]]
name = "deq_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["capture", "shift"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dqm_top.sdc"]
vars = { DQM_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/dqm_top.sdc"]
vars = { DQM_MODE = "bist" }

[[mode]]
name = "capture"
sdc = ["constraints/dqm_top.sdc"]
vars = { DQM_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/dqm_top.sdc"]
vars = { DQM_MODE = "shift" }

# SRAMs: configuration and drop counters 256x32, buckets and admit counters 256x64
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port partition, from its own layout
[[macro]]
name = "dqm_port"
lef = "build/dqm_port/dqm_port.lef"
gds = "build/dqm_port/final.gds"
lib = { slow = "build/dqm_port/dqm_port_slow.lib", typical = "build/dqm_port/dqm_port_typ.lib", fast = "build/dqm_port/dqm_port_fast.lib" }

# Crossings of the test modes
# Scan bypasses the reset synchronisers, and the tester changes the resets
# only between test_clk edges.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "scan bypasses the reset synchronisers, and the tester changes the resets only between test_clk edges"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "released through the core and result synchronisers of the west end, and again in each partition"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "released through the APB reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "released through the TAP reset synchroniser, which is never bypassed"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request"]
reason = "APB request into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb/request_write", "u_apb/request_addr", "u_apb/request_wdata"]
reason = "held from before request rises until acknowledge falls, and read when the synchronised request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/acknowledge", "u_apb/core_busy"]
reason = "acknowledge and busy back to the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb/answer_rdata", "u_apb/answer_error"]
reason = "held while acknowledge is high, and read when the synchronised acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset/u_core_reset_sync/stage2"]
reason = "the core reset, seen on pclk through a reset synchroniser so that an access meeting it completes with an error"

# TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap/bist_start"]
reason = "BIST start level from the TAP into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist/done", "u_bist/fail", "u_bist/running"]
reason = "BIST status into the TAP, one synchroniser per bit; it changes only at the start and end of a test"

[[crossing]]
scheme = "other"
from = ["tdi"]
reason = "tdi is timed on tck with the board's input delay, and the TAP samples it on tck's rising edge only"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_boundary_scan/*"]
reason = "the boundary-scan cells sample the input pins and the core's outputs in Capture-DR only, as SAMPLE in IEEE 1149.1 does, with no promise of a stable value"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout; the RTL ties scan_out low and leaves scan_in unread"
