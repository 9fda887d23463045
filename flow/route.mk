# Global and detailed routing settings

# Global route: repair at both corners on its parasitics
export POST_GLOBAL_ROUTE_TCL = flow/hooks/grt_post.tcl
export PRE_GLOBAL_ROUTE_TCL  = flow/hooks/grt_pre.tcl

# Detailed route, then an ECO round for hold on extracted wires in the same session
export POST_DETAIL_ROUTE_TCL = flow/hooks/drt_post.tcl
