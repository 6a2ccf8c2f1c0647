// Registers of a copy on the global clock of the proof. A clock input of the
// copy is high on a step when an edge of that clock ends the step.

(* techmap_celltype = "$dff" *)
module clock_enable_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule

// The asynchronous load acts on every step, with or without an edge, and
// holds the register at its load value until the first edge after it ends.
(* techmap_celltype = "$aldff" *)
module clock_enable_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : (CLK ? D : held)), .Q(held));
  assign Q = load ? AD : held;
endmodule
