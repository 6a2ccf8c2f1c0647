// Makassar-CE top-level testbench
module mce_tb;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] ALIGN_TIMEOUT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SYMBOLS = 12'h010;
  localparam logic [11:0] TIMEOUTS = 12'h014;
  localparam logic [11:0] DROPS = 12'h020;
  localparam logic [11:0] LATE = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D434531;

  localparam int PHASE_STEP0 = 0;
  localparam int PILOT_SEED = 6;
  localparam int SCALE = 7;
  localparam int SITE_STATUS = 8;
  localparam int SITE_SYMBOLS = 9;
  localparam int LENGTH_ERRORS = 10;
  localparam int RESET_DROPS = 11;

  localparam int REQ_DRAIN = 1;
  localparam int REQ_CUT = 2;
  localparam int REQ_RESET = 3;
  localparam int REQ_DISTURB = 4;
  localparam int REQ_RESTORE = 5;

  // drive a little after the edge, as in the AHB master
  localparam real DRIVE = 0.05;

  // resets rise at time 0 and fall this much later, ahead of every clock
  localparam real RAMP = 0.002;

  localparam int SITE_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;

  // design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hreset_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         site_clk0;
  logic         site_clk1;
  logic         site_clk2;
  logic         site_clk3;
  logic         site_rst0_n;
  logic         site_rst1_n;
  logic         site_rst2_n;
  logic         site_rst3_n;
  logic [63:0]  s0_axis_tdata;
  logic [15:0]  s0_axis_tuser;
  logic         s0_axis_tvalid;
  logic         s0_axis_tlast;
  logic         s0_axis_tready;
  logic [63:0]  s1_axis_tdata;
  logic [15:0]  s1_axis_tuser;
  logic         s1_axis_tvalid;
  logic         s1_axis_tlast;
  logic         s1_axis_tready;
  logic [63:0]  s2_axis_tdata;
  logic [15:0]  s2_axis_tuser;
  logic         s2_axis_tvalid;
  logic         s2_axis_tlast;
  logic         s2_axis_tready;
  logic [63:0]  s3_axis_tdata;
  logic [15:0]  s3_axis_tuser;
  logic         s3_axis_tvalid;
  logic         s3_axis_tlast;
  logic         s3_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  mce_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hreset_n       (hreset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .site_clk0      (site_clk0),
    .site_clk1      (site_clk1),
    .site_clk2      (site_clk2),
    .site_clk3      (site_clk3),
    .site_rst0_n    (site_rst0_n),
    .site_rst1_n    (site_rst1_n),
    .site_rst2_n    (site_rst2_n),
    .site_rst3_n    (site_rst3_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tuser  (s0_axis_tuser),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tlast  (s0_axis_tlast),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tuser  (s1_axis_tuser),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tlast  (s1_axis_tlast),
    .s1_axis_tready (s1_axis_tready),
    .s2_axis_tdata  (s2_axis_tdata),
    .s2_axis_tuser  (s2_axis_tuser),
    .s2_axis_tvalid (s2_axis_tvalid),
    .s2_axis_tlast  (s2_axis_tlast),
    .s2_axis_tready (s2_axis_tready),
    .s3_axis_tdata  (s3_axis_tdata),
    .s3_axis_tuser  (s3_axis_tuser),
    .s3_axis_tvalid (s3_axis_tvalid),
    .s3_axis_tlast  (s3_axis_tlast),
    .s3_axis_tready (s3_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  mce_tb_clock u_core_clock (.clk(core_clk));
  mce_tb_clock u_hclk_clock (.clk(hclk));
  mce_tb_clock u_site_clock0 (.clk(site_clk0));
  mce_tb_clock u_site_clock1 (.clk(site_clk1));
  mce_tb_clock u_site_clock2 (.clk(site_clk2));
  mce_tb_clock u_site_clock3 (.clk(site_clk3));

  // configuration port
  mce_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // site senders
  int   site_request [4];
  logic site_grant [4];
  int   site_sent [4];
  logic site_flushing [4];

  mce_tb_site #(.SITE(0), .DEPTH(SITE_DEPTH)) u_site0 (
    .clk(site_clk0), .core_clk(core_clk), .core_rst_n(core_rst_n), .rst_n(site_rst0_n),
    .tdata(s0_axis_tdata), .tuser(s0_axis_tuser), .tvalid(s0_axis_tvalid), .tlast(s0_axis_tlast), .tready(s0_axis_tready),
    .request(site_request[0]), .grant(site_grant[0]), .sent(site_sent[0]), .flushing(site_flushing[0])
  );

  mce_tb_site #(.SITE(1), .DEPTH(SITE_DEPTH)) u_site1 (
    .clk(site_clk1), .core_clk(core_clk), .core_rst_n(core_rst_n), .rst_n(site_rst1_n),
    .tdata(s1_axis_tdata), .tuser(s1_axis_tuser), .tvalid(s1_axis_tvalid), .tlast(s1_axis_tlast), .tready(s1_axis_tready),
    .request(site_request[1]), .grant(site_grant[1]), .sent(site_sent[1]), .flushing(site_flushing[1])
  );

  mce_tb_site #(.SITE(2), .DEPTH(SITE_DEPTH)) u_site2 (
    .clk(site_clk2), .core_clk(core_clk), .core_rst_n(core_rst_n), .rst_n(site_rst2_n),
    .tdata(s2_axis_tdata), .tuser(s2_axis_tuser), .tvalid(s2_axis_tvalid), .tlast(s2_axis_tlast), .tready(s2_axis_tready),
    .request(site_request[2]), .grant(site_grant[2]), .sent(site_sent[2]), .flushing(site_flushing[2])
  );

  mce_tb_site #(.SITE(3), .DEPTH(SITE_DEPTH)) u_site3 (
    .clk(site_clk3), .core_clk(core_clk), .core_rst_n(core_rst_n), .rst_n(site_rst3_n),
    .tdata(s3_axis_tdata), .tuser(s3_axis_tuser), .tvalid(s3_axis_tvalid), .tlast(s3_axis_tlast), .tready(s3_axis_tready),
    .request(site_request[3]), .grant(site_grant[3]), .sent(site_sent[3]), .flushing(site_flushing[3])
  );

  // egress
  mce_tb_egress u_egress (
    .clk(core_clk), .rst_n(core_rst_n),
    .tdata(m_axis_tdata), .tuser(m_axis_tuser), .tvalid(m_axis_tvalid), .tlast(m_axis_tlast), .tready(m_axis_tready)
  );

  mce_tb_scoreboard #(.DEPTH(EXPECT_DEPTH)) u_score (
    .clk(core_clk),
    .tdata(m_axis_tdata), .tuser(m_axis_tuser), .tvalid(m_axis_tvalid), .tlast(m_axis_tlast), .tready(m_axis_tready)
  );

  // run settings
  string test = "workload";
  string then_test = "";
  string case_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  real core_period = 0.8889;
  real host_period = 2.5;
  real site_ppm [4];
  int start_delay [4];
  longint watchdog_cycles = 200000;
  string phase = "power-on";
  int errors = 0;
  longint core_cycle = 0;

  // case
  logic [47:0] cfg [1024];
  int cfg_lines = 0;
  logic [31:0] counts [6];
  int site_lines [4];
  int expect_lines = 0;

  // what the partitions and the aligner should count
  int range_first [4];
  int range_last [4];
  logic [15:0] good_time [4][4096];
  int good_symbols [4];
  int length_errors [4];
  int cuts_low [4];
  int cuts_high [4];
  int leftover [4];
  int drops [4];
  int started = 0;
  int timeouts = 0;
  int extra_length_errors [4] = '{0, 0, 0, 0};
  int streams_running = 0;
  int reset_owner = -1;
  int lanes = 0;

  always @(posedge core_clk)
    core_cycle++;

  // Counted on the falling edge, so that a process woken by the rising edge
  // reads a settled count.
  longint host_cycle = 0;

  always @(negedge hclk)
    host_cycle++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR: %s (core cycle %0d, %s)", text, core_cycle, phase);
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_egress.errors + u_score.errors
           + u_site0.errors + u_site1.errors + u_site2.errors + u_site3.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("FIGURE cycles %0d", core_cycle);
    $display("test %s: %0d beats checked, %0d AHB accesses, %0d errors", test, u_score.index, u_ahb.accesses, total);
    $display("longest wait inside a symbol's records with tready high: %0d cycles", u_score.gap_longest);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test);
    $finish;
  endtask

  function automatic logic [11:0] site_reg(input int p, input int index);
    return 12'(32'h100 * (p + 1) + 4 * index);
  endfunction

  // per-site dispatch
  task automatic site_load(input int p, input string path, input int count);
    case (p)
      0: u_site0.load(path, count);
      1: u_site1.load(path, count);
      2: u_site2.load(path, count);
      default: u_site3.load(path, count);
    endcase
  endtask

  task automatic site_stream(input int p, input int first, input int last);
    case (p)
      0: u_site0.stream(first, last);
      1: u_site1.stream(first, last);
      2: u_site2.stream(first, last);
      default: u_site3.stream(first, last);
    endcase
  endtask

  task automatic site_idle(input int p, input int cycles);
    case (p)
      0: u_site0.idle(cycles);
      1: u_site1.idle(cycles);
      2: u_site2.idle(cycles);
      default: u_site3.idle(cycles);
    endcase
  endtask

  task automatic site_stop(input int p);
    case (p)
      0: u_site0.stop();
      1: u_site1.stop();
      2: u_site2.stop();
      default: u_site3.stop();
    endcase
  endtask

  task automatic site_restart(input int p);
    case (p)
      0: u_site0.restart();
      1: u_site1.restart();
      2: u_site2.restart();
      default: u_site3.restart();
    endcase
  endtask

  task automatic site_release(input int p, input int cycles);
    case (p)
      0: u_site0.release_reset(cycles);
      1: u_site1.release_reset(cycles);
      2: u_site2.release_reset(cycles);
      default: u_site3.release_reset(cycles);
    endcase
  endtask

  task automatic site_pulse_reset(input int p, input real delay_ns);
    case (p)
      0: u_site0.pulse_reset(delay_ns);
      1: u_site1.pulse_reset(delay_ns);
      2: u_site2.pulse_reset(delay_ns);
      default: u_site3.pulse_reset(delay_ns);
    endcase
  endtask

  task automatic site_random(input int p, input logic [15:0] first_time, input int symbols);
    case (p)
      0: u_site0.random_traffic(first_time, symbols);
      1: u_site1.random_traffic(first_time, symbols);
      2: u_site2.random_traffic(first_time, symbols);
      default: u_site3.random_traffic(first_time, symbols);
    endcase
  endtask

  task automatic site_trial(input int p, input int count, input real delay_ns);
    case (p)
      0: u_site0.reset_trial(count, delay_ns);
      1: u_site1.reset_trial(count, delay_ns);
      2: u_site2.reset_trial(count, delay_ns);
      default: u_site3.reset_trial(count, delay_ns);
    endcase
  endtask

  task automatic site_short(input int p, input int count);
    case (p)
      0: begin @(posedge site_clk0); u_site0.short_symbol(count); end
      1: begin @(posedge site_clk1); u_site1.short_symbol(count); end
      2: begin @(posedge site_clk2); u_site2.short_symbol(count); end
      default: begin @(posedge site_clk3); u_site3.short_symbol(count); end
    endcase
  endtask

  task automatic site_filler(input int p, input logic [15:0] first_time, input int symbols);
    case (p)
      0: u_site0.filler(first_time, symbols);
      1: u_site1.filler(first_time, symbols);
      2: u_site2.filler(first_time, symbols);
      default: u_site3.filler(first_time, symbols);
    endcase
  endtask

  function automatic int site_after(input int p, input int symbols);
    case (p)
      0: return u_site0.after_symbols(symbols);
      1: return u_site1.after_symbols(symbols);
      2: return u_site2.after_symbols(symbols);
      default: return u_site3.after_symbols(symbols);
    endcase
  endfunction

  task automatic site_measure(input int p, input bit on);
    case (p)
      0: u_site0.measure(on);
      1: u_site1.measure(on);
      2: u_site2.measure(on);
      default: u_site3.measure(on);
    endcase
  endtask

  task automatic site_fill(input int p, output int accepted, output int stalled, output int longest);
    case (p)
      0: begin accepted = u_site0.accepted; stalled = u_site0.stalled_cycles; longest = u_site0.longest_stall; end
      1: begin accepted = u_site1.accepted; stalled = u_site1.stalled_cycles; longest = u_site1.longest_stall; end
      2: begin accepted = u_site2.accepted; stalled = u_site2.stalled_cycles; longest = u_site2.longest_stall; end
      default: begin accepted = u_site3.accepted; stalled = u_site3.stalled_cycles; longest = u_site3.longest_stall; end
    endcase
  endtask

  // symbols that partition p will see in its range
  task automatic site_summary(input int p);
    case (p)
      0: u_site0.summarize(range_first[p], range_last[p]);
      1: u_site1.summarize(range_first[p], range_last[p]);
      2: u_site2.summarize(range_first[p], range_last[p]);
      default: u_site3.summarize(range_first[p], range_last[p]);
    endcase
    case (p)
      0: begin good_symbols[p] = u_site0.good_symbols; length_errors[p] = u_site0.length_errors; cuts_low[p] = u_site0.sure_cuts; cuts_high[p] = u_site0.cuts; end
      1: begin good_symbols[p] = u_site1.good_symbols; length_errors[p] = u_site1.length_errors; cuts_low[p] = u_site1.sure_cuts; cuts_high[p] = u_site1.cuts; end
      2: begin good_symbols[p] = u_site2.good_symbols; length_errors[p] = u_site2.length_errors; cuts_low[p] = u_site2.sure_cuts; cuts_high[p] = u_site2.cuts; end
      default: begin good_symbols[p] = u_site3.good_symbols; length_errors[p] = u_site3.length_errors; cuts_low[p] = u_site3.sure_cuts; cuts_high[p] = u_site3.cuts; end
    endcase
    for (int i = 0; i < good_symbols[p] && i < 4096; i++) begin
      case (p)
        0: good_time[p][i] = u_site0.good_time[i];
        1: good_time[p][i] = u_site1.good_time[i];
        2: good_time[p][i] = u_site2.good_time[i];
        default: good_time[p][i] = u_site3.good_time[i];
      endcase
    end
  endtask

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    u_ahb.check(address, expected, mask, what);
  endtask

  function automatic logic [31:0] rw_mask(input int index);
    if (index < PILOT_SEED)
      return 32'h00FF_FFFF;
    if (index == PILOT_SEED)
      return 32'h7FFF_FFFF;
    if (index == SCALE)
      return 32'h0000_0F0F;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    return (index == SCALE) ? 32'h0000_0808 : 32'h0;
  endfunction

  // Poll ID until the core-ready flag lets an access through.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int tries = 0; tries < 100; tries++) begin
      u_ahb.access(ID, 1'b0, 3'd2, 32'h0, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads 0x%08h", data));
        return;
      end
      repeat (4) @(posedge hclk);
    end
    fail("the configuration port never left ERROR after the core reset");
  endtask

  // every register at its reset value; length errors already taken are allowed
  task automatic check_reset_values(input string what, input int length_errors_allowed);
    logic [31:0] data;
    reg_check(ID, ID_VALUE, 32'hFFFF_FFFF, what);
    reg_check(ALIGN_TIMEOUT, 32'h0, 32'hFFFF_FFFF, what);
    reg_check(STATUS, 32'h0, 32'h0000_0001, what);
    reg_check(SYMBOLS, 32'h0, 32'hFFFF_FFFF, what);
    reg_check(TIMEOUTS, 32'h0, 32'hFFFF_FFFF, what);
    for (int p = 0; p < 4; p++)
      reg_check(DROPS + 12'(4 * p), 32'h0, 32'hFFFF_FFFF, what);
    for (int p = 0; p < 4; p++) begin
      for (int index = 0; index < 8; index++)
        reg_check(site_reg(p, index), reset_value(index), 32'hFFFF_FFFF, what);
      reg_check(site_reg(p, SITE_STATUS), 32'h0, 32'h0000_0007, what);
      reg_check(site_reg(p, SITE_SYMBOLS), 32'h0, 32'hFFFF_FFFF, what);
      reg_read(site_reg(p, LENGTH_ERRORS), data);
      if (data > 32'(length_errors_allowed))
        fail($sformatf("%s: partition %0d LENGTH_ERRORS is %0d", what, p, data));
      reg_check(site_reg(p, RESET_DROPS), 32'h0, 32'hFFFF_FFFF, what);
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "/", name};
    for (int i = 0; i < 6; i++)
      counts[i] = '0;
    $readmemh({folder, "/count.mem"}, counts);
    for (int p = 0; p < 4; p++) begin
      site_lines[p] = int'(counts[p]);
      if (site_lines[p] == 0)
        fail($sformatf("case %s: no beats for site %0d", name, p));
      else
        site_load(p, $sformatf("%s/site%0d.mem", folder, p), site_lines[p]);
    end
    expect_lines = int'(counts[4]);
    cfg_lines = int'(counts[5]);
    if (expect_lines == 0)
      fail($sformatf("case %s: no expected beats", name));
    u_score.load({folder, "/expect.mem"}, expect_lines);
    if (cfg_lines > 1024) begin
      fail($sformatf("case %s: %0d configuration writes, more than the bench holds", name, cfg_lines));
      cfg_lines = 1024;
    end
    if (cfg_lines > 0)
      $readmemh({folder, "/cfg.mem"}, cfg, 0, cfg_lines - 1);
    $display("case %s: %0d %0d %0d %0d beats in, %0d out, %0d writes", name,
             site_lines[0], site_lines[1], site_lines[2], site_lines[3], expect_lines, cfg_lines);
  endtask

  task automatic configure();
    phase = "configuration";
    for (int i = 0; i < cfg_lines; i++)
      reg_write(cfg[i][43:32], cfg[i][31:0]);
  endtask

  // a partition register as the case's configuration leaves it
  function automatic logic [31:0] configured(input int p, input int index);
    logic [31:0] value;
    value = reset_value(index);
    for (int i = 0; i < cfg_lines; i++)
      if (cfg[i][43:32] == site_reg(p, index))
        value = cfg[i][31:0];
    return value;
  endfunction

  // a is older than b, modulo 2^16
  function automatic bit older(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance != 16'h0 && distance < 16'h8000;
  endfunction

  // The aligner starts a timestamp that every partition holds and drops a bank that is
  // older than the newest head, since that partition can never match it. With a time-out,
  // heads that wait for an empty partition are dropped, one time-out for each round.
  task automatic align(input bit with_timeout);
    int head [4];
    logic [15:0] newest;
    bit present [4];
    bit any;
    bit all;
    bit dropped;
    started = 0;
    timeouts = 0;
    for (int p = 0; p < 4; p++) begin
      head[p] = 0;
      drops[p] = 0;
    end
    forever begin
      any = 1'b0;
      all = 1'b1;
      for (int p = 0; p < 4; p++) begin
        present[p] = head[p] < good_symbols[p];
        if (present[p] && !any) begin
          newest = good_time[p][head[p]];
          any = 1'b1;
        end
        all = all && present[p];
      end
      if (!any)
        break;
      for (int p = 0; p < 4; p++)
        if (present[p] && older(newest, good_time[p][head[p]]))
          newest = good_time[p][head[p]];
      dropped = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (present[p] && older(good_time[p][head[p]], newest)) begin
          drops[p]++;
          head[p]++;
          dropped = 1'b1;
        end
      end
      if (dropped)
        continue;
      if (all) begin
        started++;
        for (int p = 0; p < 4; p++)
          head[p]++;
      end
      else if (with_timeout) begin
        timeouts++;
        for (int p = 0; p < 4; p++) begin
          if (present[p]) begin
            drops[p]++;
            head[p]++;
          end
        end
      end
      else begin
        break;
      end
    end
    for (int p = 0; p < 4; p++)
      leftover[p] = good_symbols[p] - head[p];
  endtask

  // expected counts for the ranges, checked against the case's own output
  task automatic plan(input bit with_timeout, input int first, input int count);
    int estimates;
    for (int p = 0; p < 4; p++)
      site_summary(p);
    align(with_timeout);
    estimates = 0;
    for (int i = first; i < first + count; i++)
      if (u_score.expected[i][145:144] == 2'd0)
        estimates++;
    if (estimates != 64 * started)
      fail($sformatf("the case's output holds %0d estimate beats, and the bench aligns %0d symbols", estimates, started));
    u_score.window(first, count);
  endtask

  task automatic launch();
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          site_idle(q, start_delay[q]);
          site_stream(q, range_first[q], range_last[q]);
          streams_running--;
        end
      join_none
    end
  endtask

  task automatic wait_output();
    phase = "waiting for the expected output";
    while (!u_score.done())
      @(posedge core_clk);
  endtask

  // Wait until every partition holds what it can take, then compare the counters.
  task automatic settle_and_check();
    logic [31:0] data;
    bit settled;
    phase = "waiting for the site streams to end";
    while (streams_running > 0)
      @(posedge core_clk);
    phase = "waiting for the partitions and the aligner";
    repeat (1000) @(posedge core_clk);
    for (int tries = 0; tries < 400; tries++) begin
      settled = 1'b1;
      for (int p = 0; p < 4 && settled; p++) begin
        reg_read(site_reg(p, SITE_SYMBOLS), data);
        settled = data == 32'(expected_site_symbols(p));
        reg_read(DROPS + 12'(4 * p), data);
        settled = settled && data == 32'(drops[p]);
      end
      if (settled)
        break;
      repeat (64) @(posedge hclk);
    end
    phase = "counter checks";
    for (int p = 0; p < 4; p++) begin
      reg_check(site_reg(p, SITE_SYMBOLS), 32'(expected_site_symbols(p)), 32'hFFFF_FFFF, $sformatf("partition %0d SYMBOLS", p));
      reg_check(site_reg(p, LENGTH_ERRORS), 32'(length_errors[p] + extra_length_errors[p]), 32'hFFFF_FFFF,
                $sformatf("partition %0d LENGTH_ERRORS", p));
      reg_read(site_reg(p, RESET_DROPS), data);
      if (data < 32'(cuts_low[p]) || data > 32'(cuts_high[p]))
        fail($sformatf("partition %0d RESET_DROPS is %0d, expected %0d to %0d", p, data, cuts_low[p], cuts_high[p]));
      reg_check(DROPS + 12'(4 * p), 32'(drops[p]), 32'hFFFF_FFFF, $sformatf("DROPS_%0d", p));
    end
    reg_check(SYMBOLS, 32'(started), 32'hFFFF_FFFF, "top SYMBOLS");
    reg_check(TIMEOUTS, 32'(timeouts), 32'hFFFF_FFFF, "TIMEOUTS");
    reg_check(STATUS, 32'(timeouts > 0), 32'h0000_0001, "TIMEOUT_SEEN");
  endtask

  // Two banks hold what the aligner leaves, and the rest waits in the buffer.
  function automatic int expected_site_symbols(input int p);
    return good_symbols[p] - ((leftover[p] > 2) ? leftover[p] - 2 : 0);
  endfunction

  // requests of the site senders: drain, drain with a free bank, and one reset at a time
  task automatic serve_site(input int p);
    logic [31:0] symbols;
    logic [31:0] lengths;
    logic [31:0] status;
    forever begin
      while (site_request[p] == 0)
        @(posedge core_clk);
      if (site_request[p] == REQ_RESET) begin
        while (reset_owner >= 0)
          @(posedge core_clk);
        reset_owner = p;
        owner_flushed = 1'b0;
      end
      else if (site_request[p] == REQ_DISTURB) begin
        // Every field takes a value other than the one that the symbol uses.
        for (int index = 0; index < 8; index++)
          reg_write(site_reg(p, index), ~configured(p, index));
      end
      else if (site_request[p] == REQ_RESTORE) begin
        for (int i = 0; i < cfg_lines; i++)
          if (cfg[i][43:40] == 4'(p + 1) && cfg[i][39:37] == 3'd0)
            reg_write(cfg[i][43:32], cfg[i][31:0]);
      end
      else begin
        forever begin
          reg_read(site_reg(p, SITE_SYMBOLS), symbols);
          reg_read(site_reg(p, LENGTH_ERRORS), lengths);
          if (symbols + lengths >= 32'(site_sent[p])) begin
            if (site_request[p] == REQ_DRAIN)
              break;
            reg_read(site_reg(p, SITE_STATUS), status);
            if (!status[status[2]])
              break;
          end
          repeat (32) @(posedge hclk);
        end
      end
      site_grant[p] = 1'b1;
      while (site_request[p] != 0)
        @(posedge core_clk);
      site_grant[p] = 1'b0;
    end
  endtask

  // The reset lock is free again once its owner has left the flush.
  bit owner_flushed = 1'b0;

  always @(posedge core_clk) begin
    if (reset_owner >= 0) begin
      if (site_flushing[reset_owner])
        owner_flushed = 1'b1;
      else if (owner_flushed)
        reset_owner = -1;
    end
  end

  // clocks and resets

  // The site clocks follow the core period, so their ppm offsets hold against core_clk
  // whatever +period_ns gives.
  task automatic start_clocks();
    real site_period;
    u_core_clock.start(core_period, 0.5);
    u_hclk_clock.start(host_period, 0.1 + 0.001 * $urandom_range(1000));
    site_period = core_period * 1125.0 / 390.625;
    u_site_clock0.start(site_period / (1.0 + 1.0e-6 * site_ppm[0]), 0.2 + 0.001 * $urandom_range(2000));
    u_site_clock1.start(site_period / (1.0 + 1.0e-6 * site_ppm[1]), 0.2 + 0.001 * $urandom_range(2000));
    u_site_clock2.start(site_period / (1.0 + 1.0e-6 * site_ppm[2]), 0.2 + 0.001 * $urandom_range(2000));
    u_site_clock3.start(site_period / (1.0 + 1.0e-6 * site_ppm[3]), 0.2 + 0.001 * $urandom_range(2000));
  endtask

  // every domain reset from the start, released in turn
  task automatic power_on();
    phase = "power-on reset";
    repeat (40) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        site_release(q, 20);
      join_none
    end
    @(posedge hclk);
    hreset_n <= #(DRIVE) 1'b1;
    repeat (2) @(posedge hclk);
    @(posedge core_clk);
    core_rst_n <= #(DRIVE) 1'b1;
    wait_core_ready();
    read_lanes();
  endtask

  // The lanes set the slowest pace of a symbol's records, one PRB every
  // 12 x 36 / LANES cycles, so with tready high no gap may exceed two PRBs.
  task automatic read_lanes();
    logic [31:0] status;
    reg_read(STATUS, status);
    lanes = int'(status[11:8]);
    if (lanes < 2 || lanes > 4)
      fail($sformatf("STATUS.LANES is %0d", lanes));
    else
      u_score.gap_limit = 2 * 12 * 36 / lanes;
  endtask

  // core reset of the given length, asserted just after an edge
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= #(DRIVE) 1'b1;
  endtask

  task automatic watchdog();
    forever begin
      repeat (1024) @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d core cycles", core_cycle));
        finish_run();
      end
      if (total_errors() > 40) begin
        fail("too many errors, run stopped");
        finish_run();
      end
    end
  endtask

  // tests

  // Sustained traffic with tready high: throughput, and the activity for power.
  task automatic run_workload();
    real cycles;
    power_on();
    load_case(case_name);
    configure();
    traffic(1'b0);
    cycles = u_score.symbol_cycles();
    if (cycles == 0.0)
      fail("too few symbols for a steady-state figure");
    $display("FIGURE symbol_cycles %0.1f", cycles);
    $display("FIGURE mac_lanes %0d", lanes);
    check_clear(SYMBOLS, "top SYMBOLS");
    for (int p = 0; p < 4; p++)
      check_clear(site_reg(p, SITE_SYMBOLS), $sformatf("partition %0d SYMBOLS", p));
  endtask

  task automatic traffic(input bit with_timeout);
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_lines[p];
    end
    plan(with_timeout, 0, expect_lines);
    phase = "traffic";
    launch();
    wait_output();
    settle_and_check();
  endtask

  // a write to a counter clears it
  task automatic check_clear(input logic [11:0] address, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data == 32'h0)
      fail($sformatf("%s is zero before the clear test", what));
    reg_write(address, $urandom);
    reg_check(address, 32'h0, 32'hFFFF_FFFF, {what, " after a write"});
  endtask

  // Required run: +100, -100, +50 and 0 ppm, a full symbol of skew, under 50,000 core cycles.
  task automatic run_ppm();
    longint cycles;
    power_on();
    load_case(case_name);
    configure();
    for (int p = 0; p < 4; p++)
      site_measure(p, 1'b1);
    traffic(1'b0);
    cycles = core_cycle;
    for (int p = 0; p < 4; p++)
      site_measure(p, 1'b0);
    if (cycles >= 50000)
      fail($sformatf("the ppm run took %0d core cycles, over 50,000", cycles));
    report_fill(cycles);
  endtask

  // The bench sees the elastic buffers only at their ports. A buffer is
  // empty before the first beat and again once every accepted beat is in
  // the grid, so its lowest fill is 0. tready falls when the site side
  // counts 57 entries against the read pointer it has synchronized, so a
  // stall longer than that crossing means the buffer holds exactly 57. This
  // needs symbols longer than the buffer, so that the header FIFO never
  // fills.
  localparam int BUFFER_ENTRIES = 64;
  localparam int READY_FILL = 57;
  localparam int CROSSING_CYCLES = 4;

  task automatic report_fill(input longint cycles);
    logic [31:0] symbols;
    int accepted;
    int stalled;
    int longest;
    phase = "fill figures";
    for (int p = 0; p < 4; p++) begin
      site_fill(p, accepted, stalled, longest);
      reg_read(site_reg(p, SITE_SYMBOLS), symbols);
      if (accepted != 768 * int'(symbols))
        fail($sformatf("partition %0d took %0d beats at its port and wrote %0d symbols to the grid", p, accepted, symbols));
      if (longest > CROSSING_CYCLES)
        $display("ppm: site %0d fill min 0 max %0d of %0d, margin %0d to overflow and 0 to underflow (port: %0d beats, tready low %0d site cycles, longest %0d)",
                 p, READY_FILL, BUFFER_ENTRIES, BUFFER_ENTRIES - READY_FILL, accepted, stalled, longest);
      else
        $display("ppm: site %0d fill min 0 max at most %0d of %0d, margin at least %0d to overflow and 0 to underflow (port: %0d beats, tready low %0d site cycles, longest %0d)",
                 p, READY_FILL - 1, BUFFER_ENTRIES, BUFFER_ENTRIES - READY_FILL + 1, accepted, stalled, longest);
    end
    $display("ppm: %0d core cycles, limit 50,000", cycles);
  endtask

  // m_axis_tready: random, held after every covariance record, and long holds
  task automatic run_stalls();
    power_on();
    load_case(case_name);
    configure();
    fork
      traffic(1'b0);
      begin
        u_egress.random_ready(50);
        wait_beats(expect_lines / 10);
        u_egress.hold_after_records(20);
        wait_beats(expect_lines * 3 / 10);
        u_egress.hold_after_records(0);
        u_egress.always_ready();
        u_egress.hold(3000);
        wait_beats(expect_lines * 4 / 10);
        u_egress.bursts(40, 400);
        wait_beats(expect_lines * 6 / 10);
        u_egress.always_ready();
        u_egress.hold(25000);
        wait_beats(expect_lines * 7 / 10);
        u_egress.random_ready(30);
        wait_beats(expect_lines);
        u_egress.always_ready();
      end
    join
    $display("m_axis_tready held %0d cycles with a beat waiting", u_egress.stalled_cycles);
  endtask

  task automatic wait_beats(input int count);
    while (u_score.received < count && !u_score.done())
      @(posedge core_clk);
  endtask

  // Configuration written in the middle of a symbol must wait for the next one, so
  // each partition gets random values halfway through one symbol and its own back
  // before the next symbol is sent.
  task automatic run_framing();
    power_on();
    load_case(case_name);
    configure();
    u_site0.disturb(1);
    u_site1.disturb(5);
    u_site2.disturb(8);
    u_site3.disturb(6);
    traffic(1'b0);
    bad_lengths();
    for (int p = 0; p < 4; p++)
      check_clear(site_reg(p, LENGTH_ERRORS), $sformatf("partition %0d LENGTH_ERRORS", p));
  endtask

  // The case gives each kind of bad length to one partition only, so every
  // partition now gets a long, a short and a one-beat symbol. All three are
  // dropped and nothing reaches the aligner.
  task automatic bad_lengths();
    logic [31:0] lengths [4];
    logic [31:0] data;
    bit counted;
    phase = "a long, a short and a one-beat symbol at every partition";
    for (int p = 0; p < 4; p++)
      reg_read(site_reg(p, LENGTH_ERRORS), lengths[p]);
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          site_short(q, 800);
          site_short(q, 767);
          site_short(q, 1);
          streams_running--;
        end
      join_none
    end
    while (streams_running > 0)
      @(posedge core_clk);

    for (int tries = 0; tries < 100; tries++) begin
      counted = 1'b1;
      for (int p = 0; p < 4 && counted; p++) begin
        reg_read(site_reg(p, LENGTH_ERRORS), data);
        counted = data == lengths[p] + 32'd3;
      end
      if (counted)
        break;
      repeat (64) @(posedge hclk);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(site_reg(p, LENGTH_ERRORS), lengths[p] + 32'd3, 32'hFFFF_FFFF, $sformatf("partition %0d LENGTH_ERRORS after bad lengths", p));
      reg_check(site_reg(p, SITE_SYMBOLS), 32'(expected_site_symbols(p)), 32'hFFFF_FFFF, $sformatf("partition %0d SYMBOLS after bad lengths", p));
      reg_check(site_reg(p, SITE_STATUS), 32'h0, 32'h0000_0003, $sformatf("partition %0d sym_ready after bad lengths", p));
      reg_check(DROPS + 12'(4 * p), 32'(drops[p]), 32'hFFFF_FFFF, $sformatf("DROPS_%0d after bad lengths", p));
    end
    reg_check(SYMBOLS, 32'(started), 32'hFFFF_FFFF, "top SYMBOLS after bad lengths");
  endtask

  task automatic run_clean();
    power_on();
    load_case(case_name);
    configure();
    u_score.zero_covariance = 1'b1;
    u_egress.random_ready(90);
    traffic(1'b0);
    if (u_score.covariance_beats == 0)
      fail("the noise-free case gave no covariance records");

    // Then PRB sums on the carry and saturation edges of the estimate, with
    // shifts of 0 to 3, after a clear of every counter.
    u_score.zero_covariance = 1'b0;
    clear_counters();
    load_case("corners");
    configure();
    traffic(1'b0);
  endtask

  task automatic clear_counters();
    phase = "counter clear";
    reg_write(SYMBOLS, 32'h0);
    reg_write(TIMEOUTS, 32'h0);
    for (int p = 0; p < 4; p++) begin
      reg_write(DROPS + 12'(4 * p), 32'h0);
      reg_write(site_reg(p, SITE_SYMBOLS), 32'h0);
      reg_write(site_reg(p, LENGTH_ERRORS), 32'h0);
      reg_write(site_reg(p, RESET_DROPS), 32'h0);
    end
  endtask

  task automatic run_reset_site();
    int total;
    power_on();
    load_case(case_name);
    configure();
    traffic(1'b0);
    total = 0;
    for (int p = 0; p < 4; p++)
      total += cuts_high[p];
    if (total == 0)
      fail("the case resets no site");
    for (int p = 0; p < 4; p++)
      if (cuts_low[p] > 0)
        check_clear(site_reg(p, RESET_DROPS), $sformatf("partition %0d RESET_DROPS", p));
  endtask

  task automatic run_timeout();
    logic [31:0] data;
    power_on();
    load_case(case_name);
    configure();
    reg_read(ALIGN_TIMEOUT, data);
    if (data[15:0] == 16'h0)
      fail("the case leaves ALIGN_TIMEOUT at 0");
    traffic(1'b1);
    if (timeouts == 0)
      fail("the case takes no time-out");

    // TIMEOUT_SEEN: a 0 leaves it, a 1 clears it, LANES stays
    reg_read(STATUS, data);
    lanes = int'(data[11:8]);
    reg_write(STATUS, 32'hFFFF_FFFE);
    reg_check(STATUS, 32'h1 | (32'(lanes) << 8), 32'h0000_0F01, "STATUS after writing 0 to TIMEOUT_SEEN");
    reg_write(STATUS, 32'h0000_0001);
    reg_check(STATUS, 32'(lanes) << 8, 32'h0000_0F01, "STATUS after writing 1 to TIMEOUT_SEEN");
    check_clear(TIMEOUTS, "TIMEOUTS");
    for (int p = 0; p < 4; p++)
      if (drops[p] > 0)
        check_clear(DROPS + 12'(4 * p), $sformatf("DROPS_%0d", p));
  endtask

  // Core reset alone in mid-traffic, then a fresh slot.
  task automatic run_reset_core();
    int prefix;
    logic [15:0] first_slot [2];
    logic [31:0] data;
    logic error;
    power_on();
    load_case(case_name);
    configure();
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_lines[p];
    end
    plan(1'b0, 0, expect_lines);
    phase = "traffic before the core reset";
    launch();
    wait_beats(100);
    if (u_score.done())
      fail("the case ended before the core reset");

    phase = "core reset";
    for (int p = 0; p < 4; p++)
      site_stop(p);
    fork
      core_reset(32);
      begin
        wait (!core_rst_n);
        repeat (4) @(posedge hclk);
        u_ahb.access(ID, 1'b0, 3'd2, 32'h0, data, error);
        if (!error)
          fail("an access during the core reset got OKAY");
      end
    join
    u_score.window(0, 0);
    while (streams_running > 0)
      @(posedge core_clk);

    // Four beats and tlast from the first cycle after the reset. They close the symbol
    // that the reset cut, which the port then discards uncounted, unless a site had
    // stopped right after a tlast and they make a short symbol.
    extra_length_errors = '{int'(!u_site0.open_symbol), int'(!u_site1.open_symbol),
                            int'(!u_site2.open_symbol), int'(!u_site3.open_symbol)};
    for (int p = 0; p < 4; p++) begin
      site_restart(p);
      fork
        automatic int q = p;
        site_short(q, 4);
      join_none
    end
    wait_core_ready();
    check_reset_values("after the core reset", 1);
    configure();

    // a fresh slot, the first two symbols of the case
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_after(p, 2);
    end
    for (int p = 0; p < 4; p++)
      site_summary(p);
    first_slot[0] = good_time[0][0];
    first_slot[1] = good_time[0][1];
    prefix = 0;
    while (prefix < expect_lines && (u_score.expected[prefix][143:128] == first_slot[0] || u_score.expected[prefix][143:128] == first_slot[1]))
      prefix++;
    plan(1'b0, 0, prefix);
    phase = "fresh slot after the core reset";
    repeat (200) @(posedge core_clk);
    launch();
    wait_output();
    settle_and_check();
  endtask

  // Every reset at its minimum length, together, from a random state; then site resets
  // swept across a beat's crossing, between the symbols of a clean case.
  task automatic run_reset_mix();
    logic [15:0] first_time;
    bit random_bus;
    int trial_site [12];
    int trial_symbol [12];
    int symbols;
    power_on();

    phase = "random traffic";
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 8; index++)
        reg_write(site_reg(p, index), $urandom);
    reg_write(ALIGN_TIMEOUT, 32'($urandom_range(200, 20)));
    u_egress.random_ready(60);
    first_time = 16'($urandom);
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          site_random(q, first_time, 8);
          streams_running--;
        end
      join_none
    end
    random_bus = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic error;
        while (random_bus) begin
          u_ahb.access(12'($urandom_range(12'h53C)) & 12'hFFC, 1'b0, 3'd2, 32'h0, data, error);
          repeat ($urandom_range(40)) @(posedge hclk);
        end
      end
    join_none
    repeat ($urandom_range(9000, 5000)) @(posedge core_clk);

    phase = "all resets together";
    random_bus = 1'b0;
    for (int p = 0; p < 4; p++)
      site_stop(p);
    #(0.001 * $urandom_range(3000));
    fork
      begin
        core_rst_n = 1'b0;
        repeat (32) @(posedge core_clk);
        core_rst_n <= #(DRIVE) 1'b1;
      end
      begin
        hreset_n = 1'b0;
        repeat (4) @(posedge hclk);
        hreset_n <= #(DRIVE) 1'b1;
      end
      site_pulse_reset(0, 0.0);
      site_pulse_reset(1, 0.0);
      site_pulse_reset(2, 0.0);
      site_pulse_reset(3, 0.0);
    join
    while (streams_running > 0)
      @(posedge core_clk);
    u_egress.random_ready(80);
    wait_core_ready();
    check_reset_values("after every reset together", 0);

    phase = "clean traffic with site reset trials";
    load_case(case_name);
    configure();
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_lines[p];
      site_restart(p);
    end
    plan(1'b0, 0, expect_lines);
    symbols = good_symbols[0];
    if (symbols == 0)
      symbols = 1;
    for (int k = 0; k < 12; k++) begin
      trial_site[k] = k % 4;
      trial_symbol[k] = (k / 4) % symbols;
      cuts_high[k % 4]++;
    end
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          int first;
          int last;
          first = 0;
          for (int s = 0; s < symbols; s++) begin
            last = (s == symbols - 1) ? site_lines[q] : site_after(q, s + 1);
            for (int k = 0; k < 12; k++)
              if (trial_site[k] == q && trial_symbol[k] == s)
                site_trial(q, $urandom_range(3, 1), 0.05 + core_period * (real'(k) + 0.001 * $urandom_range(999)));
            site_stream(q, first, last);
            first = last;
          end
          streams_running--;
        end
      join_none
    end
    wait_output();
    settle_and_check();
    $display("site resets in the trials: %0d %0d %0d %0d", u_site0.resets, u_site1.resets, u_site2.resets, u_site3.resets);
  endtask

  // configuration port: reset values, masks, responses, and resets around accesses
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] pattern;
    logic error;
    phase = "hclk domain out of reset, core domain held";
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        site_release(q, 20);
      join_none
    end
    repeat (8) @(posedge hclk);
    hreset_n <= #(DRIVE) 1'b1;

    // One cycle early, the slave is still in reset and must not see the transfer.
    // Seen, it would get ERROR, since the core domain is still held.
    @(posedge hclk);
    u_ahb.busy = 1'b1;
    u_ahb.transfer(ID, 1'b0, 3'd2, 32'h0, data, error);
    if (error)
      fail("a transfer sampled on the edge that releases the hclk domain was seen");
    u_ahb.transfer(ID, 1'b0, 3'd2, 32'h0, data, error);
    u_ahb.busy = 1'b0;
    if (!error)
      fail("an access after hreset_n, with the core domain in reset, got OKAY");

    phase = "first access after the core domain leaves reset";
    @(posedge core_clk);
    core_rst_n <= #(DRIVE) 1'b1;
    repeat (5) @(posedge core_clk);
    @(posedge hclk);
    u_ahb.busy = 1'b1;
    u_ahb.transfer(ID, 1'b0, 3'd2, 32'h0, data, error);
    u_ahb.busy = 1'b0;
    if (!error && data !== ID_VALUE)
      fail($sformatf("the first access after the core reset read ID as 0x%08h", data));
    $display("first access after the core domain left reset: %s", error ? "ERROR" : "OKAY");
    repeat (8) @(posedge hclk);
    u_ahb.busy = 1'b1;
    u_ahb.transfer(ID, 1'b0, 3'd2, 32'h0, data, error);
    u_ahb.busy = 1'b0;
    if (error || data !== ID_VALUE)
      fail($sformatf("eight hclk cycles after the core reset ID reads 0x%08h, error %0d", data, error));

    phase = "reset values";
    repeat (100) @(posedge core_clk);
    check_reset_values("after power-on", 0);
    reg_read(STATUS, data);
    lanes = int'(data[11:8]);
    if (lanes < 2 || lanes > 4)
      fail($sformatf("STATUS.LANES is %0d", lanes));
    for (int p = 0; p < 4; p++) begin
      reg_check(site_reg(p, SITE_STATUS), 32'h8, 32'hF, $sformatf("partition %0d STATUS with the buffer running", p));
      for (int index = 12; index < 64; index++)
        reg_check(site_reg(p, index), 32'h0, 32'hFFFF_FFFF, "unlisted partition register");
    end

    phase = "masks and decoding";
    reg_write(ALIGN_TIMEOUT, 32'hFFFF_FFFF);
    reg_check(ALIGN_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "ALIGN_TIMEOUT mask");
    reg_write(ALIGN_TIMEOUT, 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int index = 0; index < 8; index++) begin
        reg_write(site_reg(p, index), 32'hFFFF_FFFF);
        reg_check(site_reg(p, index), rw_mask(index), 32'hFFFF_FFFF, "RW mask, ones");
        reg_write(site_reg(p, index), 32'h0);
        reg_check(site_reg(p, index), 32'h0, 32'hFFFF_FFFF, "RW mask, zeros");
      end
      for (int index = 8; index < 16; index++) begin
        reg_write(site_reg(p, index), 32'hFFFF_FFFF);
        reg_check(site_reg(p, index), (index == SITE_STATUS) ? 32'h8 : 32'h0, 32'hFFFF_FFFF, "read-only or unlisted register after a write");
      end
      for (int index = 0; index < 8; index++)
        reg_check(site_reg(p, index), 32'h0, 32'hFFFF_FFFF, "RW register after writes to read-only and unlisted ones");
    end
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 8; index++)
        reg_write(site_reg(p, index), pattern_of(p, index));
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 8; index++)
        reg_check(site_reg(p, index), pattern_of(p, index) & rw_mask(index), 32'hFFFF_FFFF, "distinct value in every register");
    for (int p = 3; p >= 0; p--)
      for (int index = 7; index >= 0; index--)
        reg_write(site_reg(p, index), ~pattern_of(p, index));
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 8; index++)
        reg_check(site_reg(p, index), ~pattern_of(p, index) & rw_mask(index), 32'hFFFF_FFFF, "register after writes to the others");
    for (int p = 3; p >= 0; p--)
      for (int index = 7; index >= 0; index--)
        reg_write(site_reg(p, index), pattern_of(p, index));
    reg_write(ID, 32'h0);
    reg_check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'(lanes) << 8, 32'h0000_0F01, "STATUS after a write");
    reg_write(SYMBOLS, 32'hFFFF_FFFF);
    reg_check(SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after a write");
    for (int address = 'h00C; address < 'h100; address += 4) begin
      if (address == 'h010 || address == 'h014 || (address >= 'h020 && address < 'h030))
        continue;
      reg_write(12'(address), 32'hFFFF_FFFF);
      reg_check(12'(address), 32'h0, 32'hFFFF_FFFF, "unlisted top register");
    end
    reg_check(ALIGN_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "ALIGN_TIMEOUT after writes to unlisted top registers");

    phase = "reserved space";
    for (int address = 'h500; address < 'h1000; address += 'hFC) begin
      reg_write(12'(address), 32'hFFFF_FFFF);
      reg_check(12'(address), 32'h0, 32'hFFFF_FFFF, "reserved space");
    end
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 8; index++)
        reg_check(site_reg(p, index), pattern_of(p, index) & rw_mask(index), 32'hFFFF_FFFF, "register after writes to reserved space");

    phase = "ERROR responses";
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.access(site_reg(1, 0), 1'b1, 3'(size), 32'h0012_3456, data, error);
      if (!error)
        fail($sformatf("a write of size %0d got OKAY", size));
      u_ahb.access(site_reg(1, 0), 1'b0, 3'(size), 32'h0, data, error);
      if (!error)
        fail($sformatf("a read of size %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.access(site_reg(1, 0) + 12'(offset), 1'b1, 3'd2, 32'h0012_3456, data, error);
      if (!error)
        fail($sformatf("a write at offset %0d got OKAY", offset));
      u_ahb.access(site_reg(1, 0) + 12'(offset), 1'b0, 3'd2, 32'h0, data, error);
      if (!error)
        fail($sformatf("a read at offset %0d got OKAY", offset));
    end
    reg_check(site_reg(1, 0), pattern_of(1, 0) & rw_mask(0), 32'hFFFF_FFFF, "register after refused writes");

    phase = "transfers that the slave must not see";
    u_ahb.acquire();
    ahb_hsel <= #(DRIVE) 1'b0;
    ahb_haddr <= #(DRIVE) site_reg(2, 1);
    ahb_htrans <= #(DRIVE) 2'b10;
    ahb_hwrite <= #(DRIVE) 1'b1;
    ahb_hsize <= #(DRIVE) 3'd2;
    @(posedge hclk);
    u_ahb.idle();
    ahb_hwdata <= #(DRIVE) 32'h00AB_CDEF;
    u_ahb.foreign_wait <= #(DRIVE) 1'b1;
    @(posedge hclk);
    ahb_hsel <= #(DRIVE) 1'b1;
    ahb_haddr <= #(DRIVE) site_reg(2, 1);
    ahb_htrans <= #(DRIVE) 2'b10;
    ahb_hwrite <= #(DRIVE) 1'b1;
    repeat (3) @(posedge hclk);
    u_ahb.idle();
    u_ahb.foreign_wait <= #(DRIVE) 1'b0;
    @(posedge hclk);
    u_ahb.release_bus();
    reg_check(site_reg(2, 1), pattern_of(2, 1) & rw_mask(1), 32'hFFFF_FFFF, "register after unselected or stalled transfers");

    phase = "pipelined transfers";
    u_ahb.pipelined(site_reg(3, 2), 1'b1, 32'h0055_AA55, site_reg(3, 2), 1'b0, 32'h0, other, data);
    if (data !== 32'h0055_AA55)
      fail($sformatf("a read right behind a write returned 0x%08h", data));
    u_ahb.pipelined(site_reg(0, 3), 1'b0, 32'h0, site_reg(1, 3), 1'b0, 32'h0, data, other);
    if (data !== (pattern_of(0, 3) & rw_mask(3)) || other !== (pattern_of(1, 3) & rw_mask(3)))
      fail($sformatf("back-to-back reads returned 0x%08h and 0x%08h", data, other));

    phase = "access while core_rst_n is low";
    fork
      core_reset(40);
      begin
        repeat (4) @(posedge hclk);
        u_ahb.access(site_reg(0, 0), 1'b0, 3'd2, 32'h0, data, error);
        if (!error)
          fail("an access during the core reset got OKAY");
      end
    join
    wait_core_ready();
    check_reset_values("after a core reset", 0);

    phase = "core reset swept across an access";
    for (int k = 0; k < 12; k++) begin
      u_ahb.acquire();
      fork
        u_ahb.transfer(site_reg(2, 0), 1'b1, 3'd2, 32'h0000_1000 + 32'(k), data, error);
        begin
          repeat (k + 1) @(posedge hclk);
          #(0.001 * $urandom_range(2400));
          core_rst_n = 1'b0;
          repeat (32) @(posedge core_clk);
          core_rst_n <= #(DRIVE) 1'b1;
        end
      join
      u_ahb.release_bus();
      wait_core_ready();
      reg_check(site_reg(2, 0), 32'h0, 32'hFFFF_FFFF, $sformatf("write cut by a core reset %0d cycles in", k));
      reg_write(site_reg(2, 0), 32'h0000_2000 + 32'(k));
      reg_check(site_reg(2, 0), 32'h0000_2000 + 32'(k), 32'hFFFF_FFFF, "write after a core reset");
    end

    phase = "hreset_n swept across an access";
    reg_write(site_reg(3, 0), 32'h0033_3333);
    for (int k = 0; k < 12; k++) begin
      reg_read(site_reg(1, 0), other);
      pattern = 32'h0010_0000 + 32'(k);
      u_ahb.acquire();
      fork
        u_ahb.transfer(site_reg(1, 0), 1'b1, 3'd2, pattern, data, error);
        begin
          repeat (k + 1) @(posedge hclk);
          #(0.001 * $urandom_range(2400));
          hreset_n = 1'b0;
          for (int edge_number = 1; edge_number <= 4; edge_number++) begin
            @(posedge hclk);
            if (edge_number >= 2 && (!ahb_hreadyout || ahb_hresp))
              fail("during hreset_n the slave must drive hreadyout high and hresp OKAY");
          end
          hreset_n <= #(DRIVE) 1'b1;
        end
      join
      repeat (2) @(posedge hclk);
      u_ahb.transfer(site_reg(3, 0), 1'b0, 3'd2, 32'h0, data, error);
      if (error || data !== 32'h0033_3333)
        fail($sformatf("first read after hreset_n %0d cycles into a write returned 0x%08h, error %0d", k, data, error));
      u_ahb.release_bus();
      reg_read(site_reg(1, 0), data);
      if (data !== other && data !== pattern)
        fail($sformatf("write cut by hreset_n %0d cycles in left 0x%08h", k, data));
    end

    phase = "transfer during hreset_n";
    reg_write(site_reg(3, 1), 32'h0044_4444);
    @(posedge hclk);
    hreset_n <= #(DRIVE) 1'b0;
    @(posedge hclk);
    u_ahb.acquire();
    ahb_hsel <= #(DRIVE) 1'b1;
    ahb_haddr <= #(DRIVE) site_reg(3, 1);
    ahb_htrans <= #(DRIVE) 2'b10;
    ahb_hwrite <= #(DRIVE) 1'b1;
    ahb_hsize <= #(DRIVE) 3'd2;
    @(posedge hclk);
    u_ahb.idle();
    ahb_hwdata <= #(DRIVE) 32'h0011_1111;
    repeat (3) @(posedge hclk);
    hreset_n <= #(DRIVE) 1'b1;
    repeat (2) @(posedge hclk);
    u_ahb.release_bus();
    reg_check(site_reg(3, 1), 32'h0044_4444, 32'hFFFF_FFFF, "register after a write during hreset_n");
  endtask

  function automatic logic [31:0] pattern_of(input int p, input int index);
    return 32'hA5C3_0000 ^ (32'(p) << 12) ^ (32'(index) << 4) ^ 32'h0F0F_0F0F * 32'(index % 3);
  endfunction

  // late partitions

  // what the aligner's counters should hold, and what they held before the
  // last time-out
  int late_expected [4] = '{0, 0, 0, 0};
  int late_before [4] = '{0, 0, 0, 0};
  int drops_expected [4] = '{0, 0, 0, 0};
  int timeouts_expected = 0;
  int timeouts_before = 0;

  function automatic int saturated(input int count);
    return (count > 'hFFFF) ? 'hFFFF : count;
  endfunction

  function automatic logic [11:0] late_address(input int p);
    return LATE + 12'(4 * p);
  endfunction

  // A time-out drops the ready heads and counts every other partition as late.
  function automatic void expect_time_out(input logic [3:0] ready);
    timeouts_before = timeouts_expected;
    timeouts_expected = saturated(timeouts_expected + 1);
    for (int p = 0; p < 4; p++) begin
      late_before[p] = late_expected[p];
      if (ready[p])
        drops_expected[p] = saturated(drops_expected[p] + 1);
      else
        late_expected[p] = saturated(late_expected[p] + 1);
    end
  endfunction

  // TIMEOUTS as index 0, then LATE_0 to LATE_3
  function automatic logic [11:0] count_address(input int index);
    return (index == 0) ? TIMEOUTS : late_address(index - 1);
  endfunction

  function automatic string count_name(input int index);
    return (index == 0) ? "TIMEOUTS" : $sformatf("LATE_%0d", index - 1);
  endfunction

  function automatic int count_expected(input int index);
    return (index == 0) ? timeouts_expected : late_expected[index - 1];
  endfunction

  function automatic int count_before(input int index);
    return (index == 0) ? timeouts_before : late_before[index - 1];
  endfunction

  // Every counter of the aligner against its expected value, full width.
  // Returns the number that differ and a description of the first.
  task automatic compare_counts(output int wrong, output string first);
    logic [31:0] data;
    wrong = 0;
    first = "";
    for (int index = 0; index < 9; index++) begin
      if (index < 5) begin
        reg_read(count_address(index), data);
        if (data !== 32'(count_expected(index))) begin
          if (wrong == 0)
            first = $sformatf("%s reads 0x%08h, expected 0x%08h", count_name(index), data, count_expected(index));
          wrong++;
        end
      end
      else begin
        reg_read(DROPS + 12'(4 * (index - 5)), data);
        if (data !== 32'(drops_expected[index - 5])) begin
          if (wrong == 0)
            first = $sformatf("DROPS_%0d reads 0x%08h, expected 0x%08h", index - 5, data, drops_expected[index - 5]);
          wrong++;
        end
      end
    end
  endtask

  task automatic check_counts(input string what);
    int wrong;
    string first;
    compare_counts(wrong, first);
    if (wrong > 0)
      fail($sformatf("%s: %0d counters differ, first %s", what, wrong, first));
  endtask

  // Poll TIMEOUTS and the LATE_P counts until the last expected time-out
  // shows. Its count reaches all five in one cycle, so once any of them
  // reads its new value, every later read must show the new value too.
  task automatic wait_time_out(input string what, input int passes);
    logic [31:0] data;
    bit landed;
    bit reported;
    int after;
    landed = 1'b0;
    reported = 1'b0;
    after = 0;
    for (int pass = 0; pass < passes && after < 2; pass++) begin
      for (int index = 0; index < 5; index++) begin
        reg_read(count_address(index), data);
        if (data === 32'(count_expected(index)) && count_expected(index) != count_before(index)) begin
          landed = 1'b1;
        end
        else if (data !== 32'(count_expected(index)) && (landed || data !== 32'(count_before(index)))) begin
          if (!reported && landed)
            fail($sformatf("%s: %s reads 0x%08h while another counter already shows the time-out, expected 0x%08h",
                           what, count_name(index), data, count_expected(index)));
          else if (!reported)
            fail($sformatf("%s: %s reads 0x%08h while waiting for the time-out, expected 0x%08h",
                           what, count_name(index), data, count_before(index)));
          reported = 1'b1;
        end
      end
      if (landed)
        after++;
    end
    if (!landed)
      fail($sformatf("%s: no time-out seen in %0d reads of the counters", what, 5 * passes));
    else if (!reported)
      check_counts(what);
  endtask

  task automatic send_symbol(input int s);
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          site_stream(q, (s == 0) ? 0 : site_after(q, s), site_after(q, s + 1));
          streams_running--;
        end
      join_none
    end
    while (streams_running > 0)
      @(posedge core_clk);
  endtask

  // Site late_site holds its symbol back until the time-out has dropped the
  // others' copies. Delivered then, it is alone and times out in its turn, so
  // all four heads are on the same bank again for the slot's second symbol.
  task automatic late_round(input int late_site, input logic [15:0] timestamp);
    logic [3:0] others;
    others = ~(4'b1 << late_site);
    phase = $sformatf("site %0d late with symbol 0x%04h", late_site, timestamp);
    streams_running = 3;
    for (int p = 0; p < 4; p++) begin
      if (p == late_site)
        continue;
      fork
        automatic int q = p;
        begin
          site_filler(q, timestamp, 1);
          streams_running--;
        end
      join_none
    end
    expect_time_out(others);
    wait_time_out($sformatf("site %0d held back", late_site), 400);
    while (streams_running > 0)
      @(posedge core_clk);

    phase = $sformatf("site %0d delivers symbol 0x%04h alone", late_site, timestamp);
    fork
      site_filler(late_site, timestamp, 1);
    join_none
    expect_time_out(~others);
    wait_time_out($sformatf("site %0d alone", late_site), 400);
  endtask

  // Sites 0 to 2 send an older symbol than site 3 with the time-out off, so
  // the aligner drops theirs by age, which counts in no LATE_P. The time-out,
  // set again, then drops site 3's.
  task automatic age_round(input logic [15:0] timestamp);
    logic [31:0] timeout;
    logic [31:0] data;
    phase = "a drop by age";
    reg_read(ALIGN_TIMEOUT, timeout);
    reg_write(ALIGN_TIMEOUT, 32'h0);
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          site_filler(q, (q == 3) ? timestamp : timestamp - 16'd1, 1);
          streams_running--;
        end
      join_none
    end
    for (int p = 0; p < 3; p++)
      drops_expected[p]++;
    for (int tries = 0; tries < 1000; tries++) begin
      reg_read(DROPS, data);
      if (data == 32'(drops_expected[0]))
        break;
    end
    while (streams_running > 0)
      @(posedge core_clk);
    check_counts("after a drop by age");

    phase = "site 3 alone after a drop by age";
    expect_time_out(4'b1000);
    reg_write(ALIGN_TIMEOUT, timeout);
    wait_time_out(phase, 400);
  endtask

  // The case leaves out the first symbol of some slots. The bench sends each
  // of them itself, late at one site in turn, ahead of the slot's second. A
  // drop by age comes before the last slot.
  task automatic late_traffic();
    int rounds;
    bit aged;
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_lines[p];
    end
    plan(1'b0, 0, expect_lines);
    for (int p = 1; p < 4; p++)
      if (good_symbols[p] != good_symbols[0])
        fail($sformatf("the case gives site %0d %0d symbols and site 0 %0d", p, good_symbols[p], good_symbols[0]));
    rounds = 0;
    aged = 1'b0;
    for (int s = 0; s < good_symbols[0]; s++) begin
      if (good_time[0][s][0] && (s == 0 || good_time[0][s - 1] != good_time[0][s] - 16'd1)) begin
        late_round(rounds % 4, good_time[0][s] - 16'd1);
        rounds++;
      end
      else if (rounds >= 4 && !aged && !good_time[0][s][0]) begin
        age_round(16'h7000);
        aged = 1'b1;
      end
      phase = $sformatf("symbol 0x%04h at every site", good_time[0][s]);
      send_symbol(s);
    end
    if (rounds < 4)
      fail($sformatf("the case has %0d slots without a first symbol, fewer than the four sites", rounds));
    if (!aged)
      fail("the case has no full slot after the late rounds, for the drop by age");
    wait_output();

    // Every partition wrote one symbol of each round, which a time-out or
    // the drop by age took.
    for (int p = 0; p < 4; p++) begin
      good_symbols[p] += rounds + 1;
      drops[p] = drops_expected[p];
    end
    timeouts = timeouts_expected;
    settle_and_check();
    check_counts("after the late rounds");
  endtask

  // Each trial is one symbol of a single site, whose time-out lands a fixed
  // time after its last beat, and a write issued some hclk cycles after that
  // beat. A write before the count leaves 1, one in the same cycle or after
  // it leaves 0.
  //
  // The bench can't see either cycle, so the late test runs the clocks at
  // whole ratios, 125 site, 128 hclk and 360 core cycles to one period, and
  // trials whose last beat falls on the same site cycle of the period see the
  // same clock phases. TIMEOUTS counts in the cycle of the LATE_P counts and
  // meets a write the same way, so it must end as each LATE_P does in every
  // trial. A last beat 10 site cycles later moves 0.6 ns against hclk, so four
  // such steps and a few hclk steps put the write in every core cycle around
  // the count.
  localparam int PHASE_PERIOD = 125;
  localparam int PHASE_STEP = 10;
  localparam int PHASES = 4;
  localparam int CALIBRATIONS = 4;

  int trial_time = 16'h4000;

  // last beat of the next symbol at a site, and the hclk count then
  task automatic wait_last_beat(input int site, inout int count, output longint start);
    while (site_sent[site] == count)
      @(posedge hclk);
    count = site_sent[site];
    start = host_cycle;
  endtask

  function automatic longint site_last_edge(input int p);
    case (p)
      0: return u_site0.last_edge;
      1: return u_site1.last_edge;
      2: return u_site2.last_edge;
      default: return u_site3.last_edge;
    endcase
  endfunction

  task automatic phase_symbol(input int site, input int shift, inout int count, output longint start);
    fork
      begin
        case (site)
          0: u_site0.filler_at(16'(trial_time), PHASE_PERIOD, shift);
          1: u_site1.filler_at(16'(trial_time), PHASE_PERIOD, shift);
          2: u_site2.filler_at(16'(trial_time), PHASE_PERIOD, shift);
          default: u_site3.filler_at(16'(trial_time), PHASE_PERIOD, shift);
        endcase
      end
    join_none
    trial_time++;
    expect_time_out(4'b1 << site);
    wait_last_beat(site, count, start);
  endtask

  // The sender notes the edge of the last beat after the beat's handshake,
  // not with it, so this waits until the trial's reads are done.
  task automatic check_phase(input int site, input int shift);
    if (site_last_edge(site) % PHASE_PERIOD != shift)
      fail($sformatf("site %0d: the trial symbol stalled at the port, its last beat fell on phase %0d, not %0d",
                     site, site_last_edge(site) % PHASE_PERIOD, shift));
  endtask

  // Trials for TIMEOUTS (index 0) and the LATE_P counts in the mask, from
  // one site, which is the only one ready at every time-out.
  task automatic sweep_clear(input int site, input logic [4:0] registers);
    logic [31:0] data;
    int count;
    longint start;
    int offset;
    int last_old;
    int first_new;
    int window_first;
    int window_last;
    int settle;
    int outcome [5][PHASES][8];
    int ends [5][2];
    int wrong;
    int wrong_trials;
    int trials;
    string first;
    string first_wrong;
    string line;

    // Poll TIMEOUTS after the last beat, from a few start points, for the
    // hclk cycle in which the count shows.
    phase = $sformatf("site %0d: finding the count's window", site);
    count = site_sent[site];
    window_first = 0;
    window_last = 1 << 30;
    wrong_trials = 0;
    trials = 0;
    for (int c = 0; c < CALIBRATIONS; c++) begin
      phase_symbol(site, 0, count, start);
      repeat (2 * c) @(posedge hclk);
      last_old = -1;
      first_new = -1;
      for (int n = 0; n < 200 && first_new < 0; n++) begin
        offset = int'(host_cycle - start);
        reg_read(TIMEOUTS, data);
        if (data === 32'(timeouts_expected))
          first_new = offset;
        else
          last_old = offset;
      end
      if (first_new < 0 || last_old < 0) begin
        fail($sformatf("%s: the time-out was not seen between two reads of TIMEOUTS", phase));
        return;
      end
      check_phase(site, 0);
      if (last_old > window_first)
        window_first = last_old;
      if (first_new < window_last)
        window_last = first_new;
      compare_counts(wrong, first);
      trials++;
      if (wrong > 0 && wrong_trials == 0)
        first_wrong = $sformatf("first after calibration symbol %0d, %s", c, first);
      if (wrong > 0)
        wrong_trials++;
    end
    // A write takes effect about where a read issued with it samples, and
    // a little earlier rather than later.
    if (window_first > window_last) begin
      offset = window_first;
      window_first = window_last;
      window_last = offset;
    end
    window_first = window_first - 2;
    window_last = window_last + 1;
    if (window_last < window_first + 5)
      window_last = window_first + 5;
    if (window_last > window_first + 7)
      window_last = window_first + 7;
    settle = window_last + 24;

    phase = $sformatf("site %0d: clears across a count", site);
    for (int index = 0; index < 5; index++) begin
      ends[index][0] = 0;
      ends[index][1] = 0;
    end
    for (int shift = 0; shift < PHASES; shift++) begin
      for (int delay = window_first; delay <= window_last; delay++) begin
        for (int index = 0; index < 5; index++) begin
          if (!registers[index])
            continue;
          phase_symbol(site, PHASE_STEP * shift, count, start);
          while (host_cycle < start + delay)
            @(posedge hclk);
          reg_write(count_address(index), $urandom);
          while (host_cycle < start + settle)
            @(posedge hclk);

          reg_read(count_address(index), data);
          check_phase(site, PHASE_STEP * shift);
          if (data === 32'h0 || data === 32'h1) begin
            outcome[index][shift][delay - window_first] = int'(data);
            ends[index][data[0]]++;
          end
          else begin
            outcome[index][shift][delay - window_first] = -1;
            fail($sformatf("%s: %s ended at 0x%08h after a write %0d hclk cycles after the last beat, where only 0 or 1 is allowed",
                           phase, count_name(index), data, delay));
          end
          if (index == 0)
            timeouts_expected = int'(data);
          else
            late_expected[index - 1] = int'(data);

          compare_counts(wrong, first);
          trials++;
          if (wrong > 0 && wrong_trials == 0)
            first_wrong = $sformatf("first with a write to %s %0d hclk cycles after the last beat, %s",
                                    count_name(index), delay, first);
          if (wrong > 0)
            wrong_trials++;
        end
      end
    end

    for (int index = 0; index < 5; index++) begin
      if (!registers[index])
        continue;
      line = "";
      for (int shift = 0; shift < PHASES; shift++) begin
        line = {line, " "};
        for (int delay = window_first; delay <= window_last; delay++)
          line = {line, $sformatf("%0d", outcome[index][shift][delay - window_first])};
      end
      $display("site %0d: %s after writes %0d to %0d hclk cycles after the last beat, at %0d phases:%s",
               site, count_name(index), window_first, window_last, PHASES, line);
    end

    if (wrong_trials > 0)
      fail($sformatf("%s: the other counters differ after %0d of %0d symbols, %s", phase, wrong_trials, trials, first_wrong));
    for (int index = 0; index < 5; index++) begin
      if (!registers[index])
        continue;
      if (ends[index][1] == 0)
        fail($sformatf("%s: %s never ended at 1, so no write came before its count", phase, count_name(index)));
      if (ends[index][0] == 0)
        fail($sformatf("%s: %s never ended at 0, so no write met or followed its count", phase, count_name(index)));
    end

    // A later write can't come before a count that an earlier one did not.
    for (int index = 0; index < 5; index++) begin
      if (!registers[index])
        continue;
      for (int shift = 0; shift < PHASES; shift++)
        for (int delay = window_first + 1; delay <= window_last; delay++)
          if (outcome[index][shift][delay - window_first] == 1 && outcome[index][shift][delay - window_first - 1] == 0)
            fail($sformatf("%s: %s ended at 1 after a write %0d hclk cycles after the last beat, and at 0 after one at %0d",
                           phase, count_name(index), delay, delay - 1));
    end

    for (int index = 1; index < 5; index++) begin
      if (!registers[index] || !registers[0])
        continue;
      wrong = 0;
      first = "";
      for (int shift = 0; shift < PHASES; shift++)
        for (int delay = window_first; delay <= window_last; delay++)
          if (outcome[index][shift][delay - window_first] != outcome[0][shift][delay - window_first]) begin
            if (wrong == 0)
              first = $sformatf("%s ended at %0d and TIMEOUTS at %0d with the write %0d hclk cycles after a last beat on phase %0d",
                                count_name(index), outcome[index][shift][delay - window_first],
                                outcome[0][shift][delay - window_first], delay, PHASE_STEP * shift);
            wrong++;
          end
      if (wrong > 0)
        fail($sformatf("%s: %s and TIMEOUTS end differently in %0d of %0d trials of the same timing, first %s",
                       phase, count_name(index), wrong, PHASES * (window_last - window_first + 1), first));
    end
  endtask

  task automatic run_late();
    power_on();
    phase = "LATE_P after power-on";
    for (int p = 0; p < 4; p++)
      reg_check(late_address(p), 32'h0, 32'hFFFF_FFFF, $sformatf("LATE_%0d after power-on", p));
    load_case(case_name);
    configure();
    late_traffic();

    // Writes to one counter leave the others.
    phase = "clearing each LATE_P";
    for (int p = 0; p < 4; p++) begin
      reg_write(late_address(p), $urandom);
      late_expected[p] = 0;
      check_counts($sformatf("after a write to LATE_%0d", p));
    end

    // Site 0 is ready at the time-outs that count in LATE_1 to LATE_3, and
    // site 1 at those that count in LATE_0.
    reg_write(ALIGN_TIMEOUT, 32'h1);
    sweep_clear(0, 5'b11101);
    sweep_clear(1, 5'b00011);
  endtask

  // One count to saturation. Sites 0 to 2 send symbols back to back, each a
  // third of a symbol behind the one before, so that every time-out drops a
  // single head and site 3, which sends nothing, is late at all of them.
  // 21,880 symbols a site give 65,640 time-outs, 105 past 0xFFFF.
  localparam int SATURATION_SYMBOLS = 21880;

  task automatic run_late_saturation();
    logic [31:0] data;
    logic [31:0] previous;
    int feeding;
    int late_sum [3];
    int drop_sum;
    int reads;
    power_on();
    reg_write(ALIGN_TIMEOUT, 32'h1);

    phase = "sites 0 to 2 a third of a symbol apart";
    feeding = 3;
    for (int p = 0; p < 3; p++) begin
      fork
        automatic int q = p;
        begin
          site_idle(q, 256 * q);
          site_filler(q, 16'(q) << 14, SATURATION_SYMBOLS);
          feeding--;
        end
      join_none
    end

    // LATE_3 and TIMEOUTS count together, so read in turn they never fall.
    previous = 32'h0;
    reads = 0;
    while (feeding > 0) begin
      reg_read(count_address(reads[0] ? 0 : 4), data);
      if (data < previous || data > 32'hFFFF)
        fail($sformatf("%s reads 0x%08h after 0x%08h", count_name(reads[0] ? 0 : 4), data, previous));
      previous = data;
      reads++;
      if (reads % 2048 == 0)
        $display("late_saturation: LATE_3 and TIMEOUTS at %0d after %0d core cycles", data, core_cycle);
      repeat (1000) @(posedge hclk);
    end
    repeat (2000) @(posedge core_clk);

    phase = "counts after saturation";
    reg_check(late_address(3), 32'hFFFF, 32'hFFFF_FFFF, "LATE_3 past saturation");
    reg_check(TIMEOUTS, 32'hFFFF, 32'hFFFF_FFFF, "TIMEOUTS past saturation");
    reg_check(DROPS + 12'(12), 32'h0, 32'hFFFF_FFFF, "DROPS_3 with site 3 silent");
    drop_sum = 0;
    for (int p = 0; p < 3; p++) begin
      reg_read(late_address(p), data);
      late_sum[p] = int'(data);
      reg_read(DROPS + 12'(4 * p), data);
      drops_expected[p] = int'(data);
      late_expected[p] = late_sum[p];
      late_sum[p] += int'(data);
      drop_sum += int'(data);
    end
    if (drop_sum != 3 * SATURATION_SYMBOLS)
      fail($sformatf("DROPS_0 to DROPS_2 add up to %0d, and the sites sent %0d symbols", drop_sum, 3 * SATURATION_SYMBOLS));
    if (late_sum[1] != late_sum[0] || late_sum[2] != late_sum[0])
      fail($sformatf("LATE_P + DROPS_P is %0d, %0d and %0d at sites 0 to 2, where every time-out counts once at each",
                     late_sum[0], late_sum[1], late_sum[2]));
    if (late_sum[0] < 'hFFFF + 16)
      fail($sformatf("only %0d time-outs, too few to hold LATE_3 at 0xFFFF", late_sum[0]));
    $display("late_saturation: %0d time-outs, LATE_0 to LATE_2 at %0d %0d %0d", late_sum[0], late_expected[0],
             late_expected[1], late_expected[2]);

    // A cleared LATE_3 counts again while TIMEOUTS stays saturated.
    phase = "LATE_3 cleared with TIMEOUTS saturated";
    late_expected[3] = 0;
    timeouts_expected = 'hFFFF;
    reg_write(late_address(3), $urandom);
    check_counts("after a write to LATE_3 at 0xFFFF");
    expect_time_out(4'b0001);
    site_filler(0, 16'h0000, 1);
    wait_time_out("one more time-out", 100);
    reg_write(TIMEOUTS, $urandom);
    timeouts_expected = 0;
    check_counts("after a write to TIMEOUTS");
  endtask

  // resets that meet a held handshake

  // m_axis_tvalid rising while the core reset is watched
  bit egress_watch = 1'b0;
  int egress_rises = 0;

  always @(posedge m_axis_tvalid)
    if (egress_watch)
      egress_rises++;

  // ahb_hreadyout falling or ahb_hresp rising while hreset_n is watched
  bit host_watch = 1'b0;
  int host_changes = 0;

  always @(ahb_hreadyout or ahb_hresp)
    if (host_watch && (!ahb_hreadyout || ahb_hresp))
      host_changes++;

  // The core domain leaves reset on the fourth core_clk edge after
  // core_rst_n rises, or the fifth where the synchronizer misses the release.
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_LEAVE_EDGES = 5;

  // Core reset while egress holds a beat that m_axis_tready refuses. The
  // reset clears m_axis_tvalid asynchronously, so the check starts before
  // the next core_clk edge, not once the reset has crossed the synchronizer.
  // tready then rises, and no beat may transfer until the core domain is out
  // of reset. The case then runs again from a fresh start.
  task automatic run_reset_egress();
    power_on();
    reset_egress();
  endtask

  task automatic reset_egress();
    int valid_edges;
    int first_valid;
    int taken;
    load_case("clean");
    configure();
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_lines[p];
    end
    plan(1'b0, 0, expect_lines);

    phase = "traffic with m_axis_tready held low";
    u_egress.hold(1 << 30);
    launch();
    while (!m_axis_tvalid)
      @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    if (!m_axis_tvalid || m_axis_tready)
      fail("no beat waiting at egress before the core reset");

    phase = "core reset with a beat waiting";
    for (int p = 0; p < 4; p++)
      site_stop(p);
    u_score.window(0, 0);
    #(core_period * (0.1 + 0.0007 * $urandom_range(1000)));
    core_rst_n = 1'b0;
    egress_watch = 1'b1;
    #(0.02 * core_period);
    if (m_axis_tvalid)
      fail("m_axis_tvalid still high after core_rst_n fell, before the next core_clk edge");
    u_egress.hold(0);
    u_egress.always_ready();

    valid_edges = 0;
    first_valid = 0;
    taken = 0;
    for (int edge_number = 1; edge_number <= CORE_RESET_CYCLES + CORE_LEAVE_EDGES; edge_number++) begin
      @(posedge core_clk);
      if (m_axis_tvalid) begin
        if (valid_edges == 0)
          first_valid = edge_number;
        valid_edges++;
      end
      if (m_axis_tvalid && m_axis_tready)
        taken++;
      if (edge_number == CORE_RESET_CYCLES)
        core_rst_n <= #(DRIVE) 1'b1;
    end
    egress_watch = 1'b0;
    if (valid_edges > 0)
      fail($sformatf("m_axis_tvalid high at %0d core_clk edges of the core reset, from edge %0d after core_rst_n fell",
                     valid_edges, first_valid));
    if (egress_rises > 0)
      fail($sformatf("m_axis_tvalid rose %0d times during the core reset", egress_rises));
    if (taken > 0)
      fail($sformatf("%0d beats transferred during the core reset", taken));

    // Four beats and tlast close the symbols that the reset cut, as in the
    // reset_core run.
    phase = "recovery from the core reset";
    while (streams_running > 0)
      @(posedge core_clk);
    extra_length_errors = '{int'(!u_site0.open_symbol), int'(!u_site1.open_symbol),
                            int'(!u_site2.open_symbol), int'(!u_site3.open_symbol)};
    for (int p = 0; p < 4; p++) begin
      site_restart(p);
      fork
        automatic int q = p;
        site_short(q, 4);
      join_none
    end
    wait_core_ready();
    check_reset_values("after the core reset", 1);
    configure();
    plan(1'b0, 0, expect_lines);
    phase = "the case again after the core reset";
    repeat (200) @(posedge core_clk);
    launch();
    wait_output();
    settle_and_check();
  endtask

  // hreset_n one to three hclk cycles into the wait states of a partition
  // register read. The slave drives ahb_hreadyout high and ahb_hresp OKAY
  // from the asynchronous assertion on, and a new access works once the hclk
  // domain is out of reset, while the read finishes in the core domain and
  // its response is dropped.
  localparam int HOST_RESET_CYCLES = 4;
  localparam int HOST_LEAVE_EDGES = 2;

  task automatic run_reset_ahb_wait();
    power_on();
    reset_ahb_wait();
  endtask

  task automatic reset_ahb_wait();
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    int bad_edges;
    int first_bad;
    for (int waits = 1; waits <= 3; waits++) begin
      phase = $sformatf("hreset_n %0d hclk cycles into a read's wait states", waits);
      value = 32'h0012_3400 + 32'(waits);
      reg_write(site_reg(0, 1), value);

      // address phase of the read, then whole wait states
      u_ahb.acquire();
      ahb_hsel <= #(DRIVE) 1'b1;
      ahb_haddr <= #(DRIVE) site_reg(0, 1);
      ahb_htrans <= #(DRIVE) 2'b10;
      ahb_hwrite <= #(DRIVE) 1'b0;
      ahb_hsize <= #(DRIVE) 3'd2;
      do @(posedge hclk); while (!ahb_hready);
      u_ahb.idle();
      repeat (waits) @(posedge hclk);
      #(host_period * (0.1 + 0.0007 * $urandom_range(1000)));
      if (ahb_hreadyout || ahb_hresp)
        fail("the read had left its wait states when hreset_n was due");

      host_changes = 0;
      hreset_n = 1'b0;
      host_watch = 1'b1;
      #(0.02 * host_period);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("ahb_hreadyout %0d and ahb_hresp %0d after hreset_n fell, before the next hclk edge",
                       ahb_hreadyout, ahb_hresp));

      bad_edges = 0;
      first_bad = 0;
      for (int edge_number = 1; edge_number <= HOST_RESET_CYCLES + HOST_LEAVE_EDGES; edge_number++) begin
        @(posedge hclk);
        if (!ahb_hreadyout || ahb_hresp) begin
          if (bad_edges == 0)
            first_bad = edge_number;
          bad_edges++;
        end
        if (edge_number == HOST_RESET_CYCLES)
          hreset_n <= #(DRIVE) 1'b1;
      end
      host_watch = 1'b0;
      if (bad_edges > 0)
        fail($sformatf("ahb_hreadyout low or ahb_hresp ERROR at %0d hclk edges of hreset_n, from edge %0d after it fell",
                       bad_edges, first_bad));
      if (host_changes > 0)
        fail($sformatf("ahb_hreadyout fell or ahb_hresp rose %0d times during hreset_n", host_changes));

      phase = $sformatf("accesses after hreset_n cut a read %0d cycles in", waits);
      u_ahb.transfer(site_reg(0, 1), 1'b0, 3'd2, 32'h0, data, error);
      u_ahb.release_bus();
      if (error || data !== value)
        fail($sformatf("first read after hreset_n returned 0x%08h, error %0d, expected 0x%08h", data, error, value));
      reg_write(site_reg(1, 1), ~value);
      reg_check(site_reg(1, 1), ~value, 32'h00FF_FFFF, "write after hreset_n");
    end
  endtask

  // Time-out while the previous symbol is read. Every site sends A, sites 0
  // to 2 send B straight after it, and site 3 sends B half a symbol's read
  // later. A's banks are every partition's head and ready until the grid
  // reader releases them, so the time-out never counts, and B starts with
  // all four banks once A's read is done.
  localparam int READ_TIMEOUT = 40;

  task automatic run_timeout_read();
    logic [15:0] slot [2];
    int prefix;
    int read_cycles;
    longint deadline;
    longint spacing;
    power_on();
    load_case(case_name);
    configure();
    reg_write(ALIGN_TIMEOUT, 32'(READ_TIMEOUT));

    // the first slot of the case
    for (int p = 0; p < 4; p++) begin
      range_first[p] = 0;
      range_last[p] = site_after(p, 2);
    end
    for (int p = 0; p < 4; p++)
      site_summary(p);
    slot[0] = good_time[0][0];
    slot[1] = good_time[0][1];
    prefix = 0;
    while (prefix < expect_lines && (u_score.expected[prefix][143:128] == slot[0] || u_score.expected[prefix][143:128] == slot[1]))
      prefix++;
    plan(1'b1, 0, prefix);
    if (started != 2 || timeouts != 0)
      fail($sformatf("the bench aligns %0d symbols with %0d time-outs, not 2 and none", started, timeouts));

    phase = "A at every site, B after it at sites 0 to 2 and later at site 3";
    read_cycles = 768 * 36 / lanes;
    streams_running = 4;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        begin
          if (q < 3) begin
            site_stream(q, 0, range_last[q]);
          end
          else begin
            site_stream(q, 0, site_after(q, 1));
            repeat (read_cycles / 2) @(posedge core_clk);
            site_stream(q, site_after(q, 1), range_last[q]);
          end
          streams_running--;
        end
      join_none
    end

    // A's read, then B's, with room for the records to drain
    deadline = core_cycle + 3 * read_cycles;
    while (!u_score.done() && core_cycle < deadline)
      @(posedge core_clk);
    if (!u_score.done())
      fail($sformatf("%0d of the slot's %0d beats left egress in %0d core cycles", u_score.index, prefix, 3 * read_cycles));
    else begin
      spacing = u_score.start_cycle[1] - u_score.start_cycle[0];
      $display("timeout_read: B's records began %0d core cycles after A's, a symbol's read is %0d", spacing, read_cycles);
      if (spacing > longint'(read_cycles + u_score.gap_limit))
        fail($sformatf("B's records began %0d core cycles after A's, more than a symbol's read of %0d and two PRBs",
                       spacing, read_cycles));
    end

    phase = "counters after the slot";
    while (streams_running > 0)
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    reg_check(SYMBOLS, 32'(started), 32'hFFFF_FFFF, "top SYMBOLS");
    reg_check(TIMEOUTS, 32'(timeouts), 32'hFFFF_FFFF, "TIMEOUTS");
    reg_check(STATUS, 32'h0, 32'h0000_0001, "TIMEOUT_SEEN");
    for (int p = 0; p < 4; p++) begin
      reg_check(DROPS + 12'(4 * p), 32'(drops[p]), 32'hFFFF_FFFF, $sformatf("DROPS_%0d", p));
      reg_check(late_address(p), 32'h0, 32'hFFFF_FFFF, $sformatf("LATE_%0d", p));
      reg_check(site_reg(p, SITE_SYMBOLS), 32'(good_symbols[p]), 32'hFFFF_FFFF, $sformatf("partition %0d SYMBOLS", p));
      reg_check(site_reg(p, SITE_STATUS), 32'h0, 32'h0000_0003, $sformatf("partition %0d sym_ready after the slot", p));
    end
  endtask

  // settings of each run
  task automatic settings();
    string text;
    real ppm_table [4];
    if ($value$plusargs("test=%s", text))
      test = text;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("cases=%s", text))
      case_folder = text;
    for (int p = 0; p < 4; p++) begin
      site_ppm[p] = real'($urandom_range(200)) - 100.0;
      start_delay[p] = $urandom_range(40);
    end
    case (test)
      "workload": begin
        case_name = "workload";
        site_ppm = '{30.0, -60.0, 90.0, -20.0};
        watchdog_cycles = 250000;
      end
      "ppm": begin
        case_name = "ppm";
        site_ppm = '{100.0, -100.0, 50.0, 0.0};
        start_delay = '{0, 768, 256, 512};
        watchdog_cycles = 60000;
      end
      "stalls": begin
        case_name = "stalls";
        watchdog_cycles = 300000;
      end
      "framing": begin
        case_name = "framing";
        watchdog_cycles = 350000;
      end
      "clean": begin
        case_name = "clean";
        watchdog_cycles = 100000;
      end
      "ahb": begin
        watchdog_cycles = 100000;
      end
      "reset_site": begin
        case_name = "reset_site";
        watchdog_cycles = 200000;
      end
      "reset_core": begin
        case_name = "workload";
        watchdog_cycles = 150000;
      end
      "reset_mix": begin
        case_name = "clean";
        watchdog_cycles = 150000;
      end
      "timeout": begin
        case_name = "timeout";
        watchdog_cycles = 200000;
      end
      "late": begin
        // whole clock ratios for the clear trials: 16 hclk cycles to 45 core
        // cycles (2.50003 ns at the default core clock), and 25 site cycles to 72
        case_name = "late";
        site_ppm = '{0.0, 0.0, 0.0, 0.0};
        host_period = core_period * 45.0 / 16.0;
        watchdog_cycles = 800000;
      end
      "late_saturation": begin
        // equal site clocks, so the senders stay a third of a symbol apart
        site_ppm = '{0.0, 0.0, 0.0, 0.0};
        watchdog_cycles = 52000000;
      end
      "reset_egress": begin
        case_name = "clean";
        watchdog_cycles = 100000;
      end
      "reset_ahb_wait": begin
        watchdog_cycles = 20000;
      end
      "timeout_read": begin
        case_name = "workload";
        watchdog_cycles = 80000;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    if ($value$plusargs("case=%s", text))
      case_name = text;
    // A follow-on test runs after the first in the same simulation, without
    // a power-on reset of its own.
    if ($value$plusargs("then=%s", text))
      then_test = text;
    case (then_test)
      "": ;
      "reset_egress": watchdog_cycles += 100000;
      "reset_ahb_wait": watchdog_cycles += 20000;
      default: fail($sformatf("unknown follow-on test %s", then_test));
    endcase
    $display("test %s, case %s, core clock %0.4f ns, sites at %0.0f %0.0f %0.0f %0.0f ppm", test, case_name, core_period,
             site_ppm[0], site_ppm[1], site_ppm[2], site_ppm[3]);
  endtask

  // The top's reset pipeline registers and the partitions' reset register
  // have no reset of their own, so on the first two core_clk edges the RTL's
  // checks would judge power-up state. They are armed on the fourth edge,
  // while the power-on reset is still asserted.
  task automatic arm_checks();
    repeat (4) @(posedge core_clk);
    $asserton;
  endtask

  // power-on ramp: every reset falls before the first clock edge
  initial begin
    $assertoff;
    core_rst_n = 1'b1;
    hreset_n = 1'b1;
    core_rst_n <= #(RAMP) 1'b0;
    hreset_n <= #(RAMP) 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 4; p++)
      site_grant[p] = 1'b0;
    settings();
    start_clocks();
    fork
      arm_checks();
      watchdog();
      serve_site(0);
      serve_site(1);
      serve_site(2);
      serve_site(3);
    join_none
    case (test)
      "workload": run_workload();
      "ppm": run_ppm();
      "stalls": run_stalls();
      "framing": run_framing();
      "clean": run_clean();
      "ahb": run_ahb();
      "reset_site": run_reset_site();
      "reset_core": run_reset_core();
      "reset_mix": run_reset_mix();
      "timeout": run_timeout();
      "late": run_late();
      "late_saturation": run_late_saturation();
      "reset_egress": run_reset_egress();
      "reset_ahb_wait": run_reset_ahb_wait();
      "timeout_read": run_timeout_read();
      default: ;
    endcase
    case (then_test)
      "reset_egress": reset_egress();
      "reset_ahb_wait": reset_ahb_wait();
      default: ;
    endcase
    finish_run();
  end

endmodule
