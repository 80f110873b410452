set corner $::env(JPE_CORNER)
set views $::env(JPE_VIEWS)

# One corner per session. The channels are timed by their view of the same
# corner, which is the only Liberty of jpe_channel that this session reads.
define_corners $corner
foreach lib $::env(JPE_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/final.odb

# The views leave the driver off the clock ports (see the constraints).
set ::jpe_views 1
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/flow.sdc
read_spef $::env(JPE_BUILD)/jpe_top_$corner.spef

# TIMING VIEW
# The model is written before any report. After a report_checks in the same
# session, every clock-to-output arc of the slow view came out about 90 ps
# late against the layout.
file mkdir $views
write_timing_model -library_name jpe_top_$corner $views/jpe_top_$corner.lib
report_parasitic_annotation
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# LAYOUT VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jpe_top.lef
}
