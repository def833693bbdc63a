# Late kit update on a level's signed-off database
# usage, the partition:
#   FLOW_LEVEL=fulmar_shard FLOW_INPUT=build/fulmar_shard/final.odb FLOW_OUTPUT=build/eco/fulmar_shard/final.odb \
#   FLOW_REPORTS=build/eco/fulmar_shard/reports KIT_UPDATE=build/kit_update openroad -threads 3 -exit eco/kit_eco.tcl
# the top, on the partition's ECO views, with every net that a round does
# not change held in place while the router works (ECO_ROUTER=held):
#   FLOW_LEVEL=fulmar_em FLOW_INPUT=build/fulmar_em/final.odb FLOW_OUTPUT=build/eco/fulmar_em/final.odb \
#   FLOW_REPORTS=build/eco/fulmar_em/reports KIT_UPDATE=build/kit_update ECO_VIEWS=build/eco/fulmar_shard/views \
#   ECO_ROUTER=held openroad -threads 12 -exit eco/kit_eco.tcl
foreach name {FLOW_HOME FLOW_LEVEL FLOW_INPUT FLOW_OUTPUT FLOW_REPORTS KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set kit $::env(KIT_UPDATE)
source flow/common/keep_wires.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(FLOW_REPORTS)
set base [file rootname $::env(FLOW_OUTPUT)]
file mkdir $reports [file dirname $::env(FLOW_OUTPUT)]
set router [expr {[info exists ::env(ECO_ROUTER)] ? $::env(ECO_ROUTER) : "stock"}]
if {$router ni {stock held}} {
  error "eco: ECO_ROUTER is $router, not stock or held"
}
set views [expr {[info exists ::env(ECO_VIEWS)] ? $::env(ECO_VIEWS) : ""}]
set inputs [list $::env(FLOW_INPUT) $kit/dont_use.txt $kit/setRC.tcl $kit/rcx_patterns.rules]
if {$::env(FLOW_LEVEL) eq "fulmar_em"} {
  if {$views eq ""} {
    error "eco: the top needs the partition's ECO views (ECO_VIEWS)"
  }
  lappend inputs $views/fulmar_shard_slow.lib $views/fulmar_shard_fast.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    error "eco: missing input $file"
  }
}

# updated libraries at the slow and fast corners
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }

  # The memories are not part of the update, and their typical view serves both corners.
  foreach name {fakeram_256x128.lib fakeram7_256x32.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/$name
  }

  # the partition's timing model at this corner, written on the updated kit
  if {$views ne ""} {
    read_liberty -corner $corner $views/fulmar_shard_$corner.lib
  }
}

# database, settings and constraints
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
source $kit/setRC.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
# Setup repair here aims further ahead than the flow's 5 ps. At 5 ps the
# partition's ECO ended at +1.5 ps (shard-eco-1): its hold buffers and the
# final extraction took what the Vt swaps had left over the aim. At 12 ps,
# the top repair stage's aim, it ended at +8.4 ps with 4 more Vt swaps
# (trial shard-eco-t12).
set setup_margin 12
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
  error "eco: no global routes in $::env(FLOW_INPUT)"
}

# Paths into a partition end at its timing model, whose setup arcs are
# scalar and carry no OCV derate on the partition's own capture clock and
# data path; flat timing derates both. On release-1b's top ECO one such path
# read +12.9 ps by the model and -2.0 ps flat, with about 220 ps of capture
# clock and 150 ps of data inside the partition (5% of each: 18.5 ps, less
# the model's pessimism at its 150 ps input slew). At the top, the
# partitions' clock pins take partition_setup_gap more setup uncertainty
# than the clock, so that the Vt swaps and the round aim past the gap on
# these paths. A pin's uncertainty replaces the clock's, and the stage's
# setup figures include it.
set partition_setup_gap 20
if {$views ne ""} {
  set sdc_file constraints/$::env(FLOW_LEVEL).func.sdc
  set file [open $sdc_file]
  set sdc_text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{core_clk cfg_clk\}\]$} $sdc_text -> clock_setup_uncertainty]} {
    error "eco: no core_clk setup uncertainty in $sdc_file"
  }
  set partition_clock_pins [get_pins u_shard*/core_clk]
  if {[llength $partition_clock_pins] != 4} {
    error "eco: [llength $partition_clock_pins] partition clock pins, not 4"
  }
  set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $partition_setup_gap}] $partition_clock_pins
  set gap_line "setup figures count $partition_setup_gap ps more uncertainty at the partitions' clock pins ([expr {$clock_setup_uncertainty + $partition_setup_gap}] ps)"
  puts $gap_line
}

