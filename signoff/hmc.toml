include = "signoff/hmc.limits.toml"
design = "design.json"

# A run of the flow in another folder is judged with -D results=FOLDER.
[vars]
results = "build/flow/results/ihp-sg13g2/hmc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_reset_outputs.sdc"]

# POWER FEEDS
# Five bumps a rail on the TopMetal1 straps across the middle of the die.
[power]
sources.VDD = [["TopMetal1", 530.16, 652.5], ["TopMetal1", 1570.16, 652.5], ["TopMetal1", 2610.16, 652.5],
  ["TopMetal1", 3650.16, 652.5], ["TopMetal1", 4690.16, 652.5]]
sources.VSS = [["TopMetal1", 510.16, 652.5], ["TopMetal1", 1550.16, 652.5], ["TopMetal1", 2590.16, 652.5],
  ["TopMetal1", 3670.16, 652.5], ["TopMetal1", 4710.16, 652.5]]

# RESETS
# Each raw reset clears only the first stage of its own synchronizer. In
# shift the synchronizers are bypassed by test_mode, so that entry is taken on
# its reason.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode drives the synchronized resets from the pins for scan"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# INTERFACE CONSTANTS
[[allow]]
what = "constant_output"
names = ["m_ver_tdata[14]", "m_ver_tdata[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "verdict bits 15:14 are zero by the interface note; the slave answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register and window accesses are whole words, so address bits 1:0 are ignored"

# DRC DECKS
# The kit's extra rule decks extra0 and extra4 had not finished after 180
# minutes on the full die (run p4), so they are left out here as a release
# run above 10,000 cells leaves them out. The main, well and antenna rules
# still run. signoff prints this on every run.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS BEYOND THE LIMITS
# The fabric launches axil_phase from its own clk register, like the pixel
# stream. phase_summed is budgeted as the verdict stream. Scan ports are timed
# in func only so that the mode leaves no port without a budget; shift gives
# every port half of its 40 ns period.
[[timing.port]]
name = "axil_phase"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "phase_summed"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
