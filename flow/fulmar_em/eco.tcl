# Top repair on the routed, extracted database: Vt swaps, then a round of sizing, buffering and routing again where they leave a miss
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
# the slew repair aims this many percent under the 320 ps slew limit
set eco_slew_margin 10
# Setup aims further ahead here than in the earlier stages: in the sixth run
# this stage read +3.5 ps at the slow corner on its own extraction, and
# sign-off -0.4 ps on lk3_rsp_tag[4], an output path.
set setup_margin 12
# Where the Vt swaps leave a miss, one round sizes, buffers and routes
# again, with every net that the round does not change held in place. The
# stock router's incremental passes stopped at the top on pins without an
# access point ([ERROR DRT-1231]) in three runs: the first route had left
# wire ends on gcell lines over unchanged flops' pins, away from their
# access points. Holding and routing again are described in
# flow/common/keep_wires.tcl.
set eco_rounds 1
source flow/common/keep_wires.tcl
# Vt swaps on the routed wires: the kit's flavours of a cell share one
# layout but for the implant layers, so no wire changes
set eco_vt_first 1

# Every routed net keeps a wire through this stage, routed again or not.
set wired_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets [$net getName]
  }
}

# The round's routing, held. The round (flow/common/eco.tcl) records each
# instance in the dictionary "before" and each net whose wire it destroyed
# in "nets". Ahead of the incremental global route, the nets with a latent
# wire end lose their wires as well, so that they get new guides; the
# guides are laid with the congestion allowed, since the signed-off top
# fills some gcells beside the partitions' pins to capacity (GRT-0116 on
# the kit-update ECO's first trial), and the detailed router is the judge.
# The detailed router then routes around every other wired net, marked
# FIXED, but for the nets whose M1 or M2 wires run over a changed cell.
rename global_route ::fulmar_global_route
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    return [::fulmar_global_route {*}$args]
  }
  set block [ord::get_db_block]
  set cleared 0
  foreach hit [latent_wire_ends] {
    set net [$block findNet [lindex $hit 1]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set ::nets [$net getName] $net
      incr cleared
    }
  }
  set line "round $::round: $cleared nets with a latent wire end routed anew"
  puts $line
  lappend ::summary $line
  return [::fulmar_global_route -allow_congestion {*}$args]
}
rename detailed_route ::fulmar_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lappend changed $inst
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![dict exists $::nets [$net getName]]} {
      lappend candidates $net
    }
  }
  set free {}
  foreach net [nets_over_instances $candidates $changed] {
    dict set free [$net getName] 1
  }
  set held [lmap net $candidates {expr {[dict exists $free [$net getName]] ? [continue] : $net}}]
  set line "round $::round: [wires_retype $held FIXED] nets held in place, [dict size $free] with wires over a changed cell left to the router"
  puts $line
  lappend ::summary $line
  set signatures [wires_signatures $held]
  catch {::fulmar_detailed_route {*}$args} result options
  set moved [wires_changed $signatures]
  wires_retype $held ROUTED
  if {[dict get $options -code] == 0 && [llength $moved]} {
    error "the router changed [llength $moved] held wires: [lrange $moved 0 9]"
  }
  set line "round $::round: [expr {[dict size $signatures] - [llength $moved]}] held wires kept exactly"
  puts $line
  lappend ::summary $line
  return -options $options $result
}

