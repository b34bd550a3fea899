yosys -import
source $::env(FLOW_ROOT)/common/platform.tcl

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# READ
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -lib -overwrite $lib
}
# Hardened blocks (BLOCKS, at the top) are read from their RTL for their ports and kept as black boxes,
# so the top's netlist does not wait for the blocks' layout
set black_boxes {}
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) { lappend black_boxes --blackboxed-module $block }
}
read_slang --top $design {*}$black_boxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A block's instances carry no parameters: its layout was built from its own defaults
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  setparam -unset TAPS t:$block
}

# REGISTER COPIES
# Registers named *_copy give each destination a flop of its own, such as every partition's reset and page.
# opt_merge would fold the equal copies into one flop that drives all eight partitions across the die, so their
# flops are kept. A name listed for a design must find its flops, so a renamed register stops the run.
set register_copies [dict create dpd_top {*.reset_copy *.page_copy}]
if {[dict exists $register_copies $design]} {
  yosys proc
  foreach name [dict get $register_copies $design] {
    select -assert-min 1 w:$name %ci1:+\$dff\[Q\] t:\$dff %i
    setattr -set keep 1 w:$name %ci1:+\$dff\[Q\] t:\$dff %i
  }
}

# GENERIC SYNTHESIS
# Fast carry chains and Booth multipliers, no generic ABC pass and no full-adder cells: the kit's FAx1 and
# HAxp5 are slow at SS, and the final ABC run maps the whole gate netlist for delay.
synth -flatten -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flip-flops keep the names of their RTL registers
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# CELL MAPPING
set libs {}
foreach lib [corner_libs SS] { lappend libs -liberty $lib }
set constraints $report_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libs {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# CHECK AND WRITE
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat [corner_libs SS] $macro_libs] { lappend stat_libs -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $netlist
