diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,10 @@
 # 8,192 core cycles, well above the 2,212 that a site needs to deliver a
 # symbol, so the time-out never fires while a match is still coming
 ALIGN_TIMEOUT = 0x0200
+# 512 core cycles, for the late case: above the skew of sites that deliver
+# together, and well below the 2,212 cycles of a symbol, so a held-back
+# symbol always times out
+LATE_TIMEOUT = 0x0020
 SATURATION_LIMIT = 0.005
 
 CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -340,6 +344,14 @@
     return dict(seed=707, plans=plans, expected_started=timestamps[:2], align_timeout=ALIGN_TIMEOUT)
 
 
+def case_late():
+    # Slots 1 to 4 lack their first symbol. The bench sends it itself, held
+    # back at one site, and the aligner's time-outs drop it everywhere.
+    timestamps = slot_timestamps(0x0F00, 6)
+    kept = [t for n, t in enumerate(timestamps) if n not in (2, 4, 6, 8)]
+    return dict(seed=909, plans=normal_plans(kept), expected_started=kept, align_timeout=LATE_TIMEOUT)
+
+
 # Corner case: exact PRB sums at small shifts
 
 # With every phase step at zero the rotator multiplies by 32767 - 101j, close
@@ -485,6 +497,7 @@
     "reset_site": case_reset_site,
     "timeout": case_timeout,
     "corners": case_corners,
+    "late": case_late,
 }
 
 
diff -ruN a/tb/mce_tb.sv b/tb/mce_tb.sv
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [11:0] SYMBOLS = 12'h010;
   localparam logic [11:0] TIMEOUTS = 12'h014;
   localparam logic [11:0] DROPS = 12'h020;
+  localparam logic [11:0] LATE = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h4D434531;
 
   localparam int PHASE_STEP0 = 0;
@@ -212,6 +213,7 @@
   string case_folder = "tests/cases";
   int seed = 1;
   real core_period = 0.8889;
+  real host_period = 2.5;
   real site_ppm [4];
   int start_delay [4];
   longint watchdog_cycles = 200000;
@@ -246,6 +248,13 @@
   always @(posedge core_clk)
     core_cycle++;
 
+  // Counted on the falling edge, so that a process woken by the rising edge
+  // reads a settled count.
+  longint host_cycle = 0;
+
+  always @(negedge hclk)
+    host_cycle++;
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 20) $display("ERROR: %s (core cycle %0d, %s)", text, core_cycle, phase);
@@ -364,6 +373,15 @@
     endcase
   endtask
 
+  task automatic site_filler(input int p, input logic [15:0] first_time, input int symbols);
+    case (p)
+      0: u_site0.filler(first_time, symbols);
+      1: u_site1.filler(first_time, symbols);
+      2: u_site2.filler(first_time, symbols);
+      default: u_site3.filler(first_time, symbols);
+    endcase
+  endtask
+
   function automatic int site_after(input int p, input int symbols);
     case (p)
       0: return u_site0.after_symbols(symbols);
@@ -736,7 +754,7 @@
   task automatic start_clocks();
     real site_period;
     u_core_clock.start(core_period, 0.5);
-    u_hclk_clock.start(2.5, 0.1 + 0.001 * $urandom_range(1000));
+    u_hclk_clock.start(host_period, 0.1 + 0.001 * $urandom_range(1000));
     site_period = core_period * 1125.0 / 390.625;
     u_site_clock0.start(site_period / (1.0 + 1.0e-6 * site_ppm[0]), 0.2 + 0.001 * $urandom_range(2000));
     u_site_clock1.start(site_period / (1.0 + 1.0e-6 * site_ppm[1]), 0.2 + 0.001 * $urandom_range(2000));
