# Copies of the top's views with five faults: every clock-to-output value of
# edge_out[100] in the slow Liberty is 30% larger and every one of
# edge_out[101] 10% smaller, the output transitions of edge_out[102] are
# halved, the pin capacitance of pat_in[41] is halved, and the LEF pin of
# pat_in[40] sits 10 nm higher, which is two steps of the manufacturing grid.
proc read_lines {name} {
  set file [open $name]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc write_lines {name lines} {
  set file [open $name w]
  puts -nonewline $file [join $lines \n]
  close $file
}

# SLOWER AND FASTER ARCS
set factors [dict create "edge_out\[100\]" 1.3 "edge_out\[101\]" 0.9]
set pin ""
set table ""
set scaled 0
set faster 0
set smaller 0
set lines {}
foreach line [read_lines $::env(JPE_VIEW_LIB)] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
  if {[dict exists $factors $pin] && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set factor [dict get $factors $pin]
    set values [lmap value [split $values ,] {format %.5f [expr {$factor * [string trim $value]}]}]
    set line "$head[join $values ,]$tail"
    incr scaled
  }
  if {$pin eq "edge_out\[102\]" && $table in {rise_transition fall_transition}
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {0.5 * [string trim $value]}]}]
    set line "$head[join $values ,]$tail"
    incr faster
  }
  if {$pin eq "pat_in\[41\]" && [regexp {^(\s*capacitance\s*:\s*)(\S+)(\s*;)$} $line -> head value tail]} {
    set line [format "%s%.4f%s" $head [expr {0.5 * $value}] $tail]
    incr smaller
  }
  lappend lines $line
}
if {$scaled != 4} { error "edge_out\[100\] and \[101\]: $scaled tables scaled, expected cell_rise and cell_fall of each" }
if {$faster != 2} { error "edge_out\[102\]: $faster transition tables halved, expected rise and fall" }
if {$smaller != 1} { error "pat_in\[41\]: $smaller capacitances halved, expected one" }
write_lines $::env(JPE_CASE_LIB) $lines

# MOVED PIN
set pin ""
set moved 0
set lines {}
foreach line [read_lines $::env(JPE_VIEW_LEF)] {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {$pin eq "pat_in\[40\]" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + 0.01}] $x1 [expr {$y1 + 0.01}] $tail]
    incr moved
  }
  lappend lines $line
}
if {$moved != 1} { error "pat_in\[40\]: $moved shapes moved, expected one" }
write_lines $::env(JPE_CASE_LEF) $lines
puts "edge_out\[100\] clock-to-output scaled by 1.3, edge_out\[101\] by 0.9, edge_out\[102\] transitions by 0.5, pat_in\[41\] capacitance by 0.5, pat_in\[40\] moved up by 0.01 um"
