TOP := dpd_top
TP := $(BUILD_ROOT)/$(TOP)
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= flow/constraints/dpd_top.func.sdc
TOP_SYNTH ?= flow/common/synth.tcl
TOP_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/top/settings.tcl
TOP_BLOCK_LEFS := $(CH)/$(CHANNEL).lef
TOP_BLOCK_LIBS := $(CH)/$(CHANNEL)_SS.lib
TOP_ENV := DESIGN=$(TOP) BUILD_DIR=$(TP) REPORT_DIR=$(TP)/reports SDC_FILE=$(TOP_SDC) \
  BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)"

.PHONY: top top-synth top-scan top-floorplan top-pdn top-place top-image top-early top-early-synth clean-top

top: top-place top-image
top-synth: $(TP)/1_synth.odb
top-scan: $(TP)/2_scan.odb
top-floorplan: $(TP)/3_floorplan.odb
top-pdn: $(TP)/4_pdn.odb
top-place: $(TP)/5_place.odb
top-image: $(TP)/5_place.png

top-early: $(TP)/5_place.odb
	signoff run signoff/$(TOP).toml --early $(TP)/5_place.odb

top-early-synth: $(TP)/1_synth.v
	signoff run signoff/$(TOP).toml --early $(TP)/1_synth.v

clean-top:
	rm -rf $(TP)

# SYNTHESIS
# The partitions are black boxes from their abstract and slow timing view.
$(eval $(call stamp_rule,$(TP)/stamps/1_synth,$(TOP_RTL) $(CHANNEL_RTL) $(TOP_SYNTH) $(TOP_COMMON),$(CLOCK_PERIOD_PS)))

$(TP)/1_synth.v: $(TP)/stamps/1_synth | $(PLATFORM_LIBS)
	$(call run_stage,$(TP)/logs/1_synth.log,env $(TOP_ENV) BLOCKS=$(CHANNEL) RTL_FILES="$(TOP_RTL) $(CHANNEL_RTL)" NETLIST=$@ $(YOSYS) $(TOP_SYNTH))

$(eval $(call stamp_rule,$(TP)/stamps/1_link,$(TP)/stamps/1_synth $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) flow/common/link.tcl $(TOP_COMMON)))

$(TP)/1_synth.odb: $(TP)/stamps/1_link | $(TP)/1_synth.v
	$(call run_stage,$(TP)/logs/1_link.log,env $(TOP_ENV) NETLIST=$(TP)/1_synth.v OUTPUT_DB=$@ $(OPENROAD) flow/common/link.tcl)

# SCAN FLIP-FLOPS
$(eval $(call stamp_rule,$(TP)/stamps/2_scan,$(TP)/stamps/1_link flow/top/scan.tcl $(TOP_COMMON)))

$(TP)/2_scan.odb: $(TP)/stamps/2_scan | $(TP)/1_synth.odb
	$(call run_stage,$(TP)/logs/2_scan.log,env $(TOP_ENV) INPUT_DB=$(TP)/1_synth.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/scan.tcl)

# FLOORPLAN
$(eval $(call stamp_rule,$(TP)/stamps/3_floorplan,$(TP)/stamps/2_scan flow/top/floorplan.tcl flow/top/pins.tcl flow/top/south_pins.txt $(TOP_COMMON)))

$(TP)/3_floorplan.odb: $(TP)/stamps/3_floorplan | $(TP)/2_scan.odb
	$(call run_stage,$(TP)/logs/3_floorplan.log,env $(TOP_ENV) INPUT_DB=$(TP)/2_scan.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/floorplan.tcl)

# POWER GRID
$(eval $(call stamp_rule,$(TP)/stamps/4_pdn,$(TP)/stamps/3_floorplan flow/top/pdn.tcl $(TOP_COMMON)))

$(TP)/4_pdn.odb: $(TP)/stamps/4_pdn | $(TP)/3_floorplan.odb
	$(call run_stage,$(TP)/logs/4_pdn.log,env $(TOP_ENV) INPUT_DB=$(TP)/3_floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/pdn.tcl)

# PLACEMENT
$(eval $(call stamp_rule,$(TP)/stamps/5_place,$(TP)/stamps/4_pdn flow/top/place.tcl flow/top/stitch.tcl $(TOP_SDC) $(TOP_COMMON),$(NUM_THREADS)))

$(TP)/5_place.odb: $(TP)/stamps/5_place | $(TP)/4_pdn.odb
	$(call run_stage,$(TP)/logs/5_place.log,env $(TOP_ENV) INPUT_DB=$(TP)/4_pdn.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/place.tcl)

