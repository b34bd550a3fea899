CHANNEL := dpd_channel
CH := $(BUILD_ROOT)/$(CHANNEL)
CHANNEL_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/channel/*.sv))
CHANNEL_SDC := flow/constraints/dpd_channel.func.sdc
CHANNEL_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/channel/settings.tcl
CHANNEL_ENV := DESIGN=$(CHANNEL) BUILD_DIR=$(CH) REPORT_DIR=$(CH)/reports SDC_FILE=$(CHANNEL_SDC)

.PHONY: channel channel-lint channel-synth channel-scan channel-floorplan channel-pdn channel-global-place channel-place \
  channel-cts channel-global-route channel-route channel-eco channel-final channel-gds channel-abstract channel-image channel-early channel-early-global clean-channel

channel: channel-place channel-abstract channel-image
channel-synth: $(CH)/1_synth.odb
channel-scan: $(CH)/2_scan.odb
channel-floorplan: $(CH)/3_floorplan.odb
channel-pdn: $(CH)/4_pdn.odb
channel-global-place: $(CH)/5_global_place.odb
channel-place: $(CH)/6_place.odb
channel-cts: $(CH)/7_cts.odb
channel-global-route: $(CH)/8_global_route.odb
channel-route: $(CH)/9_route.odb
channel-eco: $(CH)/9_eco.odb
channel-final: $(CH)/10_final.odb
channel-gds: $(CH)/$(CHANNEL).gds
channel-abstract: $(CH)/$(CHANNEL).lef $(CH)/$(CHANNEL)_SS.lib $(CH)/$(CHANNEL)_TT.lib $(CH)/$(CHANNEL)_FF.lib
channel-image: $(CH)/6_place.png $(CH)/10_final.png

channel-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --top-module $(CHANNEL) flow/common/lint.vlt \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/macros/*.sv $(CHANNEL_RTL)

channel-early: $(CH)/6_place.odb
	signoff run signoff/$(CHANNEL).toml --early $(CH)/6_place.odb

channel-early-global: $(CH)/5_global_place.odb
	signoff run signoff/$(CHANNEL).toml --early $(CH)/5_global_place.odb

clean-channel:
	rm -rf $(CH)

# SYNTHESIS
$(eval $(call stamp_rule,$(CH)/stamps/1_synth,$(CHANNEL_RTL) flow/common/synth.tcl flow/common/link.tcl flow/common/platform.tcl,$(CLOCK_PERIOD_PS)))

$(CH)/1_synth.v $(CH)/1_synth.odb &: $(CH)/stamps/1_synth | $(PLATFORM_LIBS)
	$(call run_stage,$(CH)/logs/1_synth.log,env $(CHANNEL_ENV) RTL_FILES="$(CHANNEL_RTL)" NETLIST=$(CH)/1_synth.v $(YOSYS) flow/common/synth.tcl)
	$(call run_stage,$(CH)/logs/1_link.log,env $(CHANNEL_ENV) NETLIST=$(CH)/1_synth.v OUTPUT_DB=$(CH)/1_synth.odb $(OPENROAD) flow/common/link.tcl)

# SCAN FLIP-FLOPS
$(eval $(call stamp_rule,$(CH)/stamps/2_scan,$(CH)/stamps/1_synth flow/channel/scan.tcl $(CHANNEL_COMMON)))

$(CH)/2_scan.odb: $(CH)/stamps/2_scan | $(CH)/1_synth.odb
	$(call run_stage,$(CH)/logs/2_scan.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/1_synth.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/scan.tcl)

# FLOORPLAN
$(eval $(call stamp_rule,$(CH)/stamps/3_floorplan,$(CH)/stamps/2_scan flow/channel/floorplan.tcl $(CHANNEL_COMMON)))

$(CH)/3_floorplan.odb: $(CH)/stamps/3_floorplan | $(CH)/2_scan.odb
	$(call run_stage,$(CH)/logs/3_floorplan.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/2_scan.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/floorplan.tcl)

# POWER GRID
$(eval $(call stamp_rule,$(CH)/stamps/4_pdn,$(CH)/stamps/3_floorplan flow/channel/pdn.tcl $(CHANNEL_COMMON)))

$(CH)/4_pdn.odb: $(CH)/stamps/4_pdn | $(CH)/3_floorplan.odb
	$(call run_stage,$(CH)/logs/4_pdn.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/3_floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/pdn.tcl)

# GLOBAL PLACEMENT
$(eval $(call stamp_rule,$(CH)/stamps/5_global_place,$(CH)/stamps/4_pdn flow/channel/global_place.tcl flow/channel/stitch.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/5_global_place.odb: $(CH)/stamps/5_global_place | $(CH)/4_pdn.odb
	$(call run_stage,$(CH)/logs/5_global_place.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/4_pdn.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/global_place.tcl)

# REPAIR AND LEGAL PLACEMENT
$(eval $(call stamp_rule,$(CH)/stamps/6_place,$(CH)/stamps/5_global_place flow/channel/place.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/6_place.odb: $(CH)/stamps/6_place | $(CH)/5_global_place.odb
	$(call run_stage,$(CH)/logs/6_place.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/5_global_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/place.tcl)

# CLOCK TREE
$(eval $(call stamp_rule,$(CH)/stamps/7_cts,$(CH)/stamps/6_place flow/channel/cts.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/7_cts.odb: $(CH)/stamps/7_cts | $(CH)/6_place.odb
	$(call run_stage,$(CH)/logs/7_cts.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/6_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/cts.tcl)

# GLOBAL ROUTE
$(eval $(call stamp_rule,$(CH)/stamps/8_global_route,$(CH)/stamps/7_cts flow/channel/global_route.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/8_global_route.odb: $(CH)/stamps/8_global_route | $(CH)/7_cts.odb
	$(call run_stage,$(CH)/logs/8_global_route.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/7_cts.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/global_route.tcl)

# DETAILED ROUTE
$(eval $(call stamp_rule,$(CH)/stamps/9_route,$(CH)/stamps/8_global_route flow/channel/route.tcl $(CHANNEL_COMMON),$(ROUTE_ITERATIONS)))

$(CH)/9_route.odb: $(CH)/stamps/9_route | $(CH)/8_global_route.odb
	$(call run_stage,$(CH)/logs/9_route.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/8_global_route.odb OUTPUT_DB=$@ $(OPENROAD) flow/channel/route.tcl)

# ECO ON THE ROUTED DATABASE
# Setup and hold from extracted parasitics, repaired by Vt swaps that change no wire
# (the swaps are chosen on an extracted copy and made on the routed database, whose patches extraction drops)
$(eval $(call stamp_rule,$(CH)/stamps/9_eco,$(CH)/stamps/9_route flow/channel/eco.tcl flow/common/vt_swap.tcl flow/common/apply_swaps.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/9_eco.odb: $(CH)/stamps/9_eco | $(CH)/9_route.odb
	$(call run_stage,$(CH)/logs/9_eco.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/9_route.odb OUTPUT_DB=$(CH)/9_eco_extracted.odb SWAP_FILE=$(CH)/9_eco_swaps.tcl $(OPENROAD) flow/channel/eco.tcl)
	$(call run_stage,$(CH)/logs/9_eco_apply.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/9_route.odb OUTPUT_DB=$@ SWAP_FILE=$(CH)/9_eco_swaps.tcl $(OPENROAD) flow/common/apply_swaps.tcl)

# FILL, NETLIST AND PARASITICS
$(eval $(call stamp_rule,$(CH)/stamps/10_final,$(CH)/stamps/9_eco flow/channel/final.tcl $(CHANNEL_COMMON)))

$(CH)/10_final.odb $(CH)/10_final.def $(CH)/10_final.v $(CH)/10_final.spef &: $(CH)/stamps/10_final | $(CH)/9_eco.odb
	$(call run_stage,$(CH)/logs/10_final.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/9_eco.odb OUTPUT_DB=$(CH)/10_final.odb $(OPENROAD) flow/channel/final.tcl)

# GDS
# The register file has no layout in the kit, so its cell stays empty
CHANNEL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call stamp_rule,$(CH)/stamps/gds,$(CH)/stamps/10_final flow/common/gds.py))

$(CH)/$(CHANNEL).gds: $(CH)/stamps/gds | $(CH)/10_final.def
	$(call run_stage,$(CH)/logs/gds.log,env DESIGN=$(CHANNEL) DEF_FILE=$(CH)/10_final.def OUTPUT=$@ \
	  TECH_FILE=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt LEF_FILES="$(CHANNEL_LEFS)" GDS_FILES="$(KIT_GDS)" \
	  ALLOW_EMPTY="fakeregfile_64x64" $(PYTHON_EXE) flow/common/gds.py)

# LAYOUT PICTURE
$(eval $(call stamp_rule,$(CH)/stamps/6_place_image,$(CH)/stamps/6_place flow/common/image.tcl flow/common/image.py))

$(CH)/6_place.png: $(CH)/stamps/6_place_image | $(CH)/6_place.odb
	$(call run_stage,$(CH)/logs/6_place_boxes.log,env INPUT_DB=$(CH)/6_place.odb BOX_FILE=$(CH)/6_place.boxes $(OPENROAD) flow/common/image.tcl)
	$(call run_stage,$(CH)/logs/6_place_image.log,env BOX_FILE=$(CH)/6_place.boxes IMAGE=$@ klayout -b -r flow/common/image.py)

# Routed picture
$(eval $(call stamp_rule,$(CH)/stamps/10_final_image,$(CH)/stamps/10_final flow/common/image.tcl flow/common/image.py))

$(CH)/10_final.png: $(CH)/stamps/10_final_image | $(CH)/10_final.odb
	$(call run_stage,$(CH)/logs/10_final_boxes.log,env INPUT_DB=$(CH)/10_final.odb BOX_FILE=$(CH)/10_final.boxes $(OPENROAD) flow/common/image.tcl)
	$(call run_stage,$(CH)/logs/10_final_image.log,env BOX_FILE=$(CH)/10_final.boxes IMAGE=$@ klayout -b -r flow/common/image.py)

# ABSTRACT
# Each corner's timing view comes from a session of its own.
$(eval $(call stamp_rule,$(CH)/stamps/abstract,$(CH)/stamps/10_final flow/channel/abstract.tcl $(CHANNEL_SDC) $(CHANNEL_COMMON)))

$(CH)/$(CHANNEL).lef: $(CH)/stamps/abstract | $(CH)/10_final.odb
	$(call run_stage,$(CH)/logs/abstract_lef.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/10_final.odb VIEW=lef OUTPUT=$@ $(OPENROAD) flow/channel/abstract.tcl)

$(CH)/$(CHANNEL)_%.lib: $(CH)/stamps/abstract | $(CH)/10_final.odb
	$(call run_stage,$(CH)/logs/abstract_$*.log,env $(CHANNEL_ENV) INPUT_DB=$(CH)/10_final.odb SPEF=$(CH)/10_final.spef VIEW=$* OUTPUT=$@ $(OPENROAD) flow/channel/abstract.tcl)
