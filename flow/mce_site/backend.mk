# mce_site: clock tree, routing and final stages

# clock tree
# The SRAMs' and the register file's clock pins come off their nets before the
# tree is built and hang on the register tree after it (cts_pre.tcl and
# cts_post.tcl). The hook then reads the constraints again, so that the port
# budgets count from the registers' mean arrival, and repairs at both corners.
# The hold margin covers the 4 to 6 ps that the partition loses in the top.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_post.tcl
export REGISTER_TREE_MACROS = fakeram_256x64 fakeregfile_64x64
export FLOW_SDC_FILE = $(PROJECT)/constraints/mce_site.flow.sdc
export SHIFT_SDC_FILE = $(PROJECT)/constraints/mce_site.shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_MAX_FANOUT = 32
export HOLD_SLACK_MARGIN = 20

# The chains follow the clock leaves once the tree is built (scan_restitch.tcl
# in cts_post.tcl), so a scan hop's hold no longer rests on the skew between
# two leaves. Shift then keeps the functional margin, which the hops meet
# already: a margin of 30 ps put a buffer on 3,286 hops.
export SHIFT_HOLD_SLACK_MARGIN = 20

# routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/route_pre_detail.tcl

# final report, with the SPEF read for each corner
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_corners.tcl
