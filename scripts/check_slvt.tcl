# SLVT share of one level's standard cells, at most 35%

set database $::env(DATABASE)
if {![file isfile $database] || ![file readable $database]} {
  puts "check_slvt: FAIL, cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_slvt: FAIL, $database holds no design"
  exit 1
}
set limit 35.0

# Count the level's own cells by the flavour in the master's name. Macros and hardened
# banks are not cells of this level, and fill, decap and tap cells are left out.
set count {R 0 L 0 SL 0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name] ||
      [string match TAPCELL* $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "check_slvt: FAIL, [$inst getName] is a $name of no known flavour"
    exit 1
  }
  dict incr count $flavour
}
set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$cells == 0} {
  puts "check_slvt: FAIL, no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]

puts "threshold flavours of [$block getName] in $database"
foreach flavour {R L SL} {
  puts [format "  %-3s %8d  %5.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}]]
}
puts "  SLVT share = SLVT cells / $cells standard cells; $left_out fill, decap and tap cells left out"
if {$share > $limit} {
  puts [format "check_slvt: FAIL, %.1f%% SLVT is over %.0f%%" $share $limit]
  exit 1
}
puts [format "check_slvt: PASS, %.1f%% SLVT" $share]
