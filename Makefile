# Gumweed-PRU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include $(wildcard mk/*.mk)

# Tool settings shared by both levels
# The platform sets its own DONT_USE_CELLS, so the list is given on make's
# command line. DFFHQx4 has no scan twin, and ICG stays usable for the gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# The flow's steps of one stage run one after the other, also under make -j:
# its do- targets name no order among themselves, and a parallel make ran the
# fill-cell step on the previous detailed route while the new one ran.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(ROOT) \
  DONT_USE_CELLS='$(DONT_USE)'

# Content keys
# A stage runs again only when the content of its inputs changes, since the
# checkout is laid anew each time while build/ persists. Each key hashes the
# files and settings of its stage and the key of the stage before it.
key = $(shell { cat $(sort $(1)) /dev/null; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

# Synthesis is keyed on the settings above a block's floorplan section only,
# so that a floorplan or placement setting does not synthesize again.
synth_settings = $(shell sed '/^# Floorplan/,$$d' $(1) | sha256sum | cut -c1-16)

# Floorplan and placement are keyed on the settings above the clock tree
# section, so that a clock tree or routing setting starts from the tree.
place_settings = $(shell sed '/^# Clock tree/,$$d' $(1) | sha256sum | cut -c1-16)

# The clock tree is keyed on the settings above the routing section.
cts_settings = $(shell sed '/^# Routing/,$$d' $(1) | sha256sum | cut -c1-16)

# Lane count
# The lanes stand in two rows, so the package's LANES sets the columns that
# both levels plan for.
PACKAGE ?= rtl/common/pru_pkg.sv
LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(PACKAGE))
ifeq ($(LANES),)
$(error LANES is not a number in $(PACKAGE))
endif
LANE_COLUMNS := $(shell echo $$(( ($(LANES) + 1) / 2 )))

# Lane partition
LANE := $(BUILD)/pru_lane
LANE_RESULTS := $(LANE)/results/asap7/pru_lane/base
LANE_RTL ?= $(PACKAGE) $(filter-out rtl/common/pru_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/lane/*.sv)
LANE_SDC ?= constraints/pru_lane.func.sdc
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pru_lane/config.mk WORK_HOME=$(LANE) \
  LANE_RTL='$(abspath $(LANE_RTL))' LANE_SDC=$(abspath $(LANE_SDC)) TOP_COLUMNS=$(LANE_COLUMNS)

LANE_SYNTH_KEY := $(call key,$(LANE_RTL) $(LANE_SDC) flow/lib/count_cells.tcl,$(DONT_USE) $(LANE_RTL) $(call synth_settings,flow/pru_lane/config.mk))
LANE_FLOORPLAN_KEY := $(call key,$(addprefix flow/pru_lane/,setup.tcl outline.tcl floorplan.tcl pdn.tcl) flow/lib/scan_swap.tcl flow/lib/cell_area.tcl,$(LANE_SYNTH_KEY) $(LANE_COLUMNS) $(call place_settings,flow/pru_lane/config.mk))
LANE_PLACE_KEY := $(call key,flow/lib/scan_stitch.tcl flow/lib/connect_supplies.tcl flow/lib/judge_place.tcl,$(LANE_FLOORPLAN_KEY))
LANE_CTS_KEY := $(call key,flow/pru_lane/clock.tcl flow/lib/after_tree.tcl,$(LANE_PLACE_KEY) $(call cts_settings,flow/pru_lane/config.mk))
LANE_ROUTE_KEY := $(call key,flow/pru_lane/config.mk flow/pru_lane/route_repair.tcl flow/lib/global_route.tcl,$(LANE_CTS_KEY))
LANE_ECO_KEY := $(call key,flow/pru_lane/eco.tcl flow/lib/extract.tcl flow/lib/eco_repair.tcl,$(LANE_ROUTE_KEY))
LANE_FINAL_KEY := $(call key,,$(LANE_ECO_KEY))
LANE_EARLY_ABSTRACT_KEY := $(call key,flow/lib/abstract.tcl,$(LANE_PLACE_KEY))
LANE_TREE_ABSTRACT_KEY := $(call key,flow/lib/abstract.tcl,$(LANE_CTS_KEY))
LANE_ABSTRACT_KEY := $(call key,flow/lib/abstract.tcl,$(LANE_FINAL_KEY))

# Top level
TOP := $(BUILD)/pru_top
TOP_RESULTS := $(TOP)/results/asap7/pru_top/base
TOP_RTL ?= $(PACKAGE) $(filter-out rtl/common/pru_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
TOP_SDC ?= constraints/pru_top.func.sdc
# The top is synthesized and placed on the placed lane's views, builds its
# clock tree and routes on the views of the lane with its tree, and takes the
# routed lane's views for its final reports and sign-off. The tree's views
# read the lane's clock latency from estimated wires, about 40 ps off the
# routed lane's, which the top's hold repair after routing takes up.
LANE_VIEWS := $(LANE)/abstract
LANE_EARLY_VIEWS := $(LANE)/abstract_place
LANE_TREE_VIEWS := $(LANE)/abstract_cts
TOP_TREE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pru_top/config.mk WORK_HOME=$(TOP) \
  TOP_RTL='$(abspath $(TOP_RTL))' TOP_SDC=$(abspath $(TOP_SDC)) LANE_VIEWS=$(LANE_TREE_VIEWS) TOP_COLUMNS=$(LANE_COLUMNS)
TOP_EARLY_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pru_top/config.mk WORK_HOME=$(TOP) \
  TOP_RTL='$(abspath $(TOP_RTL))' TOP_SDC=$(abspath $(TOP_SDC)) LANE_VIEWS=$(LANE_EARLY_VIEWS) TOP_COLUMNS=$(LANE_COLUMNS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/pru_top/config.mk WORK_HOME=$(TOP) \
  TOP_RTL='$(abspath $(TOP_RTL))' TOP_SDC=$(abspath $(TOP_SDC)) LANE_VIEWS=$(LANE_VIEWS) TOP_COLUMNS=$(LANE_COLUMNS) \
  LANE_GDS=$(LANE_RESULTS)/6_final.gds

# The top's synthesis needs only the lane's ports, so it follows the lane's
# RTL, while its floorplan follows the placed lane's abstract, since the
# lane's pins are ordered after its global placement.
TOP_SYNTH_KEY := $(call key,$(TOP_RTL) $(TOP_SDC) flow/lib/count_cells.tcl,$(DONT_USE) $(TOP_RTL) $(LANE_SYNTH_KEY) $(call synth_settings,flow/pru_top/config.mk))
TOP_FLOORPLAN_KEY := $(call key,$(addprefix flow/pru_top/,setup.tcl outline.tcl floorplan.tcl pdn.tcl) flow/lib/scan_swap.tcl flow/lib/cell_area.tcl,$(TOP_SYNTH_KEY) $(LANE_EARLY_ABSTRACT_KEY) $(call place_settings,flow/pru_top/config.mk))
TOP_PLACE_KEY := $(call key,flow/pru_top/place.tcl flow/lib/control_trees.tcl flow/lib/scan_stitch.tcl flow/lib/connect_supplies.tcl flow/lib/judge_place.tcl,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY := $(call key,flow/pru_top/clock.tcl flow/pru_top/clock_trunk.tcl flow/pru_top/setup_tree.tcl flow/pru_top/after_tree.tcl flow/lib/after_tree.tcl,$(TOP_PLACE_KEY) $(LANE_TREE_ABSTRACT_KEY) $(call cts_settings,flow/pru_top/config.mk))
TOP_ROUTE_KEY := $(call key,flow/pru_top/config.mk flow/pru_top/fastroute.tcl flow/pru_top/route_repair.tcl flow/lib/global_route.tcl,$(TOP_CTS_KEY))
TOP_ECO_KEY := $(call key,flow/pru_top/eco.tcl flow/pru_top/setup_eco.tcl flow/lib/extract.tcl flow/lib/eco_repair.tcl,$(TOP_ROUTE_KEY) $(LANE_ABSTRACT_KEY))
TOP_ECO_SECOND_KEY := $(call key,,$(TOP_ECO_KEY) second)
# The third pass routes every signal net again (full) or only what it
# touches (local, which did not converge in runs/r19)
TOP_ECO_THIRD_ROUTE ?= full
TOP_ECO_THIRD_KEY := $(call key,flow/pru_top/eco_local.tcl flow/pru_top/eco_slew.tcl,$(TOP_ECO_SECOND_KEY) third $(TOP_ECO_THIRD_ROUTE))
# The last pass swaps cells of the second pass's setup paths and slew
# drivers to their low-threshold twins, which changes no wire
TOP_ECO_VT_KEY := $(call key,flow/pru_top/eco_vt.tcl,$(TOP_ECO_SECOND_KEY) vt)
# The repeater pass buffers the threshold pass's top where a wire is most of
# a miss and routes only the nets that it touches. A lane pin takes a slew
# buffer only over TOP_ECO_BUFFER_LANE_SLEW ps, so that the pass stays small.
# With its buffers on the straight way and a global route its detailed
# route stalled at 4,072 violations (runs/r21); beside the nets' own wires,
# guided along them, it converged with every touched net at its length
# (runs/r22).
TOP_ECO_BUFFER_LANE_SLEW ?= 700
# Slew buffers planned on each net's routed tree, a chain on a long net
# (tree); one a net beside its own wire nearest halfway by distance (wire,
# runs/r22); or on the way from driver to loads with a global route (line,
# runs/r21). In the tree and wire modes the touched nets are guided along
# their old wires.
TOP_ECO_BUFFER_SITES ?= tree
TOP_ECO_BUFFER_KEY := $(call key,flow/pru_top/eco_buffer.tcl flow/pru_top/eco_slew.tcl flow/pru_top/eco_local.tcl flow/pru_top/eco_tree.tcl,$(TOP_ECO_VT_KEY) buffer $(TOP_ECO_BUFFER_LANE_SLEW) $(TOP_ECO_BUFFER_SITES))
TOP_ECO_BUFFER2_KEY := $(call key,,$(TOP_ECO_BUFFER_KEY) again)
TOP_ECO_VT2_KEY := $(call key,flow/pru_top/eco_vt.tcl,$(TOP_ECO_BUFFER_KEY) vt)
TOP_ECO_BUFFER_KEEP_SLACK ?= 50
TOP_ECO_BUFFER3_KEY := $(call key,flow/pru_top/eco_buffer_again.tcl,$(TOP_ECO_VT2_KEY) again $(TOP_ECO_BUFFER_KEEP_SLACK))
TOP_ECO_TREE2_KEY := $(call key,,$(TOP_ECO_VT2_KEY) tree2 $(TOP_ECO_BUFFER_LANE_SLEW))
TOP_ECO_TREE3_KEY := $(call key,flow/pru_top/eco_tree_again.tcl,$(TOP_ECO_TREE2_KEY) tree3)
TOP_ECO_FIX_HOLD_MARGIN ?= 8
TOP_ECO_FIX_SETUP_MARGIN ?= 8
TOP_ECO_FIX_KEY := $(call key,flow/pru_top/eco_fix.tcl,$(TOP_ECO_TREE2_KEY) fix $(TOP_ECO_FIX_HOLD_MARGIN) $(TOP_ECO_FIX_SETUP_MARGIN))
# The top's final stage takes the database of the last pass (eco_fix), which
# mends the hold and setup misses left by the second tree repeater pass; with
# eco_tree2 that pass, on the threshold pass's repeater-pass top; with
# eco_tree3 a third tree pass on the second's, which scales each net's
# estimates to its extracted slew and which no other stage takes (runs/r24);
# with
# eco_vt2 the threshold pass on the repeater pass itself. With TOP_FINAL_SOURCE=route it takes the routed
# database instead, to sign off a route before its ECO, without the grid
# split; with eco, eco_second or eco_third that of the first, second or
# third pass; with eco_vt the threshold pass on the second pass (runs/r20);
# with eco_buffer, eco_buffer2 or eco_buffer3 the first, second or third
# repeater pass. The third pass read -216.0 ps after its route against
# the second pass's -47.2 ps (runs/r19), and the second and third repeater
# passes -56.9 and -57.2 ps against the first's +3.7 ps (runs/r22), so none
# of them is the default.
TOP_FINAL_SOURCE ?= eco_fix
# The stage whose database the final stage takes, and its description;
# any other value takes the threshold pass on the second pass
TOP_FINAL_STAGES := eco eco_second eco_third eco_vt eco_buffer eco_buffer2 eco_vt2 eco_buffer3 eco_tree2 eco_tree3 eco_fix
TOP_FINAL_STAGE := $(if $(filter $(TOP_FINAL_STAGES),$(TOP_FINAL_SOURCE)),$(TOP_FINAL_SOURCE),eco_vt)
TOP_FINAL_VAR := TOP_$(shell echo $(TOP_FINAL_STAGE) | tr a-z A-Z)
TOP_FINAL_WHAT_eco := the ECO's first pass
TOP_FINAL_WHAT_eco_second := the ECO's second pass
TOP_FINAL_WHAT_eco_third := the ECO's third pass
TOP_FINAL_WHAT_eco_vt := the ECO's threshold pass
TOP_FINAL_WHAT_eco_buffer := the ECO's repeater pass
TOP_FINAL_WHAT_eco_buffer2 := the ECO's second repeater pass
TOP_FINAL_WHAT_eco_vt2 := the ECO's threshold pass on the repeater pass
TOP_FINAL_WHAT_eco_buffer3 := the repeater pass again on the threshold pass
TOP_FINAL_WHAT_eco_tree2 := the tree repeater pass again on the threshold pass
TOP_FINAL_WHAT_eco_tree3 := the third tree repeater pass
TOP_FINAL_WHAT_eco_fix := the hold and setup pass on the second tree repeater pass
ifeq ($(TOP_FINAL_SOURCE),route)
TOP_FINAL_KEY := $(call key,,$(TOP_ROUTE_KEY) $(LANE_ABSTRACT_KEY) route)
else
TOP_FINAL_KEY := $(call key,flow/pru_top/split_grid.tcl,$($(TOP_FINAL_VAR)_KEY))
endif

.PHONY: images-final images-final-lane help synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane final-lane abstract-lane \
  synth-top floorplan-top place-top cts-top route-top eco-top eco-second-top eco-third-top eco-vt-top eco-buffer-top eco-buffer2-top eco-vt2-top eco-buffer3-top eco-tree2-top eco-tree3-top eco-fix-top final-top images
help:
	@echo "Flow targets: synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane final-lane abstract-lane"
	@echo "  synth-top floorplan-top place-top cts-top route-top eco-top eco-second-top eco-third-top eco-vt-top eco-buffer-top eco-buffer2-top eco-vt2-top eco-buffer3-top eco-tree2-top eco-tree3-top eco-fix-top final-top images"

# Lane stages
synth-lane: $(LANE)/stamps/synth.$(LANE_SYNTH_KEY)
floorplan-lane: $(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY)
place-lane: $(LANE)/stamps/place.$(LANE_PLACE_KEY)
cts-lane: $(LANE)/stamps/cts.$(LANE_CTS_KEY)
route-lane: $(LANE)/stamps/route.$(LANE_ROUTE_KEY)
eco-lane: $(LANE)/stamps/eco.$(LANE_ECO_KEY)
final-lane: $(LANE)/stamps/final.$(LANE_FINAL_KEY)
abstract-lane: $(LANE)/stamps/abstract.$(LANE_ABSTRACT_KEY)

$(LANE)/stamps/synth.$(LANE_SYNTH_KEY):
	@echo "synth-lane: synthesizing pru_lane"
	@rm -f $(LANE)/stamps/synth.*
	$(LANE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count
	@mkdir -p $(@D) && touch $@

$(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY): $(LANE)/stamps/synth.$(LANE_SYNTH_KEY)
	@echo "floorplan-lane: outline, macros, pins, taps and power grid"
	@rm -f $(LANE)/stamps/floorplan.*
	$(LANE_FLOW) do-floorplan
	@touch $@

$(LANE)/stamps/place.$(LANE_PLACE_KEY): $(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY)
	@echo "place-lane: global placement, repair and legalization"
	@rm -f $(LANE)/stamps/place.*
	$(LANE_FLOW) do-place
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/judge_place.tcl RUN_LOG_NAME_STEM=3_6_judge
	@touch $@

$(LANE)/stamps/cts.$(LANE_CTS_KEY): $(LANE)/stamps/place.$(LANE_PLACE_KEY)
	@echo "cts-lane: clock tree, SRAM clock pins on the register tree, repair"
	@rm -f $(LANE)/stamps/cts.*
	$(LANE_FLOW) do-cts
	@touch $@

$(LANE)/stamps/route.$(LANE_ROUTE_KEY): $(LANE)/stamps/cts.$(LANE_CTS_KEY)
	@echo "route-lane: global and detailed routing, fill cells"
	@rm -f $(LANE)/stamps/route.*
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Repair the routed block on its extracted wires
# The stage writes 5_4_eco.odb only when its route adds no violation, and
# the final stage starts from it.
$(LANE)/stamps/eco.$(LANE_ECO_KEY): $(LANE)/stamps/route.$(LANE_ROUTE_KEY)
	@echo "eco-lane: timing repair on the routed lane"
	@rm -f $(LANE)/stamps/eco.* $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_4_eco_failed.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/pru_lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@touch $@

# Final report, netlist and GDS of the ECO's database: flow, results, the
# ECO's results if they lie elsewhere, and a step on the copied database
# With density fill off (USE_FILL, off on this platform) the flow's fill
# step only copies the routed database, so the ECO's database is copied in
# its place and the flow's own steps follow.
define final_from_eco
	cp $(or $(3),$(2))/5_4_eco.odb $(2)/6_1_fill.odb
	$(4)
	$(1) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(1) do-gds
endef

$(LANE)/stamps/final.$(LANE_FINAL_KEY): $(LANE)/stamps/eco.$(LANE_ECO_KEY)
	@echo "final-lane: final report, netlist and GDS of the ECO's database"
	@rm -f $(LANE)/stamps/final.*
	$(call final_from_eco,$(LANE_FLOW),$(LANE_RESULTS))
	@touch $@

$(LANE)/stamps/early_abstract.$(LANE_EARLY_ABSTRACT_KEY): $(LANE)/stamps/place.$(LANE_PLACE_KEY)
	@echo "abstract-lane: LEF and one timing view per corner of the placed lane"
	@rm -f $(LANE)/stamps/early_abstract.*
	for corner in slow typical fast; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=3_7_abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(LANE_EARLY_VIEWS) || exit 1; \
	done
	@touch $@

$(LANE)/stamps/tree_abstract.$(LANE_TREE_ABSTRACT_KEY): $(LANE)/stamps/cts.$(LANE_CTS_KEY)
	@echo "abstract-lane: LEF and one timing view per corner of the lane with its clock tree"
	@rm -f $(LANE)/stamps/tree_abstract.*
	for corner in slow typical fast; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=4_7_abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=4_cts ABSTRACT_DIR=$(LANE_TREE_VIEWS) || exit 1; \
	done
	@touch $@

$(LANE)/stamps/abstract.$(LANE_ABSTRACT_KEY): $(LANE)/stamps/final.$(LANE_FINAL_KEY)
	@echo "abstract-lane: LEF and one timing view per corner of the routed lane"
	@rm -f $(LANE)/stamps/abstract.*
	for corner in slow typical fast; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_7_abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(LANE_VIEWS) || exit 1; \
	done
	@touch $@

# Top stages
synth-top: $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
floorplan-top: $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
place-top: $(TOP)/stamps/place.$(TOP_PLACE_KEY)
cts-top: $(TOP)/stamps/cts.$(TOP_CTS_KEY)
route-top: $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
eco-top: $(TOP)/stamps/eco.$(TOP_ECO_KEY)
eco-second-top: $(TOP)/stamps/eco_second.$(TOP_ECO_SECOND_KEY)
eco-third-top: $(TOP)/stamps/eco_third.$(TOP_ECO_THIRD_KEY)
eco-vt-top: $(TOP)/stamps/eco_vt.$(TOP_ECO_VT_KEY)
eco-buffer-top: $(TOP)/stamps/eco_buffer.$(TOP_ECO_BUFFER_KEY)
eco-buffer2-top: $(TOP)/stamps/eco_buffer2.$(TOP_ECO_BUFFER2_KEY)
eco-vt2-top: $(TOP)/stamps/eco_vt2.$(TOP_ECO_VT2_KEY)
eco-buffer3-top: $(TOP)/stamps/eco_buffer3.$(TOP_ECO_BUFFER3_KEY)
eco-tree2-top: $(TOP)/stamps/eco_tree2.$(TOP_ECO_TREE2_KEY)
eco-tree3-top: $(TOP)/stamps/eco_tree3.$(TOP_ECO_TREE3_KEY)
eco-fix-top: $(TOP)/stamps/eco_fix.$(TOP_ECO_FIX_KEY)
final-top: $(TOP)/stamps/final.$(TOP_FINAL_KEY)

$(TOP)/stamps/synth.$(TOP_SYNTH_KEY): | $(LANE)/stamps/early_abstract.$(LANE_EARLY_ABSTRACT_KEY)
	@echo "synth-top: synthesizing pru_top on the lane abstract"
	@rm -f $(TOP)/stamps/synth.*
	$(TOP_EARLY_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count
	@mkdir -p $(@D) && touch $@

$(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP)/stamps/synth.$(TOP_SYNTH_KEY) | $(LANE)/stamps/early_abstract.$(LANE_EARLY_ABSTRACT_KEY)
	@echo "floorplan-top: die, lanes, spine, pins and power grid"
	@rm -f $(TOP)/stamps/floorplan.*
	$(TOP_EARLY_FLOW) do-floorplan
	@touch $@

$(TOP)/stamps/place.$(TOP_PLACE_KEY): $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
	@echo "place-top: global placement, repair and legalization"
	@rm -f $(TOP)/stamps/place.*
	$(TOP_EARLY_FLOW) do-place
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/judge_place.tcl RUN_LOG_NAME_STEM=3_6_judge
	@touch $@

$(TOP)/stamps/cts.$(TOP_CTS_KEY): $(TOP)/stamps/place.$(TOP_PLACE_KEY) $(LANE)/stamps/tree_abstract.$(LANE_TREE_ABSTRACT_KEY)
	@echo "cts-top: clock trees, lanes hung on the core tree, repair"
	@rm -f $(TOP)/stamps/cts.*
	$(TOP_TREE_FLOW) do-cts
	@touch $@

$(TOP)/stamps/route.$(TOP_ROUTE_KEY): $(TOP)/stamps/cts.$(TOP_CTS_KEY)
	@echo "route-top: global and detailed routing, fill cells"
	@rm -f $(TOP)/stamps/route.*
	$(TOP_TREE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_TREE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# The ECO repairs on the routed lane's views, which sign-off reads. The
# tree's views put the lane's clock about 40 ps off.
$(TOP)/stamps/eco.$(TOP_ECO_KEY): $(TOP)/stamps/route.$(TOP_ROUTE_KEY) $(LANE)/stamps/abstract.$(LANE_ABSTRACT_KEY)
	@echo "eco-top: timing repair on the routed top"
	@rm -f $(TOP)/stamps/eco.* $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_failed.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/pru_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@touch $@

# Split the grid's shapes that exceed the kit's maximum widths
TOP_SPLIT_GRID = $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/pru_top/split_grid.tcl RUN_LOG_NAME_STEM=6_0_split_grid

# A further pass of the top's ECO in a folder of its own: folder, flow,
# folder of the pass before (the top's own for the first), script, settings
# It starts from the database of the pass before and compares its route's
# violations with that pass's.
define top_eco_pass
	@rm -rf $(1)
	mkdir -p $(1)/results/asap7/pru_top/base $(1)/reports/asap7/pru_top/base
	cp $(3)/results/asap7/pru_top/base/5_4_eco.odb $(1)/results/asap7/pru_top/base/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(1)/results/asap7/pru_top/base/5_route.sdc
	cp $(3)/reports/asap7/pru_top/base/5_4_eco_drc.rpt $(1)/reports/asap7/pru_top/base/5_route_drc.rpt
	$(2) run RUN_SCRIPT=$(ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(2) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=5_4_eco $(5)
endef

# Repair and route the top again on the extracted wires of the first pass
# Nothing repairs the wires of the first pass's full route, and on the route
# of runs/r17 its global route alone moved setup from +15.5 to -22.4 ps and
# hold from +20.0 to -49.0 ps, after a repair that changed 6,646 cells.
TOP_ECO_SECOND := $(TOP)/eco_second
TOP_ECO_SECOND_RESULTS := $(TOP_ECO_SECOND)/results/asap7/pru_top/base
TOP_ECO_SECOND_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_SECOND) ,$(TOP_FLOW))

$(TOP)/stamps/eco_second.$(TOP_ECO_SECOND_KEY): $(TOP)/stamps/eco.$(TOP_ECO_KEY)
	@echo "eco-top: second pass of the timing repair, on the first pass's route"
	@rm -f $(TOP)/stamps/eco_second.*
	$(call top_eco_pass,$(TOP_ECO_SECOND),$(TOP_ECO_SECOND_FLOW),$(TOP),$(ROOT)/flow/pru_top/eco.tcl)
	@touch $@

# Repair the top a third time, with a buffer on each kept net whose wires
# break the slew limit
# The repair plans its slew buffers on Steiner trees, so that nets routed
# far longer than their trees stay over the limit: 61 pins at sign-off on
# runs/r18, and lane pins up to 1.4 ns, which the lane's views do not
# limit. The third pass (flow/pru_top/eco_slew.tcl) buffers them ahead of
# the repair, on the second pass's database.
TOP_ECO_THIRD := $(TOP)/eco_third
TOP_ECO_THIRD_RESULTS := $(TOP_ECO_THIRD)/results/asap7/pru_top/base
TOP_ECO_THIRD_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_THIRD) ,$(TOP_FLOW))

$(TOP)/stamps/eco_third.$(TOP_ECO_THIRD_KEY): $(TOP)/stamps/eco_second.$(TOP_ECO_SECOND_KEY)
	@echo "eco-top: third pass of the timing repair, with slew buffers, $(TOP_ECO_THIRD_ROUTE) route"
	@rm -f $(TOP)/stamps/eco_third.*
	$(call top_eco_pass,$(TOP_ECO_THIRD),$(TOP_ECO_THIRD_FLOW),$(TOP_ECO_SECOND),$(ROOT)/flow/pru_top/eco_slew.tcl,ECO_ROUTE=$(TOP_ECO_THIRD_ROUTE))
	@touch $@

# Swap the second pass's setup-path cells and slew drivers to their
# low-threshold twins (flow/pru_top/eco_vt.tcl)
# A twin has the same outline and pin shapes, so that no cell moves and no
# wire changes. It took sign-off's setup at SS from -51.6 to -5.8 ps and
# its slew pins from 61 to 42 (runs/r20).
TOP_ECO_VT := $(TOP)/eco_vt
TOP_ECO_VT_RESULTS := $(TOP_ECO_VT)/results/asap7/pru_top/base
TOP_ECO_VT_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_VT) ,$(TOP_FLOW))

$(TOP)/stamps/eco_vt.$(TOP_ECO_VT_KEY): $(TOP)/stamps/eco_second.$(TOP_ECO_SECOND_KEY)
	@echo "eco-top: threshold swap on the second pass's route"
	@rm -f $(TOP)/stamps/eco_vt.*
	$(call top_eco_pass,$(TOP_ECO_VT),$(TOP_ECO_VT_FLOW),$(TOP_ECO_SECOND),$(ROOT)/flow/pru_top/eco_vt.tcl)
	@touch $@

# Buffer the threshold pass's top where a wire is most of a miss, and route
# only the nets that it touches (flow/pru_top/eco_buffer.tcl)
TOP_ECO_BUFFER := $(TOP)/eco_buffer
TOP_ECO_BUFFER_RESULTS := $(TOP_ECO_BUFFER)/results/asap7/pru_top/base
TOP_ECO_BUFFER_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_BUFFER) ,$(TOP_FLOW))

$(TOP)/stamps/eco_buffer.$(TOP_ECO_BUFFER_KEY): $(TOP)/stamps/eco_vt.$(TOP_ECO_VT_KEY)
	@echo "eco-top: repeater pass on the threshold pass's top, touched nets routed"
	@rm -f $(TOP)/stamps/eco_buffer.*
	$(call top_eco_pass,$(TOP_ECO_BUFFER),$(TOP_ECO_BUFFER_FLOW),$(TOP_ECO_VT),$(ROOT)/flow/pru_top/eco_buffer.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW) ECO_BUFFER_SITES=$(TOP_ECO_BUFFER_SITES))
	@touch $@

# The repeater pass again, on the first repeater pass's top
# The first pass plans its buffers on Steiner estimates of the halves, and
# a half from a weak driver along a detoured wire read over the slew limit
# after its route (runs/r22); this pass reads those halves extracted.
TOP_ECO_BUFFER2 := $(TOP)/eco_buffer2
TOP_ECO_BUFFER2_RESULTS := $(TOP_ECO_BUFFER2)/results/asap7/pru_top/base
TOP_ECO_BUFFER2_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_BUFFER2) ,$(TOP_FLOW))

$(TOP)/stamps/eco_buffer2.$(TOP_ECO_BUFFER2_KEY): $(TOP)/stamps/eco_buffer.$(TOP_ECO_BUFFER_KEY)
	@echo "eco-top: second repeater pass, on the first repeater pass's top"
	@rm -f $(TOP)/stamps/eco_buffer2.*
	$(call top_eco_pass,$(TOP_ECO_BUFFER2),$(TOP_ECO_BUFFER2_FLOW),$(TOP_ECO_BUFFER),$(ROOT)/flow/pru_top/eco_buffer.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW) ECO_BUFFER_SITES=$(TOP_ECO_BUFFER_SITES))
	@touch $@

# The threshold pass again, on the first repeater pass's top
# It swaps the cells of setup paths under 10 ps and the drivers of nets over
# the slew limit that the repeater pass left (42 cells on runs/r22), and
# changes no wire. The second repeater pass read -56.9 ps after its route,
# on a fill net into lane 3 that it buffered again, so this pass takes the
# first's top.
TOP_ECO_VT2 := $(TOP)/eco_vt2
TOP_ECO_VT2_RESULTS := $(TOP_ECO_VT2)/results/asap7/pru_top/base
TOP_ECO_VT2_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_VT2) ,$(TOP_FLOW))

$(TOP)/stamps/eco_vt2.$(TOP_ECO_VT2_KEY): $(TOP)/stamps/eco_buffer.$(TOP_ECO_BUFFER_KEY)
	@echo "eco-top: threshold pass on the repeater pass's top"
	@rm -f $(TOP)/stamps/eco_vt2.*
	$(call top_eco_pass,$(TOP_ECO_VT2),$(TOP_ECO_VT2_FLOW),$(TOP_ECO_BUFFER),$(ROOT)/flow/pru_top/eco_vt.tcl)
	@touch $@

# The repeater pass again on that top, with slew buffers only on nets whose
# driver has ECO_BUFFER_KEEP_SLACK ps of setup slack and no setup-wire
# buffers (flow/pru_top/eco_buffer_again.tcl); it read -57.2 ps after its
# route (runs/r22), so no other stage takes it
TOP_ECO_BUFFER3 := $(TOP)/eco_buffer3
TOP_ECO_BUFFER3_RESULTS := $(TOP_ECO_BUFFER3)/results/asap7/pru_top/base
TOP_ECO_BUFFER3_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_BUFFER3) ,$(TOP_FLOW))

$(TOP)/stamps/eco_buffer3.$(TOP_ECO_BUFFER3_KEY): $(TOP)/stamps/eco_vt2.$(TOP_ECO_VT2_KEY)
	@echo "eco-top: repeater pass again, on the threshold pass's repeater-pass top"
	@rm -f $(TOP)/stamps/eco_buffer3.*
	$(call top_eco_pass,$(TOP_ECO_BUFFER3),$(TOP_ECO_BUFFER3_FLOW),$(TOP_ECO_VT2),$(ROOT)/flow/pru_top/eco_buffer_again.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW) ECO_BUFFER_SITES=$(TOP_ECO_BUFFER_SITES) ECO_BUFFER_KEEP_SLACK=$(TOP_ECO_BUFFER_KEEP_SLACK) ECO_BUFFER_WIRE=100000)
	@touch $@

# The tree repeater pass (ECO_BUFFER_SITES=tree) again on the threshold
# pass's top: the first tree pass plans its buffers on its model of the
# routed wires, and its halves read over the limit at sign-off where the
# model read under; this pass reads them extracted, and routes the nets left
# without a buffer in the strips over the lanes
TOP_ECO_TREE2 := $(TOP)/eco_tree2
TOP_ECO_TREE2_RESULTS := $(TOP_ECO_TREE2)/results/asap7/pru_top/base
TOP_ECO_TREE2_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_TREE2) ,$(TOP_FLOW))

$(TOP)/stamps/eco_tree2.$(TOP_ECO_TREE2_KEY): $(TOP)/stamps/eco_vt2.$(TOP_ECO_VT2_KEY)
	@echo "eco-top: tree repeater pass again, on the threshold pass's repeater-pass top"
	@rm -f $(TOP)/stamps/eco_tree2.*
	$(call top_eco_pass,$(TOP_ECO_TREE2),$(TOP_ECO_TREE2_FLOW),$(TOP_ECO_VT2),$(ROOT)/flow/pru_top/eco_buffer.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW) ECO_BUFFER_SITES=tree)
	@touch $@

# The tree pass a third time, on the second's top, with each net's
# estimates scaled to its extracted slew (flow/pru_top/eco_tree_again.tcl):
# the second pass read 14 of its 37 slew nets under their target on its
# estimates, behind weak drivers with slow input edges
TOP_ECO_TREE3 := $(TOP)/eco_tree3
TOP_ECO_TREE3_RESULTS := $(TOP_ECO_TREE3)/results/asap7/pru_top/base
TOP_ECO_TREE3_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_TREE3) ,$(TOP_FLOW))

$(TOP)/stamps/eco_tree3.$(TOP_ECO_TREE3_KEY): $(TOP)/stamps/eco_tree2.$(TOP_ECO_TREE2_KEY)
	@echo "eco-top: third tree repeater pass, estimates scaled to the extracted slews"
	@rm -f $(TOP)/stamps/eco_tree3.*
	$(call top_eco_pass,$(TOP_ECO_TREE3),$(TOP_ECO_TREE3_FLOW),$(TOP_ECO_TREE2),$(ROOT)/flow/pru_top/eco_tree_again.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW))
	@touch $@

# Hold buffers and an upsized buffer where the second tree pass leaves hold
# or setup under the margins (flow/pru_top/eco_fix.tcl): on runs/r23 that
# pass missed hold by up to 2.7 ps at sign-off on a passing-bus port net
# that it had routed over a lane, and setup by 0.035 ps on a scan port's
# path; on runs/r24 it reads hold -0.6 ps at FF on a pass_in port net and
# setup -19.0 ps on a scan port's path into a lane
TOP_ECO_FIX := $(TOP)/eco_fix
TOP_ECO_FIX_RESULTS := $(TOP_ECO_FIX)/results/asap7/pru_top/base
TOP_ECO_FIX_FLOW = $(subst WORK_HOME=$(TOP) ,WORK_HOME=$(TOP_ECO_FIX) ,$(TOP_FLOW))

$(TOP)/stamps/eco_fix.$(TOP_ECO_FIX_KEY): $(TOP)/stamps/eco_tree2.$(TOP_ECO_TREE2_KEY)
	@echo "eco-top: hold and setup pass on the second tree repeater pass"
	@rm -f $(TOP)/stamps/eco_fix.*
	$(call top_eco_pass,$(TOP_ECO_FIX),$(TOP_ECO_FIX_FLOW),$(TOP_ECO_TREE2),$(ROOT)/flow/pru_top/eco_fix.tcl,ECO_SLEW_BLOCK_LIMIT=$(TOP_ECO_BUFFER_LANE_SLEW) ECO_FIX_HOLD_MARGIN=$(TOP_ECO_FIX_HOLD_MARGIN) ECO_FIX_SETUP_MARGIN=$(TOP_ECO_FIX_SETUP_MARGIN))
	@touch $@

ifeq ($(TOP_FINAL_SOURCE),route)
$(TOP)/stamps/final.$(TOP_FINAL_KEY): $(TOP)/stamps/route.$(TOP_ROUTE_KEY) $(LANE)/stamps/abstract.$(LANE_ABSTRACT_KEY) $(LANE)/stamps/final.$(LANE_FINAL_KEY)
	@echo "final-top: final report, netlist and GDS of the routed database, with the lanes' GDS"
	@rm -f $(TOP)/stamps/final.*
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	@touch $@
else
# The first pass writes its database among the route stage's results, so
# it names no folder of its own (TOP_ECO_RESULTS is unset)
$(TOP)/stamps/final.$(TOP_FINAL_KEY): $(TOP)/stamps/$(TOP_FINAL_STAGE).$($(TOP_FINAL_VAR)_KEY) $(LANE)/stamps/final.$(LANE_FINAL_KEY)
	@echo "final-top: final report, netlist and GDS of $(TOP_FINAL_WHAT_$(TOP_FINAL_STAGE)), with the lanes' GDS"
	@rm -f $(TOP)/stamps/final.*
	$(call final_from_eco,$(TOP_FLOW),$(TOP_RESULTS),$($(TOP_FINAL_VAR)_RESULTS),$(TOP_SPLIT_GRID))
	@touch $@
endif

# Final databases for the rules that read them
$(LANE_RESULTS)/6_final.odb: $(LANE)/stamps/final.$(LANE_FINAL_KEY)
$(TOP_RESULTS)/6_final.odb: $(TOP)/stamps/final.$(TOP_FINAL_KEY)

# Layout pictures
# The placed lane and top, each unit's cells in the colour of its group, for
# the README: green, yellow, cyan, magenta and red in the order listed.
LANE_IMAGE_GROUPS := {u_geometry_fill/* u_attribute_fill/*} u_scan/* {u_access/* u_memories/*} u_geometry/* u_color/* u_queue/*
TOP_IMAGE_GROUPS := u_merger/* {u_read_tracker/* u_distributor/*} u_fetcher/* u_pass_stage* {u_config/* u_ring/*}

images: place-lane place-top
	@echo "images: drawing the placed lane and top"
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/image.tcl RUN_LOG_NAME_STEM=3_8_image \
	  IMAGE_WIDTH=440 IMAGE_GROUPS='$(LANE_IMAGE_GROUPS)'
	$(TOP_EARLY_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lib/image.tcl RUN_LOG_NAME_STEM=3_8_image \
	  IMAGE_WIDTH=640 IMAGE_GROUPS='$(TOP_IMAGE_GROUPS)'
	@mkdir -p doc/images
	cp $(LANE)/reports/asap7/pru_lane/base/3_place.png doc/images/pru_lane_place.png
	cp $(TOP)/reports/asap7/pru_top/base/3_place.png doc/images/pru_top_place.png
	@ls -l doc/images/pru_lane_place.png doc/images/pru_top_place.png

# The routed lane and top, from the final reports' routing pictures
images-final-lane: final-lane
	@echo "images-final-lane: drawing the routed lane"
	convert $(LANE)/reports/asap7/pru_lane/base/final_routing.webp.png -resize 800x -strip PNG8:doc/images/pru_lane_route.png
	@ls -l doc/images/pru_lane_route.png

images-final: final-top
	@echo "images-final: drawing the routed top"
	convert $(TOP)/reports/asap7/pru_top/base/final_routing.webp.png -resize 1000x -strip PNG8:doc/images/pru_top_route.png
	@ls -l doc/images/pru_top_route.png
