# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level, then the project's own
# checks. A failing check does not stop the others; the target fails at the end if any failed.
SIGNOFF_CHECKS := check-floorplan-final check-htree check-clock-tree flat-timing check-cells check-latency \
  check-scan check-four-state
# The hand-off folder last, from the same databases and the flat run above
SIGNOFF_CHECKS += handoff

.PHONY: signoff signoff-channel signoff-top signoff-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

# The own checks read the routed databases and final netlists
SIGNOFF_FINAL := SCAN_CHANNEL_DB=$(CH)/10_final.odb SCAN_TOP_DB=$(TP)/9_final.odb FLAT_SLACK_FAILS=1

signoff: $(CH)/$(CHANNEL).gds $(TP)/$(TOP).gds channel-abstract
	@failed=""; \
	for target in signoff-channel signoff-top $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(SIGNOFF_FINAL) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

signoff-channel: $(CH)/$(CHANNEL).gds
	signoff run signoff/$(CHANNEL).toml -D build=$(BUILD_ROOT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: $(TP)/$(TOP).gds
	signoff run signoff/$(TOP).toml -D build=$(BUILD_ROOT) -D channel=$(CH) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Floorplan, utilization, channels and chains on the routed databases
.PHONY: check-floorplan-final
check-floorplan-final: $(CH)/10_final.odb $(TP)/9_final.odb
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/3_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/10_final.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(TOP) INPUT_DB=$(TP)/9_final.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
