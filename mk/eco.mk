# Kit update and the ECO's checks

# The Makefile includes this file before it sets the flow's own paths, so
# every path here is spelled from BUILD.
KIT ?= $(BUILD)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_SETTINGS ?= eco/kit_update.toml
KIT_SETUPS := flow/pru_lane/setup.tcl flow/pru_top/setup.tcl
ECO_CHECKS ?= $(BUILD)/eco/checks

.PHONY: kit check-kit check-kit-fails

# Derive the updated kit from the installed platform
kit: $(KIT)/stamp

$(KIT)/stamp: Makefile $(KIT_SETTINGS) scripts/kit_update.py $(KIT_SETUPS) $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules
	@rm -f $@
	python3 scripts/kit_update.py --settings $(KIT_SETTINGS) --platform $(KIT_PLATFORM) \
	  --flow-dont-use '$(DONT_USE)' $(addprefix --setup ,$(KIT_SETUPS)) --out $(KIT)
	@touch $@

# Hold the derived kit to the kit update's rule
check-kit: kit
	python3 scripts/check_kit.py $(KIT) --platform $(KIT_PLATFORM) --flow-dont-use '$(DONT_USE)' \
	  $(addprefix --setup ,$(KIT_SETUPS))

# Show that the check fails on a kit derived with wrong settings
check-kit-fails:
	@mkdir -p $(ECO_CHECKS)
	@echo "check-kit-fails: deriving a kit from tests/cases/kit_bad.toml"
	python3 scripts/kit_update.py --settings tests/cases/kit_bad.toml --platform $(KIT_PLATFORM) \
	  --flow-dont-use '$(DONT_USE)' $(addprefix --setup ,$(KIT_SETUPS)) --out $(BUILD)/eco/kit_bad > $(ECO_CHECKS)/kit_bad_derive.log
	@if python3 scripts/check_kit.py $(BUILD)/eco/kit_bad --platform $(KIT_PLATFORM) --flow-dont-use '$(DONT_USE)' \
	  $(addprefix --setup ,$(KIT_SETUPS)) > $(ECO_CHECKS)/kit_bad.log 2>&1; then \
	  cat $(ECO_CHECKS)/kit_bad.log; echo "check-kit-fails: the check passed a bad kit"; exit 1; fi
	@for item in "ban: 56 cells break the rule" "ban: 24 cells are banned but keep" "rc: setRC.tcl line 4" \
	  "rc: setRC.tcl line 8" "rules: .* of Metal 2," "rules: .* of Metal 6,"; do \
	  grep -q "FAIL $$item" $(ECO_CHECKS)/kit_bad.log || { cat $(ECO_CHECKS)/kit_bad.log; \
	    echo "check-kit-fails: '$$item' was not caught"; exit 1; }; \
	done
	@grep 'FAIL' $(ECO_CHECKS)/kit_bad.log | cut -c1-160
	@echo "check-kit-fails: failed as it must"

# Pre-ECO and post-ECO timing
# The layout is extracted with each kit's rules, and each set of parasitics
# is timed in a session of its own for each mode, at SS (setup) and FF
# (hold), as sign-off does. ECO_TIMING_ODB names the layout, ECO_TIMING_NAME
# its folder, ECO_TIMING_KITS the kits to time it on and ECO_TIMING_MODES
# the modes. The top is timed with the lane views in ECO_TIMING_LANE_VIEWS.
ECO_TIMING ?= $(BUILD)/eco/timing
ECO_TIMING_ODB ?= $(BUILD)/pru_lane/results/asap7/pru_lane/base/6_final.odb
ECO_TIMING_NAME ?= pru_lane
ECO_TIMING_KITS ?= installed updated
ECO_TIMING_MODES ?= func
ECO_TIMING_THREADS ?= 2
ECO_TIMING_LANE_VIEWS ?= $(BUILD)/pru_lane/abstract
ECO_TIMING_DIR = $(ECO_TIMING)/$(ECO_TIMING_NAME)
ECO_OPENROAD = openroad -no_splash -no_init -threads $(ECO_TIMING_THREADS) -exit
eco_rules_installed = $(KIT_PLATFORM)/rcx_patterns.rules
eco_rc_installed = $(KIT_PLATFORM)/setRC.tcl
eco_rules_updated = $(KIT)/rcx_patterns.rules
eco_rc_updated = $(KIT)/setRC.tcl
eco_libs_pru_lane_SS = $(LANE_LIBS_SS)
eco_libs_pru_lane_FF = $(LANE_LIBS_FF)
eco_libs_pru_top_SS = $(call kit_libs,SS,RVT LVT SLVT) $(ECO_TIMING_LANE_VIEWS)/pru_lane_slow.lib
eco_libs_pru_top_FF = $(call kit_libs,FF,RVT LVT SLVT) $(ECO_TIMING_LANE_VIEWS)/pru_lane_fast.lib

