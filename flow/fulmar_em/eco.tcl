# Top repair on the routed, extracted database, then detailed routing again
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
# the slew repair aims this many percent under the 320 ps slew limit
set eco_slew_margin 10
# rounds of repair, routing and extraction at most
set eco_rounds 1
# Vt swaps on the routed wires first; routing again only for what they leave
set eco_vt_first 1

# The router's repair pass can stop on a pin that the repair did not touch:
# in the fourth run, ten minutes in, with [ERROR DRT-1231] Pin
# lk2_rsp_tag\[0\]_reg/SI does not have access point. The wires of every net
# on that pin's instance go, and the router runs again, up to three times.
# The message reaches Tcl only as its number, so the pin is read from the
# stage's log, which is this process's standard output.
rename detailed_route ::fulmar_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {::fulmar_detailed_route {*}$args} message]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set log [file readlink /proc/[pid]/fd/1]
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "detailed_route stopped with DRT-1231, and $log names no pin"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance is not in the database"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detailed route stopped on $pin without an access point (DRT-1231), attempt $attempt: wires of $destroyed nets on [$inst getName] destroyed, routing again"
  }
}
source flow/common/eco.tcl
