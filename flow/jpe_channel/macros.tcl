set jpe_input 2_floorplan
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# MACRO ROW
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend banks [$inst getName] }
    RM_IHPSG13_1P_64x64_c2_bm_bist  { lappend tables [$inst getName] }
  }
}
if {[llength $banks] != 2 || [llength $tables] != 2} {
  error "expected two record banks and two coefficient tables, found $banks $tables"
}

# Flush with the north edge of the die in R0, so that every pin faces the logic
# to the south. Positions stay on the Metal2 track grid. The macros reach into
# the row of margin above the core, so they are placed directly rather than by
# place_macro, which keeps to the core.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set pitch 0.48
set edge_space 10.0
set macro_space 15.0
set x $edge_space
foreach name [concat [lsort -dictionary $banks] [lsort -dictionary $tables]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {ceil($x / $pitch) * $pitch}]
  set y [expr {$top - double([$master getHeight]) / $dbu}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + double([$master getWidth]) / $dbu + $macro_space}]
}

# KEEP-OUTS
# Each macro keeps 10 um clear at its sides, which closes the gaps between
# macros and to the side edges, and 5 um below its pin edge for pin access.
set side_halo 10.0
set pin_halo 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {max([$die xMin], [$box xMin] - int($side_halo * $dbu))}]
  set x2 [expr {min([$die xMax], [$box xMax] + int($side_halo * $dbu))}]
  set y1 [expr {[$box yMin] - int($pin_halo * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 [$box yMax]
}

write_db $::env(JPE_BUILD)/3_macros.odb
