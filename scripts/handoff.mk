# HAND-OFF TO CHIP INTEGRATION
# Views of both levels, the pin list, the H-tree with its tap report, the flat timing report and the port budgets,
# in one folder. The flow's final files are taken as they are: a missing one is built by the flow, but one that
# exists is not rebuilt for a newer stamp, so that the hand-off always describes the databases that were built.
HO := $(BUILD_ROOT)/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
handoff_input = $(if $(wildcard $(1)),,$(1))

HANDOFF_TOP := $(addprefix $(HO)/$(TOP),.gds .lef _SS.lib _FF.lib .v .spef .func.sdc .shift.sdc)
HANDOFF_CHANNEL := $(addprefix $(HO)/$(CHANNEL),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc)
HANDOFF_REPORTS := $(addprefix $(HO)/,south_pins.txt htree.tcl htree_taps.txt flat_timing.txt port_budgets.txt)
HANDOFF_LIBS := $(filter %.lib,$(HANDOFF_TOP) $(HANDOFF_CHANNEL))

.PHONY: handoff handoff-pins handoff-check handoff-check-bad check-budgets check-budgets-bad

handoff: $(HANDOFF_TOP) $(HANDOFF_CHANNEL) $(HANDOFF_REPORTS) $(HO)/read_back.txt
	@ls -l $(HANDOFF_TOP) $(HANDOFF_CHANNEL) $(HANDOFF_REPORTS)

handoff-pins: $(HO)/south_pins.txt
handoff-check: $(HO)/read_back.txt

# COPIES
# Refreshed when the source differs, keeping its date, so that the views below follow the copies
define handoff_copy
$(1): $(call handoff_input,$(2)) FORCE
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || cp -p $(2) $$@
endef
$(eval $(call handoff_copy,$(HO)/$(TOP).gds,$(TP)/$(TOP).gds))
$(eval $(call handoff_copy,$(HO)/$(TOP).v,$(TP)/9_final.v))
$(eval $(call handoff_copy,$(HO)/$(TOP).spef,$(TP)/9_final.spef))
$(eval $(call handoff_copy,$(HO)/$(CHANNEL).gds,$(CH)/$(CHANNEL).gds))
$(eval $(call handoff_copy,$(HO)/$(CHANNEL).lef,$(CH)/$(CHANNEL).lef))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(HO)/$(CHANNEL)_$(corner).lib,$(CH)/$(CHANNEL)_$(corner).lib)))
$(eval $(call handoff_copy,$(HO)/$(CHANNEL).v,$(CH)/10_final.v))
$(eval $(call handoff_copy,$(HO)/$(CHANNEL).spef,$(CH)/10_final.spef))
$(eval $(call handoff_copy,$(HO)/htree.tcl,flow/top/htree.tcl))

# TOP ABSTRACT AND TIMING MODEL
# Read from the top's routed database. Its final stage writes the database with the netlist, so the netlist's
# copy stands for it here.
HANDOFF_TOP_DB := $(call handoff_input,$(TP)/9_final.odb)

$(HO)/$(TOP).lef: $(HO)/$(TOP).v flow/channel/abstract.tcl $(HANDOFF_TOP_DB)
	$(call run_stage,$(HO)/logs/$(TOP)_lef.log,env DESIGN=$(TOP) INPUT_DB=$(TP)/9_final.odb VIEW=lef OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/channel/abstract.tcl)

# One corner a session, the partitions taking their own view of that corner
$(HO)/$(TOP)_%.lib: $(HO)/$(TOP).v $(HO)/$(TOP).spef $(HO)/$(CHANNEL)_%.lib $(HO)/$(TOP).func.sdc \
  flow/handoff/timing_model.tcl flow/top/corners.tcl $(HANDOFF_TOP_DB)
	$(call run_stage,$(HO)/logs/$(TOP)_$*.log,env DESIGN=$(TOP) INPUT_DB=$(TP)/9_final.odb BLOCK_VIEW=$(HO)/$(CHANNEL) \
	  CORNER=$* SDC_FILE=$(HO)/$(TOP).func.sdc SPEF=$(HO)/$(TOP).spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl)

# CONSTRAINTS
# The flow's SDC with every port delay's reference register resolved on the routed layout at SS, one session a
# file. The netlist's copy stands for each level's database, as above.
HANDOFF_CHANNEL_DB := $(call handoff_input,$(CH)/10_final.odb)
HANDOFF_SDC := $(HO)/$(TOP).func.sdc $(HO)/$(TOP).shift.sdc $(HO)/$(CHANNEL).func.sdc
HANDOFF_SDC_WRITER := flow/handoff/write_sdc.tcl flow/top/corners.tcl flow/common/platform.tcl flow/common/session.tcl

