# Five buffers in series are put in front of the endpoint of the worst setup
# path, in the repeater check's own session before it counts. The cell that
# drives the endpoint must not be a repeater, so that the new series is
# exactly five long. The new nets have no parasitics.
set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set endpoint [get_property $path_end endpoint]
set endpoint_name [get_full_name $endpoint]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]
if {$driver eq ""} { error "no cell drives $endpoint_name" }
if {[dict exists $repeaters [get_property [get_cells -of_objects $driver] ref_name]]} {
  error "[get_full_name $driver] before $endpoint_name is a repeater"
}

# CHAIN
set location [[sta::sta_to_db_pin $endpoint] getAvgXY]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[lindex $location 1] / double($dbu)}]
set y [expr {[lindex $location 2] / double($dbu)}]
for {set stage 1} {$stage <= 5} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $endpoint -buffer_name repeater_case_ \
    -net_name repeater_case_net_ -location [list $x $y]
}
puts "five buffers repeater_case_* before $endpoint_name, driven by [get_full_name $driver]"
