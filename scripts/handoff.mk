# HAND-OFF TO CHIP INTEGRATION
# Views of both levels, the pin list, the H-tree with its tap report, the flat timing report and the port budgets,
# in one folder. The flow's final files are taken as they are: a missing one is built by the flow, but one that
# exists is not rebuilt for a newer stamp, so that the hand-off always describes the databases that were built.
# Revision 1's top files keep their names in the folder, and revision 2's top files take the same names in
# revision2/. The partition's files serve both revisions. manifest.txt gives each file's revision and source.
HO := $(BUILD_ROOT)/handoff
HO2 := $(HO)/revision2
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
handoff_input = $(if $(wildcard $(1)),,$(1))

HANDOFF_TOP := $(addprefix $(HO)/$(TOP),.gds .lef _SS.lib _FF.lib .v .spef .func.sdc .shift.sdc)
HANDOFF_CHANNEL := $(addprefix $(HO)/$(CHANNEL),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc)
HANDOFF_REPORTS := $(addprefix $(HO)/,south_pins.txt htree.tcl htree_taps.txt flat_timing.txt port_budgets.txt)
HANDOFF_LIBS := $(filter %.lib,$(HANDOFF_TOP) $(HANDOFF_CHANNEL))

.PHONY: handoff handoff-revision1 handoff-eco1 handoff-pins handoff-check handoff-check-eco1 handoff-check-bad \
  handoff-check-bad-eco1 check-budgets check-budgets-bad

handoff: handoff-revision1 handoff-eco1

handoff-revision1: $(HANDOFF_TOP) $(HANDOFF_CHANNEL) $(HANDOFF_REPORTS) $(HO)/read_back.txt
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

# $(call handoff_flat,FOLDER,INPUTS,MAKE ARGUMENTS) brings the report and boundary files of the flat run in FOLDER
# up to date
define handoff_flat
	@stale=0; \
	for input in $(1)/flat_timing.txt $(1)/func_SS/boundary.txt $(1)/func_FF/boundary.txt; do \
	  [ -f $$input ] || stale=1; \
	  for source in $(2); do [ -f $$input ] && [ $$source -nt $$input ] && stale=1; done; \
	done; \
	if [ $$stale = 1 ]; then $(MAKE) --no-print-directory flat-timing FLAT_SLACK_FAILS=0 $(3); fi
	@for input in $(1)/func_SS/boundary.txt $(1)/func_FF/boundary.txt; do \
	  test -f $$input || { echo "FAILED: the flat timing run wrote no $$input"; exit 1; }; \
	done
endef

$(HO)/flat_timing.txt: $(HO)/$(TOP).v $(HO)/$(CHANNEL).v FORCE
	$(call handoff_flat,$(FLAT),$(HANDOFF_FLAT_INPUTS))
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
# every port a delay. A check with no result line fails as one with a fault. The netlist and parasitics come from the
# folder given as the third argument, else from the hand-off folder; the check takes them from the SDC's folder.
handoff_level = $(if $(filter $(CHANNEL).%,$(notdir $(1))),$(CHANNEL),$(TOP))
handoff_sdc_read = env DESIGN=$(2) NETLIST=$(or $(3),$(HO))/$(2).v SPEF=$(or $(3),$(HO))/$(2).spef \
  $(if $(filter $(TOP),$(2)),BLOCK_VIEW=$(HO)/$(CHANNEL)) CORNER=SS SDC_FILE=$(1) \
  sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl
define handoff_sdc_check
	@mkdir -p $(dir $(1))logs
	@log=$(dir $(1))logs/read_back_$(notdir $(1)).log; \
	if ! $(call handoff_sdc_read,$(1),$(call handoff_level,$(1)),$(patsubst %/,%,$(dir $(1)))) > $$log 2>&1 \
	  || ! grep -q "^ok    $(notdir $(1)) " $$log; then \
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
# partition SDC that sources the sign-off script again. HANDOFF_BAD_TOP names the folder of the top's files.
HANDOFF_BAD_TOP ?= $(HO)

