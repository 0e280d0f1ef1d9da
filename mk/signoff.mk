# Whole sign-off, outside CI

.PHONY: signoff signoff-lane signoff-top signoff-lane-eco signoff-top-eco project-checks kit-eco-checks

# Build both levels to GDS, run the sign-off command at each level, lane
# first, then every project check, then take the kit update by ECO on both
# levels and sign them off again with the ECO's own checks, and fail at the
# end if any step failed
SIGNOFF_STEPS := final-lane abstract-lane final-top signoff-lane signoff-top project-checks \
  kit-eco-lane signoff-lane-eco kit-eco-top signoff-top-eco kit-eco-checks

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-lane: final-lane
	@echo "signoff-lane: signoff run on pru_lane"
	$(SIGNOFF_RUN) signoff/pru_lane.toml $(SIGNOFF_FLAGS) --out build/signoff/pru_lane

signoff-top: final-top
	@echo "signoff-top: signoff run on pru_top"
	$(SIGNOFF_RUN) signoff/pru_top.toml $(SIGNOFF_FLAGS) --out build/signoff/pru_top

# The ECO'd levels, each on its own configuration
signoff-lane-eco: kit-eco-lane
	@echo "signoff-lane-eco: signoff run on the ECO'd pru_lane"
	$(SIGNOFF_RUN) signoff/pru_lane_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/pru_lane_eco

signoff-top-eco: kit-eco-top
	@echo "signoff-top-eco: signoff run on the ECO'd pru_top"
	$(SIGNOFF_RUN) signoff/pru_top_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/pru_top_eco

# The ECO's own checks: banned cells and changes at both levels, and flat
# timing of the ECO'd top with its ECO'd lanes on the updated kit
KIT_ECO_CHECKS := kit-eco-checks-lane kit-eco-checks-top kit-eco-flat-timing

kit-eco-checks:
	@failed=""; \
	for check in $(KIT_ECO_CHECKS); do \
	  echo "kit-eco-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "kit-eco-checks: FAIL$$failed"; exit 1; fi; \
	echo "kit-eco-checks: every check passed"

# The project's own checks on the final layouts, after the sign-off runs
# that extract the parasitics they read
PROJECT_CHECKS := check-scan-lane check-scan-top check-scan-fails check-floorplan-final check-floorplan-fails \
  own-checks own-checks-fails views flat-timing flat-timing-fails

project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  echo "project-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL$$failed"; exit 1; fi; \
	echo "project-checks: every check passed"
