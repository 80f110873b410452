source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(JPE_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(JPE_BUILD)/1_synth.v
link_design jpe_channel
read_sdc $::env(JPE_ROOT)/constraints/jpe_channel/flow.sdc

# NETLIST CLEANUP
# The metal revision's tie cells keep their names, places and nets (plan,
# section Spare cells and metal changes), so the tie repair leaves them alone.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {u_metal_rev[./]rev[0-3]_(lo|hi)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { [$output getNet] setDoNotTouch 1 }
  incr revision_cells
}
if {$revision_cells != 8} { error "expected eight revision tie cells, found $revision_cells" }
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The width solves the top's outline equations for the synthesized area, so
# that the column of four partitions fills the top at its aspect ratio. It is
# fixed here, so that a later netlist cannot move the macros, the pins and the
# top. The height is rounded up to whole rows to give the starting
# utilization with the synthesized cells and the macros.
source $::env(JPE_ROOT)/flow/scripts/outline.tcl
set utilization 0.56
set width 2180.64
set solved [partition_width [expr {($cell_area + $macro_area) / $utilization}]]
puts [format "Width %.2f um, solved for this netlist %.2f um" $width $solved]
set rows [expr {int(ceil(($cell_area + $macro_area) / ($utilization * $width * $row_height)))}]
set core_height [expr {$rows * $row_height}]

# The core is inset by one row at the north and south, so that the outer rails
# and the strap ends stay inside the die.
set margin $row_height
set height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
  -core_area "0 $margin $width [expr {$height - $margin}]"
source $::env(JPE_ROOT)/flow/scripts/tracks.tcl

puts [format "Outline %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $core_height)}]]

# The partition's area limit
if {$width * $height > 942500} {
  error [format "outline %.0f um2 exceeds 942,500 um2" [expr {$width * $height}]]
}
write_db $::env(JPE_BUILD)/2_floorplan.odb