# LAYOUT PICTURE
# The M9 straps are the supply pins; they stay out of the picture, which shows signal pins only.
$(eval $(call stamp_rule,$(TP)/stamps/5_place_image,$(TP)/stamps/5_place flow/common/image.tcl flow/common/image.py))

$(TP)/5_place.png: $(TP)/stamps/5_place_image | $(TP)/5_place.odb
	$(call run_stage,$(TP)/logs/5_place_boxes.log,env INPUT_DB=$(TP)/5_place.odb BOX_FILE=$(TP)/5_place.boxes $(OPENROAD) flow/common/image.tcl)
	awk '!($$1 == "pin" && $$4 - $$2 > 1000 && $$5 - $$3 > 1000)' $(TP)/5_place.boxes > $(TP)/5_place.signal_boxes
	$(call run_stage,$(TP)/logs/5_place_image.log,env BOX_FILE=$(TP)/5_place.signal_boxes IMAGE=$@ IMAGE_WIDTH=1250 IMAGE_HEIGHT=1000 klayout -b -r flow/common/image.py)

# LAYOUT AFTER PLACEMENT
# The stages below time both corners against the partition's views, and rerun when a view changes or the
# partition run reports its clock insertion.
TOP_VIEWS := $(CH)/$(CHANNEL).lef $(CH)/$(CHANNEL)_SS.lib $(CH)/$(CHANNEL)_FF.lib
# The partition's final stage writes its insertion report on the extracted wires. Named as a file, not found by
# wildcard when make starts: in a build from nothing the report did not exist yet, so the tree's stamp changed
# once the partition was built, and the next make ran the top again from its clock tree.
TOP_INSERTION := $(CH)/reports/clock_insertion_routed.txt
$(TOP_INSERTION): $(CH)/10_final.odb
	@test -f $@ || { echo "FAILED: $@ is missing after the partition's final stage"; exit 1; }
TOP_LAYOUT := flow/top/corners.tcl flow/top/report.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)
TOP_LAYOUT_ENV := $(TOP_ENV) BLOCK_VIEW=$(CH)/$(CHANNEL)

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-route-image

top-cts: $(TP)/6_cts.odb
top-global-route: $(TP)/7_global_route.odb
top-route: $(TP)/8_route.odb
top-eco: $(TP)/8_eco.odb
top-final: $(TP)/9_final.odb
top-gds: $(TP)/$(TOP).gds
top-route-image: $(TP)/8_route.png

# CLOCK TREES AND REPAIR
$(eval $(call stamp_rule,$(TP)/stamps/6_cts,$(TP)/stamps/5_place flow/top/cts.tcl flow/top/htree.tcl $(TOP_INSERTION) $(TOP_LAYOUT),$(NUM_THREADS)))

$(TP)/6_cts.odb: $(TP)/stamps/6_cts | $(TP)/5_place.odb
	$(call run_stage,$(TP)/logs/6_cts.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/5_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/cts.tcl)

# GLOBAL ROUTE AND REPAIR
$(eval $(call stamp_rule,$(TP)/stamps/7_global_route,$(TP)/stamps/6_cts flow/top/global_route.tcl $(TOP_LAYOUT),$(NUM_THREADS)))

$(TP)/7_global_route.odb: $(TP)/stamps/7_global_route | $(TP)/6_cts.odb
	$(call run_stage,$(TP)/logs/7_global_route.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/6_cts.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/global_route.tcl)

# DETAILED ROUTE
$(eval $(call stamp_rule,$(TP)/stamps/8_route,$(TP)/stamps/7_global_route flow/top/route.tcl $(TOP_COMMON),$(NUM_THREADS) $(ROUTE_ITERATIONS)))

$(TP)/8_route.odb: $(TP)/stamps/8_route | $(TP)/7_global_route.odb
	$(call run_stage,$(TP)/logs/8_route.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/7_global_route.odb OUTPUT_DB=$@ $(OPENROAD) flow/top/route.tcl)

# ECO ON THE ROUTED DATABASE
# Setup and hold from extracted parasitics, repaired by Vt swaps that change no wire
# (the swaps are chosen on an extracted copy and made on the routed database, whose patches extraction drops)
$(eval $(call stamp_rule,$(TP)/stamps/8_eco,$(TP)/stamps/8_route flow/top/eco.tcl flow/common/vt_swap.tcl flow/common/apply_swaps.tcl $(TOP_LAYOUT)))

