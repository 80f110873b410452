set jpe_input 6_pdn
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$::env(JPE_LEVEL) eq "jpe_channel"} {
  set_routing_layers -signal Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1
}

# GLOBAL PLACEMENT
# The timing-driven placer repairs the design partway through, at an overflow
# near 0.6, and kept those buffers to the end: release 1.3 took a twelve-deep
# chain of buf_1 from one such repair. Its repair is made virtual here, so that
# it only weights the critical nets, and the placement stage builds the trees
# on the legal placement.
global_placement -density 0.62 -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

write_db $::env(JPE_BUILD)/7_global_place.odb
save_image -resolution [expr {$::env(JPE_LEVEL) eq "jpe_channel" ? 2.0 : 3.0}] \
  $::env(JPE_BUILD)/reports/global_place.png
