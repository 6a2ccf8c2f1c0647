// Design and mutant copies of site_prb_avg on one set of inputs, from the
// build folder's copies.vh. Each step is one core_clk cycle.
`ifndef RESET_CYCLES
`define RESET_CYCLES 32
`endif

module prb_avg_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [16:0] sample_i,
  input  logic signed [16:0] sample_q,
  input  logic               prb_first,
  input  logic               prb_last,
  input  logic [3:0]         write_address,
  input  logic               drain,
  input  logic [3:0]         next_read_address,
  input  logic               drain_end,
  input  logic               drain_abort,
  input  logic [3:0]         est_shift,
  input  logic [3:0]         res_shift
);

  `include "copies.vh"

  // reset runs
  // low_cycles counts the cycles of the current reset before this one. The
  // run starts in reset, and every reset lasts at least RESET_CYCLES cycles.
  logic [5:0] low_cycles = 6'd0;
  logic       released = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 6'd0;
      released <= 1'b1;
    end else if (low_cycles != 6'(`RESET_CYCLES)) begin
      low_cycles <= low_cycles + 6'd1;
    end
  end

  always @* begin
    if ($initstate || (low_cycles != 6'd0 && low_cycles < 6'(`RESET_CYCLES))) begin
      assume (!rst_n);
    end
  end

  // site_dsp drives these from registers that the same reset clears, so they
  // are free in a reset's first cycle only
  always @* begin
    if (!rst_n && low_cycles != 6'd0) begin
      assume (!sample_valid);
      assume (!prb_last);
      assume (!drain);
      assume (!drain_end);
      assume (!drain_abort);
    end
  end

`ifdef REACH
  always @* begin
    `include "covers.vh"
  end
`else
  // outputs out of reset
  // The grid takes the estimate only with est_valid, and the accumulator
  // behind it has no reset, so the estimate is compared only then.
  always @* begin
    if (rst_n) begin
      assert (design__est_valid == mutant__est_valid);
      assert (design__res_valid == mutant__res_valid);
      assert (design__res_end == mutant__res_end);
      assert (design__res_abort == mutant__res_abort);
      assert (design__res_i == mutant__res_i);
      assert (design__res_q == mutant__res_q);
      if (design__est_valid) begin
        assert (design__est_i == mutant__est_i);
        assert (design__est_q == mutant__est_q);
      end
    end
  end

`ifdef LEMMAS
  // PDR needs these to close the proof in good time. Away from the first 12
  // cycles of a reset the copies hold the same marks, and the same
  // accumulator while an estimate is under way.
  wire settled = (released && low_cycles == 6'd0) || low_cycles >= 6'd12;

  always @* begin
    if (settled) begin
      assert (design__est_step == mutant__est_step);
      assert (design__est_one == mutant__est_one);
      assert (design__est_two == mutant__est_two);
      assert (design__est_negative == mutant__est_negative);
      assert (design__drain_valid == mutant__drain_valid);
      assert (design__drain_end_stage == mutant__drain_end_stage);
      assert (design__drain_abort_stage == mutant__drain_abort_stage);
      assert (design__est_valid == mutant__est_valid);
      assert (design__res_valid == mutant__res_valid);
      assert (design__res_end == mutant__res_end);
      assert (design__res_abort == mutant__res_abort);
      if (design__est_step[9:1] != 10'd0) begin
        assert (design__g_component_0__accumulator == mutant__g_component_0__accumulator);
        assert (design__g_component_1__accumulator == mutant__g_component_1__accumulator);
      end
      if (design__est_valid) begin
        assert (design__est_i == mutant__est_i);
        assert (design__est_q == mutant__est_q);
      end
    end
  end
`endif
`endif

endmodule
