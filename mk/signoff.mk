# Whole sign-off, outside CI

.PHONY: signoff signoff-lane signoff-top project-checks

# Build both levels to GDS, run the sign-off command at each level, lane
# first, then every project check, and fail at the end if any step failed
signoff:
	@failed=""; \
	for step in final-lane abstract-lane final-top signoff-lane signoff-top project-checks; do \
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
