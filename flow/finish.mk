# Fill, final report and GDS settings

export POST_FINAL_REPORT_TCL = flow/hooks/final_post.tcl