# The shared stage's setup repair by Vt (repair_timing -sequence vt_swap)
# destroys the wires of the nets on each cell it swaps: in the fifth run's
# first build its three swaps left six nets in u_control.u_rebuild without
# wires, which sign-off's parasitics check found. Here those swaps go through
# replace_cell, which keeps them: on each path under setup_margin at the slow
# corner, cells take the next faster flavour of themselves, nearest the
# endpoint first, while the endpoint gains and hold at the fast corner
# (scan_en free) stays at or above its figure before.
# In the round, setup repair may size and buffer only. A pin swap, a clone
# or a removed buffer moves loads between nets on cells that keep their
# master and place, whose held wires would then join the wrong pins.
rename repair_timing ::fulmar_repair_timing
proc repair_timing {args} {
  set at [lsearch -exact $args -sequence]
  if {$at < 0 && "-setup" in $args} {
    return [::fulmar_repair_timing {*}$args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
  }
  if {$at < 0 || [lindex $args [expr {$at + 1}]] ne "vt_swap"} {
    return [::fulmar_repair_timing {*}$args]
  }
  unset_case_analysis [get_ports scan_en]
  set hold_floor [expr {min(0.0, [sta::worst_slack -min -scene fast])}]
  set_case_analysis 0 [get_ports scan_en]
  set setup_paths {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max $::setup_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    lappend setup_paths [get_full_name [get_property $path endpoint]] $cells
  }
  set swapped 0
  foreach {endpoint_name cell_names} $setup_paths {
    set endpoint [get_pins $endpoint_name]
    foreach name $cell_names {
      if {[get_property $endpoint slack_max] >= $::setup_margin} break
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      foreach flavour [vt_flavours $master] {
        set setup_before [get_property $endpoint slack_max]
        replace_cell $inst [lindex [get_lib_cells $flavour] 0]
        unset_case_analysis [get_ports scan_en]
        set hold_now [sta::worst_slack -min -scene fast]
        set_case_analysis 0 [get_ports scan_en]
        if {$hold_now < $hold_floor || [get_property $endpoint slack_max] <= $setup_before} {
          replace_cell $inst [lindex [get_lib_cells $master] 0]
          break
        }
        incr swapped
        set master $flavour
        if {[get_property $endpoint slack_max] >= $::setup_margin} break
      }
    }
  }
  puts "Vt swaps for setup: $swapped on [expr {[llength $setup_paths] / 2}] paths under $::setup_margin ps"
}

source flow/common/eco.tcl

# Hold, by Vt alone: a cell on a path under hold_target at the fast corner
# (scan_en free) takes the next slower flavour of itself, the launching
# register first, where setup at the slow corner keeps its margin (or its
# figure, if that was below the margin already) and the cell's own nets stay
# under the slew limit. In the fifth run the routed database missed hold by
# 1.8 ps on a scan path that already held four hold buffers.
# The target keeps hold at least 5 ps clear after sign-off's extraction,
# which read the sixth run's hold within 1 ps of this stage's.
set hold_target 6.0
set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -scene slow])}]
proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set worst [expr {max($worst, [net_slew $net])}]
    }
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
set hold_paths {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_target] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend hold_paths [get_full_name [get_property $path endpoint]] $cells
}
set swapped_hold {}
foreach {endpoint_name cell_names} $hold_paths {
  set endpoint [get_pins $endpoint_name]
  foreach name $cell_names {
    if {[get_property $endpoint slack_min] >= $hold_target} break
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master all base vt]} continue
    foreach flavour [dict get {SL {L R} L {R}} $vt] {
      if {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_$flavour]] == 0} continue
      set hold_before [get_property $endpoint slack_min]
      replace_cell $inst [lindex [get_lib_cells ${base}_ASAP7_75t_$flavour] 0]
      set_case_analysis 0 [get_ports scan_en]
      set setup_now [sta::worst_slack -max -scene slow]
      set slew_now [output_slew $inst]
      unset_case_analysis [get_ports scan_en]
      if {$setup_now < $setup_floor || $slew_now > 320.0 || [get_property $endpoint slack_min] <= $hold_before} {
        replace_cell $inst [lindex [get_lib_cells $master] 0]
        break
      }
      dict set swapped_hold $name ${base}_ASAP7_75t_$flavour
      set master ${base}_ASAP7_75t_$flavour
      if {[get_property $endpoint slack_min] >= $hold_target} break
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "Vt swaps for hold: [dict size $swapped_hold] instances on [expr {[llength $hold_paths] / 2}] paths under $hold_target ps"
dict for {name master} $swapped_hold {
  puts "  $name -> $master"
}
lappend summary "Vt swaps for hold: [dict size $swapped_hold] instances to slower flavours on [expr {[llength $hold_paths] / 2}] paths under $hold_target ps"
lappend summary [figures "after the Vt swaps for hold"]

