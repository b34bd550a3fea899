# ECO 1: PATCHED SOURCES
# Revision 2 is the frozen RTL, model and testbench with the patches of eco/, applied to a copy. The copy is
# made again whenever a patch or a source changes in content, and a patch that does not apply stops the run.
ECO1 := $(BUILD_ROOT)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHED := $(ECO1_SRC)/.patched
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tests/four_state/*.sv)) scripts/scan/sequential_cells.sv

.PHONY: eco1-src top-eco1-synth check-four-state-eco1 check-scan-eco1

eco1-src: $(ECO1_PATCHED)

$(eval $(call stamp_rule,$(ECO1)/stamps/src,$(ECO1_SOURCES) $(ECO1_PATCHES)))

$(ECO1_PATCHED): $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	    || { echo "FAILED: $$patch does not apply to the sources"; exit 1; }; \
	done
	touch $@

# SYNTHESIS OF REVISION 2
# The base top's script and settings on the patched RTL, with the partitions as black boxes. The stamp
# follows the RTL and its patch, so a testbench change does not synthesize again.
ECO1_TP := $(BUILD_ROOT)/dpd_top_eco1
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL) $(CHANNEL_RTL))
ECO1_ENV := $(filter-out BUILD_DIR=% REPORT_DIR=%,$(TOP_ENV)) BUILD_DIR=$(ECO1_TP) REPORT_DIR=$(ECO1_TP)/reports

top-eco1-synth: $(ECO1_TP)/1_synth.v

$(eval $(call stamp_rule,$(ECO1_TP)/stamps/1_synth,$(TOP_RTL) $(CHANNEL_RTL) eco/eco1_rtl.patch $(TOP_SYNTH) $(TOP_COMMON),$(CLOCK_PERIOD_PS)))

$(ECO1_TP)/1_synth.v: $(ECO1_TP)/stamps/1_synth | $(ECO1_PATCHED) $(PLATFORM_LIBS)
	$(call run_stage,$(ECO1_TP)/logs/1_synth.log,env $(ECO1_ENV) BLOCKS=$(CHANNEL) RTL_FILES="$(ECO1_RTL)" NETLIST=$@ $(YOSYS) $(TOP_SYNTH))

# FOUR-STATE RESET SIMULATION OF REVISION 2
# The script and its bench run inside the patched copy. The bench judges unknown values only, so the
# higher reset value of pa_mute needs no change to it.
check-four-state-eco1: $(ECO1_PATCHED)
	cd $(ECO1_SRC) && $(CURDIR)/scripts/four_state.sh dpd_top $(abspath $(SIM))/four_state_eco1/dpd_top disabled enabled resets

# SCAN SHIFT OF REVISION 2
# Every chain of the routed ECO netlist, its lengths traced from the netlist. The simulation rules are read
# after this file, so the partition's netlist is made from the recipe.
ECO1_SCAN_NETLIST ?= $(ECO1_TP)/9_final.v

check-scan-eco1: $(ECO1_SCAN_NETLIST) | $(PLATFORM_LIBS)
	$(MAKE) --no-print-directory $(SCAN_CHANNEL_V)
	$(SCAN_SHIFT) dpd_top $(SIM)/scan_dpd_top_eco1 $(SCAN_CHANNEL_V) $(ECO1_SCAN_NETLIST)
