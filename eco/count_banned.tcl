# Instances of the kit update's banned masters in one level's database
# usage: BANNED_DB=build/LEVEL/final.odb [BANNED_LIST=build/kit_update/dont_use.txt] \
#   openroad -exit -no_init eco/count_banned.tcl
proc fail {message} {
  puts "count_banned: $message"
  exit 1
}

# banned list
set list_file build/kit_update/dont_use.txt
if {[info exists ::env(BANNED_LIST)] && $::env(BANNED_LIST) ne ""} {
  set list_file $::env(BANNED_LIST)
}
if {![file readable $list_file]} {
  fail "missing banned list $list_file"
}
set channel [open $list_file]
set banned [dict create]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {![regexp {^\S+$} $name]} {
    fail "unreadable line in $list_file: $line"
  }
  dict set banned $name 0
}
close $channel
if {[dict size $banned] == 0} {
  fail "banned list $list_file is empty"
}

# database
if {![info exists ::env(BANNED_DB)] || ![file readable $::env(BANNED_DB)]} {
  fail "missing database [expr {[info exists ::env(BANNED_DB)] ? $::env(BANNED_DB) : {(BANNED_DB unset)}}]"
}
read_db $::env(BANNED_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(BANNED_DB)"
}

# A name that the database's libraries lack would never match, so a list
# from another kit or with mangled names would pass every database.
set known {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend known [$master getName]
  }
}
set unknown {}
foreach name [dict keys $banned] {
  if {$name ni $known} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] listed masters are in none of the database's libraries: [lrange $unknown 0 4]"
}

# count
set cells 0
foreach inst [$block getInsts] {
  incr cells
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict incr banned $name
  }
}
set total 0
foreach name [lsort [dict keys $banned]] {
  set count [dict get $banned $name]
  if {$count} {
    puts [format "%-28s %6d" $name $count]
    incr total $count
  }
}
puts [format "count_banned %s: %d banned instances of %d, %d masters listed" [$block getName] $total $cells [dict size $banned]]
if {$total} {
  exit 1
}
