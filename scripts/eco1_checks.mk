# ECO 1: OWN CHECKS OF REVISION 2
# The base top's own checks on the ECO's routed top, with the ECO's copies of the constraints. The partition is
# the same in both revisions, so its own checks are not repeated here, and flat timing reads its routed files.
E1_FLAT := $(E1)/flat
E1_FLAT_VARS := FLAT=$(E1_FLAT) FLAT_TOP_DIR=$(E1) FLAT_SDC_DIR=$(E1_SDC_DIR)
E1_FINAL := $(E1)/9_final.odb $(E1)/9_final.v $(E1)/9_final.spef
E1_SDC := $(E1_FUNC_SDC) $(E1_SHIFT_SDC)
E1_TAPS := $(E1)/reports/htree_taps.txt
E1_BUDGETS := $(E1)/reports/port_budgets.txt

ECO1_CHECKS := check-floorplan-eco1 check-htree-eco1 check-clock-tree-eco1 flat-timing-eco1 check-budgets-eco1 \
  check-cells-eco1 check-latency-eco1 check-scan-eco1 check-four-state-eco1 handoff-eco1

.PHONY: signoff-checks-eco1 check-floorplan-eco1 check-htree-eco1 check-htree-bad-eco1 check-clock-tree-eco1 \
  check-clock-tree-bad-eco1 flat-timing-eco1 check-budgets-eco1 check-cells-eco1 check-latency-eco1

# Every check on the final databases; one that fails does not stop the others
signoff-checks-eco1:
	@failed=""; \
	$(call run_checks,$(ECO1_CHECKS)); \
	if [ -n "$$failed" ]; then echo "signoff-checks-eco1: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks-eco1: every check passed"

# FLOORPLAN
check-floorplan-eco1: $(E1)/9_final.odb
	LEVEL=$(TOP) INPUT_DB=$(E1)/9_final.odb CHAINS=stitched PLACED=1 $(OPENROAD) scripts/check_floorplan.tcl

# H-TREE TAPS
E1_HTREE_ENV = $(E1_ENV) SDC_FILE=$(E1_FUNC_SDC) SPEF=$(E1)/9_final.spef

check-htree-eco1: $(E1)/9_final.odb $(E1)/9_final.spef | $(E1_FUNC_SDC)
	@rm -f $(E1_TAPS)
	for corner in SS FF; do \
	  env $(E1_HTREE_ENV) INPUT_DB=$(E1)/9_final.odb CORNER=$$corner TAP_REPORT=$(E1_TAPS) \
	    $(OPENROAD) scripts/check_htree.tcl || exit 1; \
	done
	cat $(E1_TAPS)

check-htree-bad-eco1: $(E1)/9_final.odb $(E1)/9_final.spef | $(E1_FUNC_SDC)
	@mkdir -p $(E1)/tests
	INPUT_DB=$(E1)/9_final.odb OUTPUT_DB=$(E1)/tests/htree_bad.odb $(OPENROAD) tests/cases/htree_bad.tcl \
	  > $(E1)/tests/htree_bad_build.log 2>&1
	if env $(E1_HTREE_ENV) INPUT_DB=$(E1)/tests/htree_bad.odb CORNER=SS TAP_REPORT=$(E1)/tests/htree_bad_taps.txt \
	  $(OPENROAD) scripts/check_htree.tcl > $(E1)/tests/htree_bad.log 2>&1; then \
	  echo "H-tree check passed a tree with a slow tap"; exit 1; fi
	grep "FAIL  SS tap-to-tap spread" $(E1)/tests/htree_bad.log

# FLAT TIMING, INSERTION AND SKEW
# The partition's routed files with the ECO's top, in a folder of their own
check-clock-tree-eco1: $(E1_FINAL) | $(E1_SDC)
	$(MAKE) --no-print-directory check-clock-tree $(E1_FLAT_VARS)