handoff-check-bad: $(HANDOFF_BAD_TOP)/$(TOP).lef $(HO)/$(CHANNEL).lef $(HANDOFF_BAD_TOP)/$(TOP)_FF.lib \
  $(HO)/$(CHANNEL).func.sdc $(HO)/$(CHANNEL).v $(HO)/$(CHANNEL).spef
	@mkdir -p $(HANDOFF_BAD_TOP)/bad $(HO)/bad
	tclsh tests/cases/lef_swap_pins.tcl $(HANDOFF_BAD_TOP)/$(TOP).lef $(HANDOFF_BAD_TOP)/bad/$(TOP).lef "ch0_in_i[0]" "ch0_in_i[1]"
	if LEF_FILES="$(HANDOFF_BAD_TOP)/bad/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="" $(HANDOFF_CHECK) \
	  > $(HANDOFF_BAD_TOP)/bad/swapped.log 2>&1; then \
	  echo "read-back passed a LEF with two south pins swapped"; exit 1; fi
	grep "FAIL  $(TOP) LEF south pin 0 is ch0_in_i\[1\]" $(HANDOFF_BAD_TOP)/bad/swapped.log
	head -c $$(( $$(stat -c %s $(HANDOFF_BAD_TOP)/$(TOP)_FF.lib) / 2 )) $(HANDOFF_BAD_TOP)/$(TOP)_FF.lib \
	  > $(HANDOFF_BAD_TOP)/bad/$(TOP)_FF.lib
	if LEF_FILES="$(HANDOFF_BAD_TOP)/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="$(HANDOFF_BAD_TOP)/bad/$(TOP)_FF.lib" \
	  $(HANDOFF_CHECK) > $(HANDOFF_BAD_TOP)/bad/truncated.log 2>&1; then \
	  echo "read-back passed a truncated Liberty view"; exit 1; fi
	grep -m1 "^\[ERROR STA-" $(HANDOFF_BAD_TOP)/bad/truncated.log
	tclsh tests/cases/sdc_source.tcl $(HO)/$(CHANNEL).func.sdc $(HO)/bad/$(CHANNEL).func.sdc /opt/signoff/sdc.tcl
	if $(call handoff_sdc_read,$(HO)/bad/$(CHANNEL).func.sdc,$(CHANNEL)) > $(HO)/bad/sourced.log 2>&1; then \
	  echo "read-back passed an SDC that sources a script"; exit 1; fi
	grep "^FAIL  $(CHANNEL).func.sdc line 2 sources a file: source /opt/signoff/sdc.tcl$$" $(HO)/bad/sourced.log

handoff-check-bad-eco1:
	$(MAKE) --no-print-directory handoff-check-bad HANDOFF_BAD_TOP=$(HO2)

# REVISION 2
# The ECO's top from its own database, constraints and checks, beside the partition's files above
HANDOFF_ECO1_TOP := $(addprefix $(HO2)/$(TOP),.gds .lef _SS.lib _FF.lib .v .spef .func.sdc .shift.sdc)
HANDOFF_ECO1_REPORTS := $(addprefix $(HO2)/,south_pins.txt htree_taps.txt flat_timing.txt port_budgets.txt)
HANDOFF_ECO1_LIBS := $(filter %.lib,$(HANDOFF_ECO1_TOP))
HANDOFF_ECO1_SDC := $(filter %.sdc,$(HANDOFF_ECO1_TOP))
HANDOFF_ECO1_DB := $(call handoff_input,$(E1)/9_final.odb)

handoff-eco1: $(HANDOFF_ECO1_TOP) $(HANDOFF_ECO1_REPORTS) $(HO2)/read_back.txt $(HO)/manifest.txt
	@ls -l $(HANDOFF_ECO1_TOP) $(HANDOFF_ECO1_REPORTS) $(HO)/manifest.txt

handoff-check-eco1: $(HO2)/read_back.txt

$(eval $(call handoff_copy,$(HO2)/$(TOP).gds,$(E1)/$(TOP).gds))
$(eval $(call handoff_copy,$(HO2)/$(TOP).v,$(E1)/9_final.v))
$(eval $(call handoff_copy,$(HO2)/$(TOP).spef,$(E1)/9_final.spef))

$(HO2)/$(TOP).lef: $(HO2)/$(TOP).v flow/channel/abstract.tcl $(HANDOFF_ECO1_DB)
	$(call run_stage,$(HO2)/logs/$(TOP)_lef.log,env DESIGN=$(TOP) INPUT_DB=$(E1)/9_final.odb VIEW=lef OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/channel/abstract.tcl)

