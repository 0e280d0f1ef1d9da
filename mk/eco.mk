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

$(KIT)/stamp: $(KIT_SETTINGS) scripts/kit_update.py $(KIT_SETUPS) $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules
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
# The layout is extracted with the installed and with the updated rules, and
# each set of parasitics is timed in a session of its own at SS (setup) and
# FF (hold), as sign-off does. ECO_TIMING_ODB names the layout to time.
ECO_TIMING ?= $(BUILD)/eco/timing
ECO_TIMING_ODB ?= $(BUILD)/pru_lane/results/asap7/pru_lane/base/6_final.odb
ECO_TIMING_THREADS ?= 2
ECO_OPENROAD = openroad -no_splash -no_init -threads $(ECO_TIMING_THREADS) -exit

.PHONY: eco-timing-lane

# Extract and time one kit: name, rules, RC script
define eco_timing_kit
	@echo "eco-timing-lane: $(1) kit"
	@ECO_TIMING_ODB=$(ECO_TIMING_ODB) ECO_TIMING_RULES=$(2) ECO_TIMING_RC=$(3) \
	  ECO_TIMING_SPEF=$(ECO_TIMING)/pru_lane/$(1).spef \
	  $(ECO_OPENROAD) scripts/eco_extract.tcl > $(ECO_TIMING)/pru_lane/$(1)_extract.log 2>&1 || \
	  { cat $(ECO_TIMING)/pru_lane/$(1)_extract.log; exit 1; }
	@grep '^eco-timing:' $(ECO_TIMING)/pru_lane/$(1)_extract.log
	@for corner in SS FF; do \
	  libs="$(LANE_LIBS_SS)"; [ $$corner = FF ] && libs="$(LANE_LIBS_FF)"; \
	  ECO_TIMING_LABEL=$(1) ECO_TIMING_CORNER=$$corner ECO_TIMING_ODB=$(ECO_TIMING_ODB) \
	    ECO_TIMING_SPEF=$(ECO_TIMING)/pru_lane/$(1).spef ECO_TIMING_SDC=constraints/pru_lane.func.sdc \
	    ECO_TIMING_OUT=$(ECO_TIMING)/pru_lane ECO_TIMING_LIBS="$$libs" \
	    $(ECO_OPENROAD) scripts/eco_timing.tcl > $(ECO_TIMING)/pru_lane/$(1)_$$corner.log 2>&1 || \
	    { cat $(ECO_TIMING)/pru_lane/$(1)_$$corner.log; exit 1; }; \
	  grep '^eco-timing:' $(ECO_TIMING)/pru_lane/$(1)_$$corner.log; \
	done
endef

eco-timing-lane: kit
	@rm -rf $(ECO_TIMING)/pru_lane && mkdir -p $(ECO_TIMING)/pru_lane
	@echo "eco-timing-lane: timing $(ECO_TIMING_ODB) on the installed and the updated kit"
	$(call eco_timing_kit,installed,$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_PLATFORM)/setRC.tcl)
	$(call eco_timing_kit,updated,$(KIT)/rcx_patterns.rules,$(KIT)/setRC.tcl)
	@echo "eco-timing-lane: kit        corner check"
	@cat $(ECO_TIMING)/pru_lane/installed_SS.summary $(ECO_TIMING)/pru_lane/installed_FF.summary \
	  $(ECO_TIMING)/pru_lane/updated_SS.summary $(ECO_TIMING)/pru_lane/updated_FF.summary

