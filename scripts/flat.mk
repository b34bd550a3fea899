# FLAT TIMING ACROSS BOTH LEVELS
# The routed netlists with their extracted parasitics once both levels are routed; before that, netlists written
# from the placed databases, with no parasitics and ideal clocks for the path figures.
FLAT := $(BUILD_ROOT)/flat
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_JOBS ?= 4
FLAT_SLACK_FAILS ?= 0
STA := sta -no_init -exit
FLAT_TIME := /usr/bin/time -f "%e s %M kB"

# Another routed top (an ECO's) is timed with FLAT_TOP_DIR set to its build folder and FLAT_SDC_DIR to its
# constraints, which keep the base files' names
FLAT_TOP_DIR ?= $(TP)
FLAT_SDC_DIR ?= $(FLOW_ROOT)/constraints

FLAT_ROUTED := $(and $(wildcard $(CH)/10_final.v),$(wildcard $(FLAT_TOP_DIR)/9_final.v))
ifneq ($(FLAT_ROUTED),)
FLAT_CHANNEL_NETLIST ?= $(CH)/10_final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/9_final.v
FLAT_IDEAL_CLOCKS ?= 0
# A corner's own file where the flow writes one, else the single extraction; a missing file stops the run
flat_channel_spef = $(or $(firstword $(wildcard $(CH)/$(CHANNEL)_$(1).spef)),$(CH)/10_final.spef)
flat_top_spef = $(or $(firstword $(wildcard $(FLAT_TOP_DIR)/$(TOP)_$(1).spef)),$(FLAT_TOP_DIR)/9_final.spef)
else
FLAT_CHANNEL_NETLIST ?= $(FLAT)/placed/$(CHANNEL).v
FLAT_TOP_NETLIST ?= $(FLAT)/placed/$(TOP).v
FLAT_IDEAL_CLOCKS ?= 1
endif

FLAT_ENV = FLOW_ROOT=$(FLOW_ROOT) BUILD_ROOT=$(BUILD_ROOT) FLOW_HOME=$(FLOW_HOME) \
  CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) SDC_DIR=$(FLAT_SDC_DIR)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
CLOCK_TREE_RUNS := $(foreach corner,$(FLAT_CORNERS),clock-tree-$(corner))

.PHONY: flat-timing check-clock-tree check-clock-tree-bad $(FLAT_RUNS) $(CLOCK_TREE_RUNS)

# Placed netlists, written afresh from the databases that exist. Nothing here depends on a flow stage, since the
# top's placement would otherwise start the partition's whole layout.
.PHONY: flat-netlists
flat-netlists:
ifeq ($(FLAT_ROUTED),)
	@mkdir -p $(FLAT)/placed
	@test -f $(CH)/6_place.odb -a -f $(TP)/5_place.odb || { echo "FAILED: no placed databases"; exit 1; }
	echo "write_verilog $(FLAT)/placed/$(CHANNEL).v" | \
	  openroad -no_init -no_splash -threads 1 -db $(CH)/6_place.odb > $(FLAT)/placed/$(CHANNEL).log 2>&1
	echo "write_verilog $(FLAT)/placed/$(TOP).v" | \
	  openroad -no_init -no_splash -threads 1 -db $(TP)/5_place.odb > $(FLAT)/placed/$(TOP).log 2>&1
	@test -s $(FLAT)/placed/$(CHANNEL).v -a -s $(FLAT)/placed/$(TOP).v
endif

# Every mode and corner, one corner in each session, one thread each
flat-timing:
	@rm -f $(FLAT)/runtime.txt
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_RUNS)
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT)/$(subst -,_,$(patsubst flat-%,%,$(run)))/summary.txt) > $(FLAT)/flat_timing.txt
	@cat $(FLAT)/runtime.txt

$(FLAT_RUNS): flat-%: flat-netlists
	@mkdir -p $(FLAT)
	$(eval run := $(subst -,_,$*))
	$(eval corner := $(lastword $(subst -, ,$*)))
	@if ! env $(FLAT_ENV) MODE=$(firstword $(subst -, ,$*)) CORNER=$(corner) REPORT_DIR=$(FLAT)/$(run) \
	  TOP_SPEF="$(call flat_top_spef,$(corner))" CHANNEL_SPEF="$(call flat_channel_spef,$(corner))" \
	  IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) SLACK_FAILS=$(FLAT_SLACK_FAILS) \
	  $(FLAT_TIME) $(STA) scripts/flat_timing.tcl > $(FLAT)/$(run).log 2>&1; then \
	  tail -20 $(FLAT)/$(run).log; echo "FAILED: see $(FLAT)/$(run).log"; exit 1; fi
	@echo "$(run) $$(tail -1 $(FLAT)/$(run).log)" >> $(FLAT)/runtime.txt
	@sed -n '/^class/,/^worst hold/p' $(FLAT)/$(run)/summary.txt | sed 's/^/$(run)  /'

# Insertion and skew at the slow and fast corners, with propagated clocks
check-clock-tree:
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(CLOCK_TREE_RUNS)

$(CLOCK_TREE_RUNS): clock-tree-%: flat-netlists
	@mkdir -p $(FLAT)
	@if ! env $(FLAT_ENV) MODE=func CORNER=$* REPORT_DIR=$(FLAT)/clock_tree_$* \
	  TOP_SPEF="$(call flat_top_spef,$*)" CHANNEL_SPEF="$(call flat_channel_spef,$*)" \
	  $(FLAT_TIME) $(STA) scripts/check_clock_tree.tcl > $(FLAT)/clock_tree_$*.log 2>&1; then \
	  sed -n '/^Clock tree/,$$p' $(FLAT)/clock_tree_$*.log; echo "FAILED: see $(FLAT)/clock_tree_$*.log"; exit 1; fi
	@sed -n '/^Clock tree/,/^CLOCK TREE/p' $(FLAT)/clock_tree_$*.log

# The same check must fail where one partition copy's clock pin sits behind eight extra buffers
LATE_COPY ?= u_channel5
LATE_BUFFERS ?= 8

check-clock-tree-bad: flat-netlists
	@mkdir -p $(FLAT)/bad
	LATE_COPY=$(LATE_COPY) LATE_BUFFERS=$(LATE_BUFFERS) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF="$(call flat_top_spef,SS)" OUTPUT_NETLIST=$(FLAT)/bad/$(TOP).v OUTPUT_SPEF=$(FLAT)/bad/$(TOP).spef \
	  tclsh tests/cases/clock_tree_late.tcl
	@if env $(FLAT_ENV) TOP_NETLIST=$(FLAT)/bad/$(TOP).v MODE=func CORNER=SS REPORT_DIR=$(FLAT)/bad \
	  TOP_SPEF="$(if $(call flat_top_spef,SS),$(FLAT)/bad/$(TOP).spef)" CHANNEL_SPEF="$(call flat_channel_spef,SS)" \
	  $(STA) scripts/check_clock_tree.tcl > $(FLAT)/bad/clock_tree.log 2>&1; then \
	  echo "clock tree check passed a late partition clock"; exit 1; fi
	@sed -n '/^Clock tree/,$$p' $(FLAT)/bad/clock_tree.log
	@grep -q "^FAIL skew .* to $(LATE_COPY)/" $(FLAT)/bad/clock_tree.log
