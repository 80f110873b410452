# Ports matching each pattern in bit order, patterns in the order given
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
  return $ordered
}
