# Top clock trees, the partitions balanced against their own trees, then setup repair
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
source flow/common/clock_tree.tcl
source flow/common/clock_fixes.tcl
source flow/common/port_registers.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer

# The partition's clock tree latency at its core_clk pin, from the timing
# view of one corner: {min {rise fall} max {rise fall}} in ps
proc partition_insertion {corner} {
  set file [open $::partition_views/fulmar_shard_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "fulmar_shard_$corner.lib: no core_clk pin"
  }
  set pin [string range $text $start [string first "\n    \}" $text $start]]
  set insertion {}
  set side ""
  foreach line [split $pin \n] {
    regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
    if {$side ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      dict lappend insertion $side $value
    }
  }
  foreach side {min max} {
    if {![dict exists $insertion $side] || [llength [dict get $insertion $side]] != 2} {
      error "fulmar_shard_$corner.lib: core_clk has no rise and fall ${side}_clock_tree_path"
    }
  }
  return $insertion
}

# A view written before the partition's tree has no latency to balance
# against and no tree in its arcs, so the top would be balanced to nothing.
foreach corner {slow fast} {
  set insertion [partition_insertion $corner]
  puts "partition view $corner: clock tree path min [dict get $insertion min], max [dict get $insertion max] ps"
  if {[lindex [dict get $insertion min] 0] == 0} {
    error "the partition's $corner view was written before its clock tree (min_clock_tree_path 0)"
  }
}

# The partition registers' mean clock latency in ps at one corner, as the
# view's session measured it with the clock pin at its slew limit
proc partition_latency {corner} {
  set file [open $::partition_views/fulmar_shard_$corner.latency]
  set record [read $file]
  close $file
  if {![dict exists $record mean]} {
    error "fulmar_shard_$corner.latency: no mean latency"
  }
  return [dict get $record mean]
}

# Top registers' mean latency against each partition pin's arrival plus the
# partition registers' mean latency. The tree builder takes the mean of the
# view's late rise and fall as the pin's insertion delay, which is the
# latest register's (281 ps at the slow corner against a mean of 250).
proc report_partition_clocks {label} {
  lassign [::clock_arrival::measure core_clk] name pins means
  foreach corner {slow fast} {
    set insertion [partition_latency $corner]
    set registers [expr {[dict get $means $corner] * 1e12}]
    puts [format "%s: %s top registers' mean latency %.1f ps" $label $corner $registers]
    foreach inst {u_shard0 u_shard1 u_shard2 u_shard3} {
      set vertex [lindex [[sta::find_pin $inst/core_clk] vertices] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] * 1e12}]
      puts [format "%s: %s %s/core_clk arrival %.1f + view %.1f = %.1f ps, %+.1f ps from the top registers" \
        $label $corner $inst $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $registers}]]
    }
  }
}

