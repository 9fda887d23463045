# Global-route settings of the compact variant
source flow/hooks/grt_pre.tcl
source flow/hooks/compact_bank_edge.tcl
