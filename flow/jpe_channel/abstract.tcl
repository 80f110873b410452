set corner $::env(JPE_CORNER)
set build $::env(JPE_BUILD)
define_corners $corner
foreach lib $::env(JPE_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
source $::env(JPE_ROOT)/flow/scripts/views.tcl

# The views leave the driver off the clock ports (see the constraints).
set ::jpe_views 1
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_channel/flow.sdc
read_spef $build/jpe_channel_$corner.spef

# TIMING MODEL
# The model is written before any timing query. After one in the same
# session, the clock-to-output arcs came out up to 90 ps late.
write_timing_model -library_name jpe_channel_$corner $build/jpe_channel_$corner.model.lib

# CLOCK INSERTION
# The top balances its own registers against the mean register arrival,
# which is also the reference of the port budgets. The view's clock tree arcs
# give only the earliest and the latest sink.
set file [open $build/jpe_channel_$corner.clock w]
foreach clock {clk_core ring_clk} {
  puts $file [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $file

# LAYOUT VIEW AND CONSTRAINTS
set block [ord::get_db_block]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/jpe_channel.abstract.lef
  write_lef_antennas $block $::env(JPE_CELL_LEFS) $build/jpe_channel.abstract.lef $build/jpe_channel.lef
  write_sdc $build/jpe_channel.sdc
}

# LATE AND EARLY VIEWS
# The spreads are read without derates, as the model is written, so this
# comes last.
write_liberty_views $build/jpe_channel_$corner.model.lib $build/jpe_channel_$corner.lib \
  $build/jpe_channel_${corner}_early.lib [supply_pins $block] [output_spreads]
