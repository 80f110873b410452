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
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# OUTLINE
# The partitions stand in one column between the west and east strips. The die
# is held near 1.32:1, and what the column leaves of its height is split
# between the north and south strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [[ord::get_db] findMaster jpe_channel]
set channel_width [expr {double([$channel getWidth]) / $dbu}]
set channel_height [expr {double([$channel getHeight]) / $dbu}]
# About 350 nets run north and south in the west strip, and the 80 pattern
# inputs cross it. At 70% of the vertical tracks on Metal2, Metal4 and
# TopMetal1 (3.2 a micron) they need 135 um. The router keeps only a third of
# Metal2 for signals, and at 140 um one gcell still overflowed on Metal4, so
# the strip is 160 um.
set west_strip 160.0
set east_strip 120.0
set channel_space 20.0
set aspect 1.32
set site_width 0.48
set row_height 3.78

set width [expr {ceil(($west_strip + $channel_width + $east_strip) / $site_width) * $site_width}]
# The core is inset by one row at the north and south, so that the outer rails
# and the strap ends stay inside the die.
set margin $row_height
set height [expr {round($width / $aspect / $row_height) * $row_height + 2 * $margin}]
set column [expr {4 * $channel_height + 3 * $channel_space}]
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
  -core_area "0 $margin $width [expr {$height - $margin}]"
source $::env(JPE_ROOT)/flow/scripts/tracks.tcl

puts [format "Die %.2f x %.2f um, partitions %.2f x %.2f um, north and south strips %.1f um" \
  $width $height $channel_width $channel_height [expr {($height - $column) / 2}]]
write_db $::env(JPE_BUILD)/2_floorplan.odb
