# Repair on the routed database with extracted parasitics, then the changed
# nets routed again. Sourced by each level's eco stage after its libraries,
# database and settings.
#
# Global routing estimates wires; the routed database's extracted wires are
# longer on some nets (detours around the memories), which gave the
# partition setup and slew misses that global-route repair did not see.
# This stage repairs on the extraction:
#   1. parasitics extracted from the routed database in a session of their
#      own (extraction in this session drops the router's patches);
#   2. slew: the resizer's repair_design judges nets by its own estimate,
#      not the extraction, and left the routed partition's misses in place,
#      so each driver of a net over the limit is sized up here, in its own
#      family or Vt, until the extracted net meets the limit with margin;
#      where no size does, a BUFx12f goes in beside the driver (a BUFx4
#      there left 389 ps on a net of 35 loads and 46 fF);
#   3. setup repair with SLVT allowed, then hold repair, with the stage margins;
#   4. legalization with every unchanged instance LOCKED, so only new and
#      resized cells move;
#   5. the wires of every net on a new, resized or moved instance are
#      destroyed, incremental global routing lays their guides, and
#      detailed routing routes them among the kept wires. The router needs
#      several of its later iterations to clear the spacing violations
#      around the new cells;
#   6. a new extraction judges the round; steps 2 to 5 repeat on it while
#      setup, hold or slew miss, for at most eco_rounds rounds.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_LEVEL).func.sdc
foreach clock [all_clocks] {
  set_input_delay -min 0 {*}[at_mean_arrival [get_name $clock]] -add_delay [get_ports scan_en]
}
if {![grt::have_routes]} {
  error "no global routes in $::env(FLOW_INPUT)"
}

proc extracted {database label} {
  set spef $::env(FLOW_REPORTS)/${::stage}_$label.spef
  set script $::env(FLOW_REPORTS)/${::stage}_extract_$label.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads 4 -exit $script > $::env(FLOW_REPORTS)/${::stage}_extract_$label.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $database wrote no parasitics; see $::env(FLOW_REPORTS)/${::stage}_extract_$label.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# setup at the slow corner with scan_en held, hold with it free, slew pins
proc figures {label} {
  set setup [sta::worst_slack -max -scene slow]
  set tns [sta::total_negative_slack -max -scene slow]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min -scene fast]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  set line [format "%s: setup %.1f ps (TNS %.1f) at slow, hold %.1f ps at fast with scan_en free, %d slew violations" \
    $label $setup $tns $hold $slews]
  puts $line
  return $line
}

extracted $::env(FLOW_INPUT) routed
set summary [list [figures "routed, extracted"]]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap} > $reports/${stage}_setup_before.rpt
report_check_types -max_slew -violators > $reports/${stage}_slew_routed.rpt

# Slew: drivers sized on the extracted nets. The limit is the libraries'
# 320 ps; the target keeps eco_slew_margin percent under it for the
# rerouted nets.
set slew_target [expr {320.0 * (1 - $eco_slew_margin / 100.0)}]
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc stronger_cells {master} {
  # the same function at a larger drive or a faster Vt, smallest first
  if {[string match DFFHQ* $master] || ![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $master all family drive fraction fast mvt]} {
    return {}
  }
  set cells {}
  foreach vt {R L} {
    foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {$name eq $master || [dict exists $cells $name]} continue
      if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $name all size]} continue
      if {$size < $drive || ($size == $drive && ($vt eq "R" || $mvt ne "R"))} continue
      dict set cells $name [expr {$size * 10 + ($vt eq "L")}]
    }
  }
  return [dict keys [lsort -integer -index 1 -stride 2 $cells]]
}
# Signal and clock nets with two or more pins that have no wire, or (with
# "guides") neither wire nor global-route guides
proc unrouted_nets {what} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    if {$what eq "guides" && [llength [$net getGuides]]} continue
    lappend missing [$net getName]
  }
  return $missing
}

