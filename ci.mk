# CONTINUOUS INTEGRATION
# Function checks of both levels, the partition through global placement with its early sign-off,
# the top's synthesized netlist with its early sign-off, the floorplan check with its bad case, and the port
# budget check on its test inputs. Revision 2 adds its function checks on the patched copy and the early sign-off
# of its synthesized netlist; its mutants run in make signoff only.
CI := $(BUILD_ROOT)/ci
SIGNOFF_CORES ?= 3

.PHONY: ci ci-function-top ci-function-channel ci-channel-early ci-top-early ci-floorplan ci-floorplan-bad \
  ci-function-eco1 ci-eco1-early

ci: ci-function-top ci-function-channel ci-channel-early ci-top-early ci-floorplan ci-floorplan-bad check-budgets-bad \
  ci-function-eco1 ci-eco1-early
	@echo "CI PASS"

ci-function-top:
	signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/dpd_top

ci-function-channel:
	signoff run signoff/dpd_channel.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/dpd_channel

ci-channel-early: $(CH)/5_global_place.odb
	signoff run signoff/dpd_channel.toml --early $(CH)/5_global_place.odb --out $(CI)/dpd_channel.early

ci-top-early: $(TP)/1_synth.v
	signoff run signoff/dpd_top.toml --early $(TP)/1_synth.v --out $(CI)/dpd_top.early

ci-function-eco1: eco1-src
	@$(eco1_source_check)
	signoff run signoff/dpd_top_eco1.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/dpd_top_eco1

ci-eco1-early: top-eco1-synth $(E1_FUNC_SDC) $(E1_SHIFT_SDC)
	signoff run signoff/dpd_top_eco1.toml --early $(BUILD_ROOT)/dpd_top_eco1/1_synth.v --out $(CI)/dpd_top_eco1.early

# The partition's floorplan at its target utilization, then its globally placed database with the
# chains stitched
ci-floorplan: $(CH)/3_floorplan.odb $(CH)/5_global_place.odb
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/3_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/5_global_place.odb CHAINS=stitched PLACED=1 LEGAL=0 \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a copy with a register file turned and two pins swapped
ci-floorplan-bad: $(CH)/5_global_place.odb
	@mkdir -p $(CI)
	INPUT_DB=$(CH)/5_global_place.odb OUTPUT_DB=$(CI)/floorplan_bad.odb SWAP_PINS="in_i[0] in_i[1]" \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl > $(CI)/floorplan_bad_build.log 2>&1
	if LEVEL=$(CHANNEL) INPUT_DB=$(CI)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(CI)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; fi
	grep -q "FAIL  .* is mirrored so its pins face east" $(CI)/floorplan_bad.log

# Both levels after placement, outside CI
.PHONY: check-floorplan
check-floorplan: $(CH)/6_place.odb $(TP)/5_place.odb
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/3_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(CHANNEL) INPUT_DB=$(CH)/6_place.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=dpd_top INPUT_DB=$(TP)/5_place.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl
