set jpe_input 2_floorplan
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# MACROS BY ROLE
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
lassign [lsort -dictionary $banks] bank0 bank1
lassign [lsort -dictionary $tables] table_a table_b

# Places a macro at (x, y) in um, on the Metal2 track grid. The macros reach
# into the margin rows outside the core, so they are placed directly rather
# than by place_macro, which keeps to the core.
proc place {name x y orient} {
  set dbu [$::block getDbUnitsPerMicron]
  set inst [$::block findInst $name]
  set x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# NORTH ROW
# Both banks and table A are flush with the north edge in R0, pins facing
# south. Prefetch and reorder sit under the banks, and table A's multipliers
# under its west half.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set edge_space 10.0
set macro_space 15.0
set x $edge_space
foreach name [list $bank0 $bank1 $table_a] {
  set height [expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
  set x [expr {[place $name $x [expr {$top - $height}] R0] + $macro_space}]
}

# SOUTH EDGE
# Table B is mirrored (MX) under table A, flush with the south edge, so that
# its pins face north and both tables' tap bits lie in one column. The
# multipliers of both edges fill the field between the tables, and the edge
# accumulator sits at its middle and east end.
set table_a_x [expr {double([[[$block findInst $table_a] getBBox] xMin]) / $dbu}]
place $table_b $table_a_x 0.0 MX

# KEEP-OUTS
# Each macro keeps 10 um clear at its sides, which closes the gaps between
# macros and to the side edges, and 5 um off its pin edge for pin access.
set side_halo 10.0
set pin_halo 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {max([$die xMin], [$box xMin] - int($side_halo * $dbu))}]
  set x2 [expr {min([$die xMax], [$box xMax] + int($side_halo * $dbu))}]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [expr {[$box yMax] + int($pin_halo * $dbu)}]
  } else {
    odb::dbBlockage_create $block $x1 [expr {[$box yMin] - int($pin_halo * $dbu)}] $x2 [$box yMax]
  }
}

write_db $::env(JPE_BUILD)/3_macros.odb
