# TARGET CHECKS
# Hold buffers and SLVT share at each level, and latency on every channel, with a bad case for each.
CELLCHECK := $(BUILD_ROOT)/cellcheck
CELLS_CHANNEL_DB ?= $(CH)/10_final.odb
CELLS_TOP_DB ?= $(TP)/9_final.odb
CELLS_BAD_SOURCE ?= $(CH)/5_global_place.odb
LATENCY_CONFIG ?= signoff/$(TOP).toml
LATENCY_OUT ?= $(CELLCHECK)/bench

.PHONY: check-cells check-cells-bad check-latency check-latency-bad macro-power

# A missing database fails the check, so neither level falls back to an earlier stage
check-cells:
	status=0; \
	LEVEL=$(CHANNEL) INPUT_DB=$(CELLS_CHANNEL_DB) $(OPENROAD) scripts/check_cells.tcl || status=1; \
	LEVEL=$(TOP) INPUT_DB=$(CELLS_TOP_DB) $(OPENROAD) scripts/check_cells.tcl || status=1; \
	exit $$status

# The same check must fail on a copy with its cells swapped to SLVT and a tenth of its area added as hold buffers
check-cells-bad: $(CELLS_BAD_SOURCE)
	@mkdir -p $(CELLCHECK)
	INPUT_DB=$(CELLS_BAD_SOURCE) OUTPUT_DB=$(CELLCHECK)/cells_bad.odb \
	  $(OPENROAD) tests/cases/cells_bad.tcl > $(CELLCHECK)/cells_bad_build.log 2>&1
	if LEVEL=$(CHANNEL) INPUT_DB=$(CELLCHECK)/cells_bad.odb $(OPENROAD) scripts/check_cells.tcl > $(CELLCHECK)/cells_bad.log 2>&1; then \
	  echo "cell check passed a broken cell mix"; exit 1; fi
	grep -q "^FAIL  SLVT .* over 35%" $(CELLCHECK)/cells_bad.log
	grep -q "^FAIL  hold buffers .* not under 8%" $(CELLCHECK)/cells_bad.log

# The bench's workload run gives the latency; a failed bench run fails the check too
check-latency:
	status=0; \
	signoff run $(LATENCY_CONFIG) --only bench -j $(SIGNOFF_CORES) --out $(LATENCY_OUT) || status=1; \
	tclsh scripts/check_latency.tcl "$(LATENCY_OUT)/bench/run.test=workload.log" $(LATENCY_OUT)/report.json || status=1; \
	exit $$status

check-latency-bad:
	@mkdir -p $(CELLCHECK)
	if tclsh scripts/check_latency.tcl tests/cases/latency_unequal.log > $(CELLCHECK)/latency_bad.log 2>&1; then \
	  echo "latency check passed unequal channels"; exit 1; fi
	grep -q "^FAIL  channel 5 latency 21 cycles, channel 0 has 20$$" $(CELLCHECK)/latency_bad.log

# MACRO POWER VIEW
# The register file's view scaled to 2 mW at full rate, for power and IR drop
macro-power: $(PLATFORM_LIB_DIR)/fakeregfile_64x64_2mw.lib

$(PLATFORM_LIB_DIR)/fakeregfile_64x64_2mw.lib: $(PLATFORM_LIB_DIR)/fakeregfile_64x64.lib scripts/macro_power.py
	$(PYTHON_EXE) scripts/macro_power.py $< $@

# Every sign-off configuration names the scaled view as the register file's Liberty
signoff-channel signoff-top ci-bench ci-function-top ci-function-channel ci-channel-early ci-top-early \
  channel-early channel-early-global top-early top-early-synth check-latency \
  signoff-top-eco1 ci-function-eco1 ci-eco1-early check-latency-eco1: $(PLATFORM_LIB_DIR)/fakeregfile_64x64_2mw.lib
