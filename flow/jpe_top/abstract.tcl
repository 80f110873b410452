set corner $::env(JPE_CORNER)
set views $::env(JPE_VIEWS)

# One corner per session. The channels are timed by their view of the same
# corner, which is the only Liberty of jpe_channel that this session reads.
define_corners $corner
foreach lib $::env(JPE_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/final.odb
source $::env(JPE_ROOT)/flow/scripts/views.tcl

# The views leave the driver off the clock ports (see the constraints).
set ::jpe_views 1
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/jpe_top/flow.sdc
read_spef $::env(JPE_BUILD)/jpe_top_$corner.spef

# TIMING MODEL
# The model is written before any report. After a report_checks in the same
# session, every clock-to-output arc of the slow view came out about 90 ps
# late against the layout.
file mkdir $views
write_timing_model -library_name jpe_top_$corner $views/jpe_top_$corner.model.lib
report_parasitic_annotation

# LAYOUT VIEW
set block [ord::get_db_block]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jpe_top.abstract.lef
  write_lef_antennas $block $::env(JPE_CELL_LEFS) $views/jpe_top.abstract.lef $views/jpe_top.lef
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# LATE AND EARLY VIEWS
# The spreads are read without derates, as the model is written, so this
# comes last.
write_liberty_views $views/jpe_top_$corner.model.lib $views/jpe_top_$corner.lib \
  $views/jpe_top_${corner}_early.lib [supply_pins $block] [output_spreads]
