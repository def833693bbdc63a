# A buffer tree for one high-fanout net by recursive bisection of its loads.
#
# repair_design buffers a large net as a chain: on the top's scan_en, with
# 5,500 scan-enable pins, it left a path up to 71 buffers deep after
# placement, 13 ns long, and the shift mode missed its 10 ns period by 5.46 ns.
# This builds the tree bottom-up instead. The loads are split in halves along
# the longer side of their bounding box until a group holds at most the
# level's fanout and spans at most its width; each group of more than one
# load gets a buffer at its centre. The buffers' inputs are then the loads of
# the next level, until the net itself drives at most the root's fanout. The
# tree's nets below the root net are set dont_touch, so that the repair
# commands buffer none of them; they are sized for their loads here. The root
# net, from its driver to the few top buffers across the die, is left to
# repair_design, which can buffer it only with those buffers free (RSZ-3006).

namespace eval ::fanout_tree {
  variable macro_boxes {}
}

# the loads' pins of a net: every input pin of an instance
proc ::fanout_tree::loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::fanout_tree::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split a list of {iterm x y} in groups of at most fanout and span (dbu).
proc ::fanout_tree::bisect {points fanout span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $fanout && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [bisect [lrange $sorted $half end] $fanout $span]]
}

# A point out of every macro: one inside a macro's box moves to the nearest
# edge, a micron outside it.
proc ::fanout_tree::outside_macros {x y} {
  variable macro_boxes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $dbu}] $y [expr {$x - $x0}]] [list [expr {$x1 + $dbu}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - $dbu}] [expr {$y - $y0}]] [list $x [expr {$y1 + $dbu}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

# The buffers that earlier steps put under a net, removed so that the net
# drives its loads directly again; inverters are logic and stay loads.
# Returns how many went.
proc ::fanout_tree::unbuffer {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout_tree: no net $net_name"
  }
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $next] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![string match BUF* $master]} continue
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # remove_buffers with no names removes every buffer of the design
  if {[llength $found]} {
    remove_buffers {*}$found
  }
  return [llength $found]
}

# levels: a list of {fanout span_um buffer_cell}, leaves first; the last
# entry is repeated until the net drives at most root_fanout loads.
proc ::fanout_tree::build {net_name levels root_fanout} {
  variable macro_boxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout_tree: no net $net_name"
  }
  set start_loads [llength [loads $net]]
  set tree_nets {}
  set buffers {}
  set level 0
  while {[llength [loads $net]] > $root_fanout} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] fanout span cell
    set points [lmap iterm [loads $net] { concat [list $iterm] [location $iterm] }]
    set groups [bisect $points $fanout [expr {round($span * $dbu)}]]
    set made 0
    set index 0
    foreach group $groups {
      incr index
      if {[llength $group] < 2} continue
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      lassign [outside_macros $x $y] x y
      set x [expr {min(max($x, [$die xMin] + $dbu), [$die xMax] - 2 * $dbu)}]
      set y [expr {min(max($y, [$die yMin] + $dbu), [$die yMax] - 2 * $dbu)}]
      set pins [lmap point $group {
        set iterm [lindex $point 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set name ${net_name}_tree_${level}_$index
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_buffer -net_name $name
      incr made
    }
    if {$made == 0} {
      error "fanout_tree: $net_name level $level made no buffer with [llength [loads $net]] loads left"
    }
    foreach new_net [$block getNets] {
      set name [$new_net getName]
      if {[string match ${net_name}_tree_${level}_* $name]} {
        lappend tree_nets $name
        lappend buffers [[[$new_net getFirstOutput] getInst] getName]
      }
    }
    puts [format "fanout tree %s, level %d: %d buffers %s for %d groups, %d loads on the root" \
      $net_name $level $made $cell [llength $groups] [llength [loads $net]]]
    incr level
  }
  foreach name $tree_nets {
    set_dont_touch [get_nets $name]
  }
  puts [format "fanout tree %s: %d loads under %d levels, %d buffers" $net_name $start_loads $level [llength $buffers]]
  return [list $level [llength $buffers]]
}
