[tasks]
proof
reach

[options]
mode prove
aigsmt z3
timeout @TIMEOUT@

[engines]
proof: abc pdr
reach: abc --keep-going pdr

[script]
read_rtlil design.il
read_rtlil mutant.il
proof: read_verilog -formal -sv @DEFINES@ miter.sv
reach: read_verilog -formal -sv -DREACH @DEFINES@ miter.sv
prep -top prb_avg_miter

[files]
design.il
mutant.il
miter.sv
copies.vh
covers.vh
