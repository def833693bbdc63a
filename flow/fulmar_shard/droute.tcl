# Shard detailed route
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl
source flow/common/droute.tcl