$(TP)/8_eco.odb: $(TP)/stamps/8_eco | $(TP)/8_route.odb
	$(call run_stage,$(TP)/logs/8_eco.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/8_route.odb OUTPUT_DB=$(TP)/8_eco_extracted.odb SWAP_FILE=$(TP)/8_eco_swaps.tcl $(OPENROAD) flow/top/eco.tcl)
	$(call run_stage,$(TP)/logs/8_eco_apply.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/8_route.odb OUTPUT_DB=$@ SWAP_FILE=$(TP)/8_eco_swaps.tcl $(OPENROAD) flow/common/apply_swaps.tcl)

# FILL, NETLIST AND PARASITICS
$(eval $(call stamp_rule,$(TP)/stamps/9_final,$(TP)/stamps/8_eco flow/top/final.tcl $(TOP_LAYOUT)))

$(TP)/9_final.odb $(TP)/9_final.def $(TP)/9_final.v $(TP)/9_final.spef &: $(TP)/stamps/9_final | $(TP)/8_eco.odb
	$(call run_stage,$(TP)/logs/9_final.log,env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/8_eco.odb OUTPUT_DB=$(TP)/9_final.odb $(OPENROAD) flow/top/final.tcl)

# GDS
# The kit's cells, the partition's layout and the register file, whose cell stays empty since the kit has
# no layout for it
TOP_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
TOP_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CH)/$(CHANNEL).gds

$(eval $(call stamp_rule,$(TP)/stamps/gds,$(TP)/stamps/9_final flow/common/gds.py $(CH)/$(CHANNEL).lef $(CH)/$(CHANNEL).gds))

$(TP)/$(TOP).gds: $(TP)/stamps/gds | $(TP)/9_final.def
	$(call run_stage,$(TP)/logs/gds.log,env DESIGN=$(TOP) DEF_FILE=$(TP)/9_final.def OUTPUT=$@ \
	  TECH_FILE=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt LEF_FILES="$(TOP_KIT_LEFS) $(CH)/$(CHANNEL).lef" \
	  GDS_FILES="$(TOP_GDS_FILES)" ALLOW_EMPTY="fake.*" $(PYTHON_EXE) flow/common/gds.py)

# ROUTED LAYOUT PICTURE
# Taken before fill, which would cover the strips
$(eval $(call stamp_rule,$(TP)/stamps/8_route_image,$(TP)/stamps/8_route flow/common/image.tcl flow/common/image.py))

$(TP)/8_route.png: $(TP)/stamps/8_route_image | $(TP)/8_route.odb
	$(call run_stage,$(TP)/logs/8_route_boxes.log,env INPUT_DB=$(TP)/8_route.odb BOX_FILE=$(TP)/8_route.boxes $(OPENROAD) flow/common/image.tcl)
	awk '!($$1 == "pin" && $$4 - $$2 > 1000 && $$5 - $$3 > 1000)' $(TP)/8_route.boxes > $(TP)/8_route.signal_boxes
	$(call run_stage,$(TP)/logs/8_route_image.log,env BOX_FILE=$(TP)/8_route.signal_boxes IMAGE=$@ IMAGE_WIDTH=1250 IMAGE_HEIGHT=1000 klayout -b -r flow/common/image.py)

# H-TREE TAP REPORT
# Arrival at every partition clock pin on the extracted layout, one corner a session. The check must
# also fail on a copy with one tap buffer replaced by a delay cell.
.PHONY: check-htree check-htree-bad
check-htree: $(TP)/9_final.odb $(TP)/9_final.spef
	@rm -f $(TP)/reports/htree_taps.txt
	for corner in SS FF; do \
	  env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/9_final.odb SPEF=$(TP)/9_final.spef CORNER=$$corner \
	    TAP_REPORT=$(TP)/reports/htree_taps.txt $(OPENROAD) scripts/check_htree.tcl || exit 1; \
	done
	cat $(TP)/reports/htree_taps.txt

check-htree-bad: $(TP)/9_final.odb $(TP)/9_final.spef
	@mkdir -p $(TP)/tests
	INPUT_DB=$(TP)/9_final.odb OUTPUT_DB=$(TP)/tests/htree_bad.odb $(OPENROAD) tests/cases/htree_bad.tcl > $(TP)/tests/htree_bad_build.log 2>&1
	if env $(TOP_LAYOUT_ENV) INPUT_DB=$(TP)/tests/htree_bad.odb SPEF=$(TP)/9_final.spef CORNER=SS \
	  TAP_REPORT=$(TP)/tests/htree_bad_taps.txt $(OPENROAD) scripts/check_htree.tcl > $(TP)/tests/htree_bad.log 2>&1; then \
	  echo "H-tree check passed a tree with a slow tap"; exit 1; fi
	grep "FAIL  SS tap-to-tap spread" $(TP)/tests/htree_bad.log
