# Holding routed nets in place through an incremental detailed route.
#
# The router reads a net whose wire starts with a FIXED path as fixed: it
# routes around it and never rips it up or takes up its pins again. An ECO
# marks every net that it did not change FIXED before routing and ROUTED
# after it. Each wire is decoded and written again with the other wire type;
# the new opcode and data streams are compared with the old ones, and any
# difference but the paths' wire-type bits stops the script.
proc wire_raw {wire} {
  set raw {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}
proc wire_retype {net type} {
  set wire [$net getWire]
  set raw [wire_raw $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # decode everything first: the encoder rewrites the wire in place
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    set entry [list $op $id]
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend entry [$decoder getLayer] } \
      $odb::dbWireDecoder_JUNCTION { lappend entry [$decoder getLayer] [$decoder getJunctionValue] } \
      $odb::dbWireDecoder_SHORT { lappend entry [$decoder getLayer] [$decoder getJunctionValue] } \
      $odb::dbWireDecoder_VWIRE { lappend entry [$decoder getLayer] [$decoder getJunctionValue] } \
      $odb::dbWireDecoder_POINT { lappend entry [$decoder getPoint] [$decoder getProperty] } \
      $odb::dbWireDecoder_POINT_EXT { lappend entry [$decoder getPoint_ext] [$decoder getProperty] } \
      $odb::dbWireDecoder_VIA { lappend entry [$decoder getVia] } \
      $odb::dbWireDecoder_TECH_VIA { lappend entry [$decoder getTechVia] } \
      $odb::dbWireDecoder_RECT { lappend entry [lmap k {0 2 4 6} { lindex $raw [expr {2 * $id + $k + 1}] }] } \
      $odb::dbWireDecoder_ITERM { lappend entry [$decoder getITerm] } \
      $odb::dbWireDecoder_BTERM { lappend entry [$decoder getBTerm] } \
      $odb::dbWireDecoder_RULE { lappend entry [$decoder getRule] } \
      default { error "wire of [$net getName]: opcode $op not handled" }
    lappend ops $entry
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set map {}
  set pending_rule 0
  for {set k 0} {$k < [llength $ops]} {incr k} {
    set entry [lindex $ops $k]
    lassign $entry op id a b
    # a path's rule follows it in the stream, the encoder takes it with the path
    set next [lindex $ops [expr {$k + 1}]]
    set rule {}
    if {[lindex $next 0] == $odb::dbWireDecoder_RULE && $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set rule [lindex $next 2]
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {$rule ne ""} { $encoder newPath $a $type $rule } else { $encoder newPath $a $type }
      } \
      $odb::dbWireDecoder_JUNCTION {
        if {$rule ne ""} { $encoder newPath [dict get $map $b] $type $rule } else { $encoder newPath [dict get $map $b] $type }
      } \
      $odb::dbWireDecoder_SHORT {
        if {$rule ne ""} { $encoder newPathShort [dict get $map $b] $a $type $rule } else { $encoder newPathShort [dict get $map $b] $a $type }
      } \
      $odb::dbWireDecoder_VWIRE {
        if {$rule ne ""} { $encoder newPathVirtualWire [dict get $map $b] $a $type $rule } else { $encoder newPathVirtualWire [dict get $map $b] $a $type }
      } \
      $odb::dbWireDecoder_POINT {
        # with three numbers the encoder would take the property for an extension
        if {$b != 0} { error "wire of [$net getName]: point property $b" }
        dict set map $id [$encoder addPoint {*}$a]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        if {$b != 0} { error "wire of [$net getName]: point property $b" }
        dict set map $id [$encoder addPoint {*}$a]
      } \
      $odb::dbWireDecoder_VIA { dict set map $id [$encoder addVia $a] } \
      $odb::dbWireDecoder_TECH_VIA { dict set map $id [$encoder addTechVia $a] } \
      $odb::dbWireDecoder_RECT { $encoder addRect {*}$a } \
      $odb::dbWireDecoder_ITERM { $encoder addITerm $a } \
      $odb::dbWireDecoder_BTERM { $encoder addBTerm $a } \
      $odb::dbWireDecoder_RULE {}
  }
  $encoder end
  # the same stream but for the paths' wire type
  set bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set expected {}
  foreach {opcode data} $raw {
    if {($opcode & 0x1F) in {0 1 2 13}} {
      set opcode [expr {($opcode & 0x1F) | $bits}]
    }
    lappend expected $opcode $data
  }
  if {[wire_raw $wire] ne $expected} {
    error "wire of [$net getName]: re-encoded stream differs"
  }
  return [llength $ops]
}

# A wire's opcode and data streams, as their length and a checksum
proc wire_signature {wire} {
  set length [$wire length]
  set data {}
  for {set i 0} {$i < $length} {incr i} {
    append data [$wire getOpcode $i] , [$wire getData $i] {;}
  }
  return [list $length [zlib crc32 $data]]
}

# Each net's wire signature, by name
proc wires_signatures {nets} {
  set signatures {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      dict set signatures [$net getName] [wire_signature [$net getWire]]
    }
  }
  return $signatures
}

