// Makassar-CE top: clock muxes, reset tree, the four site partitions, the
// configuration path and the covariance datapath.
module mce_top #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hreset_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         site_clk0,
  input  logic         site_clk1,
  input  logic         site_clk2,
  input  logic         site_clk3,
  input  logic         site_rst0_n,
  input  logic         site_rst1_n,
  input  logic         site_rst2_n,
  input  logic         site_rst3_n,
  input  logic [63:0]  s0_axis_tdata,
  input  logic [15:0]  s0_axis_tuser,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tlast,
  output logic         s0_axis_tready,
  input  logic [63:0]  s1_axis_tdata,
  input  logic [15:0]  s1_axis_tuser,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tlast,
  output logic         s1_axis_tready,
  input  logic [63:0]  s2_axis_tdata,
  input  logic [15:0]  s2_axis_tuser,
  input  logic         s2_axis_tvalid,
  input  logic         s2_axis_tlast,
  output logic         s2_axis_tready,
  input  logic [63:0]  s3_axis_tdata,
  input  logic [15:0]  s3_axis_tuser,
  input  logic         s3_axis_tvalid,
  input  logic         s3_axis_tlast,
  output logic         s3_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int ENTRIES = 36 / LANES;

  logic          core_clock;
  logic          host_clock;
  logic          core_rst_sync_n;
  logic          egress_tvalid;
  logic          core_srst_n;
  logic          core_rst_n_q1;
  logic          core_rst_n_q2;
  logic          host_rst_n;

  // configuration path
  logic          core_ready;
  logic          host_valid;
  logic          host_write;
  logic [11:2]   host_addr;
  logic [31:0]   host_wdata;
  logic          host_done;
  logic          host_error;
  logic [31:0]   host_rdata;
  logic          access_valid;
  logic          access_write;
  logic [11:2]   access_addr;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;
  logic [15:0]   align_timeout;
  logic          stat_symbol;
  logic          stat_timeout;
  logic [3:0]    stat_drop;
  logic [3:0]    site_reg_wr;
  logic [3:0]    site_reg_rd;
  logic [5:0]    site_reg_addr;
  logic [31:0]   site_reg_wdata;
  logic [3:0]    site_reg_rvalid;
  logic [31:0]   site_reg_rdata [4];

  // partition handshake and grid read
  logic [7:0]    sym_ready;
  logic [127:0]  sym_time;
  logic [7:0]    sym_release;
  logic          grid_rd_en;
  logic [8:0]    grid_rd_word;
  logic [3:0]    grid_rd_bank;
  logic [255:0]  grid_rd_data;

  // aligner and grid reader
  logic          start_valid;
  logic          start_take;
  logic [3:0]    start_banks;
  logic [15:0]   start_time;
  logic [1:0]    start_kind;
  logic          done_valid;
  logic [3:0]    done_banks;

  // lanes
  logic [127:0]  vector;
  logic          vector_load;
  logic          seq_valid;
  logic [4:0]    seq_entry;
  logic [3:0]    seq_sub;
  logic [5:0]    seq_prb;
  logic          seq_paired;
  logic          seq_cov;
  logic [1439:0] sums;

  // covariance store and egress
  logic [1535:0] store_rdata;
  logic          store_free;
  logic          store_read;
  logic [2:0]    store_sram;
  logic [5:0]    store_prb;
  logic          store_done;
  logic [63:0]   prb_unread;
  logic          est_ready;
  logic          est_take;
  logic          est_valid;
  logic          prb_ahead;
  logic [5:0]    prb_ahead_number;
  logic          prb_ahead_paired;

  // clocks
  mce_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .sel_test (scan_mode),
    .clk_out  (core_clock)
  );

  mce_clock_mux u_host_clock_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .sel_test (scan_mode),
    .clk_out  (host_clock)
  );

  // resets
  // The partitions register core_srst_n once more, so our own logic takes
  // its reset through two registers as well and every core_clk register
  // leaves reset on the same edge.
  mce_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  always_ff @(posedge core_clock) begin
    core_srst_n <= core_rst_sync_n;
    core_rst_n_q1 <= core_rst_sync_n;
    core_rst_n_q2 <= core_rst_n_q1;
  end

  mce_reset_sync u_host_reset_sync (
    .clk       (host_clock),
    .rst_n_in  (hreset_n),
    .rst_n_out (host_rst_n)
  );

  // configuration
  ahb_slave u_ahb_slave (
    .clk           (host_clock),
    .rst_n         (host_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_ready    (core_ready),
    .host_valid    (host_valid),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_error    (host_error),
    .host_rdata    (host_rdata)
  );

  cfg_bridge u_cfg_bridge (
    .hclk         (host_clock),
    .hrst_n       (host_rst_n),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .core_ready   (core_ready),
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n_q2),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_master #(
    .LANES (LANES)
  ) u_reg_master (
    .clk             (core_clock),
    .rst_n           (core_rst_n_q2),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .align_timeout   (align_timeout),
    .stat_symbol     (stat_symbol),
    .stat_timeout    (stat_timeout),
    .stat_drop       (stat_drop),
    .site_reg_wr     (site_reg_wr),
    .site_reg_rd     (site_reg_rd),
    .site_reg_addr   (site_reg_addr),
    .site_reg_wdata  (site_reg_wdata),
    .site_reg_rvalid (site_reg_rvalid),
    .site_reg_rdata  (site_reg_rdata)
  );

  // site partitions
  mce_site u_site0 (
    .core_clk      (core_clock),
    .core_srst_n   (core_srst_n),
    .scan_clk      (scan_clk),
    .site_clk      (site_clk0),
    .site_rst_n    (site_rst0_n),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tuser  (s0_axis_tuser),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tready (s0_axis_tready),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  ({grid_rd_bank[0], grid_rd_word}),
    .grid_rd_data  (grid_rd_data[63:0]),
    .sym_ready     (sym_ready[1:0]),
    .sym_time0     (sym_time[15:0]),
    .sym_time1     (sym_time[31:16]),
    .sym_release   (sym_release[1:0]),
    .reg_wr        (site_reg_wr[0]),
    .reg_rd        (site_reg_rd[0]),
    .reg_addr      (site_reg_addr),
    .reg_wdata     (site_reg_wdata),
    .reg_rdata     (site_reg_rdata[0]),
    .reg_rvalid    (site_reg_rvalid[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );
  mce_site u_site1 (
    .core_clk      (core_clock),
    .core_srst_n   (core_srst_n),
    .scan_clk      (scan_clk),
    .site_clk      (site_clk1),
    .site_rst_n    (site_rst1_n),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tuser  (s1_axis_tuser),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tready (s1_axis_tready),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  ({grid_rd_bank[1], grid_rd_word}),
    .grid_rd_data  (grid_rd_data[127:64]),
    .sym_ready     (sym_ready[3:2]),
    .sym_time0     (sym_time[47:32]),
    .sym_time1     (sym_time[63:48]),
    .sym_release   (sym_release[3:2]),
    .reg_wr        (site_reg_wr[1]),
    .reg_rd        (site_reg_rd[1]),
    .reg_addr      (site_reg_addr),
    .reg_wdata     (site_reg_wdata),
    .reg_rdata     (site_reg_rdata[1]),
    .reg_rvalid    (site_reg_rvalid[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );
  mce_site u_site2 (
    .core_clk      (core_clock),
    .core_srst_n   (core_srst_n),
    .scan_clk      (scan_clk),
    .site_clk      (site_clk2),
    .site_rst_n    (site_rst2_n),
    .s_axis_tdata  (s2_axis_tdata),
    .s_axis_tuser  (s2_axis_tuser),
    .s_axis_tvalid (s2_axis_tvalid),
    .s_axis_tlast  (s2_axis_tlast),
    .s_axis_tready (s2_axis_tready),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  ({grid_rd_bank[2], grid_rd_word}),
    .grid_rd_data  (grid_rd_data[191:128]),
    .sym_ready     (sym_ready[5:4]),
    .sym_time0     (sym_time[79:64]),
    .sym_time1     (sym_time[95:80]),
    .sym_release   (sym_release[5:4]),
    .reg_wr        (site_reg_wr[2]),
    .reg_rd        (site_reg_rd[2]),
    .reg_addr      (site_reg_addr),
    .reg_wdata     (site_reg_wdata),
    .reg_rdata     (site_reg_rdata[2]),
    .reg_rvalid    (site_reg_rvalid[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );
  mce_site u_site3 (
    .core_clk      (core_clock),
    .core_srst_n   (core_srst_n),
    .scan_clk      (scan_clk),
    .site_clk      (site_clk3),
    .site_rst_n    (site_rst3_n),
    .s_axis_tdata  (s3_axis_tdata),
    .s_axis_tuser  (s3_axis_tuser),
    .s_axis_tvalid (s3_axis_tvalid),
    .s_axis_tlast  (s3_axis_tlast),
    .s_axis_tready (s3_axis_tready),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_addr  ({grid_rd_bank[3], grid_rd_word}),
    .grid_rd_data  (grid_rd_data[255:192]),
    .sym_ready     (sym_ready[7:6]),
    .sym_time0     (sym_time[111:96]),
    .sym_time1     (sym_time[127:112]),
    .sym_release   (sym_release[7:6]),
    .reg_wr        (site_reg_wr[3]),
    .reg_rd        (site_reg_rd[3]),
    .reg_addr      (site_reg_addr),
    .reg_wdata     (site_reg_wdata),
    .reg_rdata     (site_reg_rdata[3]),
    .reg_rvalid    (site_reg_rvalid[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // top chains are stitched by the flow
  assign scan_out[23:16] = 8'd0;

  // symbol alignment
  aligner u_aligner (
    .clk           (core_clock),
    .rst_n         (core_rst_n_q2),
    .sym_ready     (sym_ready),
    .sym_time      (sym_time),
    .sym_release   (sym_release),
    .align_timeout (align_timeout),
    .stat_symbol   (stat_symbol),
    .stat_timeout  (stat_timeout),
    .stat_drop     (stat_drop),
    .start_valid   (start_valid),
    .start_take    (start_take),
    .start_banks   (start_banks),
    .start_time    (start_time),
    .start_kind    (start_kind),
    .done_valid    (done_valid),
    .done_banks    (done_banks)
  );

  // lockstep grid read
  grid_reader #(
    .LANES (LANES)
  ) u_grid_reader (
    .clk          (core_clock),
    .rst_n        (core_rst_n_q2),
    .start_valid  (start_valid),
    .start_take   (start_take),
    .start_banks  (start_banks),
    .start_kind   (start_kind),
    .done_valid   (done_valid),
    .done_banks   (done_banks),
    .grid_rd_en   (grid_rd_en),
    .grid_rd_word (grid_rd_word),
    .grid_rd_bank (grid_rd_bank),
    .grid_rd_data (grid_rd_data),
    .prb_unread   (prb_unread),
    .est_ready    (est_ready),
    .est_take     (est_take),
    .est_valid    (est_valid),
    .prb_ahead        (prb_ahead),
    .prb_ahead_number (prb_ahead_number),
    .prb_ahead_paired (prb_ahead_paired),
    .vector       (vector),
    .vector_load  (vector_load),
    .seq_valid    (seq_valid),
    .seq_entry    (seq_entry),
    .seq_sub      (seq_sub),
    .seq_prb      (seq_prb),
    .seq_paired   (seq_paired),
    .seq_cov      (seq_cov)
  );

  // MAC lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk         (core_clock),
      .vector      (vector),
      .vector_load (vector_load),
      .seq_entry   (seq_entry),
      .seq_sub     (seq_sub),
      .seq_paired  (seq_paired),
      .store_rdata (store_rdata),
      .sums        (sums[40*ENTRIES*l +: 40*ENTRIES])
    );
  end

  // covariance store
  cov_store #(
    .LANES (LANES)
  ) u_cov_store (
    .clk         (core_clock),
    .rst_n       (core_rst_n_q2),
    .seq_valid   (seq_valid),
    .seq_entry   (seq_entry),
    .seq_sub     (seq_sub),
    .seq_prb     (seq_prb),
    .seq_cov     (seq_cov),
    .prb_ahead        (prb_ahead),
    .prb_ahead_number (prb_ahead_number),
    .prb_ahead_paired (prb_ahead_paired),
    .sums        (sums),
    .rdata       (store_rdata),
    .egress_free (store_free),
    .egress_read (store_read),
    .egress_sram (store_sram),
    .egress_prb  (store_prb),
    .egress_done (store_done),
    .prb_unread  (prb_unread)
  );

  // egress stream
  egress u_egress (
    .clk           (core_clock),
    .rst_n         (core_rst_n_q2),
    .sym_push      (start_take),
    .push_time     (start_time),
    .push_kind     (start_kind),
    .est_ready     (est_ready),
    .est_take      (est_take),
    .est_valid     (est_valid),
    .vector        (vector),
    .store_free    (store_free),
    .store_read    (store_read),
    .store_sram    (store_sram),
    .store_prb     (store_prb),
    .store_done    (store_done),
    .prb_unread    (prb_unread),
    .store_rdata   (store_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (egress_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // AXI4-Stream drives TVALID low throughout a reset. The egress slice clears
  // on the third core_clk edge of a reset, so the port takes the
  // synchronizer's asynchronous assertion as well.
  assign m_axis_tvalid = egress_tvalid && core_rst_sync_n;

endmodule