# The clock gates come from synthesis at the smallest size: they take the
# partition's size, which drives a branch's root buffer.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Clock entry buffers. The tree builder leaves the wire from the south pin
# to its root buffer in the middle of the die on the port's own driver, which
# took 190 ps and a slew of 320 ps at the slow corner in a first tree.
foreach clock {core_clk cfg_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set entry_net [odb::dbNet_create $block ${clock}_entry]
  $entry_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${clock}_entry_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $entry_net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Memories and partitions come off the clock before the tree. Left on it,
# the partitions joined the clock gates on the tree builder's macro tree,
# which it balanced with their views' latency: in clean-1 the top's
# registers came at 607 ps at the slow corner, and a register behind a gate
# shared only the root with the free registers, which cost up to 60 ps of
# derate on paths between them.
set memories {}
set partition_pins {}
foreach pair [detach_macro_clocks] {
  lassign $pair iterm net
  if {[[[$iterm getInst] getMaster] getName] eq "fulmar_shard"} {
    lappend partition_pins $iterm
  } else {
    lappend memories $pair
  }
}
puts "clock tree: [llength $memories] memory and [llength $partition_pins] partition clock pins off"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# The memories join the register tree.
set register_root [$block findNet core_clk_entry_regs]
if {$register_root eq "NULL"} {
  error "the tree builder made no register tree (core_clk_entry_regs) for core_clk"
}
attach_macro_clocks [lmap pair $memories {list [lindex $pair 0] $register_root}]
buffer_far_registers {core_clk cfg_clk} 55 BUFx4_ASAP7_75t_L

# The partitions' branch: a trunk of clock buffers from the entry net up
# the central column, which every partition's clock pin faces, with a tap
# buffer at the height of each pair of pins. The top's tree hangs on the
# entry net beside it.
set entry_net [$block findNet core_clk_entry]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set heights {}
set trunk_x 0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend heights $y $iterm
  set trunk_x [expr {$trunk_x + $x / double([llength $partition_pins])}]
}
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}
lassign [[$block findInst core_clk_entry_buffer] getLocation] x trunk_y
set upstream $entry_net
# a trunk buffer every 45 um
set trunk_step [expr {45.0 * $dbu}]
set count 0
foreach height [lsort -integer [dict keys $heights]] {
  while {$height - $trunk_y > $trunk_step} {
    set trunk_y [expr {$trunk_y + $trunk_step}]
    set upstream [trunk_buffer core_clk_partition_trunk_$count $buffer_master $trunk_x $trunk_y $upstream]
    incr count
  }
  set trunk_y $height
  set upstream [trunk_buffer core_clk_partition_trunk_$count $buffer_master $trunk_x $trunk_y $upstream]
  incr count
  foreach iterm [dict get $heights $height] {
    $iterm connect $upstream
  }
}
set partition_root [[[$block findNet core_clk_partition_trunk_0_net] getFirstOutput] getInst]
puts "partition clocks: a trunk of $count buffers, tapped at [dict size $heights] heights"
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/fulmar_em.func.sdc
estimate_parasitics -placement
report_register_latency "after the tree"
report_partition_clocks "after the tree"
puts [format "after the tree: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Mean slow-corner latency in ps of the core_clk registers on the register
# tree's own nets (free) and of those behind clock gates (gated)
proc free_and_gated {free_nets} {
  set sums {free {} gated {}}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set kind [expr {[dict exists $free_nets $net] ? "free" : "gated"}]
    dict lappend sums $kind [dict get $corners slow]
  }
  return [lmap kind {free gated} {
    set values [dict get $sums $kind]
    expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}
  }]
}

# The builder balances the gated branches against the free ones coarsely:
# in a first tree the gated registers came 45 ps after the free ones on
# average, and the partitions' registers with them. Delay buffers go in
# ahead of the register tree's root, one at a time while the gap shrinks.
set free_nets {}
foreach net [tree_nets $register_root] {
  dict set free_nets $net 1
}
set root_input [[[$register_root getFirstOutput] getInst] findITerm A]
lassign [$root_input getAvgXY] found x y
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
lassign [free_and_gated $free_nets] free gated
puts [format "register tree: free registers %.1f ps, gated %.1f ps" $free $gated]
set added 0
while {1} {
  set upstream [$root_input getNet]
  set net [odb::dbNet_create $block register_delay_$added]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master register_delay_buffer_$added]
  $root_input disconnect
  $root_input connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  lassign [free_and_gated $free_nets] next_free next_gated
  if {abs($next_gated - $next_free) >= abs($gated - $free)} {
    $root_input disconnect
    $root_input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    break
  }
  lassign [list $next_free $next_gated] free gated
  incr added
}
puts [format "register tree: %d delay buffers at the root, free registers %.1f ps, gated %.1f ps" $added $free $gated]
report_partition_clocks "after the delay buffers"

# Port registers clocked early: a delay buffer at their gate's or leaf's
# clock input where they average more than 20 ps before the mean at the slow
# corner (the ports' limit is 47.15 ps). On the third run's tree one round
# took the worst from 49.5 to 31.5 ps. In the sixth run, at 30 ps here, 176
# of them came 30 to 40 ps early on the routed database. Late ones lose a
# delay buffer above their leaf (flow/common/port_registers.tcl). The scan
# chains' end registers join these after stitching.
set port_registers [core_port_registers]
puts "clock tree: [llength $port_registers] core_clk port registers"
delay_early_port_registers core_clk $port_registers 20 3 BUFx4_ASAP7_75t_L
hasten_late_port_registers core_clk $port_registers 20 6
report_partition_clocks "after the port registers' delays"

