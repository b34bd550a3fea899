# ECO 1: REVISION 2 ON THE ROUTED TOP
# The base top's final database stays as make builds it; the ECO edits a copy of it into $(E1), which the
# sign-off configuration dpd_top_eco1 and the own checks read as they read the base top.
E1 := $(BUILD_ROOT)/dpd_top_eco1
E1_SDC_DIR := $(E1)/sdc
E1_FUNC_SDC := $(E1_SDC_DIR)/dpd_top.func.sdc
E1_SHIFT_SDC := $(E1_SDC_DIR)/dpd_top.shift.sdc
E1_ENV := $(TOP_LAYOUT_ENV) REPORT_DIR=$(E1)/reports
E1_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/top/settings.tcl

.PHONY: top-eco1 top-eco1-edit top-eco1-route top-eco1-final top-eco1-gds top-eco1-timing

top-eco1: top-eco1-gds top-eco1-timing
top-eco1-edit: $(E1)/1_edit.odb
top-eco1-route: $(E1)/2_route.odb
top-eco1-final: $(E1)/9_final.odb
top-eco1-gds: $(E1)/$(TOP).gds
top-eco1-timing: $(E1)/reports/eco1_timing.txt

# CONSTRAINTS
# The base's two SDC files with the patch that adds the mute requests to the main domain's launch registers
$(eval $(call stamp_rule,$(E1)/stamps/sdc,flow/constraints/dpd_top.func.sdc flow/constraints/dpd_top.shift.sdc eco/eco1_sdc.patch))

$(E1_FUNC_SDC) $(E1_SHIFT_SDC) &: $(E1)/stamps/sdc
	rm -rf $(E1)/sdc_copy && mkdir -p $(E1)/sdc_copy/flow/constraints $(E1_SDC_DIR)
	cp flow/constraints/dpd_top.func.sdc flow/constraints/dpd_top.shift.sdc $(E1)/sdc_copy/flow/constraints/
	patch -d $(E1)/sdc_copy -p1 --no-backup-if-mismatch < eco/eco1_sdc.patch
	cp $(E1)/sdc_copy/flow/constraints/dpd_top.func.sdc $(E1)/sdc_copy/flow/constraints/dpd_top.shift.sdc $(E1_SDC_DIR)/

# CELLS, CONNECTIONS, PLACEMENT, CLOCK AND SCAN
# On the base top's final database, with the new registers' names from the patched synthesis and the state
# coding from both syntheses' logs
$(TP)/logs/1_synth.log: $(TP)/1_synth.v
	@test -f $@ || { echo "FAILED: $@ is missing after synthesis"; exit 1; }

$(E1)/logs/1_synth.log: $(E1)/1_synth.v
	@test -f $@ || { echo "FAILED: $@ is missing after synthesis"; exit 1; }

$(eval $(call stamp_rule,$(E1)/stamps/1_edit,$(TP)/9_final.odb $(E1)/1_synth.v $(TP)/logs/1_synth.log \
  $(E1)/logs/1_synth.log flow/eco/eco1.tcl $(E1_COMMON),$(NUM_THREADS)))

$(E1)/1_edit.odb: $(E1)/stamps/1_edit | $(TP)/9_final.odb $(E1)/1_synth.v
	$(call run_stage,$(E1)/logs/1_edit.log,env $(E1_ENV) INPUT_DB=$(TP)/9_final.odb OUTPUT_DB=$@ \
	  CHANGED_NETS=$(E1)/changed_nets.txt PATCHED_NETLIST=$(E1)/1_synth.v PATCHED_SYNTH_LOG=$(E1)/logs/1_synth.log \
	  START_SYNTH_LOG=$(TP)/logs/1_synth.log $(OPENROAD) flow/eco/eco1.tcl)

# ROUTING OF THE CHANGED NETS
# In a scratch session from the DEF, with every other net held, then spliced into the edited database. The
# router's rule check of the spliced layout sends the nets of each fault that it finds on a routed net or a
# new cell round again, with their wires taken off, up to E1_ROUTE_ROUNDS rounds; from E1_NEIGHBOUR_ROUND on,
# the kept nets beside each fault go with them.
E1_ROUTE_ROUNDS ?= 8
E1_NEIGHBOUR_ROUND ?= 3
E1_ROUTE := flow/eco/route_rounds.sh flow/eco/route_changed.tcl flow/eco/splice.tcl flow/eco/check_changed.tcl \
  flow/eco/unroute.tcl

$(eval $(call stamp_rule,$(E1)/stamps/2_route,$(E1)/stamps/1_edit $(E1_ROUTE) $(TOP_BLOCK_LEFS) $(E1_COMMON),$(NUM_THREADS) \
  $(E1_ROUTE_ROUNDS) $(E1_NEIGHBOUR_ROUND)))

$(E1)/2_route.odb: $(E1)/stamps/2_route | $(E1)/1_edit.odb
	env $(E1_ENV) ECO_DIR=$(E1) ROUNDS=$(E1_ROUTE_ROUNDS) NEIGHBOUR_ROUND=$(E1_NEIGHBOUR_ROUND) OPENROAD="$(OPENROAD)" \
	  flow/eco/route_rounds.sh

