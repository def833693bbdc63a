# Top global placement: pins first, then the cells timing driven against the
# partitions' models, with the route stage and the landing pools fenced in the spine
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
source flow/common/fanout_tree.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib


set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Pins before cells. The lookup ports sit on the west edge in pipeline
# order, port 0 at the north, each port's 145 pins together and spread
# evenly, lookup_pin_pitch um apart on alternate layers, the whole span
# centred on the spine. Left to the pin placer, each port's pins were packed
# into 4 to 13 um beside the spine and the west column cells beside them
# were over full at global routing; spread over a quarter of the edge each,
# the ports at the ends lost 40 ps on the paths from their pins and ingress
# registers to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_middle [expr {([[[$block findInst u_shard0] getBBox] yMax] + [[[$block findInst u_shard2] getBBox] yMin]) / 2.0 / $dbu}]
set lookup_pins [llength [get_ports lk*]]
set north [expr {$spine_middle + $lookup_pins * $lookup_pin_pitch / 2}]
# each pin snaps to the nearest track of its layer (PPL-0070 reports every one)
suppress_message PPL 70
set pin_sizes {M4 {0.084 0.024} M6 {0.069 0.032}}
# The supply straps on M6 run to the west edge. A lookup pin on M6 within
# a strap's width and clearance of it shorts it or leaves no spacing for its
# own wire (the second run's detailed routing stopped at 57 such M6
# violations that no iteration removed); such a pin goes on M4, where the
# top has no straps.
set m6_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
        lappend m6_straps [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
if {[llength $m6_straps] == 0} {
  error "no M6 supply strap reaches the west edge; the lookup pins' layer check has nothing to read"
}
proc on_m6_strap {y} {
  # half the pin's width, the M6 spacing rule and one track of room for its wire
  set clearance [expr {0.016 + 0.032 + 0.064}]
  foreach strap $::m6_straps {
    lassign $strap low high
    if {$y > $low - $clearance && $y < $high + $clearance} {
      return 1
    }
  }
  return 0
}
set moved_to_m4 0
set i 0
for {set port 0} {$port < 4} {incr port} {
  set names [concat lk${port}_req_valid lk${port}_req_ready \
    [lmap bit [lreverse [lsearch -all [lrepeat 104 x] x]] { set _ "lk${port}_req_key\[$bit\]" }] \
    [lmap bit {7 6 5 4 3 2 1 0} { set _ "lk${port}_req_tag\[$bit\]" }] \
    lk${port}_rsp_valid lk${port}_rsp_ready lk${port}_rsp_hit \
    [lmap bit {19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} { set _ "lk${port}_rsp_action\[$bit\]" }] \
    [lmap bit {7 6 5 4 3 2 1 0} { set _ "lk${port}_rsp_tag\[$bit\]" }]]
  set ports [get_ports lk${port}_*]
  if {[llength $names] != [llength $ports]} {
    error "lookup port $port has [llength $ports] pins, the pin list names [llength $names]"
  }
  foreach name $names {
    set y [expr {$north - ($i + 0.5) * $lookup_pin_pitch}]
    set layer [lindex $west_layers [expr {$i % 2}]]
    if {$layer eq "M6" && [on_m6_strap $y]} {
      set layer M4
      incr moved_to_m4
    }
    place_pin -pin_name $name -layer $layer -location [list 0 $y] \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
    incr i
  }
}
puts "lookup pins: $i on the west edge, $moved_to_m4 moved from M6 to M4 clear of [llength $m6_straps] M6 straps"

# The register port, clocks, resets and scan sit on the south edge of the
# central column, with the clocks in its middle, where the clock tree starts
# up the column.
set column_west [expr {double([[[$block findInst u_shard0] getBBox] xMax]) / $dbu}]
set column_east [expr {double([[[$block findInst u_shard1] getBBox] xMin]) / $dbu}]
set middle [expr {($column_west + $column_east) / 2}]
# The shadow memories south of the spine reach the south edge on both sides
# of the column's middle, so these pins share the 9.5 um between them, one
# pin on every M3 track. The pin placer keeps pins off a macro's area but not
# off its spacing: in the third run two pins stood at the memories' edges,
# within the M2 and M3 spacing of their obstructions, and detailed routing
# ended on those four violations. Each macro that reaches the south edge is
# excluded with pin_macro_clearance on both sides.
set exclusions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMin]} continue
  set low [expr {max(0.0, double([$box xMin]) / $dbu - $pin_macro_clearance)}]
  set high [expr {min(double([[$block getDieArea] xMax]) / $dbu, double([$box xMax]) / $dbu + $pin_macro_clearance)}]
  lappend exclusions -exclude bottom:$low-$high
}
set_io_pin_constraint -pin_names [get_ports csr_*] -region bottom:[expr {$column_west + 1}]-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n}] \
  -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:[expr {$middle + 1}]-[expr {$column_east - 1}]