# Vt swaps first, where a level asks for them (eco_vt_first): the kit's
# three Vt flavours of a cell share one layout but for the implant layers,
# so a swap keeps every wire and needs no new routing. Drivers of nets over
# the slew limit take the next faster flavour of the same size while that
# helps, and setup repair swaps Vt alone. Where setup, hold and slew then
# hold, the rounds below find nothing to do and the routing stays as it is:
# in the top's fourth run, routing again after a repair of 162 instances
# stopped on pins without an access point that the repair had not touched.
if {![info exists eco_vt_first]} {
  set eco_vt_first 0
}
proc vt_flavours {master} {
  # the faster flavours of the same cell, nearest first
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master all base vt]} {
    return {}
  }
  set faster [dict get {R {L SL} L {SL} SL {}} $vt]
  return [lmap flavour $faster { expr {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_$flavour]] ? "${base}_ASAP7_75t_$flavour" : [continue]} }]
}
if {$eco_vt_first} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] [$inst getLocation]]
  }
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  # slew: the driver of each net over the limit, by its extracted slew; the
  # wires stay, so the limit itself is the aim
  set swapped_slew 0
  set vt_drivers {}
  foreach line [split [read [set file [open $reports/${stage}_slew_routed.rpt]]] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin]} {
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set vt_drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
      }
    }
  }
  close $file
  dict for {inst_name net_name} $vt_drivers {
    set inst [get_cells $inst_name]
    set net [get_nets $net_name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    foreach flavour [vt_flavours $master] {
      if {[net_slew $net] <= 320.0} break
      replace_cell $inst [lindex [get_lib_cells $flavour] 0]
    }
    if {[get_name [get_lib_cells -of_objects $inst]] ne $master} {
      incr swapped_slew
    }
  }
  # setup: Vt swaps only
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  # every change must be a flavour of the same cell in the same place
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      error "the Vt swaps added [$inst getName]; they may only change flavours"
    }
    lassign [dict get $masters_before $name] master width location
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] \
        || [[$inst getMaster] getWidth] != $width || [$inst getLocation] ne $location} {
      error "the Vt swaps changed $name from $master to $now; they may only change flavours"
    }
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "the Vt swaps removed instances; they may only change flavours"
  }
  puts "Vt swaps: $swapped instances, $swapped_slew of them drivers of nets over the slew limit"
  lappend summary "Vt swaps on the routed wires: $swapped instances, $swapped_slew of them drivers of nets over the slew limit"
  lappend summary [figures "after the Vt swaps"]
  report_check_types -max_slew -violators > $reports/${stage}_slew_routed.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap} > $reports/${stage}_setup_vt.rpt
}

# Rounds of repair and routing, each judged on a new extraction, until
# setup, hold and slew hold or the rounds run out.
set label routed
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack -max -scene slow] >= 0 && [sta::max_slew_violation_count] == 0} {
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -min -scene fast]
    set_case_analysis 0 [get_ports scan_en]
    if {$hold >= 0} break
  }
  # The global router follows every change from here on, the new nets of
  # the slew buffers too: one made before it was started got no guide and
  # stayed open, though detailed routing reported no violation.
  global_route -start_incremental

  # every instance's master, place and status before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  set violators {}
  set report $reports/${stage}_slew_$label.rpt
  foreach line [split [read [set file [open $report]]] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin]} {
      lappend violators $pin
    }
  }
  close $file
  set drivers {}
  foreach pin $violators {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  set resized 0
  set buffered 0
  dict for {inst_name net_name} $drivers {
    set inst [get_cells $inst_name]
    set net [get_nets $net_name]
    if {[net_slew $net] <= $slew_target} continue
    set master [get_name [get_lib_cells -of_objects $inst]]
    set fixed 0
    foreach candidate [stronger_cells $master] {
      replace_cell $inst [lindex [get_lib_cells $candidate] 0]
      if {[net_slew $net] <= $slew_target} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr resized
      continue
    }
    # No size meets the target: a buffer beside the driver takes the wire.
    # The resizer's insert_buffer crashes on this flat netlist, so the
    # buffer goes in by the database, which the timer follows.
    replace_cell $inst [lindex [get_lib_cells $master] 0]
    set db_inst [sta::sta_to_db_inst $inst]
    set db_net [sta::sta_to_db_net $net]
    set driver [lindex [lmap iterm [$db_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] eco_slew_buffer_${round}_$buffered]
    set wire [odb::dbNet_create $block eco_slew_net_${round}_$buffered]
    $driver disconnect
    $driver connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $db_net
    set box [$db_inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "eco round $round: [llength $violators] pins over the slew target's limit, [dict size $drivers] drivers; $resized sized up, $buffered given a buffer"
  lappend summary "round $round: [dict size $drivers] drivers of nets over the slew limit, $resized sized up, $buffered given a buffer"

  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move: the rest are locked while legalizing.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the wires of every net on a new, resized or moved instance go
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: $changed instances new, resized or moved, [llength $locked] held in place; [dict size $nets] nets routed again"
  lappend summary "round $round: $changed instances new, resized or moved; [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_$round.rpt
  global_connect
  set unguided [unrouted_nets guides]
  if {[llength $unguided]} {
    error "[llength $unguided] nets have neither guides nor wires: [lrange $unguided 0 9]"
  }

  detailed_route -output_drc $reports/${stage}_drc_$round.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  lappend summary "round $round, detailed route: $violations violations"
  if {$violations > 0} {
    write_db $::env(FLOW_OUTPUT)
    error "detailed route left $violations violations; see $reports/${stage}_drc_$round.rpt"
  }
  set open [unrouted_nets wires]
  if {[llength $open]} {
    error "[llength $open] nets with two or more pins have no wire: [lrange $open 0 9]"
  }

  # the figures of the new routing, from a new extraction
  set label round$round
  write_db $reports/${stage}_$label.odb
  extracted $reports/${stage}_$label.odb $label
  lappend summary [figures "round $round, extracted"]
  report_check_types -max_slew -violators > $reports/${stage}_slew_$label.rpt
}
write_db $::env(FLOW_OUTPUT)
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -fields {slew cap} > $reports/${stage}_setup.rpt
report_check_types -max_slew -violators > $reports/${stage}_slew.rpt
set file [open $reports/${stage}_summary.txt w]
puts $file [join $summary \n]
close $file
