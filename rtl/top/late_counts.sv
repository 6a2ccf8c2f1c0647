// Late-site counters, the LATE_P top registers. A time-out drops exactly the
// heads that were ready, so we count it for every partition whose head it did
// not drop, on the register master's statistics pulses that TIMEOUTS counts
// too. The read data is 0 outside the cycle of a top read of LATE_P, so that
// it may be ORed in anywhere on the read path, even past the bridge's load
// enable.
module late_counts (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  input  logic        timeout_pulse,
  input  logic [3:0]  drop_pulse,
  output logic [15:0] late_rdata
);

  logic        late_access;
  logic        late_write;
  logic        late_read;
  logic [1:0]  partition;
  // A packed array, so that synthesis infers no memory, whose read port would
  // take a copy of the bridge's access_addr register outside its crossing
  // constraints.
  logic [3:0][15:0] counts;

  // decode
  assign late_access = access_valid && access_addr[11:4] == 8'h03;
  assign late_write = late_access && access_write;
  assign late_read = late_access && !access_write;
  assign partition = access_addr[3:2];

  // counters, a clearing write wins over the increment
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        counts[p] <= '0;
      end else if (late_write && partition == 2'(p)) begin
        counts[p] <= '0;
      end else if (timeout_pulse && !drop_pulse[p] && counts[p] != 16'hFFFF) begin
        counts[p] <= counts[p] + 16'd1;
      end
    end
  end

  // read data
  assign late_rdata = late_read ? counts[partition] : 16'd0;

endmodule