# dont_use: the flow's own list and the update's banned masters
# The Liberty copies mark the banned masters dont_use, but the set is
# applied again after every unset_dont_use, so no repair can pick one.
set banned {}
set file [open $kit/dont_use.txt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend banned $name
  }
}
close $file
if {[llength $banned] == 0} {
  error "eco: $kit/dont_use.txt lists no master"
}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
proc restrict {} {
  set_dont_use [get_lib_cells $::flow_dont_use]
  set_dont_use [get_lib_cells $::banned]
}
proc allowed {name} {
  if {$name in $::banned} {
    return 0
  }
  foreach pattern $::flow_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
restrict

# every instance's master, place and orientation as signed off, fillers aside
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Banned instances go to the smallest allowed cell of the same family, the
# same ports and the same timing arcs, at no less drive, in the same Vt
# where that is allowed and in LVT otherwise. A one-third drive becomes a
# full one.
proc drive_strength {drive} {
  return [expr {[string index $drive 0] eq "p" ? "0.[string range [string trimright $drive f] 1 end]" : [string trimright $drive f]}]
}
proc replacement {master} {
  if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master all family drive vt]} {
    return ""
  }
  set banned_cell [lindex [get_lib_cells $master] 0]
  set best ""
  set best_rank ""
  foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![regexp "^${family}x(p?\[0-9\]+f?)_ASAP7_75t_(R|L|SL)\$" $name all size flavour] || ![allowed $name]} continue
    if {![sta::equiv_cell_ports $banned_cell $cell] || ![sta::equiv_cell_timing_arcs $banned_cell $cell]} continue
    set weaker [expr {[drive_strength $size] < [drive_strength $drive]}]
    set other_vt [expr {$flavour eq $vt ? 0 : ($flavour eq "L" ? 1 : 2)}]
    set rank [expr {$weaker * 1e6 + $other_vt * 1e3 + [get_property $cell area]}]
    if {$best eq "" || $rank < $best_rank} {
      set best $name
      set best_rank $rank
    }
  }
  return $best
}
proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::banned} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set banned_before [banned_instances]
set swaps {}
set relayout {}
foreach name $banned_before {
  set inst [get_cells $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  set target [replacement $master]
  if {$target eq ""} {
    error "eco: no allowed master of the same function for $name ($master)"
  }
  replace_cell $inst [lindex [get_lib_cells $target] 0]
  dict incr swaps "$master -> $target"

  # A swap to another drive changes the cell's width and pins, so the
  # first round legalizes it and routes its nets again. A Vt flavour keeps both.
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $target {}]} {
    lappend relayout $name
  }
}
set banned_after [banned_instances]
set line "banned instances: [llength $banned_before] before the swap, [llength $banned_after] after, of [llength $banned] banned masters"
puts $line
set summary [list $line]
if {[info exists gap_line]} {
  lappend summary $gap_line
}
dict for {swap count} $swaps {
  puts "  $count x $swap"
  lappend summary "  $count x $swap"
}
if {[llength $banned_after]} {
  error "eco: banned instances remain: [lrange $banned_after 0 9]"
}

