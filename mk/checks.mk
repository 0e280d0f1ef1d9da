# Sign-off runs, floorplan check and CI

SIGNOFF_RUN := signoff run -j 4
CHECKS_DIR := build/checks
FLOORPLAN_CHECK := openroad -python -no_splash scripts/check_floorplan.py
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS := --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(KIT_LEF)/fakeram_256x64.lef --lef $(KIT_LEF)/fakeram7_256x32.lef


.PHONY: ci ci-sources ci-mutants early-lane early-top check-floorplan check-floorplan-top \
  check-floorplan-fails check-floorplan-final

# Run every CI step in order
ci: ci-sources ci-mutants place-lane early-lane synth-top early-top check-floorplan check-floorplan-fails own-checks-fails check-kit check-kit-fails check-banned-fails
	@echo "ci: every step passed"

# Lock, design description, bench and coverage at both levels
ci-sources:
	@echo "ci-sources: lock, design, bench and coverage of pru_lane"
	$(SIGNOFF_RUN) signoff/pru_lane.toml --only lock,design,bench,coverage --out build/signoff/ci_lane
	@echo "ci-sources: lock, design, bench and coverage of pru_top"
	$(SIGNOFF_RUN) signoff/pru_top.toml --only lock,design,bench,coverage --out build/signoff/ci_top

# Mutants of the whole RTL, caught by the top's bench
ci-mutants:
	@echo "ci-mutants: mutants of pru_top"
	$(SIGNOFF_RUN) signoff/pru_top.toml --only mutants --out build/signoff/ci_top_mutants

# Constraints and taps before routing
early-lane: place-lane
	@echo "early-lane: constraints and taps of the placed lane"
	$(SIGNOFF_RUN) signoff/pru_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/ci_lane_early

early-top: synth-top
	@echo "early-top: constraints of the synthesized top"
	$(SIGNOFF_RUN) signoff/pru_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# Floorplan and scan targets
check-floorplan: place-lane
	@mkdir -p $(CHECKS_DIR)
	@echo "check-floorplan: placed lane against its floorplan and scan targets"
	$(FLOORPLAN_CHECK) designs/pru_lane.json $(LANE_RESULTS)/3_place.odb
	@echo "check-floorplan: top settings against the floorplan targets"
	$(FLOORPLAN_CHECK) design.json

check-floorplan-top: place-top
	@echo "check-floorplan-top: placed top against its floorplan and scan targets"
	$(FLOORPLAN_CHECK) design.json $(TOP_RESULTS)/3_place.odb

# Show that the floorplan check fails on a lane with unpaired SRAMs, misplaced pins and a broken chain
check-floorplan-fails:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-floorplan-fails: running the check on tests/cases/lane_floorplan_bad.def"
	@if $(FLOORPLAN_CHECK) designs/pru_lane.json tests/cases/lane_floorplan_bad.def $(LANE_LEFS) > $(CHECKS_DIR)/floorplan_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/floorplan_bad.log; echo "check-floorplan-fails: the check passed a bad floorplan"; exit 1; fi
	@for item in keepouts/rows keepouts/cells macros/orientation macros/pairs macros/edge pins/edge pins/layer scan/flops scan/chains scan/count; do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/floorplan_bad.log || { cat $(CHECKS_DIR)/floorplan_bad.log; echo "check-floorplan-fails: $$item was not caught"; exit 1; }; \
	done
	@grep '^FAIL' $(CHECKS_DIR)/floorplan_bad.log
	@echo "check-floorplan-fails: the bad floorplan failed on every planted fault"

# The final layouts against the floorplan and scan targets
# The starting utilization is judged on the placed database, before the
# clock tree and the repairs add their cells.
check-floorplan-final: final-lane final-top
	@echo "check-floorplan-final: routed lane and top against their floorplan and scan targets"
	$(FLOORPLAN_CHECK) designs/pru_lane.json $(LANE_RESULTS)/6_final.odb --utilization-from $(LANE_RESULTS)/3_place.odb
	$(FLOORPLAN_CHECK) design.json $(TOP_RESULTS)/6_final.odb --utilization-from $(TOP_RESULTS)/3_place.odb
