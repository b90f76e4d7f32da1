# Utilization of one partition's database against the 56% target

set database $::env(DATABASE)
if {![file isfile $database] || ![file readable $database]} {
  puts "check_utilization: FAIL, cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_utilization: FAIL, $database holds no design"
  exit 1
}

set limit 56.0

proc area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core_area [area [$block getCoreArea]]

# Macros (SRAMs and hardened banks) leave the core. Standard cells count with their taps,
# and fill and decap cells count as free space.
set macro_area 0.0
set macros 0
set cell_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + $size}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  } else {
    puts "check_utilization: FAIL, [$inst getName] is a [$master getName] of class [$master getType]"
    exit 1
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
  puts [format "check_utilization: FAIL, %d standard cells and %.1f um2 of core outside the macros" \
    $cells $free_area]
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts "utilization of [$block getName] in $database"
puts [format "  standard cells  %10.1f um2  %d cells, %d of them taps, fill and decap left out" \
  $cell_area $cells $taps]
puts [format "  core            %10.1f um2" $core_area]
puts [format "  macros          %10.1f um2  %d macros" $macro_area $macros]
puts [format "  utilization = standard cells / (core - macros) = %.1f%%, limit %.1f%%" \
  $utilization $limit]
puts [format "  (cells and macros over the core, as sign-off's utilisation_pct counts them: %.1f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$utilization > $limit} {
  puts [format "check_utilization: FAIL, %.1f%% is over %.1f%%" $utilization $limit]
  exit 1
}
puts [format "check_utilization: PASS, %.1f%%" $utilization]
