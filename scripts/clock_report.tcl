# Clock arrivals of one level at each corner, the banks' registers included at the top
#
#   BLOCK=lsu_top BUILD_DIR=build/lsu_top STAGE=4_1_tree CORNERS="slow fast" \
#     PLATFORM_DIR=build/platform/asap7 openroad -exit -no_init scripts/clock_report.tcl
#
# A bank's insertion comes from BANK_INSERTION ("slow 362 fast 191"), else from the bank's
# own report at BANK_STAGE (final unless set), else from the midpoint of its view's clock
# tree paths. Clock-pin slew is the worst over the loaded corners, so the typical figure
# needs a run with CORNERS=typical.

source flow/lib/open.tcl
source flow/$block/clock.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef $out_dir/$stage.spef
set ::clock_tree_built 1
read_db $out_dir/$stage.odb
read_constraints $sdc_func
set_rc
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  foreach name $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $name] : {}}] $spef
  }
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "estimated placement parasitics"
}

proc clock_arrival {pin corner} {
  global corners
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  tee -quiet -variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "clock_report: no rising clock arrival at [get_full_name $pin], corner $corner"
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock tree paths of a hardened block's view (ps, min and max)
proc view_clock_paths {master corner} {
  set file build/$master/views/${master}_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern \
        $text -> value]} {
      error "clock_report: no ${type}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return $values
}

# A block's registers after its clock port, as its own report measured them
proc measured_insertion {master corner} {
  global bank_stage
  foreach file [glob -nocomplain build/$master/reports/clock_${bank_stage}_*.txt] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^insertion $corner clk (\[0-9.\]+)" $text -> value]} {
      return $value
    }
  }
  return ""
}
set bank_stage [expr {[info exists ::env(BANK_STAGE)] ? $::env(BANK_STAGE) : "final"}]

proc block_insertion {master corner} {
  if {[info exists ::env(BANK_INSERTION)]} {
    return [list [dict get $::env(BANK_INSERTION) $corner] "setting"]
  }
  set measured [measured_insertion $master $corner]
  if {$measured ne ""} {
    return [list $measured "the block's own report"]
  }
  lassign [view_clock_paths $master $corner] low high
  return [list [expr {($low + $high) / 2.0}] "midpoint of the view"]
}

# Registers, and the instances on port paths
set block_db [ord::get_db_block]
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[string match */* [get_full_name $pin]]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [[[$path path] start_path] pin]
  if {[string match */* [get_full_name $pin]]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set limit 30.0
set lines [list "clock arrivals, $design stage $stage, $parasitics" \
  "port registers are flagged beyond [format %.0f $limit] ps of their clock's mean" ""]
set figures {}
foreach corner $corners {
  lappend lines "corner $corner"
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set port_arrival [clock_arrival $port $corner]
    set flops {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] ni [concat $macro_masters $black_boxes]} {
        lappend flops [list [get_full_name $cell] [clock_arrival $pin $corner]]
      }
    }
    set macros {}
    if {$name eq [get_full_name [lindex [all_clocks] 0]]} {
      foreach master [concat $macro_masters $black_boxes] {
        foreach cell [get_cells -quiet -filter "ref_name == $master"] {
          foreach clock_pin $macro_clock_pins {
            set pin [get_pins -quiet [get_full_name $cell]/$clock_pin]
            if {[llength $pin]} {
              lappend macros [list "[get_full_name $cell]/$clock_pin" $master [clock_arrival $pin $corner]]
            }
          }
        }
      }
    }
    if {[llength $flops] == 0} {
      error "clock_report: no registers on $name"
    }
    set arrivals [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set average [mean $arrivals]
    dict set figures $corner $name $average
    lappend lines [format "  %s: %d registers, port at %.1f ps" $name [llength $flops] $port_arrival]
    lappend lines [format "    registers from %.1f to %.1f ps, mean %.1f, spread %.1f, insertion %.1f" \
      [lindex $arrivals 0] [lindex $arrivals end] $average \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [expr {$average - $port_arrival}]]
    lappend lines [format "insertion %s %s %.1f %.1f %.1f" $corner $name \
      [expr {$average - $port_arrival}] [expr {[lindex $arrivals 0] - $port_arrival}] \
      [expr {[lindex $arrivals end] - $port_arrival}]]

    # registers on port paths
    set early {}
    set late {}
    set count 0
    foreach flop $flops {
      lassign $flop cell arrival
      if {![dict exists $port_cells $cell]} {
        continue
      }
      incr count
      set offset [expr {$arrival - $average}]
      if {$offset > $limit} {
        lappend late [list $cell $offset]
      } elseif {$offset < -$limit} {
        lappend early [list $cell $offset]
      }
    }
    lappend lines [format "    %d registers on port paths, %d more than %.0f ps early, %d more than %.0f ps late" \
      $count [llength $early] $limit [llength $late] $limit]
    foreach group [list [lsort -real -index 1 $early] [lsort -real -decreasing -index 1 $late]] {
      foreach item [lrange $group 0 2] {
        lappend lines [format "      %+7.1f  %s" [lindex $item 1] [lindex $item 0]]
      }
    }

    # macros: SRAMs by their pins, hardened blocks by their registers
    foreach macro [lsort -index 0 $macros] {
      lassign $macro pin master arrival
      set cell [file dirname $pin]
      set on_port [expr {[dict exists $port_cells $cell] ? ", on port paths" : ""}]
      if {$master ni $black_boxes} {
        lappend lines [format "    %-36s %7.1f ps, %+7.1f against the mean%s" $pin $arrival \
          [expr {$arrival - $average}] $on_port]
        continue
      }
      lassign [block_insertion $master $corner] insertion source
      lassign [view_clock_paths $master $corner] low high
      set registers [expr {$arrival + $insertion}]
      lappend lines [format "    %-36s %7.1f ps, registers %7.1f (%+6.1f against the mean), %.1f to %.1f%s" \
        $pin $arrival $registers [expr {$registers - $average}] [expr {$arrival + $low}] \
        [expr {$arrival + $high}] $on_port]
      lappend lines "      insertion [format %.1f $insertion] ps from $source"
    }
  }

  # clock skew as the timer reports it, and the clocks against the first
  set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  tee -quiet -variable skew [list report_clock_skew -setup {*}$scene -digits 1]
  set names [regexp -all -inline -line {^Clock (\S+)$} $skew]
  set values [regexp -all -inline -line {^\s*([-0-9.]+)\s+setup skew} $skew]
  if {[llength $names] == 0 || [llength $names] != [llength $values]} {
    error "clock_report: report_clock_skew not understood:\n$skew"
  }
  foreach {- name} $names {- value} $values {
    lappend lines "  $name: report_clock_skew gives $value ps of setup skew"
  }
  set first [get_full_name [lindex [all_clocks] 0]]
  foreach clock [lrange [all_clocks] 1 end] {
    set name [get_full_name $clock]
    lappend lines [format "  %s registers %+.1f ps against %s registers" $name \
      [expr {[dict get $figures $corner $name] - [dict get $figures $corner $first]}] $first]
  }
  lappend lines ""
}

# worst clock-pin slew of each clock over the loaded corners
foreach clock [all_clocks] {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "%s: worst clock-pin slew %.1f ps (%s), corners %s" [get_full_name $clock] \
    $worst $worst_pin $corners]
}

set report $out_dir/reports/clock_${stage}_[join $corners _].txt
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
