source $::env(JPE_ROOT)/flow/scripts/libraries.tcl
read_db $::env(JPE_BUILD)/$::env(JPE_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set level $::env(JPE_LEVEL)

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
write_db $::env(JPE_BUILD)/final.odb
write_def $::env(JPE_BUILD)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(JPE_BUILD)/$level.v

# PARASITICS
# The kit's extraction rules are nominal only. As at sign-off, the slow
# corner takes their capacitance 12% up and the fast corner 12% down.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(JPE_BUILD)/${level}_typ.spef
# Each adjust_rc scales the extracted values, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(JPE_BUILD)/${level}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(JPE_BUILD)/${level}_fast.spef

# TIMING ON EXTRACTED WIRES
read_spef -corner slow $::env(JPE_BUILD)/${level}_slow.spef
read_spef -corner fast $::env(JPE_BUILD)/${level}_fast.spef
# The port budgets count from the register nearest the mean clock arrival,
# which read_sdc chooses from the timing that it finds; read above, before
# any wire, the choice ignores the wires (on the trial top of release 1.3, a
# spare flop 0.44 ns behind the mean). The constraints are read again on the
# extracted wires, so that this report chooses on them, as sign-off does.
array unset ::clock_arrival::chosen
read_sdc $::env(JPE_ROOT)/constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
puts "Port references: [lsort [array names ::clock_arrival::chosen]]"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_design_area

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  incr cells
}
set file [open $::env(JPE_BUILD)/reports/final.txt w]
puts $file "cells $cells"
foreach corner {slow fast} {
  puts $file [format "setup %s worst slack %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts $file [format "hold %s worst slack %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $file
puts [exec cat $::env(JPE_BUILD)/reports/final.txt]

# LAYOUT PICTURE
save_image -resolution [expr {$level eq "jpe_channel" ? 2.0 : 3.0}] $::env(JPE_BUILD)/reports/layout.png
