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
