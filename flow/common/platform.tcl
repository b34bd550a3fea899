# ASAP7 KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set platform_build $::env(BUILD_ROOT)/platform
set site asap7sc7p5t

# The first flavour gives the flip-flops and clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]

# LIBERTY BY CORNER
# Unpacked copies under build/platform, since ABC reads no compressed Liberty.
proc corner_libs {corner} {
  global platform_build vt_flavors
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set libs {}
  foreach vt $vt_flavors {
    dict for {group stamp} $stamps {
      lappend libs $platform_build/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
    }
  }
  return $libs
}

# The register file has one typical view, used at every corner
set macro_libs [list $platform_build/lib/fakeregfile_64x64.lib]
set flop_lib $platform_build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and SDF and ICG cells come only from scan and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_R

# OpenROAD stages also get the session procedures
if {[info commands ord::get_db] ne ""} {
  source $::env(FLOW_ROOT)/common/session.tcl
}
