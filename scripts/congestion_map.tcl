# Global-route demand and capacity per gcell and routing layer, for scripts/congestion_picture.py.
# usage: source after global_route, with the map's path in $congestion_map or $::env(CONGESTION_MAP)

# gcell index of a coordinate, clamped to the grid
proc gcell_index {edges coordinate} {
  set index [lsearch -integer -sorted -bisect $edges $coordinate]
  return [expr {min(max($index, 0), [llength $edges] - 2)}]
}

# Capacity and demand are counted on the boundaries between neighbouring
# gcells, as in the router. Boundary i lies between gcells i and i + 1, and
# a shape takes the boundaries that it covers, or the next one when it lies
# inside one gcell.
proc boundary_range {boundaries low high} {
  set first [expr {[lsearch -integer -sorted -bisect $boundaries $low] + 1}]
  set last [lsearch -integer -sorted -bisect $boundaries $high]
  if {$last < $first} {
    set first [expr {min($first, [llength $boundaries] - 1)}]
    set last $first
  }
  return [list $first $last]
}

# Each blockage takes the tracks that pass within margin of it, on every
# boundary that it overlaps, as one bit per track so that overlapping shapes
# count once.
proc block_tracks {name margin x_low y_low x_high y_high} {
  upvar 1 horizontal horizontal across across edges edges boundaries boundaries
  upvar 1 first_track first_track last_track last_track blocked blocked
  if {$horizontal($name)} {
    lassign [list $x_low $x_high $y_low $y_high] along_low along_high across_low across_high
  } else {
    lassign [list $y_low $y_high $x_low $x_high] along_low along_high across_low across_high
  }
  if {$along_high <= $along_low} {
    return
  }
  set tracks $across($name)
  set low_track [expr {[lsearch -integer -sorted -bisect $tracks [expr {$across_low - $margin}]] + 1}]
  set high_track [lsearch -integer -sorted -bisect $tracks [expr {$across_high + $margin - 1}]]
  if {$high_track < $low_track} {
    return
  }
  lassign [boundary_range $boundaries($name) $along_low $along_high] first_along last_along
  set first_across [gcell_index $edges($name) [lindex $tracks $low_track]]
  set last_across [gcell_index $edges($name) [lindex $tracks $high_track]]
  for {set band $first_across} {$band <= $last_across} {incr band} {
    set band_first [lindex $first_track($name) $band]
    set low [expr {max($low_track, $band_first)}]
    set high [expr {min($high_track, [lindex $last_track($name) $band])}]
    if {$high < $low} continue
    set mask [expr {((1 << ($high - $low + 1)) - 1) << ($low - $band_first)}]
    for {set step $first_along} {$step <= $last_along} {incr step} {
      if {[info exists blocked($name,$step,$band)]} {
        set blocked($name,$step,$band) [expr {$blocked($name,$step,$band) | $mask}]
      } else {
        set blocked($name,$step,$band) $mask
      }
    }
  }
}

# Placed shapes are turned into die coordinates from the instance's
# orientation and bounding box, since the Tcl binding of dbTransform does
# not take a rectangle.
proc place_box {orient width height bounds x_low y_low x_high y_high} {
  switch $orient {
    R0 { set corners [list $x_low $y_low $x_high $y_high] }
    MY { set corners [list [expr {$width - $x_high}] $y_low [expr {$width - $x_low}] $y_high] }
    MX { set corners [list $x_low [expr {$height - $y_high}] $x_high [expr {$height - $y_low}]] }
    R180 { set corners [list [expr {$width - $x_high}] [expr {$height - $y_high}] [expr {$width - $x_low}] [expr {$height - $y_low}]] }
    R90 { set corners [list [expr {$height - $y_high}] $x_low [expr {$height - $y_low}] $x_high] }
    R270 { set corners [list $y_low [expr {$width - $x_high}] $y_high [expr {$width - $x_low}]] }
    MXR90 { set corners [list $y_low $x_low $y_high $x_high] }
    MYR90 { set corners [list [expr {$height - $y_high}] [expr {$width - $x_high}] [expr {$height - $y_low}] [expr {$width - $x_low}]] }
    default { error "congestion_map: unknown orientation $orient" }
  }
  lassign $corners left bottom right top
  return [list [expr {[$bounds xMin] + $left}] [expr {[$bounds yMin] + $bottom}] \
    [expr {[$bounds xMin] + $right}] [expr {[$bounds yMin] + $top}]]
}

