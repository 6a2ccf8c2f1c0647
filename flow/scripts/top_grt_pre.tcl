# mce_top before global routing

# The band's horizontal layers ran one track over at the inner ends of the
# SRAM groups, where the partitions' buses and the SRAMs' read data meet on
# their way to the middle. M4 and up keep less in reserve than the
# platform's 0.25, which the router's pin access needs only on M2 and M3.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The fanout limit of 32 that cts_post.tcl puts in the flow's constraints
# made repair here put 539 buffers on 262 nets, and legalisation then failed
# beside the lanes (DPL-0036). Sign-off sets no fanout limit, so repair at
# this stage keeps to slew and capacitance.
set_max_fanout 1000 [current_design]
