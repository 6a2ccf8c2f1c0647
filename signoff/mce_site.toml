include = "signoff/mce_site.limits.toml"
design = "designs/mce_site.json"

[files]
synth = "build/mce_site/1_synth.v"
odb = "build/mce_site/6_final.odb"
gds = "build/mce_site/6_final.gds"

# grid SRAMs and the elastic buffer's register file
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# covariance store of the top, which only the bench needs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# The RTL carries the scan ports with scan_out tied low, and the flow stitches the chains.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# Bit 31 of the write data is reserved in every partition register.
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]"]
reason = "No partition register has a writable bit 31. The widest field is PILOT_SEED in bits 30:0, and a write to a counter clears it whatever the data, so synthesis drops bit 31 of the write data register and the port bit drives nothing."

# elastic buffer crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray"]
to = ["u_ingress.u_write_gray_sync.sync_stage1"]
reason = "Write pointer of the elastic buffer, site_clk to core_clk through the two-stage u_write_gray_sync. The 7-bit count is Gray coded and leaves a register, so one bit changes per write and a sample caught mid-change reads the old or the new count. The old count only makes the buffer look emptier for a cycle."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray"]
to = ["u_ingress.u_read_gray_sync.sync_stage1"]
reason = "Read pointer of the elastic buffer, core_clk to site_clk through the two-stage u_read_gray_sync. The 7-bit count is Gray coded and leaves a register, so a sample reads the old or the new count. The old count makes the buffer look fuller, and tready keeps eight entries free for that round trip."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.header_read_gray", "u_ingress.header_read_pointer[2]"]
to = ["u_ingress.u_header_read_gray_sync.sync_stage1"]
reason = "Read pointer of the four-entry header FIFO, core_clk to site_clk through the three-bit u_header_read_gray_sync. The count is Gray coded, and its top bit equals the binary count's, which synthesis keeps as one register named header_read_pointer[2]. A stale sample makes the FIFO look fuller and holds tready low a cycle longer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_request", "u_ingress.site_request"]
reason = "Flush requests of the elastic buffer reset, one registered level each way: core_request into site_clk through u_core_request_sync, site_request into core_clk through u_site_request_sync. A request stays high for at least 32 core_clk or 12 site_clk cycles, several periods of the receiving clock, and both its edges pass the synchronizer, so neither reset reaches the other domain's registers."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.mark_first", "u_ingress.mark_last"]
to = ["u_ingress.beat_first", "u_ingress.beat_last"]
reason = "First and last marks of the 64-entry buffer, written with their beat on site_clk and loaded into beat_first and beat_last on core_clk. A load is enabled only for an entry that the write pointer seen through u_write_gray_sync has passed, so the mark has been stable for two core_clk cycles at least. The entry is not written again until the read pointer has freed it through u_read_gray_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.header_time"]
to = ["u_ingress.beat_time"]
reason = "Timestamps of the header FIFO, written on site_clk with a symbol's first beat and loaded into beat_time on core_clk with every buffer read. Only a first beat's time is used, and that entry was written on the same edge as the beat, which is read only once the write pointer has crossed through u_write_gray_sync. The entry is not rewritten until the header read pointer has freed it through u_header_read_gray_sync. A load with any other beat may catch an entry mid-write, and its value is never used."

# site reset, by mode
[[crossing]]
scheme = "reset"
from = ["site_rst_n"]
to = ["u_ingress.u_site_reset_sync.sync_stage1", "u_ingress.u_site_reset_sync.rst_n_out"]
modes = ["func"]
reason = "site_rst_n is asserted asynchronously and released through the two-stage reset synchronizer u_site_reset_sync, so every site_clk register leaves reset on the same edge. The core side sees the reset only as the synchronized flush request."

[[crossing]]
scheme = "other"
from = ["site_rst_n"]
modes = ["shift"]
reason = "In shift, scan_clk clocks the reset synchronizer and every site register alike, and the chains only shift, so site_rst_n meets no second clock there. It keeps the bound of the reset constraints, which both modes read."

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
sdc = ["constraints/mce_site.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_site.shift.sdc"]

# Port budgets of the partition, from the floorplan. Every core_clk port is
# registered on both sides, in the partition on its north edge and in the top
# at the centre (read address, register master) or just north of the
# partition (capture registers). The longest top path, from the centre to
# partition 0 or 3, runs about 165 um across and 20 um down, some 130 ps of
# buffered wire at SS after 50 ps of clock to output, so each side gets about
# half of the 888.9 ps period. The ingress ports get the top's 1150 ps and
# 50 ps for its port buffers in the 4 um strip. In shift every port has 3 ns
# of the 10 ns cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# hand-off abstracts, committed by 'make abstracts' from the views that
# 'make mce_site-views' builds
[[rebuilt]]
committed = "views/mce_site.lef"
built = "build/mce_site/mce_site.lef"

[[rebuilt]]
committed = "views/mce_site_*.lib"
built = "build/mce_site/mce_site_*.lib"

[[rebuilt]]
committed = "views/mce_site.*.sdc"
built = "build/mce_site/mce_site.*.sdc"
