include = "signoff/hmc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/hmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hmc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hmc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS BEYOND THE LIMITS
# The fabric launches axil_phase from its own clk register, like the pixel
# stream. Scan ports are timed in func only so that the mode leaves no port
# without a budget; shift gives every port half of its 40 ns period.
[[timing.port]]
name = "axil_phase"
modes = ["func"]
input_ns = [0.0, 3.3]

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
