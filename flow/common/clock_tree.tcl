# Clock tree helpers shared by both levels.
#
# The tree builder puts macros' clock pins on a macro tree of their own,
# which clocks them well ahead of the registers around them. Their clock pins
# are taken off before the tree is built and hung on the nearest leaf of the
# register tree after it, so a memory is clocked with its neighbours.

# Macro clock pins (pins of a block master that Liberty calls a clock), with
# their nets, taken off their nets: {iterm net} pairs.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      $iterm disconnect
      lappend detached [list $iterm $net]
    }
  }
  puts "clock tree: [llength $detached] macro clock pins taken off before the tree"
  return $detached
}

# The nets of the tree built below a root net: each clock buffer's output
# net, found by walking down from the root through buffers and inverters.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A net's flop loads. Leaves that feed clock gates run a gated branch's depth
# ahead of the flops, so a memory hung there is clocked 100 ps early.
proc flop_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Each detached pin gets a leaf buffer of its own beside it, driven from the
# level above the flops' leaf whose driver stands nearest. Hung on that leaf
# itself, the memory's wire slowed the leaf's edges past the clock slew limit.
proc attach_macro_clocks {detached {buffer_master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance inf
    foreach net [tree_nets $root] {
      if {$net eq $root || [flop_count $net] == 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq $root} {
      $iterm connect $root
      continue
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s/%s on %s, from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$parent getName]]
    incr count
  }
}

# Spread of the registers' clock arrivals at each corner, in ps
proc report_register_latency {label} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts [format "%s: %s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $label $clock $corner \
        [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
    }
  }
}
