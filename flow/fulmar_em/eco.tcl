# Top repair on the routed, extracted database, by Vt swaps alone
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
# No round of sizing, buffering and routing again: at the top, the router's
# incremental passes stopped each time on a pin without an access point
# ([ERROR DRT-1231], lk2_rsp_tag[0]_reg/SI and g_port[1].u_hash/key[70]_reg/D
# in the fourth run, g_port[2].u_hash/key[50]_reg/D in the fifth), and
# destroying that instance's wires and routing again did not end it.
set eco_rounds 0
# Vt swaps on the routed wires: the kit's flavours of a cell share one
# layout but for the implant layers, so no wire changes
set eco_vt_first 1

# Every routed net keeps its wires through this stage.
set wired_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_nets $net
  }
}

# The shared stage's setup repair by Vt (repair_timing -sequence vt_swap)
# destroys the wires of the nets on each cell it swaps: in the fifth run's
# first build its three swaps left six nets in u_control.u_rebuild without
# wires, which sign-off's parasitics check found. Here those swaps go through
# replace_cell, which keeps them: on each path under setup_margin at the slow
# corner, cells take the next faster flavour of themselves, nearest the
# endpoint first, while the endpoint gains and hold at the fast corner
# (scan_en free) stays at or above its figure before.
rename repair_timing ::fulmar_repair_timing
proc repair_timing {args} {
  set at [lsearch -exact $args -sequence]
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

set unwired {}
foreach net $wired_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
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
