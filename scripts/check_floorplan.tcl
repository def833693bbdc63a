# Placed design and flow settings held to the specification's floorplan and scan targets.
# usage: openroad -exit -db build/LEVEL/DATABASE.odb scripts/check_floorplan.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: no database loaded"
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# targets, from the specification
set targets {
  fulmar_shard {
    utilization {55.5 56.5}
    halo 2.0
    top_layer M6
    supply_layer M6
    chains 2
    memories {
      fakeram_256x128 {orient {R0 MY} edge south count 4}
      fakeram7_256x32 {orient {R0 MY} edge north count 2}
    }
    pins {
      {rq?_* north {M3 M5}}
      {rq_credit* north {M3 M5}}
      {rs0_* north {M3 M5}}
      {rs1_* north {M3 M5}}
      {rb_* east {M4 M6}}
      {core_clk east {M4 M6}}
    }
  }
  fulmar_em {
    aspect {1.15 1.25}
    top_layer M7
    chains 9
    channel 10.0
    memories {
      fakeram_256x128 {orient {R0 MY MX R180} edge any count 4}
    }
    partitions {
      fulmar_shard {south_west R0 south_east MY north_west MX north_east R180}
    }
    pins {
      {lk* west {M4 M6}}
      {csr_* south {M3}}
      {scan_* south {M3}}
      {c*_clk south {M3}}
      {c*_rst_n south {M3}}
    }
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

# Each miss has a key; a miss whose key stands in signoff/pending is open.
set failures {}
proc fail {message {key floorplan}} {
  lappend ::failures [list $key $message]
  puts "FAIL $message"
}
proc um {value} { expr {double($value) / $::dbu} }

# the port or cell output behind a net, through buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# flow settings
namespace eval settings {
  source flow/$::level/settings.tcl
}
foreach name {max_routing_layer scan_chains} {
  if {![info exists settings::$name]} {
    fail "flow settings give no $name"
    set settings::$name none
  }
}
if {$settings::max_routing_layer ne [dict get $target top_layer]} {
  fail "flow routes signals up to $settings::max_routing_layer, target [dict get $target top_layer]"
}
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  if {100.0 * $settings::utilization < $low || 100.0 * $settings::utilization > $high} {
    fail "flow aims at [expr {100.0 * $settings::utilization}]% utilization, target $low to $high%"
  }
}
if {[dict exists $target halo] && (![info exists settings::macro_halo] || $settings::macro_halo < [dict get $target halo])} {
  fail "flow keeps less than [dict get $target halo] um around memories"
}
if {$settings::scan_chains ne [dict get $target chains]} {
  fail "flow plans $settings::scan_chains scan chains, target [dict get $target chains]"
}

# outline and utilization (cells, taps and memories over the core)
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %.2f x %.2f um, utilization %.2f%%" [um [$core dx]] [um [$core dy]] $utilization]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%%, target %s to %s%%" $utilization $low $high]
  }
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < $low || $aspect > $high} {
    fail [format "outline %.2f:1, target %s to %s" $aspect $low $high]
  }
}

