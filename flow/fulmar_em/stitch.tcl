# Top scan chains: a top segment ahead of each partition chain, the cfg_clk chain, then hold repair
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_chains.tcl
source flow/common/port_registers.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1
read_sdc constraints/fulmar_em.func.sdc

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set partitions {u_shard0 u_shard1 u_shard2 u_shard3}

# The scan flops that a clock port reaches through its tree and clock gates
proc clock_flops {port} {
  set flops {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# The port that a net is driven from, through buffers only, or ""
proc driving_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The port that a net reaches through buffers only, or ""
proc driven_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Every scan flop on exactly one clock
set core_flops [clock_flops core_clk]
set cfg_flops [clock_flops cfg_clk]
set domain {}
foreach inst $core_flops {
  dict set domain $inst core_clk
}
foreach inst $cfg_flops {
  if {[dict exists $domain $inst]} {
    error "[$inst getName] is clocked by both core_clk and cfg_clk"
  }
  dict set domain $inst cfg_clk
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    error "scan flop [$inst getName] is on neither clock"
  }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $cfg_flops] on cfg_clk"

# The centre of a port's pin, in database units
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain heads. A scan input's budget counts from the top's port registers
# like any input's, and the scan inputs stand in the middle of the south
# edge, where few top registers lie. Each chain starts at the free core_clk
# flop nearest its port, and hops from there to its segment on a full cycle.
# Started at its segment's end, chain 6 ran from its port to the west column
# (266 um) and missed setup by 49.5 ps at global routing in clean-1.
set segments [expr {[llength $partitions] * $partition_chains}]
set heads {}
set head_of {}
for {set chain 0} {$chain < $segments} {incr chain} {
  lassign [port_centre "scan_in\[$chain\]"] sx sy
  set best ""
  set best_distance inf
  foreach inst $core_flops {
    if {[dict exists $head_of $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set heads $chain $best
  dict set head_of $best $chain
  puts [format "scan chain %d: head %s, %.1f um from scan_in\[%d\]" $chain [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $chain]
}

# Eight near-equal chains, two for each partition. The other flops go to
# the nearest partition that still has room, closest pairs first.
set share {}
foreach partition $partitions {
  dict set share $partition 0
}
for {set segment 0} {$segment < $segments} {incr segment} {
  set size [expr {[llength $core_flops] / $segments + ($segment < [llength $core_flops] % $segments) - 1}]
  dict incr share [lindex $partitions [expr {$segment / $partition_chains}]] $size
}
set pairs {}
foreach inst $core_flops {
  if {[dict exists $head_of $inst]} continue
  lassign [$inst getLocation] x y
  foreach partition $partitions {
    set box [[$block findInst $partition] getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    lappend pairs [list [expr {$dx + $dy}] $partition $inst]
  }
}
set taken {}
set members {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance partition inst
  if {[dict exists $taken $inst] || [dict get $share $partition] == 0} continue
  dict set taken $inst 1
  dict incr share $partition -1
  dict lappend members $partition $inst
}

# Each chain starts at its scan_in port and its head, runs through its top
# segment, and enters the partition's scan_in; the partition's scan_out
# already drives the chain's scan_out port through buffers. The hop into the
# partition pin has the pin's budget, and the hop from the head a full
# cycle, so a segment runs the way that keeps the longer of the two hops
# shorter.
proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set report [open $::env(FLOW_REPORTS)/${stage}_chains.rpt w]
foreach partition $partitions {
  set inst [$block findInst $partition]
  set walk [walk_by_clock_leaf [dict get $members $partition] $leaf_band $flop_band]
  set cut [cut_chains $walk $partition_chains]
  for {set inner 0} {$inner < $partition_chains} {incr inner} {
    set chain [expr {[lsearch $partitions $partition] * $partition_chains + $inner}]
    set entry [$inst findITerm "scan_in\[$inner\]"]
    set exit [$inst findITerm "scan_out\[$inner\]"]
    if {[driving_port [$entry getNet]] ne "scan_in\[$chain\]" || [driven_port [$exit getNet]] ne "scan_out\[$chain\]"} {
      error "$partition/scan_in\[$inner\] and scan_out\[$inner\] are not on the ports of chain $chain"
    }
    set segment [lindex $cut $inner]
    lassign [$entry getAvgXY] found px py
    set head [dict get $heads $chain]
    lassign [$head getLocation] sx sy
    lassign [[lindex $segment 0] getLocation] fx fy
    lassign [[lindex $segment end] getLocation] lx ly
    set forward [expr {max([distance $sx $sy $fx $fy], [distance $lx $ly $px $py])}]
    set backward [expr {max([distance $sx $sy $lx $ly], [distance $fx $fy $px $py])}]
    if {$backward < $forward} {
      set segment [lreverse $segment]
    }
    set segment [linsert $segment 0 $head]
    set last [stitch_chain $chain $segment [$entry getNet] $report]
    $entry disconnect
    $entry connect $last
    puts $report "$chain [llength $segment] $partition/scan_in\[$inner\] partition"
    puts "scan chain $chain: [llength $segment] top flops, then $partition/scan_in\[$inner\]"
  }
}

# cfg_clk chain
set chain $segments
set walk [walk_by_clock_leaf $cfg_flops $leaf_band $flop_band]
set segment [lindex [cut_chains $walk 1] 0]
set last [stitch_chain $chain $segment [[$block findBTerm "scan_in\[$chain\]"] getNet] $report]
drive_scan_port [[$block findBTerm "scan_out\[$chain\]"] getNet] $last "scan_out_buffer_$chain"
puts "scan chain $chain: [llength $segment] flops"
close $report
detailed_placement
estimate_parasitics -placement
puts [format "stitched: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Unlike the partition's, the top's segments hop between leaves across a
# whole quarter of the die and start at a south port, so their nets get
# slew and capacitance repair before hold: a first stitch left scan inputs
# at up to 920 ps of slew.
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "after slew repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The chains' end registers are port registers now. In the sixth run
# rb_slot[0], the first flop after a scan input, came 63 ps after the mean
# with the whole rebuild unit's branch, against a limit of 47.15 ps.
set port_registers [core_port_registers]
puts "stitched: [llength $port_registers] core_clk port registers"
delay_early_port_registers core_clk $port_registers 20 2 BUFx4_ASAP7_75t_L
hasten_late_port_registers core_clk $port_registers 20 6
detailed_placement
estimate_parasitics -placement

# Hold with scan_en free so the shift paths get theirs too, then setup
# again; two rounds, the second on the legal placement, as in the partition.
foreach round {1 2} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_register_latency "after repair"
write_db $::env(FLOW_OUTPUT)
source flow/common/report.tcl
