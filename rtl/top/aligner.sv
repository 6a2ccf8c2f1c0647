// Symbol aligner. Each partition fills its two grid banks in turn, so we keep
// one head pointer per partition and look only at the four head banks. Once
// all four are ready we drop every head that is older than another one, or
// offer the symbol to the grid reader when all four timestamps match. A bank
// owned by the grid reader, or released in the last three cycles, is not
// ready to us, because the partition's flag still shows the old state. The
// head selection and the comparison are each registered, so we act only when
// no head moved in the two cycles before.
module aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sym_ready,
  input  logic [127:0] sym_time,
  output logic [7:0]   sym_release,
  input  logic [15:0]  align_timeout,
  output logic         stat_symbol,
  output logic         stat_timeout,
  output logic [3:0]   stat_drop,
  output logic         start_valid,
  input  logic         start_take,
  output logic [3:0]   start_banks,
  output logic [15:0]  start_time,
  output logic [1:0]   start_kind,
  input  logic         done_valid,
  input  logic [3:0]   done_banks
);

  // Bank b of partition p is bit 2p+b of every bank vector.
  logic [7:0]  ready_q;
  logic [15:0] time_q [8];

  logic [3:0]  head;
  logic [7:0]  owned;
  logic [1:0]  blackout [8];

  logic [3:0]  head_ready;
  logic        head_busy;
  logic [15:0] head_time [4];
  logic [3:0]  head_older;
  logic        last_valid;
  logic [15:0] last_time;
  logic [1:0]  next_kind;

  logic        moved;
  logic        compare_valid;
  logic [3:0]  compare_ready;
  logic        compare_busy;
  logic [3:0]  compare_older;
  logic [15:0] compare_time;
  logic [1:0]  compare_kind;
  logic        all_ready;
  logic        any_ready;
  logic        aligned;
  logic        head_move;

  logic        timer_run;
  logic [19:0] timer;
  logic        timer_expired;
  logic        timeout_fire;

  logic [3:0]  drop;
  logic [7:0]  drop_banks;
  logic [7:0]  done_bank_bits;
  logic [7:0]  take_bank_bits;

  // partition flags, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      time_q[b] <= sym_time[16*b +: 16];
    end
  end

  // head banks
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      head_ready[p] <= ready_q[2*p + head[p]] && !owned[2*p + head[p]] && blackout[2*p + head[p]] == 2'd0;
      head_time[p] <= time_q[2*p + head[p]];
    end
    head_busy <= owned != 8'd0;
  end

  // age
  // A head is older than another when the other is 1 to 32768 ahead of it.
  // One difference serves both heads of a pair: y is ahead of x when the gap
  // y - x is 1 to 32768, and x is ahead of y when it is 32768 to 65535.
  always_comb begin
    logic [15:0] gap;
    head_older = 4'd0;
    for (int p = 0; p < 4; p++) begin
      for (int o = p + 1; o < 4; o++) begin
        gap = head_time[o] - head_time[p];
        if (gap != 16'd0 && (!gap[15] || gap[14:0] == 15'd0)) begin
          head_older[p] = 1'b1;
        end
        if (gap[15]) begin
          head_older[o] = 1'b1;
        end
      end
    end
  end

  // pairing
  // An odd timestamp pairs with last_time when last_time is that timestamp
  // minus one, which is the same value with bit 0 cleared.
  always_comb begin
    if (!head_time[0][0]) begin
      next_kind = 2'd0;
    end else if (last_valid && last_time == {head_time[0][15:1], 1'b0}) begin
      next_kind = 2'd1;
    end else begin
      next_kind = 2'd2;
    end
  end

  // comparison register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      moved <= head_move;
      compare_valid <= !head_move && !moved;
    end
  end

  always_ff @(posedge clk) begin
    compare_ready <= head_ready;
    compare_busy <= head_busy;
    compare_older <= head_older;
    compare_time <= head_time[0];
    compare_kind <= next_kind;
  end

  assign all_ready = compare_valid && &compare_ready;
  assign any_ready = compare_valid && |compare_ready;
  assign aligned = all_ready && compare_older == 4'd0;

  // time-out
  // While the grid reader owns banks, the symbol that it reads still holds the
  // heads that the specification counts from, all of them ready, so the
  // count stays at zero until those banks are released.
  // The limit is compared a cycle ahead, so the wait lasts one cycle more
  // than 16*ALIGN_TIMEOUT.
  assign timer_run = !start_valid && any_ready && !all_ready && !compare_busy;
  assign timeout_fire = timer_run && timer_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      timer_expired <= 1'b0;
    end else if (compare_valid) begin
      if (!timer_run || timeout_fire) begin
        timer <= '0;
        timer_expired <= 1'b0;
      end else begin
        timer <= timer + 20'd1;
        timer_expired <= align_timeout != 16'd0 && timer + 20'd1 >= {align_timeout, 4'd0};
      end
    end
  end

  // drops
  always_comb begin
    drop = 4'd0;
    if (!start_valid && !start_take) begin
      if (all_ready) begin
        drop = compare_older;
      end else if (timeout_fire) begin
        drop = compare_ready;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      drop_banks[2*p] = drop[p] && !head[p];
      drop_banks[2*p + 1] = drop[p] && head[p];
      done_bank_bits[2*p] = done_valid && !done_banks[p];
      done_bank_bits[2*p + 1] = done_valid && done_banks[p];
      take_bank_bits[2*p] = start_take && !head[p];
      take_bank_bits[2*p + 1] = start_take && head[p];
    end
  end

  assign head_move = start_take || drop != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (drop[p] || start_take) begin
          head[p] <= !head[p];
        end
      end
    end
  end

  // bank ownership and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
      sym_release <= '0;
      for (int b = 0; b < 8; b++) begin
        blackout[b] <= 2'd0;
      end
    end else begin
      owned <= (owned | take_bank_bits) & ~done_bank_bits;
      sym_release <= drop_banks | done_bank_bits;
      for (int b = 0; b < 8; b++) begin
        if (drop_banks[b] || done_bank_bits[b]) begin
          blackout[b] <= 2'd3;
        end else if (blackout[b] != 2'd0) begin
          blackout[b] <= blackout[b] - 2'd1;
        end
      end
    end
  end

  // symbol offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (start_take) begin
      start_valid <= 1'b0;
    end else if (!start_valid && aligned) begin
      start_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!start_valid) begin
      start_banks <= head;
      start_time <= compare_time;
      start_kind <= compare_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (start_take) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      last_time <= start_time;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_symbol <= 1'b0;
      stat_timeout <= 1'b0;
      stat_drop <= '0;
    end else begin
      stat_symbol <= start_take;
      stat_timeout <= timeout_fire;
      stat_drop <= drop;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!start_take || start_valid)
      else $error("aligner: symbol taken while none is offered");
      assert ((done_bank_bits & ~owned) == 8'd0)
      else $error("aligner: grid reader released bank set %b that it does not own", done_bank_bits);
      assert ((owned & ~ready_q) == 8'd0)
      else $error("aligner: bank set %b owned by the grid reader is not ready", owned & ~ready_q);
      assert ((drop_banks & done_bank_bits) == 8'd0)
      else $error("aligner: bank dropped and released in one cycle");
    end
  end

endmodule