$(HO2)/$(TOP)_%.lib: $(HO2)/$(TOP).v $(HO2)/$(TOP).spef $(HO)/$(CHANNEL)_%.lib $(HO2)/$(TOP).func.sdc \
  flow/handoff/timing_model.tcl flow/top/corners.tcl $(HANDOFF_ECO1_DB)
	$(call run_stage,$(HO2)/logs/$(TOP)_$*.log,env DESIGN=$(TOP) INPUT_DB=$(E1)/9_final.odb BLOCK_VIEW=$(HO)/$(CHANNEL) \
	  CORNER=$* SDC_FILE=$(HO2)/$(TOP).func.sdc SPEF=$(HO2)/$(TOP).spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl)

# The ECO's own copies of the constraints, with the new crossings
$(HO2)/$(TOP).%.sdc: $(E1_SDC_DIR)/$(TOP).%.sdc $(HO2)/$(TOP).v $(HO2)/$(TOP).spef $(HO)/$(CHANNEL)_SS.lib \
  $(HANDOFF_SDC_WRITER) $(HANDOFF_ECO1_DB)
	$(call run_stage,$(HO2)/logs/$(TOP)_$*_sdc.log,env CORNER=SS SDC_FILE=$< INPUT_DB=$(E1)/9_final.odb \
	  SPEF=$(HO2)/$(TOP).spef BLOCK_VIEW=$(HO)/$(CHANNEL) OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)

$(HO2)/south_pins.txt: $(HO2)/$(TOP).v flow/handoff/south_pins.tcl flow/top/south_pins.txt $(HANDOFF_ECO1_DB)
	$(call run_stage,$(HO2)/logs/south_pins.log,env INPUT_DB=$(E1)/9_final.odb OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/south_pins.tcl)
	@head -4 $@

# The reports of the ECO's own checks, each run again where its report is missing or out of date
$(HO2)/htree_taps.txt: $(HO2)/$(TOP).spef FORCE
	@if [ ! -f $(E1_TAPS) ] || [ $(E1)/9_final.spef -nt $(E1_TAPS) ]; then \
	  $(MAKE) --no-print-directory check-htree-eco1; fi
	@cmp -s $(E1_TAPS) $@ || cp -p $(E1_TAPS) $@

$(HO2)/flat_timing.txt: $(HO2)/$(TOP).v $(HO)/$(CHANNEL).v $(E1_FLAT_REPORT)
	@cmp -s $(E1_FLAT_REPORT) $@ || cp -p $(E1_FLAT_REPORT) $@

$(E1_BUDGETS): $(E1_FLAT_REPORT) flow/handoff/port_budgets.tcl signoff/$(CHANNEL).toml
	$(MAKE) --no-print-directory check-budgets-eco1 || echo "port budgets: the hand-off carries a failing report"
	@test -s $@

$(HO2)/port_budgets.txt: $(E1_BUDGETS)
	@cmp -s $< $@ || cp -p $< $@

$(HO2)/read_back.txt: $(HO2)/$(TOP).lef $(HO)/$(CHANNEL).lef $(HANDOFF_ECO1_LIBS) $(HANDOFF_ECO1_SDC) $(HO2)/$(TOP).v \
  $(HO2)/$(TOP).spef $(HO)/$(CHANNEL)_SS.lib flow/handoff/check_views.tcl flow/handoff/check_sdc.tcl
	@if ! LEF_FILES="$(HO2)/$(TOP).lef $(HO)/$(CHANNEL).lef" LIB_FILES="$(HANDOFF_ECO1_LIBS)" $(HANDOFF_CHECK) > $@.log 2>&1; then \
	  grep -E "^(ok|FAIL|\[ERROR)" $@.log; echo "FAILED: see $@.log"; exit 1; fi
	$(call handoff_sdc_check,$(HO2)/$(TOP).func.sdc)
	$(call handoff_sdc_check,$(HO2)/$(TOP).shift.sdc)
	@{ grep -E "^(ok|FAIL)" $@.log; cat $(foreach sdc,$(HANDOFF_ECO1_SDC),$(HO2)/logs/read_back_$(notdir $(sdc)).log) | grep "^ok"; \
	  grep "^HAND-OFF" $@.log; } > $@
	@cat $@