@@ -1492,6 +1510,591 @@
     return 32'hA5C3_0000 ^ (32'(p) << 12) ^ (32'(index) << 4) ^ 32'h0F0F_0F0F * 32'(index % 3);
   endfunction
 
+  // late partitions
+
+  // what the aligner's counters should hold, and what they held before the
+  // last time-out
+  int late_expected [4] = '{0, 0, 0, 0};
+  int late_before [4] = '{0, 0, 0, 0};
+  int drops_expected [4] = '{0, 0, 0, 0};
+  int timeouts_expected = 0;
+  int timeouts_before = 0;
+
+  function automatic int saturated(input int count);
+    return (count > 'hFFFF) ? 'hFFFF : count;
+  endfunction
+
+  function automatic logic [11:0] late_address(input int p);
+    return LATE + 12'(4 * p);
+  endfunction
+
+  // A time-out drops the ready heads and counts every other partition as late.
+  function automatic void expect_time_out(input logic [3:0] ready);
+    timeouts_before = timeouts_expected;
+    timeouts_expected = saturated(timeouts_expected + 1);
+    for (int p = 0; p < 4; p++) begin
+      late_before[p] = late_expected[p];
+      if (ready[p])
+        drops_expected[p] = saturated(drops_expected[p] + 1);
+      else
+        late_expected[p] = saturated(late_expected[p] + 1);
+    end
+  endfunction
+
+  // TIMEOUTS as index 0, then LATE_0 to LATE_3
+  function automatic logic [11:0] count_address(input int index);
+    return (index == 0) ? TIMEOUTS : late_address(index - 1);
+  endfunction
+
+  function automatic string count_name(input int index);
+    return (index == 0) ? "TIMEOUTS" : $sformatf("LATE_%0d", index - 1);
+  endfunction
+
+  function automatic int count_expected(input int index);
+    return (index == 0) ? timeouts_expected : late_expected[index - 1];
+  endfunction
+
+  function automatic int count_before(input int index);
+    return (index == 0) ? timeouts_before : late_before[index - 1];
+  endfunction
+
+  // Every counter of the aligner against its expected value, full width.
+  // Returns the number that differ and a description of the first.
+  task automatic compare_counts(output int wrong, output string first);
+    logic [31:0] data;
+    wrong = 0;
+    first = "";
+    for (int index = 0; index < 9; index++) begin
+      if (index < 5) begin
+        reg_read(count_address(index), data);
+        if (data !== 32'(count_expected(index))) begin
+          if (wrong == 0)
+            first = $sformatf("%s reads 0x%08h, expected 0x%08h", count_name(index), data, count_expected(index));
+          wrong++;
+        end
+      end
+      else begin
+        reg_read(DROPS + 12'(4 * (index - 5)), data);
+        if (data !== 32'(drops_expected[index - 5])) begin
+          if (wrong == 0)
+            first = $sformatf("DROPS_%0d reads 0x%08h, expected 0x%08h", index - 5, data, drops_expected[index - 5]);
+          wrong++;
+        end
+      end
+    end
+  endtask
+
+  task automatic check_counts(input string what);
+    int wrong;
+    string first;
+    compare_counts(wrong, first);
+    if (wrong > 0)
+      fail($sformatf("%s: %0d counters differ, first %s", what, wrong, first));
+  endtask
+
+  // Poll TIMEOUTS and the LATE_P counts until the last expected time-out
+  // shows. Its count reaches all five in one cycle, so once any of them
+  // reads its new value, every later read must show the new value too.
+  task automatic wait_time_out(input string what, input int passes);
+    logic [31:0] data;
+    bit landed;
+    bit reported;
+    int after;
+    landed = 1'b0;
+    reported = 1'b0;
+    after = 0;
+    for (int pass = 0; pass < passes && after < 2; pass++) begin
+      for (int index = 0; index < 5; index++) begin
+        reg_read(count_address(index), data);
+        if (data === 32'(count_expected(index)) && count_expected(index) != count_before(index)) begin
+          landed = 1'b1;
+        end
+        else if (data !== 32'(count_expected(index)) && (landed || data !== 32'(count_before(index)))) begin
+          if (!reported && landed)
+            fail($sformatf("%s: %s reads 0x%08h while another counter already shows the time-out, expected 0x%08h",
+                           what, count_name(index), data, count_expected(index)));
+          else if (!reported)
+            fail($sformatf("%s: %s reads 0x%08h while waiting for the time-out, expected 0x%08h",
+                           what, count_name(index), data, count_before(index)));
+          reported = 1'b1;
+        end
+      end
+      if (landed)
+        after++;
+    end
+    if (!landed)
+      fail($sformatf("%s: no time-out seen in %0d reads of the counters", what, 5 * passes));
+    else if (!reported)
+      check_counts(what);
+  endtask
+
+  task automatic send_symbol(input int s);
+    streams_running = 4;
+    for (int p = 0; p < 4; p++) begin
+      fork
+        automatic int q = p;
+        begin
+          site_stream(q, (s == 0) ? 0 : site_after(q, s), site_after(q, s + 1));
+          streams_running--;
+        end
+      join_none
+    end
+    while (streams_running > 0)
+      @(posedge core_clk);
+  endtask
+
+  // Site late_site holds its symbol back until the time-out has dropped the
+  // others' copies. Delivered then, it is alone and times out in its turn, so
+  // all four heads are on the same bank again for the slot's second symbol.
+  task automatic late_round(input int late_site, input logic [15:0] timestamp);
+    logic [3:0] others;
+    others = ~(4'b1 << late_site);
+    phase = $sformatf("site %0d late with symbol 0x%04h", late_site, timestamp);
+    streams_running = 3;
+    for (int p = 0; p < 4; p++) begin
+      if (p == late_site)
+        continue;
+      fork
+        automatic int q = p;
+        begin
+          site_filler(q, timestamp, 1);
+          streams_running--;
+        end
+      join_none
+    end
+    expect_time_out(others);
+    wait_time_out($sformatf("site %0d held back", late_site), 400);
+    while (streams_running > 0)
+      @(posedge core_clk);
+
+    phase = $sformatf("site %0d delivers symbol 0x%04h alone", late_site, timestamp);
+    fork
+      site_filler(late_site, timestamp, 1);
+    join_none
+    expect_time_out(~others);
+    wait_time_out($sformatf("site %0d alone", late_site), 400);
+  endtask
+
+  // Sites 0 to 2 send an older symbol than site 3 with the time-out off, so
+  // the aligner drops theirs by age, which counts in no LATE_P. The time-out,
+  // set again, then drops site 3's.
+  task automatic age_round(input logic [15:0] timestamp);
+    logic [31:0] timeout;
+    logic [31:0] data;
+    phase = "a drop by age";
+    reg_read(ALIGN_TIMEOUT, timeout);
+    reg_write(ALIGN_TIMEOUT, 32'h0);
+    streams_running = 4;
+    for (int p = 0; p < 4; p++) begin
+      fork
+        automatic int q = p;
+        begin
+          site_filler(q, (q == 3) ? timestamp : timestamp - 16'd1, 1);
+          streams_running--;
+        end
+      join_none
+    end
+    for (int p = 0; p < 3; p++)
+      drops_expected[p]++;
+    for (int tries = 0; tries < 1000; tries++) begin
+      reg_read(DROPS, data);
+      if (data == 32'(drops_expected[0]))
+        break;
+    end
+    while (streams_running > 0)
+      @(posedge core_clk);
+    check_counts("after a drop by age");
+
+    phase = "site 3 alone after a drop by age";
+    expect_time_out(4'b1000);
+    reg_write(ALIGN_TIMEOUT, timeout);
+    wait_time_out(phase, 400);
+  endtask
+
+  // The case leaves out the first symbol of some slots. The bench sends each
+  // of them itself, late at one site in turn, ahead of the slot's second. A
+  // drop by age comes before the last slot.
+  task automatic late_traffic();
+    int rounds;
+    bit aged;
+    for (int p = 0; p < 4; p++) begin
+      range_first[p] = 0;
+      range_last[p] = site_lines[p];
+    end
+    plan(1'b0, 0, expect_lines);
+    for (int p = 1; p < 4; p++)
+      if (good_symbols[p] != good_symbols[0])
+        fail($sformatf("the case gives site %0d %0d symbols and site 0 %0d", p, good_symbols[p], good_symbols[0]));
+    rounds = 0;
+    aged = 1'b0;
+    for (int s = 0; s < good_symbols[0]; s++) begin
+      if (good_time[0][s][0] && (s == 0 || good_time[0][s - 1] != good_time[0][s] - 16'd1)) begin
+        late_round(rounds % 4, good_time[0][s] - 16'd1);
+        rounds++;
+      end
+      else if (rounds >= 4 && !aged && !good_time[0][s][0]) begin
+        age_round(16'h7000);
+        aged = 1'b1;
+      end
+      phase = $sformatf("symbol 0x%04h at every site", good_time[0][s]);
+      send_symbol(s);
+    end
+    if (rounds < 4)
+      fail($sformatf("the case has %0d slots without a first symbol, fewer than the four sites", rounds));
+    if (!aged)
+      fail("the case has no full slot after the late rounds, for the drop by age");
+    wait_output();
+
+    // Every partition wrote one symbol of each round, which a time-out or
+    // the drop by age took.
+    for (int p = 0; p < 4; p++) begin
+      good_symbols[p] += rounds + 1;
+      drops[p] = drops_expected[p];
+    end
+    timeouts = timeouts_expected;
+    settle_and_check();
+    check_counts("after the late rounds");
+  endtask
+
+  // Each trial is one symbol of a single site, whose time-out lands a fixed
+  // time after its last beat, and a write issued some hclk cycles after that
+  // beat. A write before the count leaves 1, one in the same cycle or after
+  // it leaves 0.
+  //
+  // The bench can't see either cycle, so the late test runs the clocks at
+  // whole ratios, 125 site, 128 hclk and 360 core cycles to one period, and
+  // trials whose last beat falls on the same site cycle of the period see the
+  // same clock phases. TIMEOUTS counts in the cycle of the LATE_P counts and
+  // meets a write the same way, so it must end as each LATE_P does in every
+  // trial. A last beat 10 site cycles later moves 0.6 ns against hclk, so four
+  // such steps and a few hclk steps put the write in every core cycle around
+  // the count.
+  localparam int PHASE_PERIOD = 125;
+  localparam int PHASE_STEP = 10;
+  localparam int PHASES = 4;
+  localparam int CALIBRATIONS = 4;
+
+  int trial_time = 16'h4000;
+
+  // last beat of the next symbol at a site, and the hclk count then
+  task automatic wait_last_beat(input int site, inout int count, output longint start);
+    while (site_sent[site] == count)
+      @(posedge hclk);
+    count = site_sent[site];
+    start = host_cycle;
+  endtask
+
+  function automatic longint site_last_edge(input int p);
+    case (p)
+      0: return u_site0.last_edge;
+      1: return u_site1.last_edge;
+      2: return u_site2.last_edge;
+      default: return u_site3.last_edge;
+    endcase
+  endfunction
+
+  task automatic phase_symbol(input int site, input int shift, inout int count, output longint start);
+    fork
+      begin
+        case (site)
+          0: u_site0.filler_at(16'(trial_time), PHASE_PERIOD, shift);
+          1: u_site1.filler_at(16'(trial_time), PHASE_PERIOD, shift);
+          2: u_site2.filler_at(16'(trial_time), PHASE_PERIOD, shift);
+          default: u_site3.filler_at(16'(trial_time), PHASE_PERIOD, shift);
+        endcase
+      end
+    join_none
+    trial_time++;
+    expect_time_out(4'b1 << site);
+    wait_last_beat(site, count, start);
+  endtask
+
+  // The sender notes the edge of the last beat after the beat's handshake,
+  // not with it, so this waits until the trial's reads are done.
+  task automatic check_phase(input int site, input int shift);
+    if (site_last_edge(site) % PHASE_PERIOD != shift)
+      fail($sformatf("site %0d: the trial symbol stalled at the port, its last beat fell on phase %0d, not %0d",
+                     site, site_last_edge(site) % PHASE_PERIOD, shift));
+  endtask
+
+  // Trials for TIMEOUTS (index 0) and the LATE_P counts in the mask, from
+  // one site, which is the only one ready at every time-out.
+  task automatic sweep_clear(input int site, input logic [4:0] registers);
+    logic [31:0] data;
+    int count;
+    longint start;
+    int offset;
+    int last_old;
+    int first_new;
+    int window_first;
+    int window_last;
+    int settle;
+    int outcome [5][PHASES][8];
+    int ends [5][2];
+    int wrong;
+    int wrong_trials;
+    int trials;
+    string first;
+    string first_wrong;
+    string line;
+
+    // Poll TIMEOUTS after the last beat, from a few start points, for the
+    // hclk cycle in which the count shows.
+    phase = $sformatf("site %0d: finding the count's window", site);
+    count = site_sent[site];
+    window_first = 0;
+    window_last = 1 << 30;
+    wrong_trials = 0;
+    trials = 0;
+    for (int c = 0; c < CALIBRATIONS; c++) begin
+      phase_symbol(site, 0, count, start);
+      repeat (2 * c) @(posedge hclk);
+      last_old = -1;
+      first_new = -1;
+      for (int n = 0; n < 200 && first_new < 0; n++) begin
+        offset = int'(host_cycle - start);
+        reg_read(TIMEOUTS, data);
+        if (data === 32'(timeouts_expected))
+          first_new = offset;
+        else
+          last_old = offset;
+      end
+      if (first_new < 0 || last_old < 0) begin
+        fail($sformatf("%s: the time-out was not seen between two reads of TIMEOUTS", phase));
+        return;
+      end
+      check_phase(site, 0);
+      if (last_old > window_first)
+        window_first = last_old;
+      if (first_new < window_last)
+        window_last = first_new;
+      compare_counts(wrong, first);
+      trials++;
+      if (wrong > 0 && wrong_trials == 0)
+        first_wrong = $sformatf("first after calibration symbol %0d, %s", c, first);
+      if (wrong > 0)
+        wrong_trials++;
+    end
+    // A write takes effect about where a read issued with it samples, and
+    // a little earlier rather than later.
+    if (window_first > window_last) begin
+      offset = window_first;
+      window_first = window_last;
+      window_last = offset;
+    end
+    window_first = window_first - 2;
+    window_last = window_last + 1;
+    if (window_last < window_first + 5)
+      window_last = window_first + 5;
+    if (window_last > window_first + 7)
+      window_last = window_first + 7;
+    settle = window_last + 24;
+
+    phase = $sformatf("site %0d: clears across a count", site);
+    for (int index = 0; index < 5; index++) begin
+      ends[index][0] = 0;
+      ends[index][1] = 0;
+    end
+    for (int shift = 0; shift < PHASES; shift++) begin
+      for (int delay = window_first; delay <= window_last; delay++) begin
+        for (int index = 0; index < 5; index++) begin
+          if (!registers[index])
+            continue;
+          phase_symbol(site, PHASE_STEP * shift, count, start);
+          while (host_cycle < start + delay)
+            @(posedge hclk);
+          reg_write(count_address(index), $urandom);
+          while (host_cycle < start + settle)
+            @(posedge hclk);
+
+          reg_read(count_address(index), data);
+          check_phase(site, PHASE_STEP * shift);
+          if (data === 32'h0 || data === 32'h1) begin
+            outcome[index][shift][delay - window_first] = int'(data);
+            ends[index][data[0]]++;
+          end
+          else begin
+            outcome[index][shift][delay - window_first] = -1;
+            fail($sformatf("%s: %s ended at 0x%08h after a write %0d hclk cycles after the last beat, where only 0 or 1 is allowed",
+                           phase, count_name(index), data, delay));
+          end
+          if (index == 0)
+            timeouts_expected = int'(data);
+          else
+            late_expected[index - 1] = int'(data);
+
+          compare_counts(wrong, first);
+          trials++;
+          if (wrong > 0 && wrong_trials == 0)
+            first_wrong = $sformatf("first with a write to %s %0d hclk cycles after the last beat, %s",
+                                    count_name(index), delay, first);
+          if (wrong > 0)
+            wrong_trials++;
+        end
+      end
+    end
+
+    for (int index = 0; index < 5; index++) begin
+      if (!registers[index])
+        continue;
+      line = "";
+      for (int shift = 0; shift < PHASES; shift++) begin
+        line = {line, " "};
+        for (int delay = window_first; delay <= window_last; delay++)
+          line = {line, $sformatf("%0d", outcome[index][shift][delay - window_first])};
+      end
+      $display("site %0d: %s after writes %0d to %0d hclk cycles after the last beat, at %0d phases:%s",
+               site, count_name(index), window_first, window_last, PHASES, line);
+    end
+
+    if (wrong_trials > 0)
+      fail($sformatf("%s: the other counters differ after %0d of %0d symbols, %s", phase, wrong_trials, trials, first_wrong));
+    for (int index = 0; index < 5; index++) begin
+      if (!registers[index])
+        continue;
+      if (ends[index][1] == 0)
+        fail($sformatf("%s: %s never ended at 1, so no write came before its count", phase, count_name(index)));
+      if (ends[index][0] == 0)
+        fail($sformatf("%s: %s never ended at 0, so no write met or followed its count", phase, count_name(index)));
+    end
+
+    // A later write can't come before a count that an earlier one did not.
+    for (int index = 0; index < 5; index++) begin
+      if (!registers[index])
+        continue;
+      for (int shift = 0; shift < PHASES; shift++)
+        for (int delay = window_first + 1; delay <= window_last; delay++)
+          if (outcome[index][shift][delay - window_first] == 1 && outcome[index][shift][delay - window_first - 1] == 0)
+            fail($sformatf("%s: %s ended at 1 after a write %0d hclk cycles after the last beat, and at 0 after one at %0d",
+                           phase, count_name(index), delay, delay - 1));
+    end
+
+    for (int index = 1; index < 5; index++) begin
+      if (!registers[index] || !registers[0])
+        continue;
+      wrong = 0;
+      first = "";
+      for (int shift = 0; shift < PHASES; shift++)
+        for (int delay = window_first; delay <= window_last; delay++)
+          if (outcome[index][shift][delay - window_first] != outcome[0][shift][delay - window_first]) begin
+            if (wrong == 0)
+              first = $sformatf("%s ended at %0d and TIMEOUTS at %0d with the write %0d hclk cycles after a last beat on phase %0d",
+                                count_name(index), outcome[index][shift][delay - window_first],
+                                outcome[0][shift][delay - window_first], delay, PHASE_STEP * shift);
+            wrong++;
+          end
+      if (wrong > 0)
+        fail($sformatf("%s: %s and TIMEOUTS end differently in %0d of %0d trials of the same timing, first %s",
+                       phase, count_name(index), wrong, PHASES * (window_last - window_first + 1), first));
+    end
+  endtask
+
+  task automatic run_late();
+    power_on();
+    phase = "LATE_P after power-on";
+    for (int p = 0; p < 4; p++)
+      reg_check(late_address(p), 32'h0, 32'hFFFF_FFFF, $sformatf("LATE_%0d after power-on", p));
+    load_case(case_name);
+    configure();
+    late_traffic();
+
+    // Writes to one counter leave the others.
+    phase = "clearing each LATE_P";
+    for (int p = 0; p < 4; p++) begin
+      reg_write(late_address(p), $urandom);
+      late_expected[p] = 0;
+      check_counts($sformatf("after a write to LATE_%0d", p));
+    end
+
+    // Site 0 is ready at the time-outs that count in LATE_1 to LATE_3, and
+    // site 1 at those that count in LATE_0.
+    reg_write(ALIGN_TIMEOUT, 32'h1);
+    sweep_clear(0, 5'b11101);
+    sweep_clear(1, 5'b00011);
+  endtask
+
+  // One count to saturation. Sites 0 to 2 send symbols back to back, each a
+  // third of a symbol behind the one before, so that every time-out drops a
+  // single head and site 3, which sends nothing, is late at all of them.
+  // 21,880 symbols a site give 65,640 time-outs, 105 past 0xFFFF.
+  localparam int SATURATION_SYMBOLS = 21880;
+
+  task automatic run_late_saturation();
+    logic [31:0] data;
+    logic [31:0] previous;
+    int feeding;
+    int late_sum [3];
+    int drop_sum;
+    int reads;
+    power_on();
+    reg_write(ALIGN_TIMEOUT, 32'h1);
+
+    phase = "sites 0 to 2 a third of a symbol apart";
+    feeding = 3;
+    for (int p = 0; p < 3; p++) begin
+      fork
+        automatic int q = p;
+        begin
+          site_idle(q, 256 * q);
+          site_filler(q, 16'(q) << 14, SATURATION_SYMBOLS);
+          feeding--;
+        end
+      join_none
+    end
+
+    // LATE_3 and TIMEOUTS count together, so read in turn they never fall.
+    previous = 32'h0;
+    reads = 0;
+    while (feeding > 0) begin
+      reg_read(count_address(reads[0] ? 0 : 4), data);
+      if (data < previous || data > 32'hFFFF)
+        fail($sformatf("%s reads 0x%08h after 0x%08h", count_name(reads[0] ? 0 : 4), data, previous));
+      previous = data;
+      reads++;
+      if (reads % 2048 == 0)
+        $display("late_saturation: LATE_3 and TIMEOUTS at %0d after %0d core cycles", data, core_cycle);
+      repeat (1000) @(posedge hclk);
+    end
+    repeat (2000) @(posedge core_clk);
+
+    phase = "counts after saturation";
+    reg_check(late_address(3), 32'hFFFF, 32'hFFFF_FFFF, "LATE_3 past saturation");
+    reg_check(TIMEOUTS, 32'hFFFF, 32'hFFFF_FFFF, "TIMEOUTS past saturation");
+    reg_check(DROPS + 12'(12), 32'h0, 32'hFFFF_FFFF, "DROPS_3 with site 3 silent");
+    drop_sum = 0;
+    for (int p = 0; p < 3; p++) begin
+      reg_read(late_address(p), data);
+      late_sum[p] = int'(data);
+      reg_read(DROPS + 12'(4 * p), data);
+      drops_expected[p] = int'(data);
+      late_expected[p] = late_sum[p];
+      late_sum[p] += int'(data);
+      drop_sum += int'(data);
+    end
+    if (drop_sum != 3 * SATURATION_SYMBOLS)
+      fail($sformatf("DROPS_0 to DROPS_2 add up to %0d, and the sites sent %0d symbols", drop_sum, 3 * SATURATION_SYMBOLS));
+    if (late_sum[1] != late_sum[0] || late_sum[2] != late_sum[0])
+      fail($sformatf("LATE_P + DROPS_P is %0d, %0d and %0d at sites 0 to 2, where every time-out counts once at each",
+                     late_sum[0], late_sum[1], late_sum[2]));
+    if (late_sum[0] < 'hFFFF + 16)
+      fail($sformatf("only %0d time-outs, too few to hold LATE_3 at 0xFFFF", late_sum[0]));
+    $display("late_saturation: %0d time-outs, LATE_0 to LATE_2 at %0d %0d %0d", late_sum[0], late_expected[0],
+             late_expected[1], late_expected[2]);
+
+    // A cleared LATE_3 counts again while TIMEOUTS stays saturated.
+    phase = "LATE_3 cleared with TIMEOUTS saturated";
+    late_expected[3] = 0;
+    timeouts_expected = 'hFFFF;
+    reg_write(late_address(3), $urandom);
+    check_counts("after a write to LATE_3 at 0xFFFF");
+    expect_time_out(4'b0001);
+    site_filler(0, 16'h0000, 1);
+    wait_time_out("one more time-out", 100);
+    reg_write(TIMEOUTS, $urandom);
+    timeouts_expected = 0;
+    check_counts("after a write to TIMEOUTS");
+  endtask
+
   // settings of each run
   task automatic settings();
     string text;
@@ -1551,6 +2154,19 @@
         case_name = "timeout";
         watchdog_cycles = 200000;
       end
+      "late": begin
+        // whole clock ratios for the clear trials: 16 hclk cycles to 45 core
+        // cycles (2.50003 ns at the default core clock), and 25 site cycles to 72
+        case_name = "late";
+        site_ppm = '{0.0, 0.0, 0.0, 0.0};
+        host_period = core_period * 45.0 / 16.0;
+        watchdog_cycles = 800000;
+      end
+      "late_saturation": begin
+        // equal site clocks, so the senders stay a third of a symbol apart
+        site_ppm = '{0.0, 0.0, 0.0, 0.0};
+        watchdog_cycles = 52000000;
+      end
       default: begin
         fail($sformatf("unknown test %s", test));
       end
@@ -1604,6 +2220,8 @@
       "reset_core": run_reset_core();
       "reset_mix": run_reset_mix();
       "timeout": run_timeout();
+      "late": run_late();
+      "late_saturation": run_late_saturation();
       default: ;
     endcase
     finish_run();
diff -ruN a/tb/mce_tb_site.sv b/tb/mce_tb_site.sv
--- a/tb/mce_tb_site.sv
+++ b/tb/mce_tb_site.sv
@@ -52,6 +52,15 @@
   int errors = 0;
   int resets = 0;
 
+  // Rising edges so far, counted on the falling edge so that a process woken
+  // by the rising edge reads a settled count, and the edge of the last beat
+  // of the last symbol from filler_at.
+  longint edges = 0;
+  longint last_edge = 0;
+
+  always @(negedge clk)
+    edges++;
+
   // power-on ramp, as in the top-level bench
   initial begin
     rst_n = 1'b1;
@@ -287,6 +296,34 @@
     tvalid <= #(DRIVE) 1'b0;
   endtask
 
+  // Symbols of the right length with random data, back to back, for symbols
+  // that the aligner is meant to drop.
+  task automatic filler(input logic [15:0] first_time, input int symbols);
+    bit taken;
+    @(posedge clk);
+    for (int s = 0; s < symbols; s++) begin
+      for (int k = 0; k < 768; k++) begin
+        if (abort)
+          break;
+        offer({$urandom, $urandom}, (k == 0) ? first_time + 16'(s) : 16'($urandom), k == 767, taken);
+      end
+    end
+    tvalid <= #(DRIVE) 1'b0;
+  endtask
+
+  // One such symbol, started so that its last beat is taken on a site clock
+  // edge whose number is phase modulo period.
+  task automatic filler_at(input logic [15:0] timestamp, input int period, input int phase);
+    bit taken;
+    @(posedge clk);
+    while ((edges + 768) % period != phase)
+      idle(1);
+    for (int k = 0; k < 768; k++)
+      offer({$urandom, $urandom}, (k == 0) ? timestamp : 16'($urandom), k == 767, taken);
+    last_edge = edges;
+    tvalid <= #(DRIVE) 1'b0;
+  endtask
+
   // A few beats of a symbol, then a reset asserted delay_ns after the last one is taken.
   task automatic reset_trial(input int count, input real delay_ns);
     bit taken;
