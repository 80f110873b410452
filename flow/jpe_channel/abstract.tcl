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
write_timing_model -library_name jpe_channel_$corner $::env(JPE_BUILD)/jpe_channel_$corner.lib

# LAYOUT VIEW AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(JPE_BUILD)/jpe_channel.lef
  write_sdc $::env(JPE_BUILD)/jpe_channel.sdc
}
