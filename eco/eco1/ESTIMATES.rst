ECO 1 estimates
===============

These are our estimates for the ECO on release 1.0.1's final database,
written before its first full run.

The module alone synthesizes to 545 cells (64.4 um2) with 64 flops, in the
top's synthesis settings. The ECO adds those 545 cells, with each flop made
the scan flop of its drive in place, so the scan swap adds no cell. It adds
18 inverters at the taps, since the released flops have only a QN pin, and
16 inverters and 16 AND2 gates on the read path, where the module's read
data is ORed into the bridge's read data ahead of its load enable. One buffer
drives the new flops' scan enable. Repair of the new nets and the two new
chain hops should take about 10 more cells. That makes about 610 cells
added, none removed and none moved. Fill and decap that the new cells
displace are taken out and do not count as cells.

About 600 nets are new: the module's 563 nets other than its clock, the 32
nets of the read path gates and the scan enable net. About 45 released nets
change their pins and are routed again: the 18 tapped QN nets, the 16 nets
into the rewired AOI21 pins, about 8 core_clk leaf nets that take the new
flops, the scan enable net that feeds the new buffer and the chain hop that
the new flops join. With the repair's nets that makes about 650 nets
rerouted, if the router leaves every other net's wires alone.