$(HO)/$(TOP).%.sdc: flow/constraints/$(TOP).%.sdc $(HO)/$(TOP).v $(HO)/$(TOP).spef $(HO)/$(CHANNEL)_SS.lib \
  $(HANDOFF_SDC_WRITER) $(HANDOFF_TOP_DB)
	$(call run_stage,$(HO)/logs/$(TOP)_$*_sdc.log,env CORNER=SS SDC_FILE=$< INPUT_DB=$(TP)/9_final.odb \
	  SPEF=$(HO)/$(TOP).spef BLOCK_VIEW=$(HO)/$(CHANNEL) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)

$(HO)/$(CHANNEL).func.sdc: $(CHANNEL_SDC) $(HO)/$(CHANNEL).v $(HO)/$(CHANNEL).spef $(HANDOFF_SDC_WRITER) $(HANDOFF_CHANNEL_DB)
	$(call run_stage,$(HO)/logs/$(CHANNEL)_func_sdc.log,env CORNER=SS SDC_FILE=$< INPUT_DB=$(CH)/10_final.odb \
	  SPEF=$(HO)/$(CHANNEL).spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)

# SOUTH-EDGE PINS
$(HO)/south_pins.txt: $(HO)/$(TOP).v flow/handoff/south_pins.tcl flow/top/south_pins.txt $(HANDOFF_TOP_DB)
	$(call run_stage,$(HO)/logs/south_pins.log,env INPUT_DB=$(TP)/9_final.odb OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/south_pins.tcl)
	@head -4 $@

# H-TREE TAP REPORT
# Written by the top's tap check; run again only where it is missing or older than the top's parasitics
$(HO)/htree_taps.txt: $(HO)/$(TOP).spef FORCE
	@if [ ! -f $(TP)/reports/htree_taps.txt ] || [ $(TP)/9_final.spef -nt $(TP)/reports/htree_taps.txt ]; then \
	  $(MAKE) --no-print-directory check-htree; fi
	@cmp -s $(TP)/reports/htree_taps.txt $@ || cp -p $(TP)/reports/htree_taps.txt $@

# FLAT TIMING
# The flat timing run, again where its report is missing or older than a netlist or parasitics file. The hand-off
# carries the report whatever its slack, so that a miss does not stop it here.
HANDOFF_FLAT_INPUTS := $(FLAT_CHANNEL_NETLIST) $(FLAT_TOP_NETLIST) $(call flat_channel_spef,SS) $(call flat_top_spef,SS)
HANDOFF_BOUNDARY := $(FLAT)/func_SS/boundary.txt $(FLAT)/func_FF/boundary.txt

