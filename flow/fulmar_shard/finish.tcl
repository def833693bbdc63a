# Shard fillers, final database and routed figures
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl
source flow/common/finish.tcl