# Partition clock pins. Each copy gets a driver of its own at its pin, so
# that the pin sees no more than the slew its view was taken at, and delay
# buffers ahead of that driver while its registers' mean arrival (pin arrival
# plus the view's mean latency) lies more than half a buffer before the top
# registers' mean at the slow corner. In the fifth run the copies' registers
# came 24 to 72 ps before the top's, flat.
set partitions {u_shard0 u_shard1 u_shard2 u_shard3}
set dbu [$block getDbUnitsPerMicron]
set clock_drivers {}
foreach inst $partitions {
  set iterm [[$block findInst $inst] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $inst/core_clk] -buffer_cell $clock_root_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${inst}_clock_driver -net_name ${inst}_clock
  [$iterm getNet] setSigType CLOCK
  dict set clock_drivers $inst [[[$iterm getNet] getFirstOutput] getInst]
}
# The top's tree comes later than the latest copy's registers: its root
# moves up the partitions' trunk, one trunk net at a time, so that the top's
# registers share the trunk's first buffers with the partitions; past the
# trunk's end, delay buffers go in at its root. Hung on the entry net, the
# top's tree came 167 ps before the far copies' registers.
proc partition_offsets {partitions} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set target [expr {[dict get $means slow] * 1e12}]
  set offsets {}
  foreach inst $partitions {
    set vertex [lindex [[sta::find_pin $inst/core_clk] vertices] 0]
    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow] * 1e12}]
    dict set offsets $inst [expr {$arrival + [partition_latency slow] - $target}]
  }
  return $offsets
}
set top_loads {}
foreach iterm [$entry_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_root} {
    lappend top_loads $iterm
  }
}
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
set top_net $entry_net
set trunk_position 0
set top_delays 0
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
while {$top_delays < 12} {
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[dict values [partition_offsets $partitions]]]
  if {$latest <= 12.0} break
  # the trunk's last net is a tap's, whose pins stay on their own
  if {$trunk_position < $count - 1} {
    set top_net [$block findNet core_clk_partition_trunk_${trunk_position}_net]
    move_loads $top_loads $top_net
    puts [format "partition clocks: latest copy %.1f ps after the top registers, the top's tree onto %s" $latest [$top_net getName]]
    incr trunk_position
    continue
  }
  set net [odb::dbNet_create $block core_clk_top_delay_$top_delays]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master core_clk_top_delay_buffer_$top_delays]
  move_loads $top_loads $net
  [$buffer findITerm A] connect $top_net
  [$buffer findITerm Y] connect $net
  lassign [[[$top_net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set top_loads [list [$buffer findITerm A]]
  puts [format "partition clocks: latest copy %.1f ps after the top registers, a delay buffer at the top tree's root" $latest]
  incr top_delays
}
puts "partition clocks: the top's tree on [$top_net getName] with $top_delays delay buffers at its root"

set partition_delays 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  set target [expr {[dict get $means slow] * 1e12}]
  set delayed 0
  foreach inst $partitions {
    set vertex [lindex [[sta::find_pin $inst/core_clk] vertices] 0]
    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow] * 1e12}]
    set offset [expr {$arrival + [partition_latency slow] - $target}]
    if {$offset > -12.0} continue
    set driver [dict get $clock_drivers $inst]
    set driver_input [$driver findITerm A]
    lassign [$driver_input getAvgXY] found x y
    insert_buffer -net [[$driver_input getNet] getName] -load_pins [get_pins [$driver getName]/A] \
      -buffer_cell $clock_root_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${inst}_clock_delay_$round -net_name ${inst}_clock_delay_$round
    [$driver_input getNet] setSigType CLOCK
    puts [format "partition clocks, round %d: %s %.1f ps from the top registers, one delay buffer added" $round $inst $offset]
    incr delayed
  }
  incr partition_delays $delayed
  if {$delayed == 0} break
}
puts "partition clocks: $partition_delays delay buffers"
detailed_placement
report_partition_clocks "after the partition clock drivers"

# Setup repair against the built tree; hold waits for the chains.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_register_latency "after repair"
report_partition_clocks "after repair"
report_clock_skew
write_db $::env(FLOW_OUTPUT)
source flow/common/report.tcl