# MANIFEST
# One row a file: its name in the folder, its revisions, and the files that it was made from, each list joined by +
handoff_nothing :=
handoff_space := $(handoff_nothing) $(handoff_nothing)
handoff_row = $(1)|$(2)|$(subst $(handoff_space),+,$(strip $(3)))

# $(call handoff_top_rows,PREFIX,REVISION,BUILD FOLDER,CONSTRAINTS FOLDER,FLAT TIMING INPUTS,BOUNDARY FILES)
handoff_top_rows = \
  $(call handoff_row,$(1)$(TOP).gds,$(2),$(3)/$(TOP).gds) \
  $(call handoff_row,$(1)$(TOP).lef,$(2),$(3)/9_final.odb) \
  $(foreach corner,SS FF,$(call handoff_row,$(1)$(TOP)_$(corner).lib,$(2),$(3)/9_final.odb $(3)/9_final.spef)) \
  $(call handoff_row,$(1)$(TOP).v,$(2),$(3)/9_final.v) \
  $(call handoff_row,$(1)$(TOP).spef,$(2),$(3)/9_final.spef) \
  $(foreach mode,func shift,$(call handoff_row,$(1)$(TOP).$(mode).sdc,$(2),$(4)/$(TOP).$(mode).sdc $(3)/9_final.odb)) \
  $(call handoff_row,$(1)south_pins.txt,$(2),$(3)/9_final.odb) \
  $(call handoff_row,$(1)htree_taps.txt,$(2),$(3)/9_final.odb $(3)/9_final.spef) \
  $(call handoff_row,$(1)flat_timing.txt,$(2),$(5)) \
  $(call handoff_row,$(1)port_budgets.txt,$(2),$(6) signoff/$(CHANNEL).toml) \
  $(call handoff_row,$(1)read_back.txt,$(2),flow/handoff/check_views.tcl flow/handoff/check_sdc.tcl)

HANDOFF_FLAT_SDC := flow/constraints/$(TOP).func.sdc flow/constraints/$(TOP).shift.sdc

HANDOFF_ROWS := \
  $(call handoff_top_rows,,1,$(TP),flow/constraints,$(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SDC),$(HANDOFF_BOUNDARY)) \
  $(call handoff_row,$(CHANNEL).gds,1+2,$(CH)/$(CHANNEL).gds) \
  $(call handoff_row,$(CHANNEL).lef,1+2,$(CH)/$(CHANNEL).lef) \
  $(foreach corner,SS TT FF,$(call handoff_row,$(CHANNEL)_$(corner).lib,1+2,$(CH)/$(CHANNEL)_$(corner).lib)) \
  $(call handoff_row,$(CHANNEL).v,1+2,$(CH)/10_final.v) \
  $(call handoff_row,$(CHANNEL).spef,1+2,$(CH)/10_final.spef) \
  $(call handoff_row,$(CHANNEL).func.sdc,1+2,$(CHANNEL_SDC) $(CH)/10_final.odb) \
  $(call handoff_row,htree.tcl,1+2,flow/top/htree.tcl) \
  $(call handoff_top_rows,revision2/,2,$(E1),$(E1_SDC_DIR),$(E1_FLAT_INPUTS),$(E1_BOUNDARY))

$(HO)/manifest.txt: $(HANDOFF_TOP) $(HANDOFF_CHANNEL) $(HANDOFF_REPORTS) $(HO)/read_back.txt \
  $(HANDOFF_ECO1_TOP) $(HANDOFF_ECO1_REPORTS) $(HO2)/read_back.txt
	@{ echo "$(TOP) hand-off from checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "Revision 1 (ID 0x53440001) is the top that make builds from the RTL."; \
	  echo "Revision 2 (ID 0x53440002) is ECO 1 on revision 1's routed top. Its top files are in revision2/."; \
	  echo "The partition's files serve both revisions."; \
	  echo; \
	  printf "%-30s %-9s %-64s %s\n" file revision sha256 source; \
	  for row in $(foreach row,$(HANDOFF_ROWS),'$(row)'); do \
	    IFS='|' read -r name revision sources <<< "$$row"; \
	    printf "%-30s %-9s %-64s %s\n" $$name "$${revision/+/ and }" "$$(sha256sum < $(HO)/$$name | cut -d' ' -f1)" \
	      "$${sources//+/, }"; \
	  done; } > $@.new
	@mv $@.new $@
	@cat $@
