// AHB-Lite slave of the configuration port. It takes one word access at a
// time, answers bad sizes, unaligned addresses and every access while the
// core domain is not ready with the two-cycle ERROR response, and serves the
// reserved space itself. Every other access goes to the configuration bridge,
// and the data phase is held in wait states until the bridge answers. The
// pair (hreadyout, hresp) is the state: idle or done, waiting, first and
// second ERROR cycle.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_ready,
  output logic        host_valid,
  output logic        host_write,
  output logic [11:2] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  logic start;
  logic word_access;
  logic reserved;
  logic refused;
  logic waiting;
  logic first_error;

  // address phase
  // Address phases are ignored in reset, so a transfer that the fabric starts
  // during hreset never reaches the bridge's held address.
  assign start = rst_n && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign reserved = (ahb_haddr[11:8] > 4'd4);
  assign refused = !word_access || !core_ready;
  assign host_valid = start && !refused && !reserved;

  assign host_write = ahb_hwrite;
  assign host_addr = ahb_haddr[11:2];
  assign host_wdata = ahb_hwdata;

  // data phase state
  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign first_error = !ahb_hreadyout && ahb_hresp;

  // The AHB rule holds hreadyout high and hresp OKAY throughout a reset, so
  // these two flops take the synchronizer's asynchronous assertion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (waiting) begin
      ahb_hreadyout <= host_done;
      ahb_hresp <= host_error;
    end else if (first_error) begin
      ahb_hreadyout <= 1'b1;
    end else if (start) begin
      ahb_hreadyout <= reserved && !refused;
      ahb_hresp <= refused;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // read data, valid in the last data-phase cycle
  always_ff @(posedge clk) begin
    if (waiting && host_done) begin
      ahb_hrdata <= host_rdata;
    end else if (start && reserved) begin
      ahb_hrdata <= '0;
    end
  end

endmodule
