include = "signoff/pru_lane_eco.limits.toml"
design = "designs/pru_lane.json"

# The ECO'd lane, and the frozen lane that it starts from
[vars]
results = "build/pru_lane_eco/results/asap7/pru_lane/base"
frozen = "build/pru_lane/results/asap7/pru_lane/base"

# The ECO synthesizes nothing, so the final netlist is proved against the
# frozen lane's synthesis
[files]
synth = "$frozen/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Corners on the updated kit's extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# Frozen lane
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is taken as an ECO on the frozen lane, which the top is placed and routed around, so its ports, pin shapes and order, outline and clock tree stay; cells are replaced, added and resized, and every signal net may be routed again"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pru_lane.shift.sdc"]

# Lane port budgets: 600 ps outside and 400 ps inside, as every lane port is registered at both ends
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAMs, simulated with the project's overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched in the layout; the RTL declares the scan ports and ties scan_out low, so the synthesized netlist has no chain"

# Power at the workload's steady window, at the slow corner where the
# targets stand and leakage is highest. The lane is fed over its M5 pins.
[power]
mode = "func"
corner = "SS"
workload = "+test=workload"
