# FLOORPLAN
set aspect_ratio 1.25            ;# die width over height, long edge south
set channel_limit 12.0           ;# between partitions
set landing_pitch 10.8           ;# partition supply landings and M8 pairs, so the step of the rows' y origins
set grid_x 0.432                 ;# eight sites and nine M5 tracks
set grid_y 2.16                  ;# eight rows and 45 M4 tracks
set core_margin_x 0.864
set core_margin_y 1.08
set strip_utilization 0.35       ;# top cells over strip area, with room for repair, the clock trees and hold buffers
set strip_minimum 5.4
set partition_halo 1.08          ;# rows kept off each partition edge, for pin access
# The grid's strip straps stop this far from a partition, one row nearer than the rows end, so that the rail
# on the last row's far edge takes vias to them. At the rows' own halo the south strip's top VSS rail met the
# straps only in the channels, and dropped 6.1% (42.8 mV) at its east end once repair had filled that row
# (top-route-6).
set partition_grid_halo 0.81
set tap_distance 25

# PINS
set south_layer M5
set clock_layer M7
set west_layer M4
set pin_length 0.4

# POWER GRID
set rail_width 0.018
set strip_strap_width 0.12       ;# M5 in strips and channels, fed by M8
set strip_strap_pitch 5.4
set mesh_width 1.6               ;# M8 and M9
set mesh_pitch_x 21.6            ;# M9, each net
set m8_resistance 8.4e-3         ;# per um at minimum width, from the extraction rules; the platform gives none
set m9_resistance 8.9e-3

# PLACEMENT
set place_density 0.45
# Slew margin of repair_design, in percent. The stations' outputs into the back row cross the front row,
# where no repeater may stand, and came out at up to 534 ps of slew against 320 on the extracted wires
# (top-route-2), above the estimate that repair_design sized their drivers for. At 30% the extracted wires
# still kept 26 pins over, worst 501 ps, on link hops between partitions and a 305-um scan input along the
# south strip (top-route-3).
set slew_margin 50
set legalize_reach 160           ;# um; the global placer leaves a few cells over a partition, up to half its height from a row

# CLOCK TREE
set clock_pin clk                ;# the partition master's clock pin
set htree_root_cell BUFx24_ASAP7_75t_L
set htree_centre_cell BUFx24_ASAP7_75t_L
set htree_bar_cell BUFx24_ASAP7_75t_L
set htree_tap_cell BUFx16f_ASAP7_75t_L
set htree_tap_gap 0.432          ;# between the two tap buffers of a pair, centred on the channel
set htree_layers M6-M7
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_cell BUFx4_ASAP7_75t_L
set west_trunk_cell BUFx12f_ASAP7_75t_L
set west_trunk_step 100.0        ;# um, the most between the west trunk's buffers
set west_leaf_cell BUFx8_ASAP7_75t_L
set west_leaf_size 12            ;# west flip-flops a leaf buffer
set west_leaf_span 40.0          ;# um, the most in height between the flip-flops of one west leaf
# um, a clock sink further than this from its leaf buffer moves to the tree's nearest leaf. TT clock slew reached
# 65.9 ps at a sink 69 um from its leaf (top-route-6) and 75.8 ps at 104 um (top-route-7), against 60.
set leaf_reach 40.0
# Mean clock-pin-to-flop arrival inside a partition (ps), used until the partition run reports its own
set partition_insertion {SS 250.0 FF 140.0}
set hold_margin 10.0             ;# ps, for the few ps that flat timing reads worse than the views
# ps, more hold margin at the flip-flops behind the south inputs. Their port delays count from the mean arrival
# at the registers, and the free-running branch clocks them up to 39 ps after it; FF hold there lost about 15 ps
# from global route to the extracted wires (top-route-3). A 20-ps margin everywhere instead took the hold buffers
# to 8.91% of the area (top-route-4).
set south_input_hold_extra 10.0
set south_input_ports {ch*_in_* frame_strobe}
# ps, more hold margin at the partitions' inputs, whose hold arcs in the views carry the minimum budgets.
# In release-1.1-run-1 those endpoints had +4.9 ps at global route and -16.5 ps on the extracted wires
# before the ECO (scan_in into u_channel3, the front row's sample inputs), and sign-off read -10.8 ps
# after it.
set partition_input_hold_extra 20.0
set partition_early_derate 0.80  ;# hold repair only: the partitions' early clock-to-output against their views (flat-timing-2); see corners.tcl
set hold_buffer_limit 8.0        ;# percent: hold repair stops at this share of the instances; the report gives the area share

# ROUTING
set signal_layers M2-M7          ;# M1 stays for the cells' pins
set route_adjustment 0.25        ;# share of each layer's tracks held back from global routing
set west_strip_m3_adjustment 0.9 ;# share of M3's tracks held back in the west strip (see global_route.tcl)
# The partition's router reached zero in six passes, and passes after that served only shorts that no pass
# could mend, so the passes are capped where a clean run has long converged
set route_iterations 24
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
