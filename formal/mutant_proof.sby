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
proof: read_verilog -formal -sv miter.sv
reach: read_verilog -formal -sv -DREACH miter.sv
prep -top mutant_miter

[files]
design.il
mutant.il
miter.sv
copies.vh
covers.vh
