# Sign-off of the port partition
include = "signoff/dqm_port.limits.toml"
design = "designs/dqm_port.json"

[files]
synth = "build/dqm_port/synth.v"
def = "build/dqm_port/final.def"
gds = "build/dqm_port/final.gds"

# Port budgets
# Each hop keeps 40% of the period inside each partition and 20% for the
# channel, so the outside of every pin is 60% of the period in every mode.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

# Static IR
# The chip grid feeds the partition only at its tap, where the top's
# centreline (452.34 um in the partition) crosses the TopMetal1 strap of each
# rail nearest the partition's centre (543.6 um).
[power]
sources.VDD = [["TopMetal1", 544.8, 452.34]]
sources.VSS = [["TopMetal1", 504.8, 452.34]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dqm_port.sdc"]
vars = { DQM_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/dqm_port.sdc"]
vars = { DQM_MODE = "bist" }

[[mode]]
name = "capture"
sdc = ["constraints/dqm_port.sdc"]
vars = { DQM_MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/dqm_port.sdc"]
vars = { DQM_MODE = "shift" }

# SRAMs: link and skip 256x48, payload 256x32
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Crossings
# In the test modes the local synchroniser is bypassed, so the pin reaches
# every flop's reset directly, driven by the tester on test_clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "scan bypasses the reset synchroniser, and the tester changes rst_n only between test_clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset from the top is released through the partition's own synchroniser (u_reset_sync)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout; the RTL ties scan_out low and leaves scan_in unread"