# Late port registers, by Vt alone. Sign-off holds the port registers within
# 47.15 ps of the mean clock arrival at every corner. In clean-2 the routed
# database had lk0_rsp_action[7]_reg and lk0_rsp_tag[1]_reg 51.6 and 49.5 ps
# after the mean at the slow corner (the next latest 22.3 ps): each hangs on
# a far-sink buffer of a gated branch that runs from its clock gate 70 um
# west and back east to them, and the tree stage's estimate had them within
# 41 ps. Where a port register is more than port_late_aim ps after the mean
# at the slow corner on this stage's extraction, the clock buffers above it,
# its own first and up to its clock gate, take the next faster flavour,
# while it stays late, no port register comes earlier than the aim before
# the mean, and setup and hold keep their floors. A swap keeps every wire.
source flow/common/port_registers.tcl
set port_late_aim 30.0
proc port_offsets {registers} {
  # each port register's offset from the mean arrival at the slow corner, in ps
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $registers $inst]} {
      dict set offsets $inst [expr {([dict get $corners slow] - $mean) * 1e12}]
    }
  }
  return $offsets
}
proc clock_buffers_above {register} {
  # the buffers between a register's clock pin and the clock gate or root above it, nearest first
  set buffers {}
  set inst [[ord::get_db_block] findInst $register]
  set input [$inst findITerm CLK]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers [$inst getName]
    set input [$inst findITerm A]
  }
  return $buffers
}
set port_registers {}
foreach name [core_port_registers] {
  dict set port_registers $name 1
}
set offsets [port_offsets $port_registers]
set late {}
dict for {name offset} $offsets {
  if {$offset > $port_late_aim} {
    lappend late [list $name $offset]
  }
}
unset_case_analysis [get_ports scan_en]
set hold_floor [expr {min($hold_target, [sta::worst_slack -min -scene fast])}]
set_case_analysis 0 [get_ports scan_en]
set swapped_clock {}
foreach pair [lsort -real -decreasing -index 1 $late] {
  lassign $pair register offset
  foreach name [clock_buffers_above $register] {
    set offset [dict get $offsets $register]
    if {$offset <= $port_late_aim} break
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set flavour [lindex [vt_flavours $master] 0]
    if {$flavour eq ""} continue
    replace_cell $inst [lindex [get_lib_cells $flavour] 0]
    set next [port_offsets $port_registers]
    set earliest [tcl::mathfunc::min {*}[dict values $next]]
    set setup_now [sta::worst_slack -max -scene slow]
    unset_case_analysis [get_ports scan_en]
    set hold_now [sta::worst_slack -min -scene fast]
    set_case_analysis 0 [get_ports scan_en]
    if {[dict get $next $register] >= $offset || $earliest < -$port_late_aim || $setup_now < $setup_floor || $hold_now < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells $master] 0]
      break
    }
    dict set swapped_clock $name $flavour
    set offsets $next
  }
}
set worst_late [tcl::mathfunc::max {*}[dict values $offsets]]
set worst_early [tcl::mathfunc::min {*}[dict values $offsets]]
set line [format "port registers: %d more than %.0f ps after the mean at slow; %d clock buffers to faster flavours; now %.1f to %+.1f ps from the mean" \
  [llength $late] $port_late_aim [dict size $swapped_clock] $worst_early $worst_late]
puts $line
dict for {name master} $swapped_clock {
  puts "  $name -> $master"
}
lappend summary $line
lappend summary [figures "after the clock buffer swaps"]

# A net that a repair removed with its buffer has no wire to keep.
set unwired {}
foreach name $wired_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend unwired $name
  }
}
if {[llength $unwired]} {
  error "[llength $unwired] routed nets lost their wires in this stage: [lrange $unwired 0 9]"
}

write_db $::env(FLOW_OUTPUT)
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap} > $reports/${stage}_setup.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -violators > $reports/${stage}_slew.rpt
set file [open $reports/${stage}_summary.txt w]
puts $file [join $summary \n]
close $file
