# A placed bank with one store buffer macro turned to R0 and one L1 pin moved west,
# which check_floorplan must reject
source flow/lib/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef [macro_lef fakeregfile_128x64]
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[$inst getOrient] eq "MY" && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
set pin [lindex [[$block findBTerm {l1_req_valid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 20000 84 20024

write_db [file dirname $::env(DATABASE)]/spoiled.odb
