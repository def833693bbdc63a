# Scratch round of upsizing and buffering on the routed top, routed again with every untouched wire kept
# usage: FLOW_LEVEL=fulmar_em FLOW_INPUT=COPY/11_eco.odb FLOW_OUTPUT=DIR [ROUND_VIEWS=DIR] \
#   [ROUND_UPSIZE=250] [ROUND_BUFFERS=40] [ROUND_ROUTER=held|stepped|stock] \
#   openroad -no_init -no_splash -threads 3 -exit eco/scratch_top_round.tcl
# Run from the repository root on a scratch copy of the top's routed database.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set out $::env(FLOW_OUTPUT)
file mkdir $out
set upsize_count [env_or ROUND_UPSIZE 250]
set buffer_count [env_or ROUND_BUFFERS 40]
set router [env_or ROUND_ROUTER held]
set start [clock seconds]

source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
source flow/common/keep_wires.tcl
set partition_views [env_or ROUND_VIEWS $partition_views]
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1

# wire fingerprints before (wire_signature: flow/common/keep_wires.tcl)
set signatures {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [wire_signature [$net getWire]]
  }
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# upsizing: cells on the worst setup paths, one drive step in their family and Vt
estimate_parasitics -placement
proc next_size {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R)$} $master all family drive fraction fast vt]} {
    return {}
  }
  set best {}
  set best_size 1000
  foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name all size]} continue
    if {$size > $drive && $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}
set upsized {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 3000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $upsized $name]} continue
    set bigger [next_size [get_name [get_lib_cells -of_objects $cell]]]
    if {$bigger eq ""} continue
    replace_cell $cell [lindex [get_lib_cells $bigger] 0]
    dict set upsized $name $bigger
    if {[dict size $upsized] >= $upsize_count} break
  }
  if {[dict size $upsized] >= $upsize_count} break
}

# buffers: the signal nets of most loads get one beside their driver, by the
# database as in the repair stage
set fanouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
  if {[llength $drivers] != 1 || $loads < 6} continue
  set driver_inst [[lindex $drivers 0] getInst]
  if {[[$driver_inst getMaster] isBlock] || [dict exists $upsized [$driver_inst getName]]} continue
  lappend fanouts [list $loads [$net getName]]
}
set buffered 0
foreach entry [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 [expr {$buffer_count - 1}]] {
  set net [$block findNet [lindex $entry 1]]
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] round_buffer_$buffered]
  set wire [odb::dbNet_create $block round_net_$buffered]
  $driver disconnect
  $driver connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $net
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}

# legalization with every unchanged instance locked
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
set resized 0
set added 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    incr resized
  } else {
    incr moved
  }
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
set summary [list "$resized resized, $added added, $moved moved only; [dict size $nets] nets routed again"]
puts "round: [lindex $summary 0]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
global_connect

