# Clock tree repairs of the top after the tree builder: lone registers far
# from their drivers, and port registers clocked early against the mean.

# A register far from its tree driver gets a buffer of its own midway. The
# tree builder hangs a lone register on whatever level stands nearest: the
# core reset synchronizer's first stage, beside its pin on the south edge, sat
# 81 um from a branch buffer, and its clock slew was 74.9 ps at the typical
# corner against the limit of 60.
proc buffer_far_registers {clocks reach_um buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match *DF* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach_um * $dbu} {
        lappend far [list $net $iterm [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}] \
          [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]]
      }
    }
  }
  set count 0
  foreach item $far {
    lassign $item net iterm x y distance
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $buffer_master -location [list $x $y] \
      -buffer_name clkbuf_far_$count -net_name clknet_far_$count
    [[[$iterm getNet] getFirstOutput] getNet] setSigType CLOCK
    puts [format "clock tree: %s/%s %.1f um from its driver on %s, buffered at (%.1f %.1f)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $distance [$net getName] $x $y]
    incr count
  }
  puts "clock tree: $count registers beyond $reach_um um from their drivers buffered"
  return $count
}
