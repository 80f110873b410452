# Every cell of the spare cluster nearest the core's centre is removed, with
# its tie nets, so that the cluster count, the placement's list and the
# distance from the cells around it all fail.
read_db $::env(JPE_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CENTRES
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d\d)_} [$inst getName] -> cluster]} { dict lappend members $cluster $inst }
}
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set chosen {}
dict for {cluster insts} $members {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$chosen eq {} || $distance < [lindex $chosen 0]} { set chosen [list $distance $cluster $x $y] }
}
if {$chosen eq {}} { error "[file tail $::env(JPE_CHECK_DB)] holds no spare cells" }
lassign $chosen distance cluster x y

# REMOVAL
# The cells and tie nets are dont_touch, which the database would refuse to
# destroy, so the flag is cleared first.
set insts [dict get $members $cluster]
set tie_nets {}
foreach inst $insts {
  set output [$inst findITerm L_LO]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend tie_nets [$output getNet] }
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
write_db $::env(JPE_CASE_DB)
puts [format "removed %s (%d cells, %d tie nets), centre %.2f %.2f um, the cluster nearest the core's centre" \
  $cluster [llength $insts] [llength $tie_nets] [expr {$x / $dbu}] [expr {$y / $dbu}]]
