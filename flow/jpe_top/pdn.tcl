set jpe_input 5_scan
source $::env(JPE_ROOT)/flow/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS
# Rows are cut over the partitions and the plain channels between them. Rails
# left in a channel could reach no strap once the partition's routed abstract
# blocked TopMetal1 to within 1.5 um of its edge, and pdngen stopped (PDN-0179).
# The strips' rows stop 2.4 um short of the partitions' west and east edges,
# because cells and rails that abut them broke M1.b and NW.b in the merged GDS.
cut_rows -halo_width_x 2.4 -halo_width_y 10

# CORE GRID
# Rails and TopMetal1 straps feed the top's own strips. TopMetal2 straps span
# the whole die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' TopMetal1 pins meet the TopMetal2 straps by vias alone.
define_pdn_grid -name channels -macro -cells jpe_channel -voltage_domains CORE
add_pdn_connect -grid channels -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(JPE_BUILD)/6_pdn.odb
