# The scan data pin of one flop in the middle of channel chain 2 is moved to the
# net that feeds the flop before it, so the chain is one flop shorter than its
# report says.
read_db $::env(JPE_CHECK_DB)
set block [ord::get_db_block]

# CHAIN 2 ORDER
set report [open $::env(JPE_CHAIN_REPORT)]
set order {}
set chain ""
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 2} { lappend order [string trim $line] }
}
close $report

# RECONNECT
set middle [expr {[llength $order] / 2}]
set previous [$block findInst [lindex $order [expr {$middle - 1}]]]
set target [$block findInst [lindex $order $middle]]
[$target findITerm SCD] connect [[$previous findITerm SCD] getNet]
puts "[$target getName] takes its scan data from the net of [$previous getName]"

write_verilog $::env(JPE_NETLIST)
