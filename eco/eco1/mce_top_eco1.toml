include = ["signoff/mce_top.limits.toml", "signoff/mce_top.power.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/mce_top_eco1/1_synth.v"
odb = "build/mce_top_eco1/6_final.odb"
gds = "build/mce_top_eco1/6_final.gds"

# hardened partition, placed four times
[[macro]]
name = "mce_site"
lef = "build/mce_site/mce_site.lef"
gds = "build/mce_site/6_final.gds"
lib = { slow = "build/mce_site/mce_site_slow.lib", typical = "build/mce_site/mce_site_typical.lib", fast = "build/mce_site/mce_site_fast.lib" }

# grid and elastic buffer memories, inside every partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# covariance store
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# The RTL carries the scan ports with scan_out tied low, and the flow stitches the chains.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# Synthesis registers each lane's row and column selects ahead of the pair table.
[[retimed]]
registers = ["u_grid_reader.seq_entry"]
reason = "Synthesis moves a copy of the grid reader's entry count through each lane's constant pair table, so the netlist holds registered row and column selects (g_lane[*].u_lane.row and column) that the RTL decodes combinationally from seq_entry."

# The AHB slave reads bit 1 of htrans only.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "A transfer starts on htrans[1] alone, so NONSEQ and SEQ are served alike and BUSY counts as IDLE, as the configuration port is specified. Bit 0 drives nothing."

# configuration bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request"]
to = ["u_cfg_bridge.u_request_sync.sync_stage1"]
reason = "Request of the configuration bridge's four-phase handshake, hclk to core_clk through the two-stage u_request_sync. It is a registered level that stays high until the acknowledge has come back, so the core side sees every request whatever the phase of the two clocks."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge"]
to = ["u_cfg_bridge.u_ack_sync.sync_stage1"]
reason = "Acknowledge of the same four-phase handshake, core_clk to hclk through the two-stage u_ack_sync. It is a registered level that rises when the access is done and falls only after the request has fallen, and the hclk side raises no new request until it has seen the fall."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.ready_flag"]
to = ["u_cfg_bridge.u_ready_sync.sync_stage1"]
reason = "Core-ready flag, core_clk to hclk through the two-stage u_ready_sync. It is a registered level that is low during a core reset and rises one cycle after the core domain leaves it, so it changes only around a core reset of at least 32 core_clk cycles. The slave answers ERROR while it reads the flag low."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_write", "u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata"]
to = ["u_cfg_bridge.access_write", "u_cfg_bridge.access_addr", "u_cfg_bridge.access_wdata"]
reason = "Write flag, address and write data of an access, loaded on hclk no later than the edge that raises the request and held until its acknowledge has returned through u_ack_sync. The core side takes them only when the request seen through u_request_sync rises, two core_clk edges after they settled at the least."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.host_rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "Read data of the bridge, a core_clk register that synthesis names after its host_rdata output. It is loaded on the edge that raises the acknowledge and holds until the next access, and the slave takes it on hclk only once the acknowledge has crossed through u_ack_sync."

# resets, by mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.rst_n_out"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer u_core_reset_sync on core_clk. Two more registers follow it in the top and in each partition, so every core_clk register leaves reset on the same edge."

[[crossing]]
scheme = "reset"
from = ["hreset_n"]
to = ["u_host_reset_sync.sync_stage1", "u_host_reset_sync.rst_n_out"]
modes = ["func"]
reason = "hreset_n is asserted asynchronously and released through the two-stage reset synchronizer u_host_reset_sync on hclk, whose output resets the AHB slave and the hclk side of the bridge."

[[crossing]]
scheme = "other"
from = ["site_rst*_n"]
to = ["u_site*.site_rst_n"]
modes = ["func"]
reason = "Each site reset runs straight to the site_rst_n pin of its partition, which synchronizes it with its own two-stage reset synchronizer on site_clk. The partition's configuration lists and checks that synchronizer, and the top adds no logic on the path."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hreset_n", "site_rst*_n"]
modes = ["shift"]
reason = "In shift, scan_clk clocks every reset synchronizer and every register alike, and the chains only shift, so no reset meets a second clock there. The resets keep the bound of the reset constraints, which both modes read."

# coverage items that no functional input reaches
[[coverage.exclude]]
module = "mce_clock_mux"
text = ["sel_test ? clk_test : clk_func"]
reason = "scan_mode is low in functional use, so the bench never selects scan_clk. Shift mode is simulated on the stitched netlist with scan_mode high."

[[coverage.exclude]]
module = "site_grid"
text = ["assign done_bank = end_wait ? !write_bank : write_bank;", "end else if (done_late) begin"]
reason = "out_end follows a symbol's last residual pair by one cycle and its last estimate pair by six, when the holding register is already empty, and the next symbol's words come dozens of cycles later, so done_now always holds at out_end and end_wait never rises"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top.shift.sdc"]

# shift: the top's own budget for every port, 3 ns of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# func: the idle test port, 200 ps outside, since the top's wire to a
# partition's chain pins takes 130 to 190 ps of the partition's own 440 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# the ECO'd top's hand-off abstracts, committed beside the released ones by
# 'make abstracts' from the views that 'make mce_top_eco1-views' builds
[[rebuilt]]
committed = "views/eco1/mce_top.lef"
built = "build/mce_top_eco1/mce_top.lef"

[[rebuilt]]
committed = "views/eco1/mce_top_*.lib"
built = "build/mce_top_eco1/mce_top_*.lib"

[[rebuilt]]
committed = "views/eco1/mce_top.*.sdc"
built = "build/mce_top_eco1/mce_top.*.sdc"

# ECO 1 on release 1.0.1's final top: the new module and its read path are
# the only new cells, and no released cell moves or goes. Fill and decap that
# the new cells displaced are physical cells, which the check leaves out.
[frozen]
start = "build/mce_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the LATE_P counters to the released top and routes only its own nets"

# twice the estimates of 610 cells and 650 nets written before the first run
[[goal]]
figure = "cells_added"
max = 1220

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
