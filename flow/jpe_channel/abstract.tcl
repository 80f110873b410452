set corner $::env(JPE_CORNER)
define_corners $corner
foreach lib $::env(JPE_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/final.odb

# The views leave the driver off the clock ports (see the constraints).
set ::jpe_views 1
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_channel/flow.sdc
read_spef $::env(JPE_BUILD)/jpe_channel_$corner.spef

# TIMING VIEW
# The model is written before any timing query. After one in the same
# session, the clock-to-output arcs came out up to 90 ps late.
write_timing_model -library_name jpe_channel_$corner $::env(JPE_BUILD)/jpe_channel_$corner.lib

# CLOCK INSERTION
# The top balances its own registers against the mean register arrival,
# which is also the reference of the port budgets. The view's clock tree arcs
# give only the earliest and the latest sink.
set file [open $::env(JPE_BUILD)/jpe_channel_$corner.clock w]
foreach clock {clk_core ring_clk} {
  puts $file [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $file

# LAYOUT VIEW AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(JPE_BUILD)/jpe_channel.lef
  write_sdc $::env(JPE_BUILD)/jpe_channel.sdc
}