# Nets whose wire has gone or differs from its signature
proc wires_changed {signatures} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# Mark routed signal and clock nets FIXED or ROUTED; returns the count
proc wires_retype {nets type} {
  set count 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    wire_retype $net $type
    incr count
  }
  return $count
}

# Nets whose wires on the lowest layers run over one of the given
# instances: a path segment on M1 or M2, or a via with its bottom on M1 or
# M2, inside an instance's box widened by one placement site each side. A
# resized or new cell brings pins where such a wire may lie, so the ECO leaves
# these nets to the router instead of holding them.
proc nets_over_instances {nets insts} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set halo [$site getWidth]
  set row [$site getHeight]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    for {set r [expr {[$box yMin] / $row}]} {$r <= ([$box yMax] - 1) / $row} {incr r} {
      dict lappend boxes $r [list $xl [$box yMin] $xh [$box yMax]]
    }
  }
  set low {M1 M2}
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set points {}
    set last {}
    set hit 0
    while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set junction [$decoder getJunctionValue]
        set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points $id $point
        if {$layer in $low} {
          set segment [expr {[llength $last] ? [list {*}$last {*}$point] : [list {*}$point {*}$point]}]
          set hit [segment_over_boxes $boxes $row $segment]
        }
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $last]} {
          dict set points $id $last
          if {[[$via getBottomLayer] getName] in $low} {
            set hit [segment_over_boxes $boxes $row [list {*}$last {*}$last]]
          }
        }
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
proc segment_over_boxes {boxes row segment} {
  lassign $segment x1 y1 x2 y2
  set xl [expr {min($x1, $x2)}]
  set xh [expr {max($x1, $x2)}]
  set yl [expr {min($y1, $y2)}]
  set yh [expr {max($y1, $y2)}]
  for {set r [expr {$yl / $row}]} {$r <= $yh / $row} {incr r} {
    if {![dict exists $boxes $r]} continue
    foreach box [dict get $boxes $r] {
      lassign $box bxl byl bxh byh
      if {$xl <= $bxh && $xh >= $bxl && $yl <= $byh && $yh >= $byl} {
        return 1
      }
    }
  }
  return 0
}

