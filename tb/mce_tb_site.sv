// AXI4-Stream sender for one site, its reset, and the checks on its tready
module mce_tb_site #(
  parameter int SITE = 0,
  parameter int DEPTH = 32768
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rst_n,
  output logic [63:0] tdata,
  output logic [15:0] tuser,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready,
  output int          request,
  input  logic        grant,
  output int          sent,
  output logic        flushing
);

  localparam int REQ_DRAIN = 1;
  localparam int REQ_CUT = 2;
  localparam int REQ_RESET = 3;
  localparam int REQ_DISTURB = 4;
  localparam int REQ_RESTORE = 5;

  localparam int RESET_CYCLES = 16;
  localparam int GAP_CYCLES = 256;

  // drive a little after the edge, as in the AHB master
  localparam real DRIVE = 0.05;
  localparam real RAMP = 0.002;

  // {flags, tuser, tdata}; flag 0 tlast, 1 reset after the beat, 2 long gap before it
  logic [83:0] beats [DEPTH];
  int lines = 0;

  // symbols of the range last summarized
  logic [15:0] good_time [4096];
  int good_symbols = 0;
  int length_errors = 0;
  int cuts = 0;
  int sure_cuts = 0;

  // A core reset alone leaves the port's framing as it was, so the bench tracks it.
  bit open_symbol = 1'b0;

  // symbol of the stream whose configuration is disturbed halfway, or none
  int disturbed = -1;

  bit abort = 1'b0;
  int errors = 0;
  int resets = 0;

  // Rising edges so far, counted on the falling edge so that a process woken
  // by the rising edge reads a settled count, and the edge of the last beat
  // of the last symbol from filler_at.
  longint edges = 0;
  longint last_edge = 0;

  always @(negedge clk)
    edges++;

  // power-on ramp, as in the top-level bench
  initial begin
    rst_n = 1'b1;
    rst_n <= #(RAMP) 1'b0;
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    request = 0;
    sent = 0;
    flushing = 1'b0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) $display("ERROR: site %0d: %s at %0t", SITE, text, $realtime);
  endfunction

  task automatic load(input string path, input int count);
    if (count > DEPTH) begin
      complain($sformatf("%s has %0d beats, more than the bench holds", path, count));
      count = DEPTH;
    end
    $readmemh(path, beats, 0, count - 1);
    lines = count;
  endtask

  // Count the symbols of beats first to last - 1 as the partition will see them.
  // A cut symbol is counted as sure once more beats went in than the buffer holds.
  task automatic summarize(input int first, input int last);
    int length;
    length = 0;
    good_symbols = 0;
    length_errors = 0;
    cuts = 0;
    sure_cuts = 0;
    for (int i = first; i < last; i++) begin
      length++;
      if (beats[i][81]) begin
        cuts++;
        if (length > 64)
          sure_cuts++;
        length = 0;
      end
      else if (beats[i][80]) begin
        if (length == 768) begin
          good_time[good_symbols] = beats[i - 767][79:64];
          good_symbols++;
        end
        else begin
          length_errors++;
        end
        length = 0;
      end
    end
  endtask

  // index just past the given number of symbols
  function automatic int after_symbols(input int count);
    int seen;
    seen = 0;
    for (int i = 0; i < lines; i++) begin
      if (beats[i][80] || beats[i][81])
        seen++;
      if (seen == count)
        return i + 1;
    end
    return lines;
  endfunction

  function automatic bit cut_ahead(input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (beats[i][81])
        return 1'b1;
      if (beats[i][80])
        return 1'b0;
    end
    return 1'b0;
  endfunction

  task automatic disturb(input int symbol);
    disturbed = symbol;
  endtask

  task automatic stop();
    abort = 1'b1;
  endtask

  task automatic restart();
    abort = 1'b0;
    sent = 0;
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    rst_n <= #(DRIVE) 1'b1;
  endtask

  task automatic ask(input int code);
    request = code;
    while (!grant)
      @(posedge clk);
    request = 0;
    while (grant)
      @(posedge clk);
  endtask

  // Offer one beat from a rising edge and return at the edge that takes it.
  // Returns 0 when stopped before the beat was taken.
  task automatic offer(input logic [63:0] data, input logic [15:0] user, input logic last, output bit taken);
    tvalid <= #(DRIVE) 1'b1;
    tdata <= #(DRIVE) data;
    tuser <= #(DRIVE) user;
    tlast <= #(DRIVE) last;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (tready) begin
        taken = 1'b1;
        open_symbol = !last;
        if (last)
          sent++;
        break;
      end
      if (abort)
        break;
    end
    tvalid <= #(DRIVE) 1'b0;
    tdata <= #(DRIVE) {$urandom, $urandom};
    tuser <= #(DRIVE) 16'($urandom);
    tlast <= #(DRIVE) 1'($urandom);
  endtask

  task automatic idle(input int cycles);
    tvalid <= #(DRIVE) 1'b0;
    repeat (cycles) begin
      tdata <= #(DRIVE) {$urandom, $urandom};
      tuser <= #(DRIVE) 16'($urandom);
      tlast <= #(DRIVE) 1'($urandom);
      @(posedge clk);
    end
  endtask

  // Asynchronous assertion anywhere in the cycle, release after RESET_CYCLES edges.
  task automatic pulse_reset(input real delay_ns);
    tvalid <= #(DRIVE) 1'b0;
    #(delay_ns);
    rst_n = 1'b0;
    flushing = 1'b1;
    open_symbol = 1'b0;
    resets++;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= #(DRIVE) 1'b1;
  endtask

  // Send beats first to last - 1 of the case, acting on their flags.
  task automatic stream(input int first, input int last);
    bit starting;
    bit taken;
    int symbol;
    int beat;
    starting = 1'b1;
    symbol = 0;
    beat = 0;
    @(posedge clk);
    for (int i = first; i < last; i++) begin
      if (abort)
        break;

      // A reset must find only the symbol that it cuts in the buffer, and that symbol
      // already in the framer, so the drop count is exact.
      if (starting && cut_ahead(i, last)) begin
        idle(1);
        ask(REQ_CUT);
        @(posedge clk);
      end

      if (beats[i][82]) begin
        idle(GAP_CYCLES);
        ask(REQ_DRAIN);
        @(posedge clk);
      end

      offer(beats[i][63:0], beats[i][79:64], beats[i][80], taken);
      if (!taken)
        break;
      starting = beats[i][80];

      // More beats than the buffer holds are in, so the first has left it.
      if (symbol == disturbed && beat == 300) begin
        ask(REQ_DISTURB);
        @(posedge clk);
      end
      if (symbol == disturbed && beats[i][80]) begin
        ask(REQ_RESTORE);
        @(posedge clk);
      end
      beat++;
      if (beats[i][80] || beats[i][81]) begin
        symbol++;
        beat = 0;
      end

      // The next beat goes out in the first cycle after the reset ends.
      if (beats[i][81]) begin
        idle(1);
        ask(REQ_RESET);
        @(posedge clk);
        pulse_reset(0.05);
        starting = 1'b1;
      end
    end
    tvalid <= #(DRIVE) 1'b0;
  endtask

  // Random symbols, mostly of the right length, for a random start state.
  task automatic random_traffic(input logic [15:0] first_time, input int symbols);
    int length;
    bit taken;
    @(posedge clk);
    for (int s = 0; s < symbols; s++) begin
      length = ($urandom_range(5) == 0) ? $urandom_range(900, 1) : 768;
      for (int k = 0; k < length; k++) begin
        if (abort)
          break;
        if ($urandom_range(15) == 0)
          idle($urandom_range(8, 1));
        offer({$urandom, $urandom}, (k == 0) ? first_time + 16'(s) : 16'($urandom), k == length - 1, taken);
      end
      if (abort)
        break;
    end
    tvalid <= #(DRIVE) 1'b0;
  endtask

  // Symbols of the right length with random data, back to back, for symbols
  // that the aligner is meant to drop.
  task automatic filler(input logic [15:0] first_time, input int symbols);
    bit taken;
    @(posedge clk);
    for (int s = 0; s < symbols; s++) begin
      for (int k = 0; k < 768; k++) begin
        if (abort)
          break;
        offer({$urandom, $urandom}, (k == 0) ? first_time + 16'(s) : 16'($urandom), k == 767, taken);
      end
    end
    tvalid <= #(DRIVE) 1'b0;
  endtask

  // One such symbol, started so that its last beat is taken on a site clock
  // edge whose number is phase modulo period.
  task automatic filler_at(input logic [15:0] timestamp, input int period, input int phase);
    bit taken;
    @(posedge clk);
    while ((edges + 768) % period != phase)
      idle(1);
    for (int k = 0; k < 768; k++)
      offer({$urandom, $urandom}, (k == 0) ? timestamp : 16'($urandom), k == 767, taken);
    last_edge = edges;
    tvalid <= #(DRIVE) 1'b0;
  endtask

  // A few beats of a symbol, then a reset asserted delay_ns after the last one is taken.
  task automatic reset_trial(input int count, input real delay_ns);
    bit taken;
    ask(REQ_DRAIN);
    ask(REQ_RESET);
    @(posedge clk);
    for (int k = 0; k < count; k++)
      offer({$urandom, $urandom}, 16'($urandom), 1'b0, taken);
    pulse_reset(delay_ns);
  endtask

  // a few beats and tlast, from the first cycle after a core reset
  task automatic short_symbol(input int count);
    bit taken;
    for (int k = 0; k < count; k++)
      offer({$urandom, $urandom}, 16'($urandom), k == count - 1, taken);
  endtask

  // tready checks, from the edges seen in each domain
  int site_low = 0;
  int site_high = 1000;
  int site_last_low = 0;
  int core_low = 0;
  int core_high = 1000;
  int core_last_low = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end
    else begin
      if (core_low > 0)
        core_last_low = core_low;
      core_low = 0;
      if (core_high < 1000)
        core_high++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      site_low++;
      site_high = 0;
    end
    else begin
      if (site_low > 0)
        site_last_low = site_low;
      site_low = 0;
      if (site_high < 1000)
        site_high++;
    end

    if (tready && site_low >= 3)
      complain("tready high while the site reset is asserted");
    if (tready && site_high >= 1 && site_high <= 12 && site_last_low >= RESET_CYCLES)
      complain($sformatf("tready high %0d site cycles after the site reset ends", site_high));
    if (tready && core_low >= 16)
      complain("tready high while the core reset is asserted");
    if (tready && core_high >= 1 && core_high <= 32 && core_last_low >= 32)
      complain($sformatf("tready high %0d core cycles after the core reset ends", core_high));

    if (flushing && rst_n && site_high > 0 && tready)
      flushing = 1'b0;
  end

  // beats and stalls at the port, for the buffer fill
  bit measuring = 1'b0;
  int accepted = 0;
  int stalled_cycles = 0;
  int stall_run = 0;
  int longest_stall = 0;

  always @(posedge clk) begin
    if (measuring && rst_n && !flushing) begin
      if (tvalid && tready)
        accepted++;
      if (tvalid && !tready) begin
        stalled_cycles++;
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end
      else begin
        stall_run = 0;
      end
    end
  end

  task automatic measure(input bit on);
    if (on) begin
      accepted = 0;
      stalled_cycles = 0;
      stall_run = 0;
      longest_stall = 0;
    end
    measuring = on;
  endtask

endmodule
