# Port registers against the mean clock arrival, for the top's clock tree
# and scan stitching. Sign-off holds the registers on port paths within 5%
# of the period (47.15 ps) of the mean arrival at every corner.

# The registers that the ports reach: the first registers after each input
# and the last before each output, as clock pins, for the ports of one clock.
proc port_register_clock_pins {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    dict set pins [$inst getName] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    dict set pins [$inst getName] 1
  }
  return [dict keys $pins]
}

# The core_clk port registers: the first register after each lookup or scan
# input and the last before each lookup or scan output, as instance names
proc core_port_registers {} {
  set scan_inputs [lmap i {0 1 2 3 4 5 6 7} {get_ports "scan_in\[$i\]"}]
  set scan_outputs [lmap i {0 1 2 3 4 5 6 7} {get_ports "scan_out\[$i\]"}]
  set inputs [concat [get_ports {lk*_req_valid lk*_req_key* lk*_req_tag* lk*_rsp_ready}] $scan_inputs]
  set outputs [concat [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_hit lk*_rsp_action* lk*_rsp_tag*}] $scan_outputs]
  return [port_register_clock_pins $inputs $outputs]
}

# Each port register's offset from the mean arrival at the slow corner, in
# ps, grouped by the instance that drives its clock pin: the worst offset,
# the groups and the mean
proc port_register_offsets {clock registers} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
  }
  set by_driver {}
  set worst 0.0
  foreach register $registers {
    if {![dict exists $arrival $register]} continue
    set offset [expr {([dict get $arrival $register] - $mean) * 1e12}]
    set worst [expr {max($worst, abs($offset))}]
    set net [[[$block findInst $register] findITerm CLK] getNet]
    dict lappend by_driver [[[$net getFirstOutput] getInst] getName] $offset
  }
  return [list $worst $by_driver [expr {$mean * 1e12}]]
}

# a clock buffer's or gate's clock input
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Port registers clocked early against the clock's mean arrival at the slow
# corner, by clock gate or leaf: the tree builder balances gated branches
# against free ones coarsely, and in the third run 74 of the 1,043 core_clk
# port registers came up to 50 ps before the mean at the slow corner (the
# limit is 47.15). Each driver whose port registers average more than
# `early` ps before the mean gets a delay buffer at its clock input, up to
# `rounds` times.
proc delay_early_port_registers {clock registers early rounds buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [port_register_offsets $clock $registers] worst by_driver mean
    set moved 0
    dict for {driver offsets} $by_driver {
      set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$average > -$early} continue
      set input [clock_input [$block findInst $driver]]
      lassign [$input getAvgXY] found x y
      insert_buffer -net [[$input getNet] getName] -load_pins [get_pins $driver/[[$input getMTerm] getName]] \
        -buffer_cell $buffer_master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_delay_${round}_$moved -net_name port_delaynet_${round}_$moved
      [$input getNet] setSigType CLOCK
      incr moved
    }
    puts [format "port registers of %s, round %d: worst %.1f ps from the mean %.1f ps at slow, %d drivers delayed" \
      $clock $round $worst $mean $moved]
    incr added $moved
    if {$moved == 0} break
  }
  return $added
}

# Port registers clocked late. In the sixth run the gated branch of lk2's
# response registers and rb_slot[0]'s leaf came 50 to 63 ps after the mean on
# the routed database (limit 47.15 ps), 22 ps later than at the tree, and the
# delay step only delays. Where a leaf's latest port register is more than
# `late` ps after the mean at the slow corner, latest leaf first, the nearest
# buffer above the leaf that drives a single input (one of the tree builder's
# delay buffers) is taken out, where that leaf gains at least 5 ps and no
# port register ends further from the mean than the worst before.
proc hasten_late_port_registers {clock registers late rounds} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [port_register_offsets $clock $registers] worst by_driver mean
    set taken 0
    set latest {}
    dict for {driver offsets} $by_driver {
      set last [tcl::mathfunc::max {*}$offsets]
      if {$last > $late} {
        lappend latest [list $driver $last]
      }
    }
    foreach pair [lsort -real -decreasing -index 1 $latest] {
      lassign $pair driver last
      # the nearest single-load buffer above the leaf
      set inst [$block findInst $driver]
      set candidate ""
      for {set level 0} {$level < 8 && $candidate eq ""} {incr level} {
        set input [clock_input $inst]
        if {$input eq "NULL"} break
        set upper [[$input getNet] getFirstOutput]
        if {$upper eq "NULL"} break
        set inst [$upper getInst]
        set loads [lmap iterm [[$upper getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength $loads] == 1} {
          set candidate $inst
        }
      }
      if {$candidate eq ""} continue
      set input_net [[$candidate findITerm A] getNet]
      set output_net [[$candidate findITerm Y] getNet]
      set load [lindex [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      $load disconnect
      $load connect $input_net
      lassign [port_register_offsets $clock $registers] next_worst next_by_driver next_mean
      set next_last [tcl::mathfunc::max {*}[dict get $next_by_driver $driver]]
      if {$next_worst > $worst || $next_last > $last - 5.0} {
        $load disconnect
        $load connect $output_net
        continue
      }
      puts [format "port registers of %s, round %d: %s's leaf up to %+.1f ps, %s taken out, worst %.1f to %.1f ps" \
        $clock $round $driver $last [$candidate getName] $worst $next_worst]
      odb::dbInst_destroy $candidate
      odb::dbNet_destroy $output_net
      set worst $next_worst
      incr taken
      break
    }
    incr removed $taken
    if {$taken == 0} break
  }
  lassign [port_register_offsets $clock $registers] worst by_driver mean
  puts [format "port registers of %s: %d delay buffers taken out, worst %.1f ps from the mean %.1f ps at slow" \
    $clock $removed $worst $mean]
  return $removed
}