# VT SWAPS
# The base top's ECO stage on the routed ECO database, with the patched constraints. A swap moves no cell and
# routes nothing again, so the frozen table counts it as a resized cell.
$(eval $(call stamp_rule,$(E1)/stamps/3_eco,$(E1)/stamps/2_route $(E1)/stamps/sdc flow/top/eco.tcl \
  flow/common/vt_swap.tcl flow/common/apply_swaps.tcl $(TOP_LAYOUT) $(E1_COMMON)))

$(E1)/3_eco.odb: $(E1)/stamps/3_eco | $(E1)/2_route.odb $(E1_FUNC_SDC)
	$(call run_stage,$(E1)/logs/3_eco.log,env $(E1_ENV) SDC_FILE=$(E1_FUNC_SDC) INPUT_DB=$(E1)/2_route.odb \
	  OUTPUT_DB=$(E1)/3_eco_extracted.odb SWAP_FILE=$(E1)/3_eco_swaps.tcl $(OPENROAD) flow/top/eco.tcl)
	$(call run_stage,$(E1)/logs/3_eco_apply.log,env $(E1_ENV) INPUT_DB=$(E1)/2_route.odb OUTPUT_DB=$@ \
	  SWAP_FILE=$(E1)/3_eco_swaps.tcl $(OPENROAD) flow/common/apply_swaps.tcl)

# NETLIST AND PARASITICS
$(eval $(call stamp_rule,$(E1)/stamps/9_final,$(E1)/stamps/3_eco flow/eco/eco1_final.tcl $(E1_COMMON)))

$(E1)/9_final.odb $(E1)/9_final.def $(E1)/9_final.v $(E1)/9_final.spef &: $(E1)/stamps/9_final | $(E1)/3_eco.odb
	$(call run_stage,$(E1)/logs/9_final.log,env $(E1_ENV) INPUT_DB=$(E1)/3_eco.odb OUTPUT_DB=$(E1)/9_final.odb \
	  $(OPENROAD) flow/eco/eco1_final.tcl)

# TIMING ON THE EXTRACTED WIRES
# Both corners in both modes, one session each; a negative slack or a slew or capacitance violation fails it
$(eval $(call stamp_rule,$(E1)/stamps/timing,$(E1)/stamps/9_final $(E1)/stamps/sdc flow/eco/eco1_timing.tcl \
  $(TOP_LAYOUT)))

E1_TIMING_ENV := $(E1_ENV) INPUT_DB=$(E1)/9_final.odb SPEF=$(E1)/9_final.spef CELL_REPORT=$(E1)/reports/eco1_cells.txt

$(E1)/reports/eco1_timing.txt: $(E1)/stamps/timing | $(E1)/9_final.odb $(E1_FUNC_SDC)
	@rm -f $@ $@.new
	$(call run_stage,$(E1)/logs/timing_func_SS.log,env $(E1_TIMING_ENV) SDC_FILE=$(E1_FUNC_SDC) CORNER=SS \
	  TIMING_REPORT=$@.new $(OPENROAD) flow/eco/eco1_timing.tcl)
	$(call run_stage,$(E1)/logs/timing_func_FF.log,env $(E1_TIMING_ENV) SDC_FILE=$(E1_FUNC_SDC) CORNER=FF \
	  TIMING_REPORT=$@.new $(OPENROAD) flow/eco/eco1_timing.tcl)
	$(call run_stage,$(E1)/logs/timing_shift_SS.log,env $(E1_TIMING_ENV) SDC_FILE=$(E1_SHIFT_SDC) CORNER=SS \
	  TIMING_REPORT=$@.new $(OPENROAD) flow/eco/eco1_timing.tcl)
	$(call run_stage,$(E1)/logs/timing_shift_FF.log,env $(E1_TIMING_ENV) SDC_FILE=$(E1_SHIFT_SDC) CORNER=FF \
	  TIMING_REPORT=$@.new $(OPENROAD) flow/eco/eco1_timing.tcl)
	mv $@.new $@
	cat $@

# GDS
$(eval $(call stamp_rule,$(E1)/stamps/gds,$(E1)/stamps/9_final flow/common/gds.py $(CH)/$(CHANNEL).lef $(CH)/$(CHANNEL).gds))

$(E1)/$(TOP).gds: $(E1)/stamps/gds | $(E1)/9_final.def
	$(call run_stage,$(E1)/logs/gds.log,env DESIGN=$(TOP) DEF_FILE=$(E1)/9_final.def OUTPUT=$@ \
	  TECH_FILE=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt LEF_FILES="$(TOP_KIT_LEFS) $(CH)/$(CHANNEL).lef" \
	  GDS_FILES="$(TOP_GDS_FILES)" ALLOW_EMPTY="fake.*" $(PYTHON_EXE) flow/common/gds.py)
