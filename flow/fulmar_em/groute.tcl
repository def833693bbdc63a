# Top global route and repair
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
source flow/common/groute.tcl