# The router's search and repair steps, as detailed_route runs them: size,
# offset, maze iterations, DRC, marker and fixed-shape costs, marker decay,
# ripup mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR) and follow guide. The first
# three run INCR, since the database holds routing.
proc router_steps {} {
  set shape 8
  set marker 32
  set steps {}
  lappend steps [list 7 0 3 $shape 0 $shape 0.95 3 1]
  lappend steps [list 7 -2 3 $shape $shape $shape 0.95 3 1]
  lappend steps [list 7 -5 3 $shape $shape $shape 0.95 3 1]
  foreach {cost fixed_low fixed_high} {1 2 2 2 3 4} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      set fixed [expr {$offset >= -4 ? $fixed_low : $fixed_high}]
      lappend steps [list 7 $offset 8 [expr {$cost * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
    }
  }
  lappend steps [list 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 1 0]
  foreach {offset cost fixed mode} {0 4 4 0 -1 4 4 0 -2 4 10 0 -3 4 10 0 -4 4 10 0 -5 1 10 2 -6 4 10 0} {
    lappend steps [list 7 $offset 8 [expr {$cost * $shape}] $marker [expr {$fixed * $shape}] 0.95 $mode 0]
  }
  lappend steps [list 5 -2 8 $shape $marker [expr {10 * $shape}] 0.95 1 0]
  foreach {offset cost fixed mode} {0 8 10 0 -1 8 10 0 -2 8 10 0 -3 8 10 0 -4 1 50 2 -5 8 50 0 -6 8 50 0} {
    set markers [expr {$mode == 2 ? $marker : 2 * $marker}]
    lappend steps [list 7 $offset 8 [expr {$cost * $shape}] $markers [expr {$fixed * $shape}] 0.95 $mode 0]
  }
  lappend steps [list 3 -1 8 $shape $marker [expr {50 * $shape}] 0.95 1 0]
  foreach {offset cost fixed decay mode} {0 16 50 0.95 0 -1 16 50 0.95 0 -2 16 50 0.95 0 -3 1 50 0.95 2 -4 16 50 0.95 0 -5 16 50 0.95 0 -6 16 100 0.99 0} {
    set markers [expr {$mode == 2 ? $marker : 4 * $marker}]
    lappend steps [list 7 $offset 8 [expr {$cost * $shape}] $markers [expr {$fixed * $shape}] $decay $mode 0]
  }
  lappend steps [list 3 -2 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]
  foreach {offset cost mode} {0 16 0 -1 16 0 -2 1 2 -3 16 0 -4 16 0 -5 16 0 -6 16 0} {
    set markers [expr {$mode == 2 ? $marker : 4 * $marker}]
    lappend steps [list 7 $offset 16 [expr {$cost * $shape}] $markers [expr {100 * $shape}] 0.99 $mode 0]
  }
  lappend steps [list 3 0 8 $shape $marker [expr {100 * $shape}] 0.99 1 0]
  foreach {offset cost mode} {0 32 0 -1 1 2 -2 32 0 -3 32 0 -4 32 0 -5 32 0 -6 32 0} {
    set markers [expr {$mode == 2 ? $marker : 8 * $marker}]
    lappend steps [list 7 $offset 32 [expr {$cost * $shape}] $markers [expr {100 * $shape}] 0.999 $mode 0]
  }
  lappend steps [list 3 -1 8 $shape $marker [expr {100 * $shape}] 0.999 1 0]
  foreach {offset cost mode} {0 1 2 -1 64 0 -2 64 0 -3 64 0 -4 64 0 -5 64 0 -6 64 0} {
    set markers [expr {$mode == 2 ? $marker : 16 * $marker}]
    lappend steps [list 7 $offset 64 [expr {$cost * $shape}] $markers [expr {100 * $shape}] 0.999 $mode 0]
  }
  return $steps
}
# the router's steps, each window that meets a latent wire end moved to the
# nearest offset that meets none, or left out where no offset is free
proc stepped_route {forbidden drc_report} {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set iteration 0
  foreach step [router_steps] {
    lassign $step size offset
    set free {}
    foreach shift {0 1 -1 2 -2 3 -3} {
      set candidate [expr {$offset + $shift}]
      if {$candidate <= 0 && $candidate > -$size && [list $size $candidate] ni $forbidden} {
        set free $candidate
        break
      }
    }
    if {$free eq ""} {
      puts "round: window $size $offset left out, every offset meets a latent wire end"
      continue
    }
    drt::step_dr {*}[lreplace $step 1 1 $free]
    set violations [detailed_route_num_drvs]
    puts "round: iteration $iteration, window $size offset $free (stock $offset): $violations violations"
    incr iteration
    if {$violations == 0} break
  }
  drt::step_end
}

set route_start [clock seconds]
set free {}
if {$router eq "held"} {
  # Every net that the round did not change is held FIXED, so the router
  # routes around it and never takes up its pins or its wire ends again.
  set latent [latent_wire_ends]
  foreach hit $latent {
    puts "round: latent wire end [lrange $hit 0 4], windows [lindex $hit 5], held"
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![dict exists $nets [$net getName]]} {
      lappend candidates $net
    }
  }
  # Nets whose M1 or M2 wires run over a changed cell are left to the router:
  # a resized or new cell brings pins where such a wire may lie. Every net
  # with a latent wire end loses its wire and is routed anew: held FIXED, the
  # router still took the end for a connection to the pin and stopped with
  # DRT-1231 (round top-eco-drt-5).
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed_insts $inst
    }
  }
  set over [nets_over_instances $candidates $changed_insts]
  set free {}
  foreach net $over {
    dict set free [$net getName] 1
  }
  set cleared 0
  foreach hit $latent {
    set name [lindex $hit 1]
    if {[[$block findNet $name] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$block findNet $name] getWire]
      dict set nets $name [$block findNet $name]
      incr cleared
    }
  }
  set held [lmap net $candidates { expr {[dict exists $free [$net getName]] || [dict exists $nets [$net getName]] ? [continue] : $net} }]
  puts "round: [wires_retype $held FIXED] untouched nets held FIXED in [expr {[clock seconds] - $route_start}] s"
  lappend summary "[llength $latent] latent wire ends on pins, $cleared nets with one routed anew; [llength $over] nets with wires over a changed cell left to the router; [llength $held] nets held FIXED"
  set failed [catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1} message]
  if {!$failed} {
    set released 0
    foreach net $held {
      if {[$net getWire] ne "NULL"} {
        wire_retype $net ROUTED
        incr released
      }
    }
    puts "round: $released held nets ROUTED again"
  }
} elseif {$router eq "stepped"} {
  set forbidden {}
  set latent [latent_wire_ends]
  foreach hit $latent {
    puts "round: latent wire end [lrange $hit 0 4], windows [lindex $hit 5]"
    foreach window [lindex $hit 5] {
      if {$window ni $forbidden} {
        lappend forbidden $window
      }
    }
  }
  lappend summary "[llength $latent] latent wire ends on pins; windows moved off: [lsort $forbidden]"
  set failed [catch {stepped_route $forbidden $out/drc.rpt} message]
} else {
  set failed [catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1} message]
}
set route_time [expr {[clock seconds] - $route_start}]
if {$failed} {
  puts "round: detailed route stopped after $route_time s: $message"
  exit 1
}
set violations [detailed_route_num_drvs]
lappend summary "detailed route: $violations violations in $route_time s"

# open nets
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
lappend summary "[llength $open] nets of two or more pins without wire [lrange $open 0 9]"

# every untouched net keeps its wire; those left to the router over a
# changed cell are counted apart
set kept 0
set differ {}
set free_kept 0
set free_differ 0
dict for {name signature} $signatures {
  if {[dict exists $nets $name]} continue
  set net [$block findNet $name]
  set same [expr {$net ne "NULL" && [$net getWire] ne "NULL" && [wire_signature [$net getWire]] eq $signature}]
  if {[dict exists $free $name]} {
    incr [expr {$same ? "free_kept" : "free_differ"}]
  } elseif {$same} {
    incr kept
  } else {
    lappend differ $name
  }
}
lappend summary "untouched nets: $kept wires kept, [llength $differ] changed or lost [lrange $differ 0 19]"
lappend summary "nets over a changed cell, left to the router: $free_kept wires kept, $free_differ changed"
lappend summary "round: [expr {[clock seconds] - $start}] s"
puts "round: [join $summary "\nround: "]"
write_db $out/routed.odb
