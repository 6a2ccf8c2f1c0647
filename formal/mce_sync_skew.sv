// Two-stage synchronizer whose first stage may miss the latest change of
// each bit by one edge, as a bit that changes close to the edge may resolve
// to its old value. The miter drives late, one choice a bit and edge, and
// holds step high, so that the step registers follow every step of the
// proof's global clock.
module mce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             step;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] old_last;
  logic             edge_last;
  logic [WIDTH-1:0] restart;
  logic [WIDTH-1:0] old;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // value of each bit before its latest change since the last edge
  assign restart = (d ^ d_last) | {WIDTH{edge_last}};
  assign old = (restart & d_last) | (~restart & old_last);

  always_ff @(posedge step) begin
    d_last <= d;
    old_last <= old;
    edge_last <= clk;
  end

  always_ff @(posedge clk) begin
    sync_stage1 <= (late & old) | (~late & d);
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
