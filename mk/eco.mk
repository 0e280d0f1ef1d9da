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