$(HO)/flat_timing.txt: $(HO)/$(TOP).v $(HO)/$(CHANNEL).v FORCE
	@stale=0; \
	for input in $(FLAT)/flat_timing.txt $(HANDOFF_BOUNDARY); do \
	  [ -f $$input ] || stale=1; \
	  for source in $(HANDOFF_FLAT_INPUTS); do [ -f $$input ] && [ $$source -nt $$input ] && stale=1; done; \
	done; \
	if [ $$stale = 1 ]; then $(MAKE) --no-print-directory flat-timing FLAT_SLACK_FAILS=0; fi
	@for input in $(HANDOFF_BOUNDARY); do \
	  test -f $$input || { echo "FAILED: the flat timing run wrote no $$input"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@cmp -s $(FLAT)/flat_timing.txt $@ || cp -p $(FLAT)/flat_timing.txt $@

# PORT BUDGETS
# Each partition copy's port groups against the budgets of the partition's sign-off file, the maximum delays
# from the flat run at SS and the minimum delays from the one at FF, both in the functional mode. The check
# writes its report whatever the verdict. The hand-off carries that report as it stands, so that a row over
# budget fails check-budgets but does not stop the hand-off.
BUDGET_CHECK := tclsh flow/handoff/port_budgets.tcl

check-budgets: $(HO)/flat_timing.txt
	$(BUDGET_CHECK) $(HANDOFF_BOUNDARY) signoff/$(CHANNEL).toml $(HO)/port_budgets.txt

$(HO)/port_budgets.txt: $(HO)/flat_timing.txt flow/handoff/port_budgets.tcl signoff/$(CHANNEL).toml
	$(MAKE) --no-print-directory check-budgets || echo "port budgets: the hand-off carries a failing report"
	@test -s $@

# The same check must pass on a pair of boundary files within budget, and fail on each of its bad inputs
# with the reason that it was made for. The rows over budget lie outside the period, so that they stay over
# whatever budgets the partition takes.
BUDGETS_BAD := $(BUILD_ROOT)/budgets_bad
BUDGET_CASES := tests/cases/budgets

check-budgets-bad:
	@mkdir -p $(BUDGETS_BAD)
	$(BUDGET_CHECK) $(BUDGET_CASES)_SS.txt $(BUDGET_CASES)_FF.txt signoff/$(CHANNEL).toml $(BUDGETS_BAD)/within.txt \
	  > $(BUDGETS_BAD)/within.log || { cat $(BUDGETS_BAD)/within.log; echo "port budget check failed within budget"; exit 1; }
	if $(BUDGET_CHECK) $(BUDGET_CASES)_over_SS.txt $(BUDGET_CASES)_over_FF.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/over.txt > $(BUDGETS_BAD)/over.log; then echo "port budget check passed rows over budget"; exit 1; fi
	grep "^FAIL  u_channel3 sample inputs: maximum delay 850.0 ps at in_i\[0\], over" $(BUDGETS_BAD)/over.log
	grep "^FAIL  u_channel1 scan inputs: minimum delay -150.0 ps at scan_in\[0\], under" $(BUDGETS_BAD)/over.log
	grep "^FAIL  u_channel4 sample outputs: minimum delay -150.0 ps at out_q\[0\], under" $(BUDGETS_BAD)/over.log
	if $(BUDGET_CHECK) $(BUDGET_CASES)_SS.txt $(BUDGET_CASES)_unreadable_FF.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/unreadable.txt > $(BUDGETS_BAD)/unreadable.log; then echo "port budget check passed an unreadable line"; exit 1; fi
	grep "^FAIL  $(BUDGET_CASES)_unreadable_FF.txt line 50 not read" $(BUDGETS_BAD)/unreadable.log
	if $(BUDGET_CHECK) $(BUDGET_CASES)_no_copy_SS.txt $(BUDGET_CASES)_FF.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/no_copy.txt > $(BUDGETS_BAD)/no_copy.log; then echo "port budget check passed a missing copy"; exit 1; fi
	grep "^FAIL  $(BUDGET_CASES)_no_copy_SS.txt gives no port of u_channel5$$" $(BUDGETS_BAD)/no_copy.log
	if $(BUDGET_CHECK) $(BUDGET_CASES)_no_group_SS.txt $(BUDGET_CASES)_no_group_FF.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/no_group.txt > $(BUDGETS_BAD)/no_group.log; then echo "port budget check passed a missing group"; exit 1; fi
	grep "^FAIL  u_channel0 has no port of group link outputs$$" $(BUDGETS_BAD)/no_group.log
	if $(BUDGET_CHECK) $(BUDGET_CASES)_FF.txt $(BUDGET_CASES)_FF.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/corner.txt > $(BUDGETS_BAD)/corner.log; then echo "port budget check passed a file of the wrong corner"; exit 1; fi
	grep "^FAIL  $(BUDGET_CASES)_FF.txt is not the max delays of the functional mode at SS" $(BUDGETS_BAD)/corner.log
	if $(BUDGET_CHECK) $(BUDGET_CASES)_SS.txt $(BUDGETS_BAD)/missing.txt signoff/$(CHANNEL).toml \
	  $(BUDGETS_BAD)/missing_file.txt > $(BUDGETS_BAD)/missing_file.log; then echo "port budget check passed a missing file"; exit 1; fi
	grep "^FAIL  cannot read $(BUDGETS_BAD)/missing.txt$$" $(BUDGETS_BAD)/missing_file.log

# READ-BACK
# Every LEF and Liberty loads in OpenROAD, and the top's LEF holds the south pins in the held order
HANDOFF_CHECK = env TOP_CELL=$(TOP) SOUTH_ORDER=flow/top/south_pins.txt $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl

# Each SDC loads in STA on its level's netlist, Liberty and parasitics, with no source, at_mean_arrival or warning, and gives
# every port a delay. A check with no result line fails as one with a fault.
handoff_level = $(if $(filter $(CHANNEL).%,$(notdir $(1))),$(CHANNEL),$(TOP))
handoff_sdc_read = env DESIGN=$(2) NETLIST=$(HO)/$(2).v SPEF=$(HO)/$(2).spef \
  $(if $(filter $(TOP),$(2)),BLOCK_VIEW=$(HO)/$(CHANNEL)) CORNER=SS SDC_FILE=$(1) \
  sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl
define handoff_sdc_check
	@log=$(HO)/logs/read_back_$(notdir $(1)).log; \
	if ! $(call handoff_sdc_read,$(1),$(call handoff_level,$(1))) > $$log 2>&1 || ! grep -q "^ok    $(notdir $(1)) " $$log; then \
	  grep -E "^(ok|FAIL|Error)" $$log; echo "FAILED: see $$log"; exit 1; fi
endef
HANDOFF_LEVEL_FILES := $(foreach level,$(TOP) $(CHANNEL),$(HO)/$(level).v $(HO)/$(level).spef)

$(HO)/read_back.txt: $(HO)/$(TOP).lef $(HO)/$(CHANNEL).lef $(HANDOFF_LIBS) $(HANDOFF_SDC) $(HANDOFF_LEVEL_FILES) \
  flow/handoff/check_views.tcl flow/handoff/check_sdc.tcl
	@if ! LEF_FILES="$(HO)/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="$(HANDOFF_LIBS)" $(HANDOFF_CHECK) > $@.log 2>&1; then \
	  grep -E "^(ok|FAIL|\[ERROR)" $@.log; echo "FAILED: see $@.log"; exit 1; fi
	@mkdir -p $(HO)/logs
	$(call handoff_sdc_check,$(HO)/$(TOP).func.sdc)
	$(call handoff_sdc_check,$(HO)/$(TOP).shift.sdc)
	$(call handoff_sdc_check,$(HO)/$(CHANNEL).func.sdc)
	@{ grep -E "^(ok|FAIL)" $@.log; cat $(foreach sdc,$(HANDOFF_SDC),$(HO)/logs/read_back_$(notdir $(sdc)).log) | grep "^ok"; \
	  grep "^HAND-OFF" $@.log; } > $@
	@cat $@

# The same check must fail on a top LEF with two south pins swapped, on a truncated Liberty view, and on a
# partition SDC that sources the sign-off script again
handoff-check-bad: $(HO)/$(TOP).lef $(HO)/$(CHANNEL).lef $(HO)/$(TOP)_FF.lib $(HO)/$(CHANNEL).func.sdc \
  $(HO)/$(CHANNEL).v $(HO)/$(CHANNEL).spef
	@mkdir -p $(HO)/bad
	tclsh tests/cases/lef_swap_pins.tcl $(HO)/$(TOP).lef $(HO)/bad/$(TOP).lef "ch0_in_i[0]" "ch0_in_i[1]"
	if LEF_FILES="$(HO)/bad/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="" $(HANDOFF_CHECK) > $(HO)/bad/swapped.log 2>&1; then \
	  echo "read-back passed a LEF with two south pins swapped"; exit 1; fi
	grep "FAIL  $(TOP) LEF south pin 0 is ch0_in_i\[1\]" $(HO)/bad/swapped.log
	head -c $$(( $$(stat -c %s $(HO)/$(TOP)_FF.lib) / 2 )) $(HO)/$(TOP)_FF.lib > $(HO)/bad/$(TOP)_FF.lib
	if LEF_FILES="$(HO)/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="$(HO)/bad/$(TOP)_FF.lib" $(HANDOFF_CHECK) \
	  > $(HO)/bad/truncated.log 2>&1; then \
	  echo "read-back passed a truncated Liberty view"; exit 1; fi
	grep -m1 "^\[ERROR STA-" $(HO)/bad/truncated.log
	tclsh tests/cases/sdc_source.tcl $(HO)/$(CHANNEL).func.sdc $(HO)/bad/$(CHANNEL).func.sdc /opt/signoff/sdc.tcl
	if $(call handoff_sdc_read,$(HO)/bad/$(CHANNEL).func.sdc,$(CHANNEL)) > $(HO)/bad/sourced.log 2>&1; then \
	  echo "read-back passed an SDC that sources a script"; exit 1; fi
	grep "^FAIL  $(CHANNEL).func.sdc line 2 sources a file: source /opt/signoff/sdc.tcl$$" $(HO)/bad/sourced.log
