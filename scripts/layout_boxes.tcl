# Boxes of a database for scripts/layout_png.py: die, macros, cells and pins, in um

source flow/lib/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [glob -nocomplain $platform_dir/lef/fake*.lef build/*/views/*.lef] {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $handle [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle [box_line macro [$inst getBBox]]
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match SDFH* [$master getName]]} {
    puts $handle [box_line flop [$inst getBBox]]
  } else {
    puts $handle [box_line cell [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $handle [box_line pin [$bpin getBBox]]
  }
}
close $handle
