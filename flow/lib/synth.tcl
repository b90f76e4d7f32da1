# Synthesis with Yosys: yosys -c flow/lib/synth.tcl, BLOCK and BUILD_DIR from make

yosys -import
set block $::env(BLOCK)
set out_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $out_dir/reports

# libraries
set seq_lib [lindex [cell_libs slow RVT] end]
set logic_vts [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : {LVT RVT SLVT}}]
read_liberty -lib -ignore_miss_func {*}[cell_libs slow]
foreach master [concat $macro_masters $child_masters] {
  read_liberty -lib [macro_lib $master]
}

# design
set slang_args [list -I rtl --top $design]
foreach box $black_boxes {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# A register declared with keep keeps its own flop. The attribute stays on the wire
# otherwise, and opt_merge would fold copies of one register (the top's core reset)
# into a single flop.
yosys proc
yosys {setattr -set keep 1 w:* a:keep %i %ci1:+[Q] t:$*dff* %i}

# Assertions serve simulation only.
chformal -remove

# Map inferred memories to flops, one word per address, before synth runs its memory pass.
# That pass packs arrays such as the load queue's per-entry flags eight entries to a word,
# and the flops then lose the names that the RTL gives them.
memory_collect
memory_map

# Generic logic, without FSM recoding. Recoding turns the 4-bit tag counters into one-hot
# flops under the same names, which then no longer pair with the RTL's bits.
synth -top $design -flatten -nofsm -run begin:fine
opt -full
synth -run fine:check -noabc
opt_clean -purge

# Name each flop after the register it holds, before mapping hides it behind an inverter.
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops: plain positive-edge flops only, then DFFHQN, which maps one for one to SDFH
dfflegalize -cell {$_DFF_P_} 01
set flop_dont_use {}
foreach cell {DFFHQNx2 DFFHQNx3 DFFHQx4 DFFLQNx1 DFFLQNx2 DFFLQNx3 DFFLQx4 DFFASRHQNx1
    SDFHx1 SDFHx2 SDFHx3 SDFHx4 SDFLx1 SDFLx2 SDFLx3 SDFLx4} {
  lappend flop_dont_use -dont_use ${cell}_ASAP7_75t_R
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use

# logic mapping, timing driven at the core period or at the block's abc_delay (ps)
set abc_target [expr {[info exists abc_delay] ? $abc_delay : 1176}]
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib [cell_libs slow $logic_vts] {
  if {![string match *SEQ* $lib]} {
    lappend abc_libs -liberty $lib
  }
}
set abc_dont_use {}
foreach cell $dont_use_cells {
  lappend abc_dont_use -dont_use $cell
}
abc -D $abc_target -constr $constr {*}$abc_libs {*}$abc_dont_use
opt_clean -purge

# Swap every DFFHQNx1 for SDFHx1 with the same D, CLK and QN. SE comes from scan_en and SI
# is tied low until the chains are stitched after placement.
tee -q -o $out_dir/flops.txt select -list t:DFFHQNx1_ASAP7_75t_R
set handle [open $out_dir/flops.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
chtype -set SDFHx1_ASAP7_75t_R t:DFFHQNx1_ASAP7_75t_R
foreach name $names {
  set cell [lindex [split $name /] end]
  connect -port $cell SE scan_en
  connect -port $cell SI 1'b0
}
puts "scan flops: [llength $names]"

# Black-box instances carry the localparams that slang saw in the child's source. They go,
# since the netlist readers of the flow accept no parameters on a macro.
foreach box $black_boxes {
  tee -q -o $out_dir/box_params.txt dump t:$box
  set handle [open $out_dir/box_params.txt]
  set params [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]]
  close $handle
  foreach {match name} $params {
    setparam -unset $name t:$box
  }
}

# ties and clean-up
hilomap -singleton -hicell $tie_high H -locell $tie_low L
setundef -zero
splitnets
opt_clean -purge

# netlist and reports
check -assert
select -assert-none t:\$*
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
set stat_libs {}
foreach lib [concat [cell_libs slow] [lmap master $macro_masters {macro_lib $master}]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
