# FLOORPLAN
set target_utilization 0.52      ;# cells, taps and macros over the core
set aspect_ratio 1.625           ;# height over width, about 80 x 130 um
set height_pitch 21.6            ;# the height quantum, two landing pitches
set width_quantum 0.432          ;# a whole number of sites (0.054) and of M5 tracks (0.048)
set width_offset 0.216           ;# keeps the M5 tracks on grid in a mirrored copy
set macro_halo 1.08              ;# keep-out around each register file, four M4 tracks over a row grid
set hold_strip 5.4               ;# room for hold buffers east of the macro pins
set hold_strip_density 40        ;# percent
set tap_distance 25

# PINS
set south_layer M5
set east_layer M4
set pin_length 0.4
set south_pin_pitch 0.288        ;# six M5 tracks
set east_pin_pitch 0.768         ;# sixteen M4 tracks, an input and an output bit in each

# POWER GRID
set strap_pitch 2.7              ;# VDD and VSS straps alternate at this pitch, a VDD strap on the centre line
set strap_width 0.408
set strap_clearance 0.1          ;# between a strap and a signal pin
set landing_pitch 10.8           ;# supply landings of the top's via stacks along each strap
set landing_length 1.0

# PLACEMENT
set place_density 0.60
set layer_adjustment 0.25
set repair_tns_percent 100

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size 20
set cluster_diameter 40
set macro_branch_levels 3        ;# tree buffers between the register files' branch point and the flip-flops' leaf nets
set macro_branch_buffer BUFx4_ASAP7_75t_L
set hold_margin 5                ;# ps, for the flat timing's extra spread inside a partition
# ps. Setup read -0.35 ps after the tree's repair and -14.3 ps on the routed wires (partition-route-5), so
# the tree's repair aims this far above zero
set setup_margin 20
set hold_buffer_percent 6

# ROUTING
# The router met 20 violations in its third pass and then spent each further pass on shorts that it could
# not mend, so the passes are capped where a clean run has long converged.
set route_iterations 24

# FILL
set fill_cells {DECAPx10_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx1_ASAP7_75t_
  FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}
