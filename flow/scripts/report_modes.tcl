# Setup slack of one mode at the slow corner, on the placed database
set mode $::env(JPE_MODE)
define_corners slow
foreach lib $::env(JPE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(JPE_BUILD)/9_place.odb
read_sdc $::env(JPE_ROOT)/constraints/$::env(JPE_LEVEL)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set line [format "%-12s %-6s worst slack %7.3f ns  WNS %7.3f ns  TNS %9.3f ns" \
  $::env(JPE_LEVEL) $mode $wns [expr {min(0, $wns)}] $tns]
puts $line
set file [open $::env(JPE_BUILD)/reports/place_timing_$mode.txt w]
puts $file $line
close $file