.PHONY: eco-timing-lane eco-timing-top

# Extract and time one kit: level, kit
define eco_timing_kit
	@echo "eco-timing: $(1), $(2) kit"
	@ECO_TIMING_ODB=$(ECO_TIMING_ODB) ECO_TIMING_RULES=$(eco_rules_$(2)) ECO_TIMING_RC=$(eco_rc_$(2)) \
	  ECO_TIMING_SPEF=$(ECO_TIMING_DIR)/$(2).spef \
	  $(ECO_OPENROAD) scripts/eco_extract.tcl > $(ECO_TIMING_DIR)/$(2)_extract.log 2>&1 || \
	  { cat $(ECO_TIMING_DIR)/$(2)_extract.log; exit 1; }
	@grep '^eco-timing:' $(ECO_TIMING_DIR)/$(2)_extract.log
	@for mode in $(ECO_TIMING_MODES); do \
	  for corner in SS FF; do \
	    libs="$(eco_libs_$(1)_SS)"; [ $$corner = FF ] && libs="$(eco_libs_$(1)_FF)"; \
	    ECO_TIMING_LABEL=$(2) ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_ODB=$(ECO_TIMING_ODB) \
	      ECO_TIMING_SPEF=$(ECO_TIMING_DIR)/$(2).spef ECO_TIMING_SDC=constraints/$(1).$$mode.sdc \
	      ECO_TIMING_OUT=$(ECO_TIMING_DIR) ECO_TIMING_LIBS="$$libs" \
	      $(ECO_OPENROAD) scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$(2)_$${mode}_$$corner.log 2>&1 || \
	      { cat $(ECO_TIMING_DIR)/$(2)_$${mode}_$$corner.log; exit 1; }; \
	    grep '^eco-timing:' $(ECO_TIMING_DIR)/$(2)_$${mode}_$$corner.log; \
	  done; \
	done

endef

# Time a level's layout on each kit: level
define eco_timing
	@rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	@echo "eco-timing: timing $(ECO_TIMING_ODB), kits: $(ECO_TIMING_KITS), modes: $(ECO_TIMING_MODES)"
	$(foreach kit,$(ECO_TIMING_KITS),$(call eco_timing_kit,$(1),$(kit)))
	@echo "eco-timing: kit        mode   corner check"
	@cat $(foreach kit,$(ECO_TIMING_KITS),$(foreach mode,$(ECO_TIMING_MODES), \
	  $(ECO_TIMING_DIR)/$(kit)_$(mode)_SS.summary $(ECO_TIMING_DIR)/$(kit)_$(mode)_FF.summary))
endef

eco-timing-lane: kit
	$(call eco_timing,pru_lane)

eco-timing-top: kit
	$(call eco_timing,pru_top)

# Banned instances and the change count
# check-banned counts DESIGN, a netlist or database, against the ban list.
# check-changes compares FROZEN and ECO, two databases of one level.
DESIGN ?=
FROZEN ?=
ECO ?=
ECO_OPENROAD_PYTHON := openroad -python -no_splash -exit

.PHONY: check-banned check-banned-fails check-changes check-changes-fails check-changes-lane-test

