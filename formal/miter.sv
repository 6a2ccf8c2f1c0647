// Design and mutant copies of site_ingress on one set of inputs. The copies
// come from the build folder's copies.vh, with the register file macro cut
// out of both, so the miter compares the macro's port activity in place of
// its read data. A step of the global clock is the time between two clock
// events, and an edge input high on a step means that the clock rises at
// the end of it. The late choices feed the synchronizer model of the skew
// proofs, and the ideal proofs leave them unused.
module mutant_miter (
  input  logic        site_edge,
  input  logic        core_edge,
  input  logic        site_rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        beat_ready,
  input  logic [63:0] read_data,
  input  logic [31:0] late_choices
);

  `include "copies.vh"

  // Two or three core_clk edges fall in every site_clk period, as they do at
  // the ratio of 2.88 between the two clocks. Edges on one step are
  // simultaneous, and a core edge there counts in the period that it ends.
  logic [1:0] core_edges = 2'd0;
  logic       site_started = 1'b0;
  wire  [2:0] core_edges_now = core_edges + core_edge;

  always @($global_clock) begin
    if (site_edge) begin
      core_edges <= 2'd0;
      site_started <= 1'b1;
    end else begin
      core_edges <= core_edges_now[1:0];
    end
  end

  always @* begin
    assume (core_edges_now <= 3'd3);
    if (site_edge && site_started) begin
      assume (core_edges_now >= 3'd2);
    end
  end

  // power-up reset of both domains
  logic [5:0] core_edges_in_reset = 6'd0;
  logic [4:0] site_edges_in_reset = 5'd0;

  always @($global_clock) begin
    if (core_edge && core_edges_in_reset != 6'd32) begin
      core_edges_in_reset <= core_edges_in_reset + 6'd1;
    end
    if (site_edge && site_edges_in_reset != 5'd16) begin
      site_edges_in_reset <= site_edges_in_reset + 5'd1;
    end
  end

  wire reset_done = core_edges_in_reset == 6'd32 && site_edges_in_reset == 5'd16;

  always @* begin
    if (core_edges_in_reset != 6'd32) begin
      assume (!core_rst_n);
    end
    if (site_edges_in_reset != 5'd16) begin
      assume (!site_rst_n);
    end
  end

`ifdef REACH
  always @* begin
    `include "covers.vh"
  end
`else
  // outputs
  always @* begin
    assert (design__s_axis_tready == mutant__s_axis_tready);
    assert (design__beat_valid == mutant__beat_valid);
    assert (design__beat_first == mutant__beat_first);
    assert (design__beat_last == mutant__beat_last);
    assert (design__beat_time == mutant__beat_time);
    assert (design__flush == mutant__flush);
    assert (design__running == mutant__running);
  end

  // macro ports, on the steps that end in their clock's edge
  wire write_match = design__macro_wen == mutant__macro_wen
                     && (!design__macro_wen
                         || (design__macro_waddr == mutant__macro_waddr
                             && design__macro_wdata == mutant__macro_wdata
                             && design__macro_wmask == mutant__macro_wmask));
  wire read_match = design__macro_ren == mutant__macro_ren
                    && (!design__macro_ren || design__macro_raddr == mutant__macro_raddr);

  always @* begin
    assert (design__macro_wclk == site_edge && mutant__macro_wclk == site_edge);
    assert (design__macro_rclk == core_edge && mutant__macro_rclk == core_edge);
    if (site_edge) begin
      assert (write_match);
    end
    if (core_edge) begin
      assert (read_match);
    end
  end
`endif

endmodule