# tracks across one boundary, less blockages, halving and the layer adjustment
proc boundary_capacity {name step band} {
  upvar 1 first_track first_track last_track last_track blocked blocked halved halved adjustment adjustment
  set tracks [expr {[lindex $last_track($name) $band] - [lindex $first_track($name) $band] + 1}]
  if {[info exists blocked($name,$step,$band)]} {
    incr tracks -[regexp -all 1 [format %b $blocked($name,$step,$band)]]
  }
  if {[info exists halved($name,$step,$band)] && $tracks > 1} {
    set tracks [expr {$tracks / 2}]
  }
  set capacity [expr {int(floor($tracks * (1.0 - $adjustment($name))))}]
  if {$tracks > 0 && $adjustment($name) < 1.0} {
    set capacity [expr {max($capacity, 1)}]
  }
  return $capacity
}

# The map is built inside a lambda, so that the flow session keeps its own
# variables and the large arrays are freed on return.
apply {{} {
  if {[info exists ::congestion_map]} {
    set map_file $::congestion_map
  } elseif {[info exists ::env(CONGESTION_MAP)]} {
    set map_file $::env(CONGESTION_MAP)
  } else {
    error "congestion_map: set congestion_map or CONGESTION_MAP to the output file"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "congestion_map: no database loaded"
  }
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion_map: [$block getName] has no gcell grid; run global_route first"
  }

  # gcell edges; the last column and row stretch to the die edge, as in the router
  set die [$block getDieArea]
  set columns [concat [$grid getGridX] [$die xMax]]
  set rows [concat [$grid getGridY] [$die yMax]]
  set column_count [expr {[llength $columns] - 1}]
  set row_count [expr {[llength $rows] - 1}]

  # routing layers and their track pitch along the perpendicular axis
  set layers {}
  for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      error "congestion_map: layer $name has no track grid"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set across($name) [lsort -integer -unique [$tracks getGridY]]
      set edges($name) $rows
      set along_edges($name) $columns
    } else {
      set across($name) [lsort -integer -unique [$tracks getGridX]]
      set edges($name) $columns
      set along_edges($name) $rows
    }
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set boundaries($name) [lrange $along_edges($name) 1 end-1]
    set adjustment($name) [$layer getLayerAdjustment]
    set half_width($name) [expr {[$layer getWidth] / 2}]
    set clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set pitch($name) [expr {[lindex $across($name) 1] - [lindex $across($name) 0]}]
    set level_name($level) $name
    lappend layers $name

    # first and last track inside each gcell row (or column)
    set first_track($name) {}
    set last_track($name) {}
    for {set index 0} {$index < [llength $edges($name)] - 1} {incr index} {
      set low [lindex $edges($name) $index]
      set high [lindex $edges($name) $index+1]
      set first [expr {[lsearch -integer -sorted -bisect $across($name) [expr {$low - 1}]] + 1}]
      set last [lsearch -integer -sorted -bisect $across($name) [expr {$high - 1}]]
      lappend first_track($name) $first
      lappend last_track($name) $last
    }
  }

  # blockages: supply wires and vias
  array set blocked {}
  set blockage_count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || ![info exists level_name([$layer getRoutingLevel])]} continue
            set name [$layer getName]
            block_tracks $name $half_width($name) [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
              [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]
            incr blockage_count
          }
        } else {
          set layer [$box getTechLayer]
          if {![info exists level_name([$layer getRoutingLevel])]} continue
          set name [$layer getName]
          block_tracks $name $half_width($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr blockage_count
        }
      }
    }
  }

  # Cell and macro shapes are kept per master. A track is lost where a
  # minimum-width wire on it would touch a shape, and at a macro also where it
  # would come nearer than the minimum spacing, which is the rule the router
  # applies.
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists master_shapes($master_name)]} {
      set master_shapes($master_name) {}
      set shapes {}
      foreach shape [$master getObstructions] {
        lappend shapes obstruction $shape
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend shapes pin $shape
          }
        }
      }
      foreach {kind shape} $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![info exists level_name([$layer getRoutingLevel])]} continue
        lappend master_shapes($master_name) [list [$layer getRoutingLevel] $kind \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set bounds [$inst getBBox]
    if {[$master isBlock]} {
      lappend macros "[$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] [$inst getName]"
    }
    foreach shape $master_shapes($master_name) {
      lassign $shape level kind x_low y_low x_high y_high
      set placed [place_box [$inst getOrient] [$master getWidth] [$master getHeight] $bounds $x_low $y_low $x_high $y_high]
      set name $level_name($level)
      block_tracks $name [expr {[$master isBlock] ? $clearance($name) : $half_width($name)}] {*}$placed
      if {[$master isBlock] && $kind eq "obstruction"} {
        lappend macro_obstructions($level) $placed
      }
      incr blockage_count
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![info exists level_name([$layer getRoutingLevel])]} continue
    set name [$layer getName]
    block_tracks $name $half_width($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blockage_count
  }

  # The router halves a layer's capacity over the macros' obstructions on
  # the layer below when the layer's default via lands longer than 0.8 of a
  # track pitch (M5 over the memories' M4 here), to leave the detailed router
  # room for those vias. The map does the same.
  array set halved {}
  foreach level [array names level_name] {
    set name $level_name($level)
    set layer [$tech findRoutingLayer $level]
    set default_via ""
    foreach via [$tech getVias] {
      if {[$via getBottomLayer] ne $layer} continue
      if {$default_via eq "" || [odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL"} {
        set default_via $via
      }
    }
    if {$default_via eq "" || ![info exists macro_obstructions([expr {$level - 1}])]} continue
    set landing 0
    foreach shape [$default_via getBoxes] {
      if {[$shape getTechLayer] eq $layer} {
        set landing [expr {$horizontal($name) ? [$shape getDX] : [$shape getDY]}]
      }
    }
    if {$landing <= 0.8 * $pitch($name)} continue
    foreach box $macro_obstructions([expr {$level - 1}]) {
      lassign $box x_low y_low x_high y_high
      if {$horizontal($name)} {
        lassign [list $x_low $x_high $y_low $y_high] along_low along_high across_low across_high
      } else {
        lassign [list $y_low $y_high $x_low $x_high] along_low along_high across_low across_high
      }
      lassign [boundary_range $boundaries($name) $along_low $along_high] first_along last_along
      for {set band [gcell_index $edges($name) $across_low]} {$band < [gcell_index $edges($name) $across_high]} {incr band} {
        for {set step $first_along} {$step <= $last_along} {incr step} {
          set halved($name,$step,$band) 1
        }
      }
    }
  }

  # Demand comes from the route guides, one track for each gcell boundary
  # that a guide crosses along its layer (two or more for a non-default rule,
  # as the router counts them).
  array set crossings {}
  set guide_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    foreach guide [$net getGuides] {
      incr guide_count
      set layer [$guide getLayer]
      if {![info exists level_name([$layer getRoutingLevel])]} continue
      set name [$layer getName]
      set cost 1
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set cost [expr {max(1, int(ceil(double([$layer_rule getWidth] / 2 + [$layer_rule getSpacing] \
            + [$layer getWidth] / 2) / $pitch($name))))}]
        }
      }
      set box [$guide getBox]
      if {$horizontal($name)} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_low along_high across_low across_high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_low along_high across_low across_high
      }
      set first_along [gcell_index $along_edges($name) $along_low]
      set last_along [gcell_index $along_edges($name) [expr {$along_high - 1}]]
      set first_across [gcell_index $edges($name) $across_low]
      set last_across [gcell_index $edges($name) [expr {$across_high - 1}]]
      for {set band $first_across} {$band <= $last_across} {incr band} {
        for {set step $first_along} {$step < $last_along} {incr step} {
          if {[info exists crossings($name,$step,$band)]} {
            incr crossings($name,$step,$band) $cost
          } else {
            set crossings($name,$step,$band) $cost
          }
        }
      }
    }
  }
  if {$guide_count == 0} {
    error "congestion_map: [$block getName] has no route guides; run global_route first"
  }

  # per-gcell demand and capacity, and the figures for each layer
  set channel [open $map_file w]
  puts $channel "# global-route congestion map"
  puts $channel "design [$block getName]"
  puts $channel "dbu [$block getDbUnitsPerMicron]"
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $channel "columns $columns"
  puts $channel "rows $rows"
  foreach name $layers {
    puts $channel "layer $name [expr {$horizontal($name) ? "horizontal" : "vertical"}] $adjustment($name)"
  }
  foreach macro $macros {
    puts $channel "macro $macro"
  }
  foreach name $layers {
    set total_demand($name) 0.0
    set total_capacity($name) 0.0
    set peak($name) 0.0
    set ratio_sum($name) 0.0
    set ratio_count($name) 0
    set over($name) 0
  }
  # Each gcell is booked half of the demand and capacity of the two boundaries
  # on either side of it along the layer, so the totals are the router's own.
  for {set row 0} {$row < $row_count} {incr row} {
    for {set column 0} {$column < $column_count} {incr column} {
      set line "gcell $column $row"
      foreach name $layers {
        if {$horizontal($name)} {
          lassign [list $column $row] step band
        } else {
          lassign [list $row $column] step band
        }
        set demand 0.0
        set capacity 0.0
        foreach side [list [expr {$step - 1}] $step] {
          if {$side < 0 || $side >= [llength $boundaries($name)]} continue
          if {[info exists crossings($name,$side,$band)]} {
            set demand [expr {$demand + $crossings($name,$side,$band) / 2.0}]
          }
          set capacity [expr {$capacity + [boundary_capacity $name $side $band] / 2.0}]
        }
        append line " [format %g $demand] [format %g $capacity]"

        set total_demand($name) [expr {$total_demand($name) + $demand}]
        set total_capacity($name) [expr {$total_capacity($name) + $capacity}]
        if {$capacity > 0} {
          set ratio [expr {$demand / $capacity}]
          set ratio_sum($name) [expr {$ratio_sum($name) + $ratio}]
          incr ratio_count($name)
        } elseif {$demand > 0} {
          set ratio Inf
        } else {
          continue
        }
        set peak($name) [expr {max($peak($name), $ratio)}]
        if {$ratio > 1.0} {
          incr over($name)
        }
      }
      puts $channel $line
    }
  }
  close $channel

  puts [format "congestion_map: %d x %d gcells, %d guides, %d blockage shapes, written to %s" \
    $column_count $row_count $guide_count $blockage_count $map_file]
  puts [format "%-6s %10s %10s %7s %9s %9s %9s" layer demand capacity usage "mean cell" "max cell" "over 100%"]
  set all_demand 0.0
  set all_capacity 0.0
  foreach name $layers {
    set mean [expr {$ratio_count($name) ? $ratio_sum($name) / $ratio_count($name) : 0.0}]
    puts [format "%-6s %10.0f %10.0f %6.2f%% %8.2f%% %8.1f%% %9d" $name $total_demand($name) $total_capacity($name) \
      [expr {$total_capacity($name) ? 100.0 * $total_demand($name) / $total_capacity($name) : 0.0}] \
      [expr {100.0 * $mean}] [expr {100.0 * $peak($name)}] $over($name)]
    set all_demand [expr {$all_demand + $total_demand($name)}]
    set all_capacity [expr {$all_capacity + $total_capacity($name)}]
  }
  puts [format "%-6s %10.0f %10.0f %6.2f%%" total $all_demand $all_capacity [expr {100.0 * $all_demand / max($all_capacity, 1)}]]
}}
