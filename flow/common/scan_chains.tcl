# Scan chain ordering and stitching, shared by both levels.
#
# Chains are stitched after the clock tree. Flops on one leaf net of the tree
# are clocked within a few ps of each other, so a chain that takes each leaf's
# flops in a row needs hold repair only where it passes from one leaf to the
# next. Stitched by location alone, neighbours on different gated branches
# were up to 50 ps apart, and hold repair put a buffer on most scan inputs.

# Serpentine walk over horizontal bands of the given height (um): items are
# {x y payload} triples, the result their payloads in walking order.
proc serpentine {items band_um} {
  set band [expr {max(1, round($band_um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  set keyed [lmap item $items {
    lassign $item x y payload
    list [expr {int($y) / $band}] $x $payload
  }]
  set walk {}
  set direction -increasing
  foreach index [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsearch -all -inline -integer -index 0 $keyed $index]
    foreach item [lsort -real $direction -index 1 $members] {
      lappend walk [lindex $item 2]
    }
    set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
  }
  return $walk
}

# The scan flops (SDFH) of the given instances, grouped by their clock net and
# walked leaf by leaf: leaves in a serpentine over their flops' centres,
# each leaf's flops in a serpentine of their own.
proc walk_by_clock_leaf {instances leaf_band_um flop_band_um} {
  set groups {}
  foreach inst $instances {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $net]
  }
  set walk {}
  foreach net [serpentine $centres $leaf_band_um] {
    set items [lmap inst [dict get $groups $net] {
      lassign [$inst getLocation] x y
      list $x $y $inst
    }]
    lappend walk {*}[serpentine $items $flop_band_um]
  }
  puts "scan walk: [llength $walk] flops on [dict size $groups] clock leaves"
  return $walk
}

# The walk cut into the given number of near-equal chains, in order.
# A chain ending on a synchronizer's first stage would carry its metastable
# value out as a scan output: the last other flop moves behind it.
proc cut_chains {walk count} {
  set size [expr {([llength $walk] + $count - 1) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $walk [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set last [expr {[llength $members] - 1}]
    set index $last
    while {$index >= 0 && [string match *sync.meta_reg [[lindex $members $index] getName]]} {
      incr index -1
    }
    if {$index >= 0 && $index < $last} {
      set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
    }
    lappend chains $members
  }
  return $chains
}

# Stitch one chain: the first flop's SI from the net scan_in_net, each next
# SI from the previous QN (so every stage inverts). Returns the last QN net.
# Each line of the report reads: chain, position, flop.
proc stitch_chain {chain members scan_in_net report} {
  set previous $scan_in_net
  set position 0
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$chain $position [$flop getName]"
    incr position
  }
  return $previous
}

# Drive an output port's net from a chain's last QN. A buffer on the port
# takes the QN on its input; a bare driver (a tie from the RTL) gives way to
# a new buffer. Tie cells and nets left without loads are removed.
proc drive_scan_port {port_net last_net buffer_name} {
  set block [ord::get_db_block]
  set driver [$port_net getFirstOutput]
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $last_net
  } else {
    set old_net $port_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$old_net ne $last_net && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[$old_net getFirstOutput] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}