# Latent wire ends: the first detailed route leaves a net's wire split on a
# gcell line where a router window edge fell, and the split can lie on one
# of the net's pins with all of that pin's access points on the far side of
# the line. A later window whose edge falls on the same line takes the pin
# into that window, finds no access point inside it and stops the router
# with DRT-1231. Each such end is found here with the windows (size and
# offset, as in the router's steps) that would meet it.
proc latent_wire_ends {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set x0 [lindex $grid_x 0]
  set step_x [expr {[lindex $grid_x 1] - $x0}]
  set y0 [lindex $grid_y 0]
  set step_y [expr {[lindex $grid_y 1] - $y0}]

  # stored access points by master pin, and the preferred ones by pin-access index
  set pin_points {}
  foreach ap [$block getAccessPoints] {
    if {[$ap getBPin] ne "NULL"} continue
    set mpin [$ap getMPin]
    dict lappend pin_points [[$mpin getMaster] getName]/[$mpin getId] \
      [list [$ap getId] {*}[$ap getPoint] [[$ap getLayer] getName]]
  }
  set preferred {}
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      foreach ap [$iterm getPrefAccessPoints] {
        set mpin [$ap getMPin]
        dict lappend preferred [[$mpin getMaster] getName]/[$mpin getId] $index [$ap getId]
      }
    }
  }

  set hits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set online [latent_line_points [$net getWire] $x0 $step_x $y0 $step_y]
    if {![llength $online]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set box [$inst getBBox]
      set ox [$box xMin]
      set oy [$box yMin]
      foreach mpin [[$iterm getMTerm] getMPins] {
        set key [$master getName]/[$mpin getId]
        set points [latent_pin_set $pin_points $preferred $key [$inst getPinAccessIdx]]
        foreach {layer x y} $online {
          if {![latent_on_shape $inst $mpin $layer $x $y]} continue
          set windows {}
          foreach {size offset} {3 0 3 -1 3 -2 5 0 5 -1 5 -2 5 -3 5 -4 7 0 7 -1 7 -2 7 -3 7 -4 7 -5 7 -6} {
            foreach {xl xh} [latent_windows $x $x0 $step_x $offset $size [llength $grid_x]] {
              foreach {yl yh} [latent_windows $y $y0 $step_y $offset $size [llength $grid_y]] {
                set inside 0
                foreach point $points {
                  lassign $point id px py
                  set px [expr {$ox + $px}]
                  set py [expr {$oy + $py}]
                  if {$xl <= $px && $px <= $xh && $yl <= $py && $py <= $yh} {
                    set inside 1
                    break
                  }
                }
                if {!$inside && [list $size $offset] ni $windows} {
                  lappend windows [list $size $offset]
                }
              }
            }
          }
          if {[llength $windows]} {
            lappend hits [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $layer $x $y $windows]
          }
        }
      }
    }
  }
  return [lsort -unique $hits]
}
# path points and via points of a wire that lie on a gcell line: layer x y ...
proc latent_line_points {wire x0 step_x y0 step_y} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set found {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set point {}
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [list $layer {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [list $layer {*}[lrange [$decoder getPoint_ext] 0 1]]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign $last previous x y
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      foreach via_layer [list $bottom $top] {
        if {($x - $x0) % $step_x == 0 || ($y - $y0) % $step_y == 0} {
          lappend found $via_layer $x $y
        }
      }
      continue
    }
    if {[llength $point]} {
      set last $point
      lassign $point point_layer x y
      if {($x - $x0) % $step_x == 0 || ($y - $y0) % $step_y == 0} {
        lappend found {*}$point
      }
    }
  }
  return $found
}
# the access points of one pin-access set: the ids between its lowest and
# highest preferred ids, since the sets of a pin are stored one after another
proc latent_pin_set {pin_points preferred key index} {
  if {![dict exists $preferred $key]} {
    return {}
  }
  set ids {}
  foreach {set_index id} [dict get $preferred $key] {
    if {$set_index == $index} {
      lappend ids $id
    }
  }
  if {![llength $ids]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$ids]
  set high [tcl::mathfunc::max {*}$ids]
  return [lmap point [dict get $pin_points $key] { expr {[lindex $point 0] >= $low && [lindex $point 0] <= $high ? $point : [continue]} }]
}
proc latent_on_shape {inst mpin layer x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach shape [$mpin getGeometry] {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
    set xl [$shape xMin]
    set xh [$shape xMax]
    set yl [$shape yMin]
    set yh [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
    }
    if {[$box xMin] + $xl <= $x && $x <= [$box xMin] + $xh && [$box yMin] + $yl <= $y && $y <= [$box yMin] + $yh} {
      return 1
    }
  }
  return 0
}
# router windows along one axis that hold a coordinate: low high ...
proc latent_windows {coord origin step offset size count} {
  set found {}
  for {set first $offset} {$first < $count} {incr first $size} {
    set low [expr {$origin + max($first, 0) * $step}]
    set high [expr {$origin + min($first + $size, $count) * $step}]
    if {$low <= $coord && $coord <= $high} {
      lappend found $low $high
    }
  }
  return $found
}
