# Copies of the channel's fast early Liberty and its LEF with five faults:
# both early clock-to-output tables of ld_rdata[0] read 30 ps late, both early
# transition tables of ld_rdata[1] read 20 ps slow, the pin playing has no
# related ground, pat_in[0] has no antenna gate area and pat_in[2] no
# partial metal area.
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

# LATER EARLY ARC AND MISSING GROUND
set pin ""
set table ""
set shifted 0
set dropped 0
set slowed 0
set lines {}
foreach line [read_lines $::env(JPE_VIEW_EARLY)] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
  if {$pin eq "ld_rdata\[0\]" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 0.030}]}]
    set line "$head[join $values ,]$tail"
    incr shifted
  }
  if {$pin eq "ld_rdata\[1\]" && $table in {rise_transition fall_transition}
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 0.020}]}]
    set line "$head[join $values ,]$tail"
    incr slowed
  }
  if {$pin eq "playing" && [regexp {^\s*related_ground_pin} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
if {$shifted != 2 || $slowed != 2 || $dropped != 1} {
  error "ld_rdata\[0\]: $shifted tables moved, ld_rdata\[1\]: $slowed transition tables moved, playing: $dropped lines dropped"
}
write_lines $::env(JPE_CASE_EARLY) $lines

# NO GATE AREA, NO PARTIAL METAL AREA
set pin ""
set removed 0
set metal 0
set lines {}
foreach line [read_lines $::env(JPE_VIEW_LEF)] {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {$pin eq "pat_in\[0\]" && [regexp {^\s*ANTENNAGATEAREA } $line]} {
    incr removed
    continue
  }
  if {$pin eq "pat_in\[2\]" && [regexp {^\s*ANTENNAPARTIALMETALAREA } $line]} {
    incr metal
    continue
  }
  lappend lines $line
}
if {$removed != 1} { error "pat_in\[0\]: $removed gate areas removed, expected one" }
if {$metal < 1} { error "pat_in\[2\]: no partial metal area removed" }
write_lines $::env(JPE_CASE_LEF) $lines
puts "ld_rdata\[0\] early arcs 30 ps late, ld_rdata\[1\] early transitions 20 ps slow, playing without related ground, pat_in\[0\] without gate area, pat_in\[2\] without partial metal area"