check-clock-tree-bad-eco1: $(E1_FINAL) | $(E1_SDC)
	$(MAKE) --no-print-directory check-clock-tree-bad $(E1_FLAT_VARS)

flat-timing-eco1: $(E1_FINAL) | $(E1_SDC)
	$(MAKE) --no-print-directory flat-timing $(E1_FLAT_VARS)

# The flat report and boundary files, run again where one is missing or older than a netlist, parasitics or
# constraints file, whatever the slack
E1_FLAT_REPORT := $(E1)/reports/flat_timing.txt
E1_FLAT_INPUTS := $(CH)/10_final.v $(CH)/10_final.spef $(E1)/9_final.v $(E1)/9_final.spef $(E1_SDC)
E1_BOUNDARY := $(E1_FLAT)/func_SS/boundary.txt $(E1_FLAT)/func_FF/boundary.txt

$(E1_FLAT_REPORT): $(E1_FINAL) FORCE | $(E1_SDC)
	$(call handoff_flat,$(E1_FLAT),$(E1_FLAT_INPUTS),$(E1_FLAT_VARS))
	@mkdir -p $(@D)
	@cmp -s $(E1_FLAT)/flat_timing.txt $@ || cp -p $(E1_FLAT)/flat_timing.txt $@

# PORT BUDGETS
check-budgets-eco1: $(E1_FLAT_REPORT)
	$(BUDGET_CHECK) $(E1_BOUNDARY) signoff/$(CHANNEL).toml $(E1_BUDGETS)

# CELLS
check-cells-eco1: $(E1)/9_final.odb
	LEVEL=$(TOP) INPUT_DB=$(E1)/9_final.odb $(OPENROAD) scripts/check_cells.tcl

# LATENCY
# The ECO configuration's bench on the patched copy. Its design file names that copy as build/eco1/src, so the
# check stops where the build root holds another one.
eco1_source_check = test -d $(ECO1_SRC) -a "$$(realpath $(ECO1_SRC))" = "$$(realpath -m build/eco1/src)" || \
  { echo "FAILED: the ECO configuration reads build/eco1/src, which is not $(ECO1_SRC)"; exit 1; }

check-latency-eco1: eco1-src
	@$(eco1_source_check)
	$(MAKE) --no-print-directory check-latency LATENCY_CONFIG=signoff/$(TOP)_eco1.toml LATENCY_OUT=$(CELLCHECK)/bench_eco1

# FOUR-STATE RESET SIMULATION OF THE ROUTED NETLIST
# The bench and scenarios of check-four-state-eco1 on the ECO's routed top netlist: the top's cells from the
# final database (fill and taps as empty cells), each cell's logic from its Liberty function, the partitions as
# their RTL (the partition is the same in both revisions) and the register files as their model. It is not among
# the checks that make signoff runs: on the routed netlist the first register write after power-up leaves the
# register port's acknowledge unknown, because the main domain leaves its reset first and samples the register
# domain's handshake levels before their reset (eco1-probe-2; the README lists it).
E1_FOUR_STATE = $(abspath $(SIM))/four_state_eco1/dpd_top_routed

.PHONY: check-four-state-routed-eco1
check-four-state-routed-eco1: $(ECO1_PATCHED) $(E1)/9_final.v | $(PLATFORM_LIBS)
	@mkdir -p $(E1_FOUR_STATE)
	cp $(E1)/9_final.v $(E1_FOUR_STATE)/dpd_top.sv
	scripts/scan/cell_models.sh $(E1_FOUR_STATE)/combinational_cells.v
	cd $(ECO1_SRC) && FOUR_STATE_REPLACE=$(E1_FOUR_STATE)/dpd_top.sv FOUR_STATE_TIME_LIMIT=1200 \
	  $(CURDIR)/scripts/four_state.sh dpd_top $(E1_FOUR_STATE) disabled enabled resets -- \
	  $(E1_FOUR_STATE)/combinational_cells.v
