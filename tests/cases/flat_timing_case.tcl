# Two-level test design for check_flat_timing: a top flop feeding two copies of a block
# in series, each block a flop, an inverter chain and a flop. Written with its parasitics
# and constraints so that nothing under tests/ is a netlist or SPEF.
# usage: tclsh flat_timing_case.tcl FOLDER CHAIN_LENGTH PERIOD_PS
lassign $argv folder chain period
file mkdir $folder

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

# One resistor from the driver to every load and a capacitance at every node, in kohm and fF
proc spef_net {name driver loads} {
  set nodes [concat [list $driver] $loads]
  set text "*D_NET $name [format %.3f [expr {0.2 * [llength $nodes]}]]\n*CONN\n"
  foreach node $nodes {
    lassign $node pin kind direction
    append text "*$kind $pin $direction\n"
  }
  append text "*CAP\n"
  set index 0
  foreach node $nodes {
    append text "[incr index] [lindex $node 0] 0.2\n"
  }
  append text "*RES\n"
  set index 0
  foreach node $loads {
    append text "[incr index] [lindex $driver 0] [lindex $node 0] 0.05\n"
  }
  return "$text*END\n\n"
}

proc spef_header {design ports} {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n"
  append text "*PROGRAM \"flat_timing_case.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n"
  append text "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
  foreach {port direction} $ports {
    append text "$port $direction\n"
  }
  return "$text\n"
}

# block
set verilog "module flat_case_block (clk, d, q);\n  input clk;\n  input d;\n  output q;\n"
append verilog "  wire q_n;\n"
for {set k 0} {$k <= $chain} {incr k} {
  append verilog "  wire stage$k;\n"
}
append verilog "  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(stage0));\n"
for {set k 0} {$k < $chain} {incr k} {
  append verilog "  INVx1_ASAP7_75t_R u_inv$k (.A(stage$k), .Y(stage[expr {$k + 1}]));\n"
}
append verilog "  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(stage$chain), .QN(q_n));\n"
append verilog "  BUFx2_ASAP7_75t_R u_out (.A(q_n), .Y(q));\nendmodule\n"
write_file $folder/flat_case_block.v $verilog

set spef [spef_header flat_case_block {clk I d I q O}]
append spef [spef_net clk {clk P I} {{r_in:CLK I I} {r_out:CLK I I}}]
append spef [spef_net d {d P I} {{r_in:D I I}}]
append spef [spef_net stage0 {r_in:QN I O} [expr {$chain ? {{u_inv0:A I I}} : {{r_out:D I I}}}]]
for {set k 1} {$k <= $chain} {incr k} {
  set load [expr {$k < $chain ? "u_inv$k:A" : "r_out:D"}]
  append spef [spef_net stage$k [list u_inv[expr {$k - 1}]:Y I O] [list [list $load I I]]]
}
append spef [spef_net q_n {r_out:QN I O} {{u_out:A I I}}]
append spef [spef_net q {u_out:Y I O} {{q P O}}]
write_file $folder/flat_case_block.spef $spef

# top
set verilog "module flat_case_top (clk, din, dout);\n  input clk;\n  input din;\n  output dout;\n"
append verilog "  wire top_q;\n  wire middle;\n"
append verilog "  DFFHQNx1_ASAP7_75t_R r_top (.CLK(clk), .D(din), .QN(top_q));\n"
append verilog "  flat_case_block u_bank0 (.clk(clk), .d(top_q), .q(middle));\n"
append verilog "  flat_case_block u_bank1 (.clk(clk), .d(middle), .q(dout));\nendmodule\n"
write_file $folder/flat_case_top.v $verilog

set spef [spef_header flat_case_top {clk I din I dout O}]
append spef [spef_net clk {clk P I} {{r_top:CLK I I} {u_bank0:clk I I} {u_bank1:clk I I}}]
append spef [spef_net din {din P I} {{r_top:D I I}}]
append spef [spef_net top_q {r_top:QN I O} {{u_bank0:d I I}}]
append spef [spef_net middle {u_bank0:q I O} {{u_bank1:d I I}}]
append spef [spef_net dout {u_bank1:q I O} {{dout P O}}]
write_file $folder/flat_case_top.spef $spef

# constraints, in ps
write_file $folder/flat_case.sdc "create_clock -name clk -period $period \[get_ports clk\]
set_clock_uncertainty -setup 35 \[all_clocks\]
set_clock_uncertainty -hold 8 \[all_clocks\]
set_input_delay -clock clk -max 100 \[get_ports din\]
set_input_delay -clock clk -min 40 \[get_ports din\]
set_output_delay -clock clk -max 100 \[get_ports dout\]
set_output_delay -clock clk -min 0 \[get_ports dout\]
set_load 2 \[get_ports dout\]
"
