# Shard global route and repair
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl
source flow/common/groute.tcl