# memories: inside the core, on the grid, apart, upright, on their edge, with rows kept clear
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[dict exists $target partitions [[$inst getMaster] getName]]} {
    lappend partitions $inst
  } else {
    lappend memories $inst
  }
}
set halo [expr {[dict exists $target halo] ? round([dict get $target halo] * $dbu) : 0}]
foreach {name rule} [dict get $target memories] {
  set found [lmap inst $memories {
    if {[[$inst getMaster] getName] ne $name} continue
    set inst
  }]
  if {[llength $found] != [dict get $rule count]} {
    fail "[llength $found] $name placed, target [dict get $rule count]"
  }
  foreach inst $found {
    set box [$inst getBBox]
    set label "[$inst getName] ($name)"
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$label lies outside the core"
    }
    if {[$box xMin] % round($dbu * 0.001) || [$box yMin] % round($dbu * 0.001)} {
      fail "$label is off the manufacturing grid"
    }
    if {[$inst getOrient] ni [dict get $rule orient]} {
      fail "$label is [$inst getOrient], target [dict get $rule orient]"
    }
    set edge_gap 0
    switch [dict get $rule edge] {
      south { set edge_gap [um [expr {[$box yMin] - [$core yMin]}]] }
      north { set edge_gap [um [expr {[$core yMax] - [$box yMax]}]] }
    }
    if {$edge_gap > 0.3} {
      fail "$label stands $edge_gap um from the [dict get $rule edge] edge of the core"
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
          [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
        fail "row [$row getName] enters the keep-out of $label"
        break
      }
    }
  }
}
foreach first [concat $memories $partitions] {
  foreach second [concat $memories $partitions] {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# partitions: each copy's orientation by its quarter, and no plain channel over the limit
foreach inst $partitions {
  set box [$inst getBBox]
  set quarter [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  append quarter [expr {([$box xMin] + [$box xMax]) / 2 > ([$die xMin] + [$die xMax]) / 2 ? "_east" : "_west"}]
  set orient [dict get $target partitions [[$inst getMaster] getName] $quarter]
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] in the $quarter is [$inst getOrient], target $orient"
  }
}
proc rows_in {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
foreach first $partitions {
  foreach second $partitions {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      set width [um [expr {[$b xMin] - [$a xMax]}]]
    } elseif {[$a yMax] <= [$b yMin] && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      set width [um [expr {[$b yMin] - [$a yMax]}]]
    } else {
      continue
    }
    if {$width > [dict get $target channel] && ![rows_in {*}$gap]} {
      fail "a plain channel of $width um between [$first getName] and [$second getName], target at most [dict get $target channel] um"
    }
  }
}

# pins: side of the die and layer
proc side {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set top_number [string range [dict get $target top_layer] 1 end]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $target supply_layer] && $layer ne [dict get $target supply_layer]} {
        fail "supply pin $name on $layer, target [dict get $target supply_layer]"
        break
      }
    }
    continue
  }
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[string range $layer 1 end] > $top_number} {
      fail "pin $name on $layer, above [dict get $target top_layer]"
    }
    foreach rule [dict get $target pins] {
      lassign $rule pattern edge layers
      if {![string match $pattern $name]} continue
      if {[side $box] ne $edge} {
        fail "pin $name on the [side $box] edge, target $edge"
      }
      if {$layer ni $layers} {
        fail "pin $name on $layer, target $layers"
      }
      break
    }
  }
}

# Partition pins on tracks: a mirrored copy keeps its pins on the top's
# tracks only when every pin of an edge has the same track offset, so each
# pin's centre must stand on its layer's track.
if {$level eq "fulmar_shard"} {
  set track_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          fail "pin [$bterm getName] on [$layer getName], which has no tracks"
          continue
        }
        if {[side $box] in {north south}} {
          set position [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set position [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        if {[llength $tracks] < 2} {
          fail "pin [$bterm getName] on [$layer getName], which has fewer than two tracks across its edge"
          continue
        }
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set offset [expr {($position - $origin) % $pitch}]
        if {$offset != 0} {
          fail [format "pin %s on the %s edge stands %.3f um off the %s tracks" \
            [$bterm getName] [side $box] [um $offset] [$layer getName]]
        }
        incr track_pins
      }
    }
  }
  puts "pins on tracks: $track_pins pin shapes checked"
}

# pins against the supply straps: the pin placer does not see straps that
# run to the die's edge, and a pin on or beside one is a short or a spacing
# violation that detailed routing cannot remove. Each signal pin keeps at
# least its layer's minimum spacing from every supply shape on its layer.
set edge_reach [expr {1 * $::dbu}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box xMin] > [$die xMin] + $edge_reach && [$box xMax] < [$die xMax] - $edge_reach &&
          [$box yMin] > [$die yMin] + $edge_reach && [$box yMax] < [$die yMax] - $edge_reach} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      incr pins_checked
      if {![dict exists $straps [$layer getName]]} continue
      set spacing [$layer getSpacing]
      foreach strap [dict get $straps [$layer getName]] {
        lassign $strap x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        if {hypot($dx, $dy) < $spacing} {
          fail [format "pin %s on %s is %.3f um from a supply strap, spacing rule %.3f um" \
            [$bterm getName] [$layer getName] [um [expr {hypot($dx, $dy)}]] [um $spacing]]
          break
        }
      }
    }
  }
}
puts "pins against supply straps: $pins_checked pin shapes, straps at the edges on [lsort [dict keys $straps]]"

# pins against the macros: the pin placer keeps pins off a macro's area but
# not off its spacing, so each signal pin keeps its layer's minimum spacing
# from every macro's outline (where the macros' obstructions end)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      foreach macro $macro_boxes {
        lassign $macro macro_name x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        if {hypot($dx, $dy) < $spacing} {
          fail [format "pin %s on %s is %.3f um from macro %s, spacing rule %.3f um" \
            [$bterm getName] [$layer getName] [um [expr {hypot($dx, $dy)}]] $macro_name [um $spacing]]
          break
        }
      }
    }
  }
}
puts "pins against macros: [llength $macro_boxes] macros"

