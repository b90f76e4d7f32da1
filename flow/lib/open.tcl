# Session set-up shared by the OpenROAD stages: block settings, views and threads

set block $::env(BLOCK)
set out_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach child $black_boxes {
  read_lef build/$child/views/$child.lef
}

# timing views of one corner, slow unless CORNER says otherwise
source $platform_dir/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach child $black_boxes {
  read_liberty build/$child/views/${child}_$corner.lib
}

# Read an SDC and stop on any warning, so that a name that matches nothing fails the run.
proc read_constraints {file} {
  tee -quiet -variable log [list read_sdc $file]
  puts $log
  if {[regexp -line {^.*(Warning|WARNING|Error|ERROR).*$} $log line]} {
    error "read_constraints: $file: $line"
  }
}

# RC of the platform, and the clock estimated on M5 where the tree will run
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