check-banned: kit
	@test -n "$(DESIGN)" || { echo "check-banned: FAIL give DESIGN=netlist or database"; exit 1; }
	$(ECO_OPENROAD_PYTHON) scripts/check_banned.py $(DESIGN) --banned $(KIT)/banned.txt

check-changes: kit
	@test -n "$(FROZEN)" -a -n "$(ECO)" || { echo "check-changes: FAIL give FROZEN=database ECO=database"; exit 1; }
	$(ECO_OPENROAD_PYTHON) scripts/check_changes.py $(FROZEN) $(ECO) --banned $(KIT)/banned.txt

# Show that the banned-cell check fails on a netlist with two banned cells
check-banned-fails: kit
	@mkdir -p $(ECO_CHECKS)
	@echo "check-banned-fails: counting tests/cases/eco_banned_bad.v"
	@if $(ECO_OPENROAD_PYTHON) scripts/check_banned.py tests/cases/eco_banned_bad.v --banned $(KIT)/banned.txt \
	  > $(ECO_CHECKS)/banned_bad.log 2>&1; then \
	  cat $(ECO_CHECKS)/banned_bad.log; echo "check-banned-fails: the check passed a bad netlist"; exit 1; fi
	@grep -q 'FAIL 2 banned instances of 2 masters' $(ECO_CHECKS)/banned_bad.log || { \
	  cat $(ECO_CHECKS)/banned_bad.log; echo "check-banned-fails: the check failed, but not on the banned cells"; exit 1; }
	@grep '^check-banned:' $(ECO_CHECKS)/banned_bad.log
	@echo "check-banned-fails: failed as it must"

# Show that the change count fails on a careless edit of the frozen lane
# FROZEN_LANE names the frozen lane's database.
FROZEN_LANE ?= $(BUILD)/pru_lane/results/asap7/pru_lane/base/6_final.odb
check-changes-fails: kit
	@mkdir -p $(ECO_CHECKS)
	@echo "check-changes-fails: editing $(FROZEN_LANE) with tests/cases/eco_changes_bad.py"
	$(ECO_OPENROAD_PYTHON) tests/cases/eco_changes_bad.py $(FROZEN_LANE) $(ECO_CHECKS)/changes_bad.odb $(KIT)/banned.txt
	@if $(ECO_OPENROAD_PYTHON) scripts/check_changes.py $(FROZEN_LANE) $(ECO_CHECKS)/changes_bad.odb \
	  --banned $(KIT)/banned.txt > $(ECO_CHECKS)/changes_bad.log 2>&1; then \
	  cat $(ECO_CHECKS)/changes_bad.log; echo "check-changes-fails: the check passed a bad ECO"; exit 1; fi
	@grep -q 'FAIL .* not under 3%' $(ECO_CHECKS)/changes_bad.log && \
	  grep -q 'their replacements: 20$$' $(ECO_CHECKS)/changes_bad.log || { \
	  cat $(ECO_CHECKS)/changes_bad.log; echo "check-changes-fails: the check failed, but not on the planted changes"; exit 1; }
	@grep '^check-changes:' $(ECO_CHECKS)/changes_bad.log
	@echo "check-changes-fails: failed as it must"

# Compare the frozen lane with itself, and with an earlier ECO'd lane
# OLD_ECO_LANE is that ECO's database; its figures are only shown.
OLD_ECO_LANE ?= $(BUILD)/pru_lane/results/asap7/pru_lane/base/5_4_eco.odb
check-changes-lane-test: kit
	@echo "check-changes-lane-test: $(FROZEN_LANE) against itself"
	$(ECO_OPENROAD_PYTHON) scripts/check_changes.py $(FROZEN_LANE) $(FROZEN_LANE) --banned $(KIT)/banned.txt
	@echo "check-changes-lane-test: $(FROZEN_LANE) against $(OLD_ECO_LANE)"
	-$(ECO_OPENROAD_PYTHON) scripts/check_changes.py $(FROZEN_LANE) $(OLD_ECO_LANE) --banned $(KIT)/banned.txt
