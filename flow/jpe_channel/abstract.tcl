set corner $::env(JPE_CORNER)
define_corners $corner
set libs $::env(JPE_[string toupper $corner]_LIBS)
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/9_place.odb

# The views leave the driver off the clock ports (see the constraints).
set ::jpe_views 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_channel/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name jpe_channel_$corner $::env(JPE_BUILD)/jpe_channel_$corner.lib

# LAYOUT VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(JPE_BUILD)/jpe_channel.lef
}
