include = "signoff/pru_top.limits.toml"
design = "design.json"

[vars]
results = "build/pru_top/results/asap7/pru_top/base"
lane_results = "build/pru_lane/results/asap7/pru_lane/base"
lane_views = "build/pru_lane/abstract"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pru_top.shift.sdc"]

# Scan ports in func, where they carry no data: the budget of the AXI4 read port, the tightest of their clocks' interfaces
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Hardened lane and the SRAMs inside it
[[macro]]
name = "pru_lane"
lef = "$lane_views/pru_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/pru_lane_slow.lib", typical = "$lane_views/pru_lane_typical.lib", fast = "$lane_views/pru_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n", "ring_rst_n"]
reason = "each reset pin feeds its domain's synchronizers: one with an asynchronous clear that gates the port handshakes at once, and plain ones, a register stage apart, that reset the domain's flops synchronously; the ring side's synchronizers of the core's status and apply acknowledge have no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*apply_request"]
reason = "apply request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config*apply_ack"]
reason = "apply acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_config*frame_count_gray", "u_config*busy"]
reason = "the status snapshot's frame count is Gray-coded, so one bit changes at a time except at a core reset, whose STATUS reads the interface leaves undefined, and busy is a single level"

[[crossing]]
scheme = "qualified"
from = ["u_ring*gen_register*", "u_ring*apply_start"]
reason = "configuration and START held by the ring while the apply is pending, loaded into the shadow copy by the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own chains are stitched in the layout; the RTL declares the scan ports, ties the top's scan_out bits low and wires the lane bits through"

# Fixed fields and unused responses of the AXI4 read port
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arid", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "reads are single 64-byte INCR beats with one ID, so length, size, burst and ID are fixed and the address is 64-byte aligned"

# Point slots that six lanes never fill
[[allow]]
what = "constant_output"
names = [
  "pt_data[384]", "pt_data[385]", "pt_data[386]", "pt_data[387]", "pt_data[388]", "pt_data[389]", "pt_data[390]", "pt_data[391]",
  "pt_data[392]", "pt_data[393]", "pt_data[394]", "pt_data[395]", "pt_data[396]", "pt_data[397]", "pt_data[398]", "pt_data[399]",
  "pt_data[400]", "pt_data[401]", "pt_data[402]", "pt_data[403]", "pt_data[404]", "pt_data[405]", "pt_data[406]", "pt_data[407]",
  "pt_data[408]", "pt_data[409]", "pt_data[410]", "pt_data[411]", "pt_data[412]", "pt_data[413]", "pt_data[414]", "pt_data[415]",
  "pt_data[416]", "pt_data[417]", "pt_data[418]", "pt_data[419]", "pt_data[420]", "pt_data[421]", "pt_data[422]", "pt_data[423]",
  "pt_data[424]", "pt_data[425]", "pt_data[426]", "pt_data[427]", "pt_data[428]", "pt_data[429]", "pt_data[430]", "pt_data[431]",
  "pt_data[432]", "pt_data[433]", "pt_data[434]", "pt_data[435]", "pt_data[436]", "pt_data[437]", "pt_data[438]", "pt_data[439]",
  "pt_data[440]", "pt_data[441]", "pt_data[442]", "pt_data[443]", "pt_data[444]", "pt_data[445]", "pt_data[446]", "pt_data[447]",
  "pt_data[448]", "pt_data[449]", "pt_data[450]", "pt_data[451]", "pt_data[452]", "pt_data[453]", "pt_data[454]", "pt_data[455]",
  "pt_data[456]", "pt_data[457]", "pt_data[458]", "pt_data[459]", "pt_data[460]", "pt_data[461]", "pt_data[462]", "pt_data[463]",
  "pt_data[464]", "pt_data[465]", "pt_data[466]", "pt_data[467]", "pt_data[468]", "pt_data[469]", "pt_data[470]", "pt_data[471]",
  "pt_data[472]", "pt_data[473]", "pt_data[474]", "pt_data[475]", "pt_data[476]", "pt_data[477]", "pt_data[478]", "pt_data[479]",
  "pt_data[480]", "pt_data[481]", "pt_data[482]", "pt_data[483]", "pt_data[484]", "pt_data[485]", "pt_data[486]", "pt_data[487]",
  "pt_data[488]", "pt_data[489]", "pt_data[490]", "pt_data[491]", "pt_data[492]", "pt_data[493]", "pt_data[494]", "pt_data[495]",
  "pt_data[496]", "pt_data[497]", "pt_data[498]", "pt_data[499]", "pt_data[500]", "pt_data[501]", "pt_data[502]", "pt_data[503]",
  "pt_data[504]", "pt_data[505]", "pt_data[506]", "pt_data[507]", "pt_data[508]", "pt_data[509]", "pt_data[510]", "pt_data[511]"
]
reason = "a point word holds at most one point a lane, so with six lanes slots 6 and 7 of pt_data are never used; the interface leaves unused slots undefined and the merger drives them low"

[[allow]]
what = "unread_input"
names = ["axi_rresp", "axi_rid", "axi_rlast"]
reason = "a read beat is used as it arrives: a non-OKAY response is not reported, there is one ID, and every beat is the last of its burst"

# Power at the workload's steady window, at the slow corner where the
# targets stand and leakage is highest. The bumps are the sources.
[power]
mode = "func"
corner = "SS"
workload = "+test=workload"