# Extraction runs in a session of its own, since extracting in this one
# drops the router's patches. Both corners read the one rules file.
proc extracted {database label} {
  set spef $::env(FLOW_REPORTS)/eco_$label.spef
  set script $::env(FLOW_REPORTS)/eco_extract_$label.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::kit/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  file delete $spef
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script > $::env(FLOW_REPORTS)/eco_extract_$label.log 2>@1
  if {![file exists $spef]} {
    error "eco: extraction of $database wrote no parasitics; see $::env(FLOW_REPORTS)/eco_extract_$label.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return $spef
}

# Setup is judged with scan_en held at 0, as in the functional mode, and
# hold with it free, so the shift paths count too.
proc figures {label} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures setup_$corner [sta::worst_slack -max -scene $corner]
    dict set figures tns_$corner [sta::total_negative_slack -max -scene $corner]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    dict set figures hold_$corner [sta::worst_slack -min -scene $corner]
  }
  set_case_analysis 0 [get_ports scan_en]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  set line [format "%s: setup %.1f ps (TNS %.1f) at SS, %.1f ps at FF; hold %.1f ps at SS, %.1f ps at FF; %d slew and %d capacitance violations" \
    $label [dict get $figures setup_slow] [dict get $figures tns_slow] [dict get $figures setup_fast] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures slew] [dict get $figures capacitance]]
  puts $line
  lappend ::summary $line
  return $figures
}
proc write_reports {label} {
  set reports $::env(FLOW_REPORTS)
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 -fields {slew cap} > $reports/eco_setup_${corner}_$label.rpt
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/eco_hold_${corner}_$label.rpt
  }
  set_case_analysis 0 [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_$label.rpt
}
proc met {figures} {
  foreach key {setup_slow setup_fast hold_slow hold_fast} {
    if {[dict get $figures $key] < 0} {
      return 0
    }
  }
  return [expr {[dict get $figures slew] == 0 && [dict get $figures capacitance] == 0}]
}

# signed-off routing on the raised capacitance
extracted $::env(FLOW_INPUT) signed_off
set before [figures "signed off, raised capacitance"]
write_reports before

