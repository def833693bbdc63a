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

# The registers that the ports reach: the first registers after each input
# and the last before each output, as clock pins, for the ports of one clock.
proc port_register_clock_pins {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    dict set pins [$inst getName] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    dict set pins [$inst getName] 1
  }
  return [dict keys $pins]
}

# Port registers clocked early against the clock's mean arrival at the slow
# corner, by clock gate or leaf: the tree builder balances gated branches
# against free ones coarsely, and in the third run 74 of the 1,043 core_clk
# port registers came up to 50 ps before the mean at the slow corner (the
# limit is 47.15). Each driver whose port registers average more than
# `early` ps before the mean gets a delay buffer at its clock input, up to
# `rounds` times.
proc delay_early_port_registers {clock registers early rounds buffer_master} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set arrival {}
    dict for {pin corners} $pins {
      dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
    }
    set by_driver {}
    set worst 0.0
    foreach register $registers {
      if {![dict exists $arrival $register]} continue
      set offset [expr {([dict get $arrival $register] - $mean) * 1e12}]
      set worst [expr {max($worst, abs($offset))}]
      set net [[[$block findInst $register] findITerm CLK] getNet]
      set driver [[$net getFirstOutput] getInst]
      dict lappend by_driver [$driver getName] $offset
    }
    set moved 0
    dict for {driver offsets} $by_driver {
      set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$average > -$early} continue
      set inst [$block findInst $driver]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$input getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -net [[$input getNet] getName] -load_pins [get_pins $driver/[[$input getMTerm] getName]] \
        -buffer_cell $buffer_master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_delay_${round}_$moved -net_name port_delaynet_${round}_$moved
      [$input getNet] setSigType CLOCK
      incr moved
    }
    puts [format "port registers of %s, round %d: worst %.1f ps from the mean %.1f ps at slow, %d drivers delayed" \
      $clock $round $worst [expr {$mean * 1e12}] $moved]
    incr added $moved
    if {$moved == 0} break
  }
  return $added
}
