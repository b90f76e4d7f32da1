# Settings shared by both levels and modes; times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# Uncertainty, derates, drivers and loads, after the clocks are made
proc lsu_margins {macro_masters} {
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The SRAM shapes have only a typical view, so their arcs carry 10% instead of 5%.
  foreach master $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
  }
}

# A Liberty view of a hardened block is written without a driver on its clock, so that
# the view's arcs do not carry the driving cell's delay.
proc lsu_electrical {clock_ports} {
  set data_inputs [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  if {![info exists ::lsu_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_ports]
  }
  set_load 5 [all_outputs]
}

# Port budget: the delay outside the block, counted from the mean clock arrival at the
# registers, with no hold margin taken outside.
proc lsu_budget {clock delay patterns} {
  set outside [at_mean_arrival $clock]
  foreach pattern $patterns {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs] + [llength $outputs] == 0} {
      error "lsu_budget: no port matches $pattern"
    }
    if {[llength $inputs]} {
      set_input_delay {*}$outside -max $delay $inputs
      set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$outside -max $delay $outputs
      set_output_delay {*}$outside -min 0 $outputs
    }
  }
}
