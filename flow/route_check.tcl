source [file join [file dirname [info script]] common.tcl]

# FINAL WIRING
# The detailed route's own report is written before the routed repairs route again, so the router
# checks the final database once more, with every wire that the repairs and fill left.
read_db $::env(CHECK_DB)
write_route_markers $::env(CHECK_REPORT)