# Slew and capacitance repair works on the extracted nets, since the
# resizer's repair_design judges them by its own estimate. Each driver of a
# net over a limit is sized up in its own family, or to a faster Vt, until
# the net has eco_margin percent to spare; where no size does, a BUFx12f
# goes in beside the driver and takes the wire.
set eco_margin 10
# With the router held, one round a session: in the top's trial top-eco-t5
# the second detailed route of one session changed 324 wires that it was
# given FIXED, nets that the first had routed among them, though the first
# kept every held wire.
set eco_rounds [expr {$router eq "held" ? 1 : 3}]
proc net_ok {net margin} {
  # worst slew and capacitance on the net, each against its limit less the margin
  sta::with_output_to_variable report [list report_check_types -max_slew -max_capacitance -verbose -net $net]
  foreach check {slew capacitance} {
    if {[regexp -line "^max $check\\s+(\\S+)\\s*\$" $report -> limit] && [regexp -line "^$check\\s+(\\S+)\\s*\$" $report -> value]} {
      if {$value > $limit * (1 - $margin / 100.0)} {
        return 0
      }
    }
  }
  return 1
}
proc over_limit {} {
  # drivers of the nets over the slew or capacitance limit
  set drivers {}
  sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  return $drivers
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
      if {$name eq $master || [dict exists $cells $name] || ![allowed $name]} continue
      if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $name all size]} continue
      if {$size < $drive || ($size == $drive && ($vt eq "R" || $mvt ne "R"))} continue
      dict set cells $name [expr {$size * 10 + ($vt eq "L")}]
    }
  }
  return [dict keys [lsort -integer -index 1 -stride 2 $cells]]
}
proc faster_flavours {master} {
  # the same cell in a faster Vt, nearest first
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master all base vt]} {
    return {}
  }
  set flavours {}
  foreach flavour [dict get {R {L SL} L {SL} SL {}} $vt] {
    if {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_$flavour]] && "${base}_ASAP7_75t_$flavour" ni $::banned} {
      lappend flavours ${base}_ASAP7_75t_$flavour
    }
  }
  return $flavours
}
proc slew_buffer {inst net buffer_name net_name} {
  # A BUFx12f beside the driver takes the net's wire, and the driver drives
  # the buffer alone. The resizer's insert_buffer crashes on this flat
  # netlist, so the buffer goes in by the database, which the timer follows.
  set block [ord::get_db_block]
  set db_inst [sta::sta_to_db_inst $inst]
  set db_net [sta::sta_to_db_net $net]
  set driver [lindex [lmap iterm [$db_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $buffer_name]
  set wire [odb::dbNet_create $block $net_name]
  # A net of a fanout tree is dont_touch, so that the flow's repair buffers
  # none of them, and the database refuses to change its pins (ODB-0372).
  # The flag is lifted for this edit, and the new net below the driver
  # carries it too, so that the round's timing repair leaves both alone.
  set touch [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  $driver disconnect
  $driver connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $db_net
  $db_net setDoNotTouch $touch
  $wire setDoNotTouch $touch
  set box [$db_inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}
proc unrouted_nets {what} {
  # signal and clock nets of two or more pins without a wire, or with "guides", without guides too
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

# Vt swaps on the routed wires
# The kit's Vt flavours of a cell share one layout but for the implants, so
# a swap keeps every wire. Drivers of nets over a limit take the next faster
# flavour while that helps, then setup repair swaps Vt alone. What remains
# goes to the rounds below.
set vt_start [placement_snapshot]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $banned]
set vt_drivers 0
dict for {inst_name net_name} [over_limit] {
  set inst [get_cells $inst_name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  foreach flavour [faster_flavours $master] {
    if {[net_ok [get_nets $net_name] 0]} break
    replace_cell $inst [lindex [get_lib_cells $flavour] 0]
  }
  if {[get_name [get_lib_cells -of_objects $inst]] ne $master} {
    incr vt_drivers
  }
}

# Setup by Vt alone: on each path under the aim at the slow corner, cells
# take the next faster flavour of themselves, nearest the endpoint first,
# while the endpoint gains. Then, with scan_en free, any swapped cell on a
# path whose hold at the fast corner fell below its figure before the swaps
# goes back, the latest swap first. This goes through replace_cell, since
# repair_timing -sequence vt_swap destroys the wires of every net on a cell
# that it swaps (181 nets on clean-2's top, which then had no parasitics
# until the round routed them). Hold is judged once per pass, not per swap,
# since each change of case analysis times the whole top again.
proc vt_setup_swaps {aim} {
  set wired_before [llength [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]]
  unset_case_analysis [get_ports scan_en]
  set hold_floor [expr {min(0.0, [sta::worst_slack -min -scene fast])}]
  set_case_analysis 0 [get_ports scan_en]
  set setup_paths {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max $aim] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    lappend setup_paths [get_full_name [get_property $path endpoint]] $cells
  }
  set setup_swaps {}
  foreach {endpoint_name cell_names} $setup_paths {
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $cell_names {
      if {[get_property $endpoint slack_max] >= $aim} break
      set inst [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $inst]]
      foreach flavour [faster_flavours $master] {
        set setup_before [get_property $endpoint slack_max]
        replace_cell $inst [lindex [get_lib_cells $flavour] 0]
        if {[get_property $endpoint slack_max] <= $setup_before} {
          replace_cell $inst [lindex [get_lib_cells $master] 0]
          break
        }
        lappend setup_swaps $name $master
        set master $flavour
        if {[get_property $endpoint slack_max] >= $aim} break
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  while {[sta::worst_slack -min -scene fast] < $hold_floor && [llength $setup_swaps]} {
    set on_paths {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          dict set on_paths [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set remaining {}
    set reverted 0
    for {set i [expr {[llength $setup_swaps] - 2}]} {$i >= 0} {incr i -2} {
      lassign [lrange $setup_swaps $i [expr {$i + 1}]] name master
      if {[dict exists $on_paths $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
        dict unset on_paths $name
        incr reverted
      } else {
        set remaining [linsert $remaining 0 $name $master]
      }
    }
    if {$reverted == 0} break
    set setup_swaps $remaining
  }
  set_case_analysis 0 [get_ports scan_en]
  restrict
  set wired_after [llength [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]]
  if {$wired_after != $wired_before} {
    error "eco: the Vt swaps left [expr {$wired_before - $wired_after}] nets without their wires"
  }
}
# the instances whose master changed since a placement snapshot, each by its
# Vt flavour alone, in place
proc vt_swaps_since {snapshot} {
  set swapped 0
  dict for {name record} [placement_snapshot] {
    if {![dict exists $snapshot $name]} {
      error "eco: the Vt swaps added $name"
    }
    lassign [dict get $snapshot $name] master location orient
    set now [lindex $record 0]
    if {$now eq $master} continue
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] || [lrange $record 1 2] ne [list $location $orient]} {
      error "eco: the Vt swaps changed $name from $master to $now"
    }
    incr swapped
  }
  return $swapped
}
vt_setup_swaps $setup_margin
set vt_swapped [vt_swaps_since $vt_start]
set line "Vt swaps on the routed wires: $vt_swapped instances, $vt_drivers of them drivers of nets over a limit"
puts $line
lappend summary $line

# After a swap the timer estimates the swapped cells' nets. A flop swapped
# to SLVT on a short scan link missed hold that only the extraction showed,
# so the swaps are judged on a new one.
write_db $reports/eco_vt.odb
extracted $reports/eco_vt.odb vt
set now [figures "after the Vt swaps, extracted"]

# Rounds of sizing, buffering and routing, each judged on a new extraction,
# until setup, hold, slew and capacitance hold or the rounds run out. The
# steps follow the flow's own repair stage (flow/common/eco.tcl), which stays
# as it is with the signed-off build, so they are written out here for the
# updated kit.
set routed_again {}
# Held nets beside a changed cell
# The flow's search, frozen with the signed-off build, frees a held net whose
# M1 or M2 wire crosses a changed cell or the site beside it. On clean-2's
# top the first round then kept 3 M2 shorts and 2 M3 spacing violations for
# eight iterations, so the ECO runs the same search over M1 to M3, ten sites
# to each side and one row above and below, around every cell that a net
# routed again reaches.
set search [info body nets_over_instances]
set edits {
  {set halo [$site getWidth]} {set halo [expr {10 * [$site getWidth]}]}
  {set low {M1 M2}} {set low {M1 M2 M3}}
  {set xh [expr {[$box xMax] + $halo}]} {set xh [expr {[$box xMax] + $halo}]
    set yl [expr {max(0, [$box yMin] - $row)}]
    set yh [expr {[$box yMax] + $row}]}
  {[$box yMin]} {$yl}
  {[$box yMax]} {$yh}
}
foreach {from to} $edits {
  if {[string first $from $search] < 0} {
    error "eco: the flow's nets_over_instances has no '$from'"
  }
}
proc nets_beside_instances [info args nets_over_instances] [string map $edits $search]

set router_violations 0
set rounds 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[met $now] && [llength $relayout] == 0} break
  incr rounds

  # The global router follows every change from here on, the slew
  # buffers' new nets too.
  global_route -start_incremental
  set round_start [placement_snapshot]
  foreach name $relayout {
    dict set round_start $name [dict get $start $name]
  }
  set relayout {}

  # slew and capacitance
  set drivers [over_limit]
  set resized 0
  set buffered 0
  set sized_for_slew {}
  dict for {inst_name net_name} $drivers {
    set inst [get_cells $inst_name]
    set net [get_nets $net_name]
    if {[net_ok $net $eco_margin]} continue
    set master [get_name [get_lib_cells -of_objects $inst]]
    set fixed 0
    foreach candidate [stronger_cells $master] {
      replace_cell $inst [lindex [get_lib_cells $candidate] 0]
      if {[net_ok $net $eco_margin]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      dict set sized_for_slew [[sta::sta_to_db_inst $inst] getName] [list $inst $net]
      incr resized
      continue
    }

    replace_cell $inst [lindex [get_lib_cells $master] 0]
    slew_buffer $inst $net eco_buffer_${round}_$buffered eco_net_${round}_$buffered
    incr buffered
  }
  set line "round $round: [dict size $drivers] drivers of nets over a limit, $resized sized up, $buffered given a buffer"
  puts $line
  lappend summary $line

  # setup with SLVT allowed, then hold with scan_en free
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $banned]
  # No buffer is removed, so every signed-off instance stays. Nor are pins
  # swapped or gates cloned: either moves loads between nets on cells that
  # keep their master and place, whose kept wires would then join the wrong
  # pins.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  restrict
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move: the rest are locked while legalizing.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_start $name] || [lindex [dict get $round_start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A resized cell that the legalizer moved takes back its master and place
  # from the start of the round, and the new cells are legalized around it,
  # since sign-off holds every signed-off cell where it stands. On clean-2's
  # top one BUFx2 sized to BUFx4 had moved by two sites.
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient
    if {[$inst getLocation] eq $location} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $round_start $name] 0]]
    $inst setLocation {*}$location
    $inst setOrient $orient
    lappend restored $inst
  }
  # A driver sized up for slew and then given back its start master leaves
  # its net over the limit again, as on trial top-eco-f4, where place11427/A
  # then read 325.4 ps against 320 ps at sign-off: that net gets a buffer.
  set rebuffered 0
  foreach inst $restored {
    set name [$inst getName]
    if {![dict exists $sized_for_slew $name]} continue
    lassign [dict get $sized_for_slew $name] sta_inst net
    if {[net_ok $net $eco_margin]} continue
    slew_buffer $sta_inst $net eco_buffer_${round}_r$rebuffered eco_net_${round}_r$rebuffered
    incr rebuffered
  }
  if {[llength $restored]} {
    set held_cells {}
    foreach inst [$block getInsts] {
      if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_cells $inst
      }
    }
    detailed_placement
    foreach inst $held_cells {
      $inst setPlacementStatus PLACED
    }
    set line "round $round: [llength $restored] resized cells moved by the legalizer, given back their master and place; $rebuffered of their nets given a buffer"
    puts $line
    lappend summary $line
  }
  check_placement -verbose

  # the wires of every net on a new, resized or moved instance go
  set changed 0
  set changed_insts {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_start $name] && [dict get $round_start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed
    lappend changed_insts $inst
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
    dict set routed_again $name 1
  }
  set line "round $round: $changed instances new, resized or moved, [llength $locked] held in place; [dict size $nets] nets routed again"
  puts $line
  lappend summary $line
  # The top's signed-off routing fills some gcells beside the partitions'
  # pins to their capacity, and the incremental route of a few dozen nets
  # ended there with GRT-0116 on the ECO's first trial. The guides are laid
  # with the congestion allowed and reported; the detailed router, which must
  # end with no violation, is the judge.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_$round.rpt
  global_connect
  set unguided [unrouted_nets guides]
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have neither guides nor wires: [lrange $unguided 0 9]"
  }

  # Held: every net with a wire that this round did not change is marked
  # FIXED, so the router routes around it and never takes up its pins or
  # wire ends again. At the top, the stock router's incremental passes
  # stopped on DRT-1231 at wire ends that the first route had left on
  # unchanged flops' pins, away from their access points.
  # Nets whose M1 or M2 wires run over a changed cell are left to the
  # router too: on the ECO's first trial at the top, with them held, the
  # router kept 11 M2 shorts and spacing violations for five iterations.
  set held {}
  if {$router eq "held"} {
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![dict exists $nets [$net getName]]} {
        lappend candidates $net
      }
    }
    # every standard cell on a net routed again, since the new wire needs its
    # pins too; the macros' and partitions' edges stay held
    set pinned {}
    foreach inst $changed_insts {
      dict set pinned [$inst getName] $inst
    }
    dict for {name net} $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          dict set pinned [$inst getName] $inst
        }
      }
    }
    set over [nets_beside_instances $candidates [dict values $pinned]]
    set free {}
    foreach net $over {
      dict set free [$net getName] 1
    }
    # A net with a latent wire end on one of its pins loses its wire and is
    # routed anew: held FIXED, the router still took the end for a
    # connection to the pin and stopped with DRT-1231.
    set cleared 0
    foreach hit [latent_wire_ends] {
      set net [$block findNet [lindex $hit 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] $net
        dict set routed_again [$net getName] 1
        incr cleared
      }
    }
    set held [lmap net $candidates { expr {[dict exists $free [$net getName]] || [dict exists $nets [$net getName]] ? [continue] : $net} }]
    set line "round $round: [wires_retype $held FIXED] nets held in place, [llength $over] with wires over a changed cell left to the router, $cleared with a latent wire end routed anew"
    puts $line
    lappend summary $line
  }
  set signatures [wires_signatures $held]
  # a report every eight iterations shows where a stuck route stands
  detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 8 -droute_end_iter 64 -verbose 1
  set router_violations [detailed_route_num_drvs]
  set moved [wires_changed $signatures]
  wires_retype $held ROUTED
  set line "round $round, detailed route: $router_violations violations; [expr {[dict size $signatures] - [llength $moved]}] held wires kept exactly"
  puts $line
  lappend summary $line
  if {[llength $moved]} {
    write_db $reports/eco_round${round}_held_changed.odb
    error "eco: the router changed [llength $moved] held wires: [lrange $moved 0 9]"
  }
  if {$router_violations > 0} {
    write_db $reports/eco_round${round}_failed.odb
    error "eco: detailed route left $router_violations violations; see $reports/eco_drc_$round.rpt"
  }
  set open [unrouted_nets wires]
  if {[llength $open]} {
    error "eco: [llength $open] nets with two or more pins have no wire: [lrange $open 0 9]"
  }

  # the new routing judged on its own extraction
  write_db $reports/eco_round$round.odb
  extracted $reports/eco_round$round.odb round$round
  set now [figures "round $round, extracted"]
}