place_pins -hor_layers $west_layers -ver_layers $south_layers -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks \
  {*}$exclusions

# Every south pin clear of the excluded macros. Clean-1 lost its detailed
# routing to two pins at the shadow memories' edges, after the exclusions
# had been narrowed to the partitions by mistake.
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box yMin] > [[$block getDieArea] yMin]} continue
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > [[$block getDieArea] yMin]} continue
        set gap [expr {max([$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax]) / double($dbu)}]
        if {$gap < $pin_macro_clearance - 0.01} {
          lappend crowded "[$bterm getName] [format %.3f $gap] um from [$inst getName]"
        }
      }
    }
  }
}
if {[llength $crowded]} {
  error "south pins within $pin_macro_clearance um of a macro: [join $crowded {; }]"
}

# Fences for global placement. Unfenced, the placer spread the route stage
# over the west spine and packed the landing pools and part of the hash
# units into it: 1,700 to 1,800 nets crossed each cut of the west spine,
# against about 1,700 horizontal tracks on M2, M4 and M6 after the layer
# adjustment, while the spine east of the central column stayed empty.
# The route stage goes to the west end of the spine, next to the west
# column, so that the requests cross the spine once, from the route
# registers to the partitions. Lane l of every shard serves ports 2l and
# 2l+1, so the landing pools of ports 0 and 1 (lane 0) take the spine west
# of the central column and those of ports 2 and 3 (lane 1) the spine east
# of it: each pool's results then cross the column from two shards only,
# and its output to the west column is one port's 30 nets. Cells outside a
# fence stay out of it, which keeps the ingress and hash units in the west
# column.
set spine_south [expr {double([[[$block findInst u_shard0] getBBox] yMax]) / $dbu}]
set spine_north [expr {double([[[$block findInst u_shard2] getBBox] yMin]) / $dbu}]
set spine_west [expr {double([[[$block findInst u_shard0] getBBox] xMin]) / $dbu}]
set spine_east [expr {double([[[$block findInst u_shard1] getBBox] xMax]) / $dbu}]
set fences {}
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name holds no cells"
  }
  puts [format "fence %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name $members {*}$box]
  return [list $group $region]
}
set route_east [expr {$spine_west + $route_fence_length}]
lappend fences [fence route_stage [list $spine_west $spine_south $route_east $spine_north] [list u_route/*]]
lappend fences [fence lane0_pools [list $route_east $spine_south [expr {$route_east + $pool_fence_length}] $spine_north] \
  [list {g_port\\\[0\\\].u_landing/*} {g_port\\\[1\\\].u_landing/*}]]
lappend fences [fence lane1_pools [list $column_east $spine_south [expr {$column_east + $pool_fence_length}] $spine_north] \
  [list {g_port\\\[2\\\].u_landing/*} {g_port\\\[3\\\].u_landing/*}]]

# Each pair of pools keeps a fence of pool_fence_length um at the placer's
# target density: spread over the whole spine west of the column (target
# density 0.35), the pools' own nets crossed each cut of it, 340 nets at
# 100 um from the west edge.
# Timing-driven placement keeps the buffering of its own repair_design runs,
# scan_en's too, though the net is held at 0: in a first try it left 4
# inverters and a chain under the port. The net is dont_touch through it.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# The fences go before repair: port and repair buffers join no group, and
# legalization would push those of the west column out of it.
foreach fence $fences {
  lassign $fence group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# scan_en is held at 0 in func. It is freed for the port buffers, its tree
# and repair_design, and held again for setup repair.
unset_case_analysis [get_ports scan_en]

# port buffers, the scan_en tree, then slew, capacitance and fanout, then setup
estimate_parasitics -placement
buffer_ports

# scan_en's tree before repair_design, which buffers the net as a chain:
# after placement in the third run, a path up to 71 buffers deep and 13 ns
# long. Leaves of up to 24 scan-enable pins within 12 um, then levels of up
# to 8 buffers; repair_design sizes the port buffer and buffers its wire to
# the top level's buffers.
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_port_loads [::fanout_tree::loads $scan_port_net]
if {[llength $scan_port_loads] != 1} {
  error "scan_en has [llength $scan_port_loads] loads after buffer_ports, not its port buffer alone"
}
set scan_port_buffer [[lindex $scan_port_loads 0] getInst]
set scan_net [[[$scan_port_buffer findITerm Y] getNet] getName]
puts "scan_en: [::fanout_tree::unbuffer $scan_net] buffers of global placement's repair removed"
::fanout_tree::build [[[$scan_port_buffer findITerm Y] getNet] getName] \
  {{24 12 BUFx4f_ASAP7_75t_R} {8 60 BUFx12f_ASAP7_75t_R} {8 400 BUFx12f_ASAP7_75t_R}} 8
estimate_parasitics -placement
repair_design

# repair_design judges a net's slew at its driver only, not at a partition's
# input pins, whose views limit it to 150 ps: in the sixth run rb_word[16] to
# rb_word[31], each driven by one BUFx2 across the die to the four copies,
# reached the copies' pins at up to 242 ps after routing, and no repair round
# touched them. The driver of a net with a partition input pin over 80% of
# its limit here takes a stronger buffer of its own Vt; a pin still over it
# gets a buffer of its own beside it. In a first try of the seventh run a
# buffer went beside each of the 64 such pins straight away, and global
# routing's first repair round then ended with overflow.
set file [open $partition_views/fulmar_shard_slow.lib]
set matches [regexp -all -inline \
  {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} [read $file]]
close $file
set pin_limits [dict create]
foreach {all name limit} $matches {
  dict set pin_limits $name $limit
}
if {[dict size $pin_limits] == 0} {
  error "fulmar_shard_slow.lib: no input pin with a max_transition"
}
# the partition input pins over 80% of their limit, by net
proc slow_partition_pins {pin_limits} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fulmar_shard"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      # the clock pin is the clock tree's, which gives each copy its own driver
      if {$name eq "core_clk"} continue
      if {![dict exists $pin_limits $name]} {
        error "[$inst getName]/$name: no max_transition in the partition's view"
      }
      set pin [get_pins [$inst getName]/$name]
      if {[get_property $pin slew_max] > 0.8 * [dict get $pin_limits $name]} {
        dict lappend nets [[$iterm getNet] getName] $pin
      }
    }
  }
  return $nets
}
set slow_nets [slow_partition_pins $pin_limits]
set resized 0
dict for {net pins} $slow_nets {
  set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
  if {$driver eq "NULL"} {
    error "$net: a partition input without a driver"
  }
  set inst [get_cells [[$driver getInst] getName]]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_([RLS]+)$} $master all vt]} {
    error "$net: driver $master is not a buffer"
  }
  foreach size {BUFx6f BUFx12f BUFx16f} {
    replace_cell $inst [lindex [get_lib_cells ${size}_ASAP7_75t_$vt] 0]
    if {[lmap pin $pins {expr {[get_property $pin slew_max] > 0.8 * [dict get $pin_limits [get_property $pin lib_pin_name]] ? 1 : [continue]}}] eq ""} break
  }
  incr resized
}
estimate_parasitics -placement
set left [slow_partition_pins $pin_limits]
puts "partition input pins over 80% of their slew limit: [llength [concat {*}[dict values $slow_nets]]] on [dict size $slow_nets] nets, whose drivers took a stronger buffer; [llength [concat {*}[dict values $left]]] left"
# The buffer stands 3 um off the partition's edge. With each buffer right at
# its pin, and in a scratch build with no buffers, global routing's first
# repair round stopped on the router's own count errors ([ERROR GRT-0229]
# and GRT-0228, a usage read as 65535 and 65534) on gcell edges near the west
# copies' east edge; in a scratch build with the buffers 3 um off the edge
# the rounds went on.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_buffer_offset [expr {3 * $dbu}]
# a point moved off a box's nearest edge, outward
proc outward {box x y distance} {
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $edge {
    0 { return [list [expr {$x - $distance}] $y] }
    1 { return [list [expr {$x + $distance}] $y] }
    2 { return [list $x [expr {$y - $distance}]] }
    3 { return [list $x [expr {$y + $distance}]] }
  }
}
set pin_buffers 0
dict for {net pins} $left {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lassign [outward [[$iterm getInst] getBBox] $x $y $pin_buffer_offset] x y
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_pin_buffer_$pin_buffers -net_name partition_pin_net_$pin_buffers
    incr pin_buffers
  }
}
estimate_parasitics -placement
set left [slow_partition_pins $pin_limits]
puts "partition input pins: $pin_buffers given a buffer beside them; [llength [concat {*}[dict values $left]]] still over 80% of their limit"
if {[dict size $left]} {
  error "partition input pins still over 80% of their slew limit: [dict keys $left]"
}
repair_design

# Synthesis ties constant inputs to one cell each; a tie with 88 loads gave
# 1.7 ns of slew. Each load gets a tie of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

write_db $::env(FLOW_OUTPUT)
