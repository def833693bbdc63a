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