# Closing Vt swaps on the round's extraction. The round's repair judges its
# changes by the resizer's estimate of every net that it touches, and the
# top laid out again from commit 012901f's RTL came out of its round at
# setup -5.9 ps on the extraction (memory read data into
# u_control.u_rebuild/shadow_good_reg), where the repair's estimate had
# every endpoint at +12.1 ps or more. While setup misses at either corner, the Vt pass above runs
# again on the latest extraction, with the same aim and the same hold guard,
# and is judged on a new extraction; a swap keeps every wire, so no routing
# follows. At most three passes.
set closing_passes 0
while {$closing_passes < 3 && min([dict get $now setup_slow], [dict get $now setup_fast]) < 0} {
  incr closing_passes
  set snapshot [placement_snapshot]
  vt_setup_swaps $setup_margin
  set swapped [vt_swaps_since $snapshot]
  set line "closing Vt swaps $closing_passes: $swapped instances"
  puts $line
  lappend summary $line
  if {$swapped == 0} break
  write_db $reports/eco_close$closing_passes.odb
  extracted $reports/eco_close$closing_passes.odb close$closing_passes
  set now [figures "closing Vt swaps $closing_passes, extracted"]
}

# fillers of every Vt flavour, each beside its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
write_def $base.def
write_verilog -remove_cells {TAPCELL* FILLER*} $base.v

