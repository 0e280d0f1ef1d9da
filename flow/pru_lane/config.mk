# Lane partition settings

export DESIGN_NAME = pru_lane
export DESIGN_NICKNAME = pru_lane
export PLATFORM = asap7
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/pru_lane

# Sources and constraints
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)
export BLOCK_SDC = $(LANE_SDC)
export SRAM_VIEWS = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Libraries and corners
# Synthesis and placement run at the slow corner, which is not the
# platform's default. Each corner list carries the SRAM views too.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/outline.tcl
export LANE_UTILIZATION = 54
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/floorplan.tcl
# Pin channels are sized from the SRAM pins at half the capacity of the
# channel's vertical tracks, and never below the narrowest channel that a
# facing pair may share.
export LANE_PIN_CHANNEL = 6.0
export LANE_PIN_CHANNEL_USE = 0.5
# The outline is fixed at RTL freeze: a core of 135.810 x 90.990 um inside
# a 1.08 um margin, which the top's plan of three columns with 5.728 um
# channels and a 25.380 um spine makes a 2:1 rectangle.
export LANE_CORE_SIZE = 135.810 90.990
export CORE_MARGIN = 1.08
export IO_PLACER_V = M5
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export LANE_STRAP_PITCH = 2.88
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1

# Scan
# Each flop becomes its scan twin after the floorplan, and the chains are
# stitched by location once global placement has placed the cells.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Timing corners
# Repair sees the slow corner for setup and the fast one for hold.
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 15

# Clock tree
# Hold repair after the tree and on the global route keeps a margin for the
# 4 to 6 ps that a lane loses when it is timed flat inside the top. At 15 ps,
# hold repair after the tree faced 6,634 endpoints, most of them inside the
# margin, and stopped at its buffer limit (RSZ-0060 at 6,130 buffers), so
# the margin is 8 ps from here on and the limit 30% of the cells.
export HOLD_SLACK_MARGIN = 8
export REPAIR_MAX_BUFFER_PERCENT = 30
# The SRAM clock pins leave the clock net for the tree builder and join the
# register tree after it, 60 ps ahead of the registers' mean arrival.
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export LANE_SRAM_CLOCK_LEAD = 60
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/after_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
# An SRAM's clock passes two buffers, one near its tap net's driver and one
# at the pin (see MACRO_CLOCK_BUFFER_REACH), so it is hung on a net that
# arrives this much ahead of its target. The pair and the wire between took
# 104 to 117 ps at SS on placement estimates; reckoned at 20 ps, the SRAMs
# came 46 to 65 ps late.
export MACRO_CLOCK_BUFFER_DELAY = 110
# Each SRAM is hung on the tree net whose arrival is nearest its target,
# with 0.2 ps a micron of distance as a penalty. With the wire's delay
# counted (1 ps a micron), the SRAMs met their target but hung on leaf nets
# whose registers then moved, and hold repair stopped at 6,172 buffers with
# -31.3 ps (RSZ-0060, runs/r09).
export MACRO_CLOCK_WIRE_DELAY = 0
export MACRO_CLOCK_DISTANCE_COST = 0.2
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# Leaf clusters take up to 30 sinks within 60 um. With the builder's own
# clusters, the attribute beat buffer's first slices sat three buffer levels
# below their gates and were clocked 60 ps after the port registers' mean at
# SS on placement estimates (68 ps at sign-off, runs/r11); with these they
# come within 51 ps, and the worst register clock-pin slew is 45.5 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -sink_clustering_size 30 -sink_clustering_max_diameter 60
# Every clock gate takes this drive before the tree is built, for the
# clock-path slew limit (see the clock gate script).
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
# The step after the tree buffers every clock wire over CTS_MAX_WIRE_LENGTH
# (see the shared script). On the routed lane of runs/r09, with 50 um, a
# buffer that fed nine leaf buffers over about 70 um of wire gave them
# 133.6 ps of slew at SS. On the placed lane of this RTL, probes read a worst
# clock-pin slew of 63.8 ps at 50 um and 52.9 ps at 30 um on placement
# estimates. Leaf clusters held to 16 sinks within 25 um read 50.2 ps, but
# spread the register arrivals from 308 to 487 ps (367 to 470 ps with the
# builder's own clusters), and hold repair then ran out of buffers at
# -67.8 ps (RSZ-0060).
export CTS_MAX_WIRE_LENGTH = 30
# An SRAM's clock wire leaves its tap net through a buffer within 15 um of
# the net's driver, and ends in a buffer at the SRAM's pin. Fed straight
# from the tap net over 80 to 94 um, the pin's buffer saw 97 ps of slew at
# SS (runs/r11), over the 75 ps clock-path limit; with the second buffer
# the inputs of both read 21 to 42 ps on placement estimates. The wire
# between them is buffered only over 100 um.
export MACRO_CLOCK_MAX_WIRE_LENGTH = 100
export MACRO_CLOCK_BUFFER_REACH = 15
# Port registers clocked over 10 ps ahead of their mean move behind a
# buffer of their own (see the shared script). On placement estimates they
# then spread from 38 ps ahead of the mean to 45 ps after it, against 65
# ahead and 51 after without the step; sign-off allows 50 either way.
export PORT_REGISTER_EARLY_LIMIT = 10

# Routing
# Global routing goes on with the overflows left beside the west geometry
# SRAM, about 170 at M2 to M5, for the detailed router to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The detailed router stops after pass 10. Its violations over the west
# geometry SRAM fell to 23 by pass 9 and no lower through pass 55, which
# took over two hours.
export DETAILED_ROUTE_END_ITERATION = 10
# The flow's repair after global routing reroutes incrementally, which does
# not allow the overflows and stopped with GRT-0232 after 31 minutes. The
# route step repairs once on the guides instead and then routes again in
# full (see the shared global route script).
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_REPAIR_TCL = $(BLOCK_FLOW)/route_repair.tcl
