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

# Timing views: one corner (CORNER, slow unless set), or several for repair (CORNERS, the
# first one leading). The SRAM's one typical view serves every corner.
source $platform_dir/liberty_suppressions.tcl
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow}
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach lib [cell_libs $name] {
    read_liberty {*}$scope $lib
  }
  foreach master $macro_masters {
    read_liberty {*}$scope [macro_lib $master]
  }
  foreach child $black_boxes {
    read_liberty {*}$scope build/$child/views/${child}_$name.lib
  }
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
