set jpe_input 2_floorplan
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# PARTITION COLUMN
# Channel 0 at the south, all in R0, so that the edge outputs leave in vernier
# order with no crossing.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_channel"} { lappend channels [$inst getName] }
}
if {[llength $channels] != 4} {
  error "expected four channel partitions, found $channels"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set master [[ord::get_db] findMaster jpe_channel]
set channel_height [expr {double([$master getHeight]) / $dbu}]
source $::env(JPE_ROOT)/flow/scripts/outline.tcl
set column [expr {4 * $channel_height + 3 * $channel_space}]
set y [expr {($die_height - $column) / 2}]
foreach name [lsort -dictionary $channels] {
  place_macro -macro_name $name -location [list $west_strip $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $channel_height + $channel_space}]
}

write_db $::env(JPE_BUILD)/3_macros.odb