# supply: every cell's supply pins on VDD and VSS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# scan: only scan flops, clock-gate test enables on scan_en, and the chains once stitched
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    fail "[$inst getName] is a $cell, not a scan flop"
  }
  if {[string match SDF* $cell]} {
    lappend flops $inst
  }
  if {[string match ICG* $cell] || [string match SDF* $cell]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] has its scan enable off scan_en"
    }
  }
}
set scan_inputs [llength [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set bterm
}]]
if {$scan_inputs != [dict get $target chains]} {
  fail "$scan_inputs scan inputs, target [dict get $target chains] chains"
}
set starts 0
set stitched 0
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} {
    fail "[$flop getName] has no scan input"
    continue
  }
  if {[source_of $net] eq "[$flop getName]/QN"} continue
  incr stitched
  if {[string match scan_in* [source_of $net]]} {
    incr starts
  }
}
if {$stitched == 0} {
  puts "scan: [llength $flops] scan flops, chains not stitched yet"
} elseif {$starts != [dict get $target chains]} {
  fail "$starts scan chains start at scan_in, target [dict get $target chains]"
}

# ---------------------------------------------------------------------------
# Pin order

# Partition: every bus on one edge. The order of the bits along it is the
# pin placer's, from connectivity, and is reported only. Top: the lookup
# ports' pins in pipeline order from the north end of the west edge, port
# by port.
set order_targets {
  fulmar_shard {
    buses *
  }
  fulmar_em {
    bands {west {lk0_* lk1_* lk2_* lk3_*}}
  }
}
set order_target [expr {[dict exists $order_targets $level] ? [dict get $order_targets $level] : {}}]

# the centre of a pin's first shape, and its edge
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [side $box]
      if {$edge in {north south}} {
        return [list $edge [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
      return [list $edge [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

# length of the longest strictly rising run of positions, not necessarily adjacent
proc longest_rising {positions} {
  set tails {}
  foreach position $positions {
    set low 0
    set high [llength $tails]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $tails $middle] < $position} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    if {$low == [llength $tails]} {
      lappend tails $position
    } else {
      lset tails $low $position
    }
  }
  return [llength $tails]
}

if {[dict exists $order_target buses]} {
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus index]} continue
    if {![string match [dict get $order_target buses] $bus]} continue
    set place [pin_place $bterm]
    if {![llength $place]} continue
    dict lappend buses $bus [list $index {*}$place]
  }
  set ordered_buses 0
  set bits 0
  set misplaced_bits 0
  dict for {bus members} $buses {
    set members [lsort -integer -index 0 $members]
    set edges [lsort -unique [lmap member $members { lindex $member 1 }]]
    set positions [lmap member $members { lindex $member 2 }]
    set width [llength $members]
    incr bits $width
    if {[llength $edges] > 1} {
      fail "bus $bus lies on the [join $edges { and }] edges"
      incr misplaced_bits $width
      continue
    }
    set in_order [expr {max([longest_rising $positions], [longest_rising [lmap position $positions { expr {-$position} }]])}]
    if {$in_order == $width} {
      incr ordered_buses
      continue
    }
    incr misplaced_bits [expr {$width - $in_order}]
  }
  puts "pin order: $ordered_buses of [dict size $buses] buses in index order, $misplaced_bits of $bits bits in the placer's own order"
}

if {[dict exists $order_target bands]} {
  lassign [dict get $order_target bands] band_edge patterns
  set previous ""
  foreach pattern $patterns {
    set positions {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set place [pin_place $bterm]
      if {[llength $place] && [lindex $place 0] eq $band_edge} {
        lappend positions [lindex $place 1]
      }
    }
    if {![llength $positions]} {
      fail "no $pattern pin on the $band_edge edge"
      continue
    }
    set north [tcl::mathfunc::max {*}$positions]
    set south [tcl::mathfunc::min {*}$positions]
    puts [format "pin order: %s %d pins from %.3f to %.3f um" $pattern [llength $positions] $north $south]
    if {$previous ne ""} {
      lassign $previous previous_pattern previous_south
      if {$north >= $previous_south} {
        fail [format "%s pins reach up to %.3f um, above the southmost %s pin at %.3f um" \
          $pattern $north $previous_pattern $previous_south]
      }
    }
    set previous [list $pattern $south]
  }
}

set pending {}
set file [open signoff/pending]
foreach line [split [read $file] \n] {
  lappend pending [lindex [split [string trim $line]] 0]
}
close $file
set open_keys {}
set closed 0
foreach failure $failures {
  lassign $failure key message
  if {$key in $pending} {
    lappend open_keys $key
  } else {
    incr closed
  }
}
if {$closed} {
  error "check_floorplan: $level misses $closed floorplan or scan targets"
}
if {[llength $failures]} {
  puts "check_floorplan: $level OPEN, [llength $failures] misses under signoff/pending [lsort -unique $open_keys]"
} else {
  puts "check_floorplan: $level meets its floorplan and scan targets"
}
