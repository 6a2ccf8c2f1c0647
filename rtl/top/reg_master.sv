// Core-side register master. It decodes each access from the configuration
// bridge into the top registers or one partition's register port. Top
// registers and partition writes complete in the cycle of the access, while
// a partition read waits for that partition's reg_rvalid, so the round trip
// does not depend on the number of register stages on the way.
module reg_master #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [15:0] align_timeout,
  input  logic        stat_symbol,
  input  logic        stat_timeout,
  input  logic [3:0]  stat_drop,
  output logic [3:0]  site_reg_wr,
  output logic [3:0]  site_reg_rd,
  output logic [5:0]  site_reg_addr,
  output logic [31:0] site_reg_wdata,
  input  logic [3:0]  site_reg_rvalid,
  input  logic [31:0] site_reg_rdata [4]
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4531;
  localparam logic [3:0] LANES_FIELD = 4'(LANES);

  logic [3:0]  region;
  logic [5:0]  index;
  logic [3:0]  site_select;
  logic        site_access;
  logic        top_access;
  logic        top_write;
  logic        site_read_start;
  logic        site_read_wait;
  logic [1:0]  site_number;

  logic        symbol_pulse;
  logic        timeout_pulse;
  logic [3:0]  drop_pulse;
  logic        site_rvalid_any;
  logic [31:0] site_rdata_held;

  logic        timeout_seen;
  logic [31:0] symbols;
  logic [15:0] timeouts;
  logic [15:0] drops [4];
  logic [31:0] top_rdata;
  logic [15:0] late_rdata;

  // decode
  assign region = access_addr[11:8];
  assign index = access_addr[7:2];
  assign top_access = (region == 4'd0);
  assign top_write = access_valid && access_write && top_access;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      site_select[p] = (region == 4'(p + 1));
    end
  end

  assign site_access = |site_select;
  assign site_read_start = access_valid && !access_write && site_access;

  // partition register ports
  assign site_reg_addr = index;
  assign site_reg_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_reg_wr <= '0;
      site_reg_rd <= '0;
    end else begin
      site_reg_wr <= site_select & {4{access_valid && access_write}};
      site_reg_rd <= site_select & {4{access_valid && !access_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_read_wait <= 1'b0;
    end else if (site_read_start) begin
      site_read_wait <= 1'b1;
    end else if (site_rvalid_any) begin
      site_read_wait <= 1'b0;
    end
  end

  // partition read data, registered on entry
  always_comb begin
    case (region)
      4'd2: site_number = 2'd1;
      4'd3: site_number = 2'd2;
      4'd4: site_number = 2'd3;
      default: site_number = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_rvalid_any <= 1'b0;
    end else begin
      site_rvalid_any <= |site_reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    site_rdata_held <= site_reg_rdata[site_number];
  end

  // aligner statistics, registered on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
      drop_pulse <= '0;
    end else begin
      symbol_pulse <= stat_symbol;
      timeout_pulse <= stat_timeout;
      drop_pulse <= stat_drop;
    end
  end

  // ALIGN_TIMEOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_timeout <= '0;
    end else if (top_write && index == 6'd1) begin
      align_timeout <= access_wdata[15:0];
    end
  end

  // STATUS.TIMEOUT_SEEN, a new time-out wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_seen <= 1'b0;
    end else if (timeout_pulse) begin
      timeout_seen <= 1'b1;
    end else if (top_write && index == 6'd2 && access_wdata[0]) begin
      timeout_seen <= 1'b0;
    end
  end

  // counters, a clearing write wins over the increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (top_write && index == 6'd4) begin
      symbols <= '0;
    end else if (symbol_pulse) begin
      symbols <= symbols + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeouts <= '0;
    end else if (top_write && index == 6'd5) begin
      timeouts <= '0;
    end else if (timeout_pulse && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        drops[p] <= '0;
      end else if (top_write && index == 6'(8 + p)) begin
        drops[p] <= '0;
      end else if (drop_pulse[p] && drops[p] != 16'hFFFF) begin
        drops[p] <= drops[p] + 16'd1;
      end
    end
  end

  // LATE_P
  late_counts u_late_counts (
    .clk           (clk),
    .rst_n         (rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .timeout_pulse (timeout_pulse),
    .drop_pulse    (drop_pulse),
    .late_rdata    (late_rdata)
  );

  // top register read
  always_comb begin
    top_rdata = '0;
    if (top_access) begin
      case (index)
        6'd0: top_rdata = ID_VALUE;
        6'd1: top_rdata = {16'd0, align_timeout};
        6'd2: top_rdata = {20'd0, LANES_FIELD, 7'd0, timeout_seen};
        6'd4: top_rdata = symbols;
        6'd5: top_rdata = {16'd0, timeouts};
        6'd8: top_rdata = {16'd0, drops[0]};
        6'd9: top_rdata = {16'd0, drops[1]};
        6'd10: top_rdata = {16'd0, drops[2]};
        6'd11: top_rdata = {16'd0, drops[3]};
        default: top_rdata = '0;
      endcase
    end
  end

  // response to the bridge
  assign access_done = (access_valid && !site_read_start) || (site_read_wait && site_rvalid_any);
  assign access_rdata = (site_read_wait ? site_rdata_held : top_rdata) | {16'd0, late_rdata};

endmodule
