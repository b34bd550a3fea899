# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level, then the project's own
# checks. A failing check does not stop the others; the target fails at the end if any failed.
# The partition's sign-off runs beside the top's build, the top's beside the ECO's build and the own checks,
# and the ECO's from the end of the ECO's build beside the own checks of both revisions, each on SIGNOFF_CORES
# of its own, so that no sign-off run adds its time to the target's (the top's took 45 minutes in
# make-signoff-3, most of it in DRC, and 81 in release-1.1). Each writes to a log of its own, shown once it
# ends.
SIGNOFF_CHECKS := check-floorplan-final check-htree check-clock-tree flat-timing check-budgets check-cells \
  check-latency check-scan check-four-state
# Revision 1's hand-off last, from the same databases and the flat run above, with the budget report as written.
# Revision 2's comes at the end of the ECO's own checks.
SIGNOFF_CHECKS += handoff-revision1

.PHONY: signoff signoff-channel signoff-top signoff-top-eco1 signoff-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

# The own checks read the routed databases and final netlists
SIGNOFF_FINAL := SCAN_CHANNEL_DB=$(CH)/10_final.odb SCAN_TOP_DB=$(TP)/9_final.odb FLAT_SLACK_FAILS=1

SIGNOFF_CHANNEL_RUN = signoff run signoff/$(CHANNEL).toml -D build=$(BUILD_ROOT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
SIGNOFF_TOP_RUN = signoff run signoff/$(TOP).toml -D build=$(BUILD_ROOT) -D channel=$(CH) -j $(SIGNOFF_CORES) \
  $(SIGNOFF_ARGS)
SIGNOFF_ECO1_RUN = signoff run signoff/$(TOP)_eco1.toml -D build=$(BUILD_ROOT) -D channel=$(CH) -j $(SIGNOFF_CORES) \
  $(SIGNOFF_ARGS)

# $(call run_checks,TARGETS) makes each target in turn on the final databases, and adds the name of each one
# that fails to the shell's list in failed
run_checks = for target in $(1); do \
  $(MAKE) --no-print-directory $$target $(SIGNOFF_FINAL) || failed="$$failed $$target"; \
  done

signoff: $(CH)/$(CHANNEL).gds channel-abstract $(PLATFORM_LIB_DIR)/fakeregfile_64x64_2mw.lib
	@failed=""; \
	echo "signoff-channel, beside the top's build: $(BUILD_ROOT)/signoff_channel.log"; \
	$(SIGNOFF_CHANNEL_RUN) > $(BUILD_ROOT)/signoff_channel.log 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory $(TP)/$(TOP).gds || failed="$$failed top-gds"; \
	wait $$channel || failed="$$failed signoff-channel"; \
	cat $(BUILD_ROOT)/signoff_channel.log; \
	case "$$failed" in *top-gds*) echo "make signoff: failed:$$failed"; exit 1;; esac; \
	echo "signoff-top, beside the ECO's build and the own checks: $(BUILD_ROOT)/signoff_top.log"; \
	$(SIGNOFF_TOP_RUN) > $(BUILD_ROOT)/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory top-eco1-gds || failed="$$failed top-eco1-gds"; \
	$(MAKE) --no-print-directory top-eco1-timing || failed="$$failed top-eco1-timing"; \
	eco=""; \
	case "$$failed" in \
	  *top-eco1-gds*) echo "signoff-top-eco1 and the ECO's own checks not run: the ECO's layout failed";; \
	  *) echo "signoff-top-eco1, beside the own checks of both revisions: $(BUILD_ROOT)/signoff_top_eco1.log"; \
	    { $(eco1_source_check); $(SIGNOFF_ECO1_RUN); } > $(BUILD_ROOT)/signoff_top_eco1.log 2>&1 & eco=$$!;; \
	esac; \
	$(call run_checks,$(SIGNOFF_CHECKS)); \
	if [ -n "$$eco" ]; then $(call run_checks,$(ECO1_CHECKS)); fi; \
	wait $$top || failed="$$failed signoff-top"; \
	cat $(BUILD_ROOT)/signoff_top.log; \
	if [ -n "$$eco" ]; then wait $$eco || failed="$$failed signoff-top-eco1"; cat $(BUILD_ROOT)/signoff_top_eco1.log; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

signoff-channel: $(CH)/$(CHANNEL).gds
	$(SIGNOFF_CHANNEL_RUN)

signoff-top: $(TP)/$(TOP).gds
	$(SIGNOFF_TOP_RUN)

signoff-top-eco1: $(E1)/$(TOP).gds eco1-src
	@$(eco1_source_check)
	$(SIGNOFF_ECO1_RUN)

# Floorplan, utilization, channels and chains on the routed databases
.PHONY: check-floorplan-final
check-floorplan-final: $(CH)/10_final.odb $(TP)/9_final.odb
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/3_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/10_final.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(TOP) INPUT_DB=$(TP)/9_final.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
