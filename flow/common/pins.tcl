# Ports grouped by bus, each group's bits in index order, for
# set_io_pin_constraint -group -order. A scalar port is a group of its own.
proc bus_groups {patterns} {
  set buses [dict create]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index $name]
      } else {
        dict lappend buses $name [list 0 $name]
      }
    }
  }
  set groups {}
  dict for {bus bits} $buses {
    lappend groups [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  return $groups
}
