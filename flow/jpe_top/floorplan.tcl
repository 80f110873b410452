source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(JPE_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(JPE_BUILD)/1_synth.v
link_design jpe_top
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/flow.sdc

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
# The partitions stand in one column between the west and east strips, and
# the north and south strips close it. The partition's width was chosen so
# that this comes to the top's aspect ratio.
source $::env(JPE_ROOT)/flow/scripts/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [[ord::get_db] findMaster jpe_channel]
set channel_width [expr {double([$channel getWidth]) / $dbu}]
set channel_height [expr {double([$channel getHeight]) / $dbu}]
set width [expr {ceil(($west_strip + $channel_width + $east_strip) / $site_width) * $site_width}]
set column [expr {4 * $channel_height + 3 * $channel_space}]
set height [expr {ceil(($column + $north_strip + $south_strip) / $row_height) * $row_height}]

# The core is inset by one row at the north and south, so that the outer rails
# and the strap ends stay inside the die.
set margin $row_height
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
  -core_area "0 $margin $width [expr {$height - $margin}]"
source $::env(JPE_ROOT)/flow/scripts/tracks.tcl

puts [format "Die %.2f x %.2f um (%.0f um2, %.3f:1), partitions %.2f x %.2f um, north and south strips %.1f um" \
  $width $height [expr {$width * $height}] [expr {$width / $height}] $channel_width $channel_height \
  [expr {($height - $column) / 2}]]
write_db $::env(JPE_BUILD)/2_floorplan.odb
