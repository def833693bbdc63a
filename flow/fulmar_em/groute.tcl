# Top global route and repair
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib

# The tree builder gives its 222 trunk nets a non-default rule (double
# spacing). In the seventh run the first repair round's incremental routing
# stopped with [ERROR GRT-0229] on one edge of the central column, its usage
# read as 65535, a count gone below zero. The trunks route on default rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"
source flow/common/groute.tcl
