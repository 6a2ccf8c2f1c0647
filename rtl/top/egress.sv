// Egress formatter. Symbols are sent in the order the aligner started them:
// first the 64 estimate records, taken from the grid two PRBs per read, then
// for a second symbol the 64 covariance records, read from the covariance
// store two beats per SRAM word once the lanes have written the PRB. Each SRAM
// group's read word is registered before the beats are formed. Every read
// first claims its two beats in the eight-beat FIFO, which feeds a register
// slice at each end of the egress channel.
module egress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sym_push,
  input  logic [15:0]    push_time,
  input  logic [1:0]     push_kind,
  output logic           est_ready,
  input  logic           est_take,
  input  logic           est_valid,
  input  logic [127:0]   vector,
  input  logic           store_free,
  output logic           store_read,
  output logic [2:0]     store_sram,
  output logic [5:0]     store_prb,
  output logic           store_done,
  input  logic [63:0]    prb_unread,
  input  logic [1535:0]  store_rdata,
  output logic [127:0]   m_axis_tdata,
  output logic [23:0]    m_axis_tuser,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready
);

  localparam int BEAT = 153;

  // started symbols
  logic [15:0]     queue_time [4];
  logic [1:0]      queue_kind [4];
  logic [1:0]      queue_read;
  logic [1:0]      queue_write;
  logic [2:0]      queue_count;
  logic            head_valid;
  logic [15:0]     head_time;
  logic [1:0]      head_kind;
  logic            symbol_done;

  // record progress of the head symbol
  logic [5:0]      est_asked;
  logic [6:0]      est_written;
  logic            est_second;
  logic            cov_phase;
  logic [5:0]      cov_prb;
  logic [2:0]      cov_sram;
  logic            cov_issued;

  // store read pipeline
  logic            access_valid;
  logic [2:0]      access_sram;
  logic [5:0]      access_prb;
  logic            read_valid;
  logic [2:0]      data_sram;
  logic [5:0]      data_prb;
  logic [1:0]      group_index;
  logic [239:0]    group_word [2];
  logic            low_valid;
  logic            high_valid;
  logic [2:0]      beat_sram;
  logic [5:0]      beat_prb;
  logic [239:0]    store_word;

  // FIFO
  logic [3:0]      claimed;
  logic            claim;
  logic            fifo_write;
  logic [BEAT-1:0] fifo_in;
  logic [BEAT-1:0] fifo_mem [8];
  logic [2:0]      fifo_read_ptr;
  logic [2:0]      fifo_write_ptr;
  logic [3:0]      fifo_count;
  logic            fifo_pop;

  logic            channel_valid;
  logic            channel_ready;
  logic [BEAT-1:0] channel_data;
  logic            port_ready;
  logic [BEAT-1:0] port_data;

  // symbol queue
  assign head_valid = queue_count != 3'd0;
  assign head_time = queue_time[queue_read];
  assign head_kind = queue_kind[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (sym_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (symbol_done) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(sym_push) - 3'(symbol_done);
    end
  end

  always_ff @(posedge clk) begin
    if (sym_push) begin
      queue_time[queue_write] <= push_time;
      queue_kind[queue_write] <= push_kind;
    end
  end

  // estimate records
  assign est_ready = head_valid && !cov_phase && est_asked != 6'd32 && claimed <= 4'd6;

  // covariance records
  assign store_read = head_valid && cov_phase && !cov_issued && prb_unread[cov_prb] && store_free && !access_valid && claimed <= 4'd6;
  assign store_sram = cov_sram;
  assign store_prb = cov_prb;
  assign store_done = store_read && cov_sram == 3'd5;

  // The head symbol is done with the FIFO write of its last beat.
  assign symbol_done = (est_second && est_written == 7'd63 && head_kind == 2'd0) || (high_valid && beat_sram == 3'd5 && beat_prb == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n || symbol_done) begin
      est_asked <= '0;
      est_written <= '0;
      cov_phase <= 1'b0;
      cov_prb <= '0;
      cov_sram <= '0;
      cov_issued <= 1'b0;
    end else begin
      if (est_take) begin
        est_asked <= est_asked + 6'd1;
      end
      if (est_valid || est_second) begin
        est_written <= est_written + 7'd1;
      end
      if (est_second && est_written == 7'd63) begin
        cov_phase <= 1'b1;
      end
      if (store_read) begin
        cov_sram <= cov_sram == 3'd5 ? 3'd0 : cov_sram + 3'd1;
        if (cov_sram == 3'd5) begin
          cov_prb <= cov_prb + 6'd1;
          cov_issued <= cov_prb == 6'd63;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_second <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      est_second <= est_valid;
      access_valid <= store_read;
      read_valid <= access_valid;
      low_valid <= read_valid;
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_sram <= store_sram;
    access_prb <= store_prb;
    if (access_valid) begin
      data_sram <= access_sram;
      data_prb <= access_prb;
    end
  end

  // group word registers
  // SRAMs 0 to 2 stand in the west group and 3 to 5 in the east, both far
  // from the FIFO in the centre. Each group's word is registered on its own,
  // so that the wire across the band is a path of its own and not part of
  // the SRAM read (-120.6 ps at global route in run r22).
  assign group_index = data_sram >= 3'd3 ? 2'(data_sram - 3'd3) : data_sram[1:0];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      group_word[0] <= store_rdata[256*group_index +: 240];
      group_word[1] <= store_rdata[768 + 256*group_index +: 240];
      beat_sram <= data_sram;
      beat_prb <= data_prb;
    end
  end

  // beat format
  assign store_word = beat_sram >= 3'd3 ? group_word[1] : group_word[0];
  assign fifo_write = est_valid || est_second || low_valid || high_valid;

  always_comb begin
    if (low_valid) begin
      fifo_in = {1'b0, beat_prb, head_kind, head_time, 8'd0, store_word[119:0]};
    end else if (high_valid) begin
      fifo_in = {beat_sram == 3'd5, beat_prb, head_kind, head_time, 8'd0, store_word[239:120]};
    end else begin
      fifo_in = {1'b1, est_written[5:0], 2'd0, head_time, vector};
    end
  end

  // FIFO, with two beats claimed ahead of every read
  assign claim = est_take || store_read;
  assign fifo_pop = fifo_count != 4'd0 && channel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      fifo_count <= '0;
      fifo_read_ptr <= '0;
      fifo_write_ptr <= '0;
    end else begin
      claimed <= claimed + (claim ? 4'd2 : 4'd0) - 4'(fifo_pop);
      fifo_count <= fifo_count + 4'(fifo_write) - 4'(fifo_pop);
      if (fifo_write) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_mem[fifo_write_ptr] <= fifo_in;
    end
  end

  // channel slices, FIFO end and port end
  // The port end registers the ready that goes back up the channel, so the
  // FIFO end can pass it on to the FIFO.
  axis_slice #(
    .WIDTH (BEAT),
    .SKID  (1'b0)
  ) u_fifo_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fifo_count != 4'd0),
    .in_ready  (channel_ready),
    .in_data   (fifo_mem[fifo_read_ptr]),
    .out_valid (channel_valid),
    .out_ready (port_ready),
    .out_data  (channel_data)
  );

  axis_slice #(
    .WIDTH (BEAT),
    .SKID  (1'b1)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (channel_valid),
    .in_ready  (port_ready),
    .in_data   (channel_data),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (port_data)
  );

  // The slice's data flops have no reset, so tlast is qualified with tvalid to
  // keep the port known from reset on.
  assign m_axis_tlast = port_data[152] && m_axis_tvalid;
  assign m_axis_tuser = port_data[151:128];
  assign m_axis_tdata = port_data[127:0];

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_write && fifo_count == 4'd8 && !fifo_pop))
      else $error("egress: FIFO overflow");
      assert (claimed <= 4'd8)
      else $error("egress: more than eight beats claimed");
      assert (!(sym_push && queue_count == 3'd4))
      else $error("egress: symbol queue overflow");
      assert (!((est_valid || est_second) && (low_valid || high_valid)))
      else $error("egress: estimate and covariance beat in one cycle");
      assert (!((est_valid || est_second) && (!head_valid || cov_phase)))
      else $error("egress: estimate word outside an estimate phase");
      assert (!(est_take && !est_ready))
      else $error("egress: estimate read without a claim");
    end
  end

endmodule