# the ECO database on its own extraction
file copy -force [extracted $::env(FLOW_OUTPUT) final] $base.spef
set after [figures "ECO, extracted"]
write_reports after

# changes against the signed-off database
set resized 0
set added 0
set moved 0
set removed 0
set final [placement_snapshot]
dict for {name record} $final {
  lassign $record master location orient
  if {[string match FILLER* $master]} continue
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] start_master start_location start_orient
  if {$master ne $start_master} {
    incr resized
  }
  if {$location ne $start_location || $orient ne $start_orient} {
    incr moved
  }
}
foreach name [dict keys $start] {
  if {![dict exists $final $name]} {
    incr removed
  }
}
set line "against the signed-off database: $resized cells resized, $added added, $removed removed, $moved moved; [dict size $routed_again] nets routed again in $rounds rounds; [llength [banned_instances]] banned instances"
puts $line
lappend summary $line

# before and after
set rows [list \
  "setup at SS (ps)" setup_slow %.1f \
  "setup TNS at SS (ps)" tns_slow %.1f \
  "setup at FF (ps)" setup_fast %.1f \
  "hold at SS, scan_en free (ps)" hold_slow %.1f \
  "hold at FF, scan_en free (ps)" hold_fast %.1f \
  "slew violations" slew %d \
  "capacitance violations" capacitance %d]
lappend summary "" [format "| %-30s | %12s | %12s |" figure "signed off" ECO]
foreach {title key form} $rows {
  lappend summary [format "| %-30s | %12s | %12s |" $title [format $form [dict get $before $key]] [format $form [dict get $after $key]]]
}
lappend summary [format "| %-30s | %12d | %12d |" "banned instances" [llength $banned_before] [llength [banned_instances]]]
lappend summary [format "| %-30s | %12s | %12d |" "router violations" - $router_violations]
set file [open $reports/eco_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join [lrange $summary end-9 end] \n]
