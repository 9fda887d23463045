# Clock tree settings, then those of routing and finishing (read through flow/config.mk)

# The SDC is read again once the tree is built, since port budgets then count
# from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/hooks/cts_pre.tcl
export POST_CTS_TCL           = flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10

# BUFx12 throughout the tree, estimated on M5 (flow/stage_setup.tcl)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

include flow/route.mk
include flow/finish.mk
