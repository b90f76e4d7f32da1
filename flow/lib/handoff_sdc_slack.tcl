# Worst setup and hold slack (ps) of the loaded design, over all paths, from the inputs and
# to the outputs, as a dict keyed by check and group
proc worst_slacks {} {
  set slacks {}
  foreach check {max min} {
    foreach group {all inputs outputs} {
      set through {}
      if {$group eq "inputs"} {
        set through [list -from [all_inputs -no_clocks]]
      } elseif {$group eq "outputs"} {
        set through [list -to [all_outputs]]
      }
      tee -quiet -variable text [list report_checks -path_delay $check {*}$through -digits 3]
      if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "worst_slacks: no $check slack for $group paths"
      }
      dict set slacks "$check $group" $slack
    }
  }
  return $slacks
}
