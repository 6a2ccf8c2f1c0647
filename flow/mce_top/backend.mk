# mce_top: clock tree, routing and final stages

# clock tree
# core_clk reaches the partitions through an H-tree of our own, and the
# top's registers through six trees of the tree builder, one in each of four
# regions of the band and one in each lane, below roots that are delayed
# into the partitions' arrival window (top_cts_pre.tcl and top_cts_post.tcl).
# The covariance SRAMs' clock pins come off their nets before the tree and
# hang on the register trees after it, and the hook reads the constraints
# again and repairs at both corners, as in the partition.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/top_cts_post.tcl
export REGISTER_TREE_MACROS = fakeram7_64x256
export FLOW_SDC_FILE = $(PROJECT)/constraints/mce_top.flow.sdc
export SHIFT_SDC_FILE = $(PROJECT)/constraints/mce_top.shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_MAX_FANOUT = 32
export HOLD_SLACK_MARGIN = 20

# The partition's shift margin of 30 ps put another buffer on thousands of
# scan hops here, and the shift session's buffers then no longer fitted
# around the lanes (DPL-0036).
export SHIFT_HOLD_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/top_grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/route_pre_detail.tcl

# final report and GDS
# M8 and M9 carry the mesh and have no resistance in the platform, which
# stops the flow's drop analysis (final_pre_report.tcl gives them some).
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_pre_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_corners.tcl
export ADDITIONAL_GDS = $(SITE_VIEWS)/6_final.gds
