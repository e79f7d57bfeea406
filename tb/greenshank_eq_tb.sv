// Greenshank-EQ top-level testbench, checked against the reference model's vectors

module greenshank_eq_tb;

  localparam int LEVEL_WORDS_MAX = 16384;
  localparam int EXPECT_WORDS_MAX = 16384;
  localparam int INFO_WORDS_MAX = 256;
  localparam int CASES_MAX = 4;
  localparam int BURSTS_MAX = 64;
  localparam int ENTRIES_MAX = 512;
  localparam int LEVELS = 144;
  localparam int BURST_WORDS = 145;
  localparam int ERRORS_MAX = 8;
  localparam int HANG_CYCLES = 4000;
  localparam int APB_WAIT_MAX = 50;
  localparam int SETTINGS_WAIT_PCLK = 20;
  localparam int RESET_WAIT_PCLK = 30;
  localparam int STATUS_LATENCY_PCLK = 20;
  localparam int ENTRY_SWEEP = 96;
  localparam int SHIFT_ROUNDS = 24;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime SKEW = 1ns;

  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_1f06;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_1f0f;

  // burst entry states
  localparam int PENDING = 0;
  localparam int RECEIVING = 1;
  localparam int COMPLETE = 2;
  localparam int DROPPED = 3;
  localparam int MISSING = 4;

  // Ports
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          lvl_valid = 1'b0;
  logic          lvl_ready;
  logic [143:0]  lvl_data = '0;
  logic          llr_valid;
  logic          llr_ready = 1'b0;
  logic [31:0]   llr_data;
  logic          pass_in_valid = 1'b0;
  logic [127:0]  pass_in_data = '0;
  logic          pass_out_valid;
  logic [127:0]  pass_out_data;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [7:0]    paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  greenshank_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string         test_name = "";
  string         cases_dir = "tests/cases";
  int unsigned   seed = 1;
  int            errors = 0;
  bit            checks_enabled = 1'b0;
  longint        cycle = 0;
  longint        progress_cycle = 0;
  longint        cycle_limit = 200000;
  int unsigned   clk_period_ps = 8695;

  // Case storage
  int            case_count = 0;
  string         case_name [CASES_MAX];
  int            case_words [CASES_MAX];
  int            case_bursts [CASES_MAX];
  int            level_base [CASES_MAX];
  int            expect_base [CASES_MAX];
  logic [31:0]   case_settings [CASES_MAX][BURSTS_MAX];
  int            case_start [CASES_MAX][BURSTS_MAX];
  int            level_next = 0;
  int            expect_next = 0;
  logic [143:0]  level_mem [LEVEL_WORDS_MAX];
  logic [31:0]   expect_mem [EXPECT_WORDS_MAX];
  logic [31:0]   info_mem [INFO_WORDS_MAX];

  // Expected bursts, in send order
  int            entry_count = 0;
  int            entry_case [ENTRIES_MAX];
  int            entry_burst [ENTRIES_MAX];
  logic [5:0]    entry_tag [ENTRIES_MAX];
  bit            entry_required [ENTRIES_MAX];
  bit            entry_first_accepted [ENTRIES_MAX];
  int            entry_state [ENTRIES_MAX];
  int            entry_words [ENTRIES_MAX];
  longint        entry_done_cycle [ENTRIES_MAX];
  realtime       entry_first_time [ENTRIES_MAX];

  // A burst that may take either of two settings is checked against a second expectation, the same
  // levels under the other settings, and must match one of the two in every word
  int            entry_alternate [ENTRIES_MAX];
  bit            entry_alternate_required [ENTRIES_MAX];
  bit            entry_main_match [ENTRIES_MAX];
  bit            entry_alternate_match [ENTRIES_MAX];

  // Output checker state
  int            next_out = 0;
  int            current_entry = -1;
  int            current_level = 0;
  bit            skip_to_header = 1'b0;
  bit            ignore_outputs = 1'b0;

  // Level driver state
  int            sending_entry = -1;
  int            sending_offset = -1;
  bit            gaps_enabled = 1'b0;
  int            gap_percent = 0;
  int            gap_max = 1;
  int            paced_gap = -1;
  int            paced_step = 0;
  int            ready_percent = 100;
  int            ready_hold_percent = 0;
  int            ready_hold_max = 1;
  int            ready_hold = 0;

  // Expected core state since its last reset
  bit            frame_active = 1'b0;
  int            frame_count = 0;
  bit            seen_discard = 1'b0;
  bit            seen_short = 1'b0;
  bit            seen_long = 1'b0;
  int            bursts_since_reset = 0;
  logic [31:0]   current_config = CONFIG_DEFAULT;

  // STATUS timing: when each burst since the last core reset was sent, and the time from which
  // STATUS must match the expected state exactly
  realtime       sent_time [ENTRIES_MAX];
  realtime       discard_time = -1.0;
  realtime       short_time = -1.0;
  realtime       long_time = -1.0;
  realtime       status_settled = 0.0;
  bit            status_monitor = 1'b0;
  int            status_samples = 0;
  logic [31:0]   status_previous = '0;
  bit            status_previous_valid = 1'b0;
  semaphore      apb_bus = new(1);

  // Random streams
  int unsigned   pass_random = 32'h1234_5678;
  int unsigned   gap_random = 32'h9e37_79b9;
  int unsigned   ready_random = 32'h7f4a_7c15;
  int unsigned   test_random = 32'h2545_f491;
  int unsigned   monitor_random = 32'h6c8e_9cf5;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned random_pass();
    pass_random = xorshift(pass_random);
    return pass_random;
  endfunction

  function automatic int unsigned random_gap();
    gap_random = xorshift(gap_random);
    return gap_random;
  endfunction

  function automatic int unsigned random_ready();
    ready_random = xorshift(ready_random);
    return ready_random;
  endfunction

  function automatic int unsigned random_test();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  function automatic int unsigned random_monitor();
    monitor_random = xorshift(monitor_random);
    return monitor_random;
  endfunction

  function automatic void status_changes(input realtime deadline);
    if (deadline > status_settled) begin
      status_settled = deadline;
    end
  endfunction

  // Verdict; $fatal stops the run at once, because $finish lets the calling process go on
  function automatic void finish_fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "stopped at the first fatal error");
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  function automatic string llr_text(input logic [31:0] word);
    string text;
    text = "";
    for (int i = 0; i < 5; i++) begin
      text = {text, $sformatf(" %0d", $signed(word[6*i +: 6]))};
    end
    return text;
  endfunction

  // Clocks; in shift (shift_clocks set) both run at 25 MHz from scan_clock, and hold_clk or
  // hold_pclk keeps one of them low for a capture cycle of the other
  bit            shift_clocks = 1'b0;
  bit            hold_clk = 1'b0;
  bit            hold_pclk = 1'b0;
  logic          scan_clock = 1'b0;

  initial begin : core_clock
    real period_ns;
    int unsigned high_ps;
    int unsigned low_ps;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = clk_period_ps / 2;
    low_ps = clk_period_ps - high_ps;
    forever begin
      if (shift_clocks) begin
        #(20ns);
        scan_clock = 1'b1;
        clk = !hold_clk;
        #(20ns);
        scan_clock = 1'b0;
        clk = 1'b0;
      end else begin
        #(low_ps * 1ps) clk = 1'b1;
        #(high_ps * 1ps) clk = 1'b0;
      end
    end
  end

  // APB clock starts at an unrelated phase
  initial begin : apb_clock
    #(3137ps);
    forever begin
      if (shift_clocks) begin
        @(clk or scan_clock);
        pclk = scan_clock && !hold_pclk;
      end else begin
        #(10ns) pclk = ~pclk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (checks_enabled && cycle - progress_cycle > longint'(HANG_CYCLES)) begin
      report_outstanding();
      finish_fail($sformatf("no transfer on any port for %0d cycles", HANG_CYCLES));
    end
    if (cycle > cycle_limit) begin
      report_outstanding();
      finish_fail($sformatf("run exceeded its limit of %0d cycles", cycle_limit));
    end
  end

  function automatic void report_outstanding();
    for (int e = 0; e < entry_count; e++) begin
      if (entry_required[e] && entry_state[e] != COMPLETE) begin
        $display("  outstanding: %s burst %0d (tag %0d), %0d of %0d words received",
                 case_name[entry_case[e]], entry_burst[e], entry_tag[e], entry_words[e], BURST_WORDS);
      end
    end
    $display("  lvl_valid %0b lvl_ready %0b llr_valid %0b llr_ready %0b", lvl_valid, lvl_ready, llr_valid, llr_ready);
  endfunction

  // Pass-through: random every cycle, checked two cycles later through everything but shift, in
  // which a netlist's pass-through flops take the chain
  logic [128:0] pass_history [4];
  int           pass_rest = 0;

  always @(posedge clk) begin
    logic [1:0] now;
    logic [1:0] earlier;
    now = cycle[1:0];
    earlier = now - 2'd2;
    pass_history[now] = {pass_in_valid, pass_in_data};
    if (scan_en !== 1'b0) begin
      pass_rest = 2;
    end else if (pass_rest > 0) begin
      pass_rest--;
    end else if (cycle >= 2) begin
      if ({pass_out_valid, pass_out_data} !== pass_history[earlier]) begin
        fail($sformatf("pass-through: expected %0b/%032h, got %0b/%032h",
                       pass_history[earlier][128], pass_history[earlier][127:0], pass_out_valid, pass_out_data));
      end
    end
    #(SKEW);
    pass_in_valid = random_pass() % 4 != 0;
    pass_in_data = {random_pass(), random_pass(), random_pass(), random_pass()};
  end

  // Ports held while in reset
  always @(posedge clk) begin
    if (checks_enabled && rst_n === 1'b0) begin
      if (lvl_ready !== 1'b0) begin
        fail("lvl_ready is high while rst_n is asserted");
      end
      if (llr_valid !== 1'b0) begin
        fail("llr_valid is high while rst_n is asserted");
      end
    end
    if (checks_enabled && test_mode === 1'b0 && scan_out !== 8'd0) begin
      fail($sformatf("scan_out is %02h with test_mode low", scan_out));
    end
  end

  always @(posedge pclk) begin
    if (checks_enabled && presetn === 1'b0 && pready !== 1'b0) begin
      fail("pready is high while presetn is asserted");
    end
  end

  // An offered LLR word stays, unchanged, until it is taken
  bit            llr_waiting = 1'b0;
  logic [31:0]   llr_waiting_data = '0;

  always @(posedge clk) begin
    if (checks_enabled && rst_n === 1'b1 && llr_waiting) begin
      if (llr_valid !== 1'b1) begin
        fail($sformatf("llr_valid fell before word %08h was taken", llr_waiting_data));
      end else if (llr_data !== llr_waiting_data) begin
        fail($sformatf("llr_data changed from %08h to %08h before it was taken", llr_waiting_data, llr_data));
      end
    end
    llr_waiting = rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready !== 1'b1;
    llr_waiting_data = llr_data;
  end

  // LLR sink and output checker
  always @(posedge clk) begin
    if (checks_enabled && rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      take_word(llr_data);
      progress_cycle = cycle;
    end
    #(SKEW);
    if (ready_hold > 0) begin
      ready_hold--;
      llr_ready = 1'b0;
    end else if (ready_hold_percent > 0 && random_ready() % 1000 < ready_hold_percent) begin
      ready_hold = 1 + random_ready() % ready_hold_max;
      llr_ready = 1'b0;
    end else begin
      llr_ready = random_ready() % 100 < ready_percent;
    end
  end

  function automatic void take_word(input logic [31:0] word);
    int found;
    logic [31:0] expected;
    logic [31:0] alternate;
    if (ignore_outputs) begin
      return;
    end
    if (word[31]) begin
      if (current_entry >= 0) begin
        fail($sformatf("header %08h arrived inside %s burst %0d (tag %0d) after %0d of %0d words",
                       word, case_name[entry_case[current_entry]], entry_burst[current_entry],
                       entry_tag[current_entry], entry_words[current_entry], BURST_WORDS));
        entry_state[current_entry] = MISSING;
        current_entry = -1;
      end
      skip_to_header = 1'b0;
      found = -1;
      for (int e = next_out; e < entry_count; e++) begin
        if (entry_state[e] == PENDING && entry_tag[e] == word[5:0]) begin
          found = e;
          break;
        end
        if (entry_required[e] && entry_state[e] == PENDING) begin
          break;
        end
      end
      if (found < 0) begin
        if (next_out < entry_count) begin
          fail($sformatf("header %08h (tag %0d) is not the next burst: expected %s burst %0d (tag %0d)",
                         word, word[5:0], case_name[entry_case[next_out]], entry_burst[next_out], entry_tag[next_out]));
        end else begin
          fail($sformatf("header %08h (tag %0d) with no burst sent that could produce it", word, word[5:0]));
        end
        skip_to_header = 1'b1;
        return;
      end
      for (int e = next_out; e < found; e++) begin
        if (entry_state[e] == PENDING) begin
          $display("note cycle %0d: %s burst %0d (tag %0d), cut by a reset, never came out",
                   cycle, case_name[entry_case[e]], entry_burst[e], entry_tag[e]);
          entry_state[e] = MISSING;
        end
      end
      next_out = found + 1;
      current_entry = found;
      current_level = 0;
      entry_state[found] = RECEIVING;
      entry_words[found] = 1;
      entry_main_match[found] = !entry_alternate_required[found];
      entry_alternate_match[found] = entry_alternate[found] >= 0;
      expected = expect_mem[expect_base[entry_case[found]] + BURST_WORDS * entry_burst[found]];
      if (word !== expected) begin
        fail($sformatf("%s burst %0d header: expected %08h (tag %0d short %0b long %0d), got %08h (tag %0d short %0b long %0b)",
                       case_name[entry_case[found]], entry_burst[found], expected, expected[5:0], expected[6], expected[7],
                       word, word[5:0], word[6], word[7]));
      end
      if (word[6]) begin
        seen_short = 1'b1;
        if (short_time < 0.0) begin
          short_time = $realtime;
        end
      end
      if (word[7]) begin
        seen_long = 1'b1;
        if (long_time < 0.0) begin
          long_time = $realtime;
        end
      end
    end else begin
      if (skip_to_header) begin
        return;
      end
      if (current_entry < 0) begin
        fail($sformatf("LLR word %08h without a header", word));
        skip_to_header = 1'b1;
        return;
      end
      expected = expect_mem[expect_base[entry_case[current_entry]] + BURST_WORDS * entry_burst[current_entry] + 1 + current_level];
      if (entry_alternate[current_entry] >= 0) begin
        alternate = expect_mem[entry_alternate[current_entry] + 1 + current_level];
        entry_main_match[current_entry] &= word === expected;
        entry_alternate_match[current_entry] &= word === alternate;
        if (!entry_main_match[current_entry] && !entry_alternate_match[current_entry]) begin
          fail($sformatf("%s burst %0d (tag %0d) level %0d: got %08h (LLR%s), expected %08h under the new settings%s, in every word of the burst",
                         case_name[entry_case[current_entry]], entry_burst[current_entry], entry_tag[current_entry],
                         current_level, word, llr_text(word), alternate,
                         entry_alternate_required[current_entry] ? "" : $sformatf(" or %08h under the old ones", expected)));
          entry_alternate_match[current_entry] = 1'b1;
        end
      end else if (word !== expected) begin
        fail($sformatf("%s burst %0d (tag %0d) level %0d: expected %08h (LLR%s), got %08h (LLR%s)",
                       case_name[entry_case[current_entry]], entry_burst[current_entry], entry_tag[current_entry],
                       current_level, expected, llr_text(expected), word, llr_text(word)));
      end
      current_level++;
      entry_words[current_entry]++;
      if (current_level == LEVELS) begin
        entry_state[current_entry] = COMPLETE;
        entry_done_cycle[current_entry] = cycle;
        sent_time[bursts_since_reset] = $realtime;
        status_changes($realtime + STATUS_LATENCY_PCLK * PCLK_PERIOD);
        bursts_since_reset++;
        current_entry = -1;
      end
    end
  endfunction

  // Case files
  function automatic int load_case(input string name);
    int c;
    int fd;
    int words;
    int bursts;
    string path;
    if (case_count == CASES_MAX) begin
      finish_fail("too many cases in one run");
    end
    c = case_count;
    case_count++;
    case_name[c] = name;

    path = {cases_dir, "/", name, ".info.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail({"missing case file ", path});
    end
    $fclose(fd);
    for (int i = 0; i < INFO_WORDS_MAX; i++) begin
      info_mem[i] = '1;
    end
    $readmemh(path, info_mem);
    words = int'(info_mem[0]);
    bursts = int'(info_mem[1]);
    if (bursts < 1 || bursts > BURSTS_MAX || words < LEVELS || words > LEVEL_WORDS_MAX - level_next - 1) begin
      finish_fail($sformatf("%s: %0d words and %0d bursts are out of range", path, words, bursts));
    end
    if (info_mem[2 + 2 * bursts - 1] === '1 || info_mem[2 + 2 * bursts] !== '1) begin
      finish_fail($sformatf("%s does not hold exactly %0d words", path, 2 + 2 * bursts));
    end
    case_words[c] = words;
    case_bursts[c] = bursts;
    for (int b = 0; b < bursts; b++) begin
      case_settings[c][b] = info_mem[2 + b] & CONFIG_MASK;
      case_start[c][b] = int'(info_mem[2 + bursts + b]);
      if (case_start[c][b] >= words || (b > 0 && case_start[c][b] <= case_start[c][b - 1])) begin
        finish_fail($sformatf("%s: start of burst %0d is %0d", path, b, case_start[c][b]));
      end
    end

    path = {cases_dir, "/", name, ".levels.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail({"missing case file ", path});
    end
    $fclose(fd);
    level_base[c] = level_next;
    for (int i = level_next; i < LEVEL_WORDS_MAX; i++) begin
      level_mem[i] = '1;
    end
    $readmemh(path, level_mem, level_next);
    if (level_mem[level_next + words - 1] === '1 || level_mem[level_next + words] !== '1) begin
      finish_fail($sformatf("%s does not hold exactly %0d words", path, words));
    end
    level_next = level_next + words;
    for (int b = 0; b < bursts; b++) begin
      if (!level_mem[level_base[c] + case_start[c][b]][136]) begin
        finish_fail($sformatf("%s: word %0d, the start of burst %0d, has no first flag", path, case_start[c][b], b));
      end
    end

    path = {cases_dir, "/", name, ".expect.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail({"missing case file ", path});
    end
    $fclose(fd);
    if (expect_next + BURST_WORDS * bursts + 1 > EXPECT_WORDS_MAX) begin
      finish_fail("expected words do not fit");
    end
    expect_base[c] = expect_next;
    for (int i = expect_next; i < EXPECT_WORDS_MAX; i++) begin
      expect_mem[i] = '1;
    end
    $readmemh(path, expect_mem, expect_next);
    if (expect_mem[expect_next + BURST_WORDS * bursts - 1] === '1 || expect_mem[expect_next + BURST_WORDS * bursts] !== '1) begin
      finish_fail($sformatf("%s does not hold exactly %0d words", path, BURST_WORDS * bursts));
    end
    for (int b = 0; b < bursts; b++) begin
      for (int i = 0; i < BURST_WORDS; i++) begin
        if (expect_mem[expect_base[c] + BURST_WORDS * b + i][31] != (i == 0)) begin
          finish_fail($sformatf("%s: word %0d has a wrong header mark", path, BURST_WORDS * b + i));
        end
      end
      for (int other = 0; other < b; other++) begin
        if (expect_mem[expect_base[c] + BURST_WORDS * b][5:0] == expect_mem[expect_base[c] + BURST_WORDS * other][5:0]) begin
          finish_fail($sformatf("%s: bursts %0d and %0d share a tag", path, other, b));
        end
      end
    end
    expect_next = expect_next + BURST_WORDS * bursts;
    $display("case %s: %0d level words, %0d bursts", name, words, bursts);
    return c;
  endfunction

  // A case already loaded in this run, else loaded now
  function automatic int loaded_case(input string name);
    for (int c = 0; c < case_count; c++) begin
      if (case_name[c] == name) begin
        return c;
      end
    end
    return load_case(name);
  endfunction

  function automatic int burst_end(input int c, input int b);
    if (b + 1 < case_bursts[c]) begin
      return case_start[c][b + 1];
    end
    return case_words[c];
  endfunction

  function automatic int new_entry(input int c, input int b);
    int e;
    if (entry_count == ENTRIES_MAX) begin
      finish_fail("too many bursts in one run");
    end
    e = entry_count;
    entry_count++;
    entry_case[e] = c;
    entry_burst[e] = b;
    entry_tag[e] = expect_mem[expect_base[c] + BURST_WORDS * b][5:0];
    entry_required[e] = 1'b1;
    entry_first_accepted[e] = 1'b0;
    entry_first_time[e] = 0.0;
    entry_alternate[e] = -1;
    entry_alternate_required[e] = 1'b0;
    entry_state[e] = PENDING;
    entry_words[e] = 0;
    entry_done_cycle[e] = 0;
    return e;
  endfunction

  // Framing as the level input must see it, for the discard bit
  function automatic void frame_word(input logic [143:0] word);
    if (word[136]) begin
      frame_active = !word[137];
      frame_count = 1;
    end else if (!frame_active) begin
      seen_discard = 1'b1;
      if (discard_time < 0.0) begin
        discard_time = $realtime;
      end
    end else begin
      frame_count++;
      if (frame_count == LEVELS || word[137]) begin
        frame_active = 1'b0;
      end
    end
  endfunction

  // The bench drives every input one skew after a clock edge and samples at the edge,
  // so no input changes in the time step of an edge that samples it
  task automatic next_clk();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #(SKEW);
  endtask

  // Level stream driver
  function automatic int next_gap();
    if (paced_gap >= 0) begin
      paced_step++;
      return paced_gap + paced_step % 6;
    end
    if (!gaps_enabled) begin
      return 0;
    end
    if (random_gap() % 100 < gap_percent) begin
      return 1 + random_gap() % gap_max;
    end
    return 0;
  endfunction

  task automatic send_word(input logic [143:0] word, input int gap);
    bit accepted;
    if (gap > 0) begin
      lvl_valid = 1'b0;
      repeat (gap) next_clk();
    end
    lvl_valid = 1'b1;
    lvl_data = word;
    do begin
      @(posedge clk);
      accepted = lvl_ready === 1'b1;
      #(SKEW);
    end while (!accepted);
    progress_cycle = cycle;
    frame_word(word);
  endtask

  task automatic send_range(input int c, input int first, input int last, input int e);
    for (int i = first; i < last; i++) begin
      sending_entry = e;
      sending_offset = (e >= 0) ? i - case_start[c][entry_burst[e]] : -1;
      send_word(level_mem[level_base[c] + i], next_gap());
      if (e >= 0 && i == case_start[c][entry_burst[e]]) begin
        entry_first_accepted[e] = 1'b1;
        entry_first_time[e] = $realtime - SKEW;
      end
    end
    sending_entry = -1;
    sending_offset = -1;
    lvl_valid = 1'b0;
  endtask

  task automatic send_burst(input int c, input int b);
    int e;
    e = new_entry(c, b);
    send_range(c, case_start[c][b], burst_end(c, b), e);
  endtask

  task automatic send_leading_words(input int c);
    send_range(c, 0, case_start[c][0], -1);
  endtask

  task automatic wait_outputs_done();
    bit done;
    do begin
      next_clk();
      done = 1'b1;
      for (int e = 0; e < entry_count; e++) begin
        if (entry_required[e] && entry_state[e] != COMPLETE) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  task automatic send_bursts(input int c, input int first, input int last, input bit deliberate);
    for (int b = first; b < last; b++) begin
      prepare_settings(c, b, deliberate);
      send_burst(c, b);
    end
  endtask

  task automatic send_case(input int c);
    next_clk();
    send_leading_words(c);
    send_bursts(c, 0, case_bursts[c], 1'b0);
  endtask

  // APB master; every transfer starts one skew after a pclk edge
  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output realtime setup_end);
    apb_bus.get(1);
    next_pclk();
    apb_setup(write, address, data);
    next_pclk();
    setup_end = $realtime - SKEW;
    apb_access(write, address, read_data, error);
    apb_bus.put(1);
  endtask

  task automatic apb_setup(input logic write, input logic [7:0] address, input logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  task automatic apb_access(input logic write, input logic [7:0] address, output logic [31:0] read_data, output logic error);
    bit done;
    int waits;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      done = pready === 1'b1;
      read_data = prdata;
      error = pslverr;
      #(SKEW);
      waits++;
      if (!done && waits > APB_WAIT_MAX) begin
        finish_fail($sformatf("APB %s of %02h: pready low for %0d cycles", write ? "write" : "read", address, APB_WAIT_MAX));
      end
    end while (!done);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic error;
    realtime setup_end;
    apb_transfer(1'b1, address, data, read_data, error, setup_end);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %08h to %02h: pslverr %0b, expected %0b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    realtime setup_end;
    apb_transfer(1'b0, address, 32'd0, data, error, setup_end);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %02h: pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic check_config(input logic [31:0] expected);
    logic [31:0] value;
    apb_read(ADDR_CONFIG, value, 1'b0);
    if (value !== expected) begin
      fail($sformatf("CONFIG reads %08h, expected %08h", value, expected));
    end
  endtask

  // The first word of the next burst follows the write's access phase by 20 pclk cycles and no more
  task automatic program_settings(input logic [31:0] value);
    realtime written;
    apb_write(ADDR_CONFIG, value, 1'b0);
    written = $realtime - SKEW;
    current_config = value;
    check_config(value);
    while ($realtime < written + SETTINGS_WAIT_PCLK * PCLK_PERIOD) begin
      next_pclk();
    end
    next_clk();
  endtask

  // New settings go in only once no earlier burst can still enter the tree
  task automatic prepare_settings(input int c, input int b, input bit deliberate);
    if (case_settings[c][b] != current_config) begin
      if (!deliberate) begin
        wait_outputs_done();
      end
      program_settings(case_settings[c][b]);
    end
  endtask

  // STATUS read once, in the first pclk cycle after the last change has had its 20 pclk cycles
  task automatic check_status();
    logic [31:0] expected;
    logic [31:0] value;
    if (seen_discard) begin
      status_changes(discard_time + STATUS_LATENCY_PCLK * PCLK_PERIOD);
    end
    while ($realtime + PCLK_PERIOD < status_settled) begin
      next_pclk();
    end
    expected = {bursts_since_reset[15:0], 12'd0, 1'b1, seen_discard, seen_long, seen_short};
    apb_read(ADDR_STATUS, value, 1'b0);
    if (value !== expected) begin
      fail($sformatf("STATUS reads %08h, expected %08h (bursts %0d, configured 1, discard %0b, long %0b, short %0b)",
                     value, expected, bursts_since_reset, seen_discard, seen_long, seen_short));
    end
    next_clk();
  endtask

  // Resets
  function automatic void core_reset_seen();
    for (int e = 0; e < entry_count; e++) begin
      if (entry_state[e] != COMPLETE && entry_first_accepted[e]) begin
        entry_required[e] = 1'b0;
      end
    end
    // the decoder drops a cut burst; the next word must be a header
    if (current_entry >= 0) begin
      $display("note cycle %0d: partial %s burst %0d (tag %0d) dropped by the reset after %0d words",
               cycle, case_name[entry_case[current_entry]], entry_burst[current_entry],
               entry_tag[current_entry], entry_words[current_entry]);
      entry_state[current_entry] = DROPPED;
      current_entry = -1;
    end
    skip_to_header = 1'b0;
    ignore_outputs = 1'b0;
    status_previous_valid = 1'b0;
    frame_active = 1'b0;
    frame_count = 0;
    seen_discard = 1'b0;
    seen_short = 1'b0;
    seen_long = 1'b0;
    discard_time = -1.0;
    short_time = -1.0;
    long_time = -1.0;
    bursts_since_reset = 0;
  endfunction

  // A released reset holds its domain for two more edges of its clock, so lvl_ready and pready rise
  // at exactly the third edge. The bench releases either reset one skew after an edge, clear of the
  // margin that allows a fourth. In test mode the synchronizers are bypassed.
  always @(posedge rst_n) begin
    logic [2:0] ready_after;
    if (test_mode === 1'b0) begin
      for (int edge_count = 0; edge_count < 3; edge_count++) begin
        next_clk();
        ready_after[edge_count] = lvl_ready;
      end
      if (rst_n === 1'b1 && ready_after !== 3'b100) begin
        fail($sformatf("lvl_ready is %b %b %b after the first three clk edges out of reset, expected 0 0 1",
                       ready_after[0], ready_after[1], ready_after[2]));
      end
    end
  end

  always @(posedge presetn) begin
    logic [2:0] ready_after;
    if (test_mode === 1'b0) begin
      for (int edge_count = 0; edge_count < 3; edge_count++) begin
        next_pclk();
        ready_after[edge_count] = pready;
      end
      if (presetn === 1'b1 && ready_after !== 3'b100) begin
        fail($sformatf("pready is %b %b %b after the first three pclk edges out of reset, expected 0 0 1",
                       ready_after[0], ready_after[1], ready_after[2]));
      end
    end
  end

  // After a core reset the settings transfer comes first, then the status copy follows it
  always @(posedge rst_n) begin
    status_changes($realtime + (2 * STATUS_LATENCY_PCLK + 1) * PCLK_PERIOD);
  end

  // the APB side leaves reset up to four pclk edges after presetn rises
  always @(posedge presetn) begin
    status_changes($realtime + (STATUS_LATENCY_PCLK + 4) * PCLK_PERIOD);
  end

  // STATUS sampled during traffic: each read must lie between the core state 20 pclk cycles before
  // the edge that ends its setup phase and the state at that edge
  task automatic sample_status();
    logic [31:0] value;
    logic error;
    realtime setup_end;
    realtime settled;
    int sent_low;
    int sent_high;
    logic [15:0] sent_step;
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, value, error, setup_end);
    if (!status_monitor) begin
      return;
    end
    status_samples++;
    settled = setup_end - STATUS_LATENCY_PCLK * PCLK_PERIOD;
    sent_low = 0;
    sent_high = 0;
    for (int k = 0; k < bursts_since_reset; k++) begin
      if (sent_time[k] <= settled) begin
        sent_low++;
      end
      if (sent_time[k] <= setup_end) begin
        sent_high++;
      end
    end
    if (error !== 1'b0) begin
      fail("STATUS read during traffic: pslverr is set");
    end
    if (int'(value[31:16]) < sent_low || int'(value[31:16]) > sent_high) begin
      fail($sformatf("STATUS reads %0d bursts sent, expected %0d (sent %0d pclk cycles earlier) to %0d",
                     value[31:16], sent_low, STATUS_LATENCY_PCLK, sent_high));
    end
    if (value[15:4] !== 12'd0) begin
      fail($sformatf("STATUS reads %08h, with bits 15:4 set", value));
    end
    if (sent_low > 0 && value[3] !== 1'b1) begin
      fail("STATUS is not configured although a burst was sent");
    end
    if (value[2] !== 1'b0 && (discard_time < 0.0 || discard_time > setup_end)) begin
      fail("STATUS shows a discard before any word was discarded");
    end
    if (value[2] !== 1'b1 && discard_time >= 0.0 && discard_time <= settled) begin
      fail($sformatf("STATUS misses the discard of %0t", discard_time));
    end
    if (value[0] !== 1'b1 && short_time >= 0.0 && short_time <= settled) begin
      fail("STATUS misses a short burst whose header has left");
    end
    if (value[1] !== 1'b1 && long_time >= 0.0 && long_time <= settled) begin
      fail("STATUS misses a long burst whose header has left");
    end

    // no read goes back to an older copy
    if (status_previous_valid) begin
      sent_step = value[31:16] - status_previous[31:16];
      if (sent_step[15]) begin
        fail($sformatf("STATUS went back from %08h to %08h", status_previous, value));
      end
      if ((status_previous[3:0] & ~value[3:0]) != 4'd0) begin
        fail($sformatf("STATUS cleared a bit without a reset, from %08h to %08h", status_previous, value));
      end
    end
    status_previous = value;
    status_previous_valid = 1'b1;
  endtask

  initial begin : status_sampler
    forever begin
      wait (status_monitor);
      sample_status();
      repeat (random_monitor() % 4) next_pclk();
    end
  end

  // rst_n held for exactly three clk periods
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    next_clk();
    core_reset_seen();
    repeat (2) next_clk();
    rst_n = 1'b1;
  endtask

  // presetn asserted now, released at the first pclk edge three periods later, with a read of CONFIG,
  // or a write, whose setup phase is the first cycle out of reset or the last one in it
  task automatic pulse_apb_reset(input bit early_setup, input bit write = 1'b0, input logic [31:0] data = '0);
    realtime release_time;
    logic [31:0] value;
    logic error;
    presetn = 1'b0;
    status_previous_valid = 1'b0;
    release_time = $realtime + 60ns;
    next_pclk();
    current_config = CONFIG_DEFAULT;
    while ($realtime < release_time - (early_setup ? 20ns : 0ns)) begin
      next_pclk();
    end
    if (early_setup) begin
      apb_setup(write, ADDR_CONFIG, data);
      next_pclk();
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      apb_setup(write, ADDR_CONFIG, data);
      next_pclk();
    end
    apb_access(write, ADDR_CONFIG, value, error);
    if (write) begin
      current_config = data & CONFIG_MASK;
      if (error !== 1'b0) begin
        fail("first APB write after presetn: pslverr is set");
      end
    end else if (error !== 1'b0 || value !== CONFIG_DEFAULT) begin
      fail($sformatf("first APB read after presetn: CONFIG %08h pslverr %0b, expected %08h pslverr 0",
                     value, error, CONFIG_DEFAULT));
    end
  endtask

  task automatic wait_random_cycles(input int low, input int high);
    repeat (low + random_test() % (high - low + 1)) next_clk();
  endtask

  // Traffic and checks at the end of a run
  task automatic finish_traffic();
    wait_outputs_done();
    repeat (300) next_clk();
    if (current_entry >= 0) begin
      fail($sformatf("%s burst %0d (tag %0d) stopped after %0d words", case_name[entry_case[current_entry]],
                     entry_burst[current_entry], entry_tag[current_entry], entry_words[current_entry]));
    end
    for (int e = 0; e < entry_count; e++) begin
      if (entry_required[e] && entry_state[e] != COMPLETE) begin
        fail($sformatf("%s burst %0d (tag %0d) is missing", case_name[entry_case[e]], entry_burst[e], entry_tag[e]));
      end
    end
    check_status();
  endtask

  // Back-to-back STATUS reads, the first with its setup phase in the first cycle with pready high. Until a
  // status transfer lands they must read zero, and after it the state of a core that has sent nothing.
  task automatic status_from_first_cycle();
    logic [31:0] value;
    logic error;
    do begin
      next_pclk();
    end while (pready !== 1'b1);
    for (int i = 0; i < 8; i++) begin
      apb_setup(1'b0, ADDR_STATUS, 32'd0);
      next_pclk();
      apb_access(1'b0, ADDR_STATUS, value, error);
      if (error !== 1'b0 || (value & ~32'h0000_0008) !== 32'd0) begin
        fail($sformatf("STATUS read %0d after power-up: %08h pslverr %0b, expected 0 or 8", i, value, error));
      end
    end
  endtask

  // Both resets at their minimum length of three cycles of their own clock, from whatever state the
  // simulator starts in (random with +verilator+rand+reset+2)
  task automatic power_up();
    #(1ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (3) next_clk();
        rst_n = 1'b1;
      end
      begin
        repeat (3) next_pclk();
        presetn = 1'b1;
        status_from_first_cycle();
      end
    join
    next_clk();
    checks_enabled = 1'b1;
    progress_cycle = cycle;
    repeat (4) next_clk();
  endtask

  // Tests
  task automatic test_plain(input string name);
    int c;
    c = load_case(name);
    send_case(c);
    finish_traffic();
  endtask

  // Directed points, then the lane corner blocks
  task automatic test_points();
    int c;
    c = load_case("points");
    send_case(c);
    c = load_case("corners");
    send_case(c);
    finish_traffic();
  endtask

  task automatic test_workload();
    int c;
    int bursts;
    int span;
    longint first_done;
    longint last_done;
    longint figure;
    c = load_case("workload");
    send_case(c);
    finish_traffic();
    bursts = case_bursts[c];
    if (bursts < 5) begin
      finish_fail("the workload needs at least five bursts for burst_cycles");
    end
    span = (bursts - 3) / 2;
    first_done = entry_done_cycle[2];
    last_done = entry_done_cycle[2 + 2 * span];
    figure = (2 * (last_done - first_done) + 2 * span) / (4 * span);
    $display("burst completions at cycles %0d .. %0d over %0d intervals", first_done, last_done, 2 * span);
    $display("FIGURE burst_cycles %0d", figure);
    if (figure > 400) begin
      fail($sformatf("burst_cycles %0d is over 400", figure));
    end
  endtask

  task automatic test_backpressure();
    int c;
    gaps_enabled = 1'b1;
    case (seed)
      1: begin
        gap_percent = 20;
        gap_max = 40;
        ready_percent = 70;
        ready_hold_percent = 0;
      end
      2: begin
        gap_percent = 45;
        gap_max = 24;
        ready_percent = 45;
        ready_hold_percent = 8;
        ready_hold_max = 200;
      end
      default: begin
        gap_percent = 10 + seed % 40;
        gap_max = 1 + seed % 20;
        ready_percent = 30 + seed % 60;
        ready_hold_percent = seed % 10;
        ready_hold_max = 100;
      end
    endcase
    c = load_case("random");
    send_case(c);
    c = load_case("corners");
    send_paced(c, 2);
    c = load_case("workload");
    send_paced(c, 3);
    finish_traffic();
  endtask

  // Bursts at full speed, with every period-th one slowed to a word per 1 to 12 cycles. The slow
  // burst stalls the tree while the burst before it is still in the other slot, so the registers
  // that a stall must hold are tested in both slots' phases.
  task automatic send_paced(input int c, input int period);
    bit saved_enabled;
    int saved_percent;
    int saved_max;
    saved_enabled = gaps_enabled;
    saved_percent = gap_percent;
    saved_max = gap_max;
    next_clk();
    send_leading_words(c);
    for (int b = 0; b < case_bursts[c]; b++) begin
      prepare_settings(c, b, 1'b0);
      gaps_enabled = b % period == period - 1;
      gap_percent = 100;
      gap_max = 12;
      send_burst(c, b);
    end
    gaps_enabled = saved_enabled;
    gap_percent = saved_percent;
    gap_max = saved_max;
  endtask

  // Settings change with the two earlier bursts still in the tree
  task automatic test_settings();
    int c;
    c = load_case("settings");
    if (case_bursts[c] < 3) begin
      finish_fail("the settings case needs at least three bursts");
    end
    next_clk();
    send_leading_words(c);
    send_bursts(c, 0, 2, 1'b0);
    if (case_settings[c][2] == current_config) begin
      fail("the settings case does not change the settings at burst 2");
    end
    if (entry_state[0] == COMPLETE || entry_state[1] == COMPLETE) begin
      fail("bursts 0 and 1 are not both in flight at the settings change");
    end
    send_bursts(c, 2, case_bursts[c], 1'b1);
    wait_outputs_done();
    config_during_transfer();
    entry_sweep();
    finish_traffic();
  endtask

  // CONFIG written twice, the second time 0 to 35 pclk cycles after the first, so that the second write
  // falls in every cycle of a settings transfer; the burst that follows must use the second value
  task automatic config_during_transfer();
    int c;
    int b;
    logic [31:0] first_value;
    c = load_case("clip");
    for (int gap = 0; gap < 36; gap++) begin
      b = gap % case_bursts[c];
      first_value = case_settings[c][(b + 5) % case_bursts[c]];
      wait_outputs_done();
      apb_write(ADDR_CONFIG, first_value, 1'b0);
      repeat (gap) next_pclk();
      program_settings(case_settings[c][b]);
      send_burst(c, b);
    end
  endtask

  // CONFIG changed with the tree idle, then a burst sent 0 to 47 clk cycles later, so that its entry
  // into the tree meets the settings copy in the core. The burst must use the old or the new settings
  // in every word, and the new ones if its first word came 20 pclk cycles after the write.
  task automatic entry_sweep();
    int c;
    int old_index;
    int new_index;
    int e;
    int took_old;
    int took_new;
    realtime written;
    int entries [ENTRY_SWEEP];
    c = load_case("entry");
    wait_outputs_done();
    program_settings(case_settings[c][0]);
    old_index = 0;
    for (int i = 0; i < ENTRY_SWEEP; i++) begin
      new_index = 1 - old_index;
      wait_outputs_done();
      apb_write(ADDR_CONFIG, case_settings[c][new_index], 1'b0);
      written = $realtime - SKEW;
      current_config = case_settings[c][new_index];
      repeat (i % 48) next_clk();
      e = new_entry(c, old_index);
      entry_alternate[e] = expect_base[c] + BURST_WORDS * new_index;
      entries[i] = e;
      send_range(c, case_start[c][old_index], burst_end(c, old_index), e);
      entry_alternate_required[e] = entry_first_time[e] >= written + SETTINGS_WAIT_PCLK * PCLK_PERIOD;
      old_index = new_index;
    end
    wait_outputs_done();
    took_old = 0;
    took_new = 0;
    for (int i = 0; i < ENTRY_SWEEP; i++) begin
      if (entry_alternate_match[entries[i]]) begin
        took_new++;
      end else begin
        took_old++;
      end
    end
    $display("entry sweep: %0d bursts took the old settings, %0d the new ones", took_old, took_new);
    if (took_old == 0 || took_new == 0) begin
      fail("the entry sweep never crossed the settings copy");
    end
  endtask

  // Pairs of workload bursts, the second one sent a few cycles after the first one's last word,
  // which sweeps the start of the second slot against the first one's block ends
  task automatic test_blockends();
    int c;
    int delays [14] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13, 16, 19, 22};
    int b;
    c = load_case("workload");
    if (case_bursts[c] < 2) begin
      finish_fail("the workload case needs at least two bursts");
    end
    for (int pair = 0; pair < 14; pair++) begin
      b = (2 * pair) % (case_bursts[c] - case_bursts[c] % 2);
      prepare_settings(c, b, 1'b0);
      if (case_settings[c][b + 1] != current_config) begin
        finish_fail("blockends: a pair of bursts with different settings");
      end
      wait_outputs_done();
      send_burst(c, b);
      repeat (delays[pair]) next_clk();
      send_burst(c, b + 1);
    end
    levels_just_in_time(c);
    finish_traffic();
  endtask

  // Three bursts at one word every 5 to 10 cycles, slower than the tree, which then reads each level
  // as soon as it may after its write, in every cycle of the level loop. Their regions still hold
  // older bursts, so a read that came too early would take a stale row.
  task automatic levels_just_in_time(input int c);
    wait_outputs_done();
    paced_gap = 4;
    for (int b = 0; b < 3; b++) begin
      send_burst(c, b);
    end
    paced_gap = -1;
  endtask

  task automatic test_reset_core();
    int framing;
    int random_case;
    int workload;
    int chosen;
    int b;
    framing = load_case("framing");
    random_case = load_case("random");
    workload = load_case("workload");

    // sticky bits set by a framing run, then cleared by rst_n alone
    send_case(framing);
    wait_outputs_done();
    check_status();
    if (!(seen_discard || seen_short || seen_long)) begin
      fail("the framing case sets no sticky status bit");
    end
    pulse_core_reset();
    repeat (8) next_clk();
    check_status();

    // non-default settings, rst_n alone, then a first word in the first ready cycle
    chosen = -1;
    for (int i = 0; i < case_bursts[random_case]; i++) begin
      if (chosen < 0 && case_settings[random_case][i] != CONFIG_DEFAULT) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      finish_fail("the random case has no burst with non-default settings");
    end
    prepare_settings(random_case, chosen, 1'b0);
    wait_outputs_done();
    fork
      pulse_core_reset();
      send_burst(random_case, chosen);
      begin
        // the APB side is not reset by rst_n
        next_pclk();
        check_config(case_settings[random_case][chosen]);
      end
    join
    wait_outputs_done();

    // rst_n alone in mid-traffic, three times: with a burst half in on the input and another half
    // out on the output, then at random points; each round ends with two bursts sent wholly after it
    for (int round = 0; round < 3; round++) begin
      int first;
      first = 6 * round;
      next_clk();
      fork
        send_bursts(workload, first, first + 4, 1'b0);
        begin
          int waited;
          wait_random_cycles(150, 450);
          waited = 0;
          while (round == 0 && !(sending_offset > 0 && sending_offset < LEVELS - 1 && current_entry >= 0 && current_level > 0)) begin
            next_clk();
            waited++;
            if (waited > 3000) begin
              finish_fail("no cycle with a burst half in and another half out");
            end
          end
          $display("round %0d: rst_n pulsed at cycle %0d, input at level %0d, output at level %0d",
                   round, cycle, sending_offset, current_entry >= 0 ? current_level : -1);
          pulse_core_reset();
        end
      join
      send_bursts(workload, first + 4, first + 6, 1'b0);
      wait_outputs_done();
    end
    b = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (entry_case[e] == workload && entry_required[e]) begin
        b++;
      end
    end
    if (b < 6) begin
      fail($sformatf("only %0d workload bursts were sent wholly after a reset", b));
    end
    core_reset_sweep();
    config_across_core_reset(loaded_case("clip"));
    finish_traffic();
  endtask

  // rst_n released one skew after a clk edge, with a burst offered at once, so that its first word is
  // taken at the edge where lvl_ready rises
  task automatic release_core_with_burst(input int c, input int b);
    next_clk();
    rst_n = 1'b1;
    send_burst(c, b);
  endtask

  // CONFIG written while rst_n is held, or just before it is asserted, and a burst offered at the
  // release. Its first word is taken 20 pclk cycles or more after the write, so every word must be
  // computed with the written value. Bursts of the clip case whose settings give LLRs that differ
  // from the defaults' and from each other's:
  // * boot order: both resets, presetn released, CONFIG written 12 to 21 pclk cycles after pready
  //   rises, rst_n released 25 to 45 pclk cycles after the write;
  // * in operation: a first value, rst_n asserted 30 pclk cycles after it, a second value written 4 to
  //   24 pclk cycles after that, rst_n released 25 to 65 pclk cycles after the second write;
  // * just before the reset: rst_n asserted 0.1 to 3 pclk cycles after the write and held 21 to 40
  //   pclk cycles, with the write swept over twelve pclk cycles, the length of a settings transfer.
  task automatic config_across_core_reset(input int c);
    int usable [8] = '{1, 2, 3, 5, 6, 7, 9, 11};
    int b;
    int first;
    for (int k = 0; k < 3; k++) begin
      b = usable[k];
      wait_outputs_done();
      next_clk();
      rst_n = 1'b0;
      presetn = 1'b0;
      status_previous_valid = 1'b0;
      current_config = CONFIG_DEFAULT;
      next_clk();
      core_reset_seen();
      repeat (4) next_pclk();
      presetn = 1'b1;
      do begin
        next_pclk();
      end while (pready !== 1'b1);
      repeat (12 + random_test() % 10) next_pclk();
      apb_write(ADDR_CONFIG, case_settings[c][b], 1'b0);
      current_config = case_settings[c][b];
      repeat (25 + random_test() % 21) next_pclk();
      $display("boot order: CONFIG %08h written with rst_n held, rst_n released at cycle %0d", current_config, cycle);
      release_core_with_burst(c, b);
    end
    for (int k = 0; k < 3; k++) begin
      b = usable[3 + k];
      first = usable[(6 + k) % 8];
      wait_outputs_done();
      program_settings(case_settings[c][first]);
      repeat (10) next_pclk();
      next_clk();
      rst_n = 1'b0;
      next_clk();
      core_reset_seen();
      repeat (4 + random_test() % 21) next_pclk();
      apb_write(ADDR_CONFIG, case_settings[c][b], 1'b0);
      current_config = case_settings[c][b];
      repeat (25 + random_test() % 41) next_pclk();
      $display("in operation: CONFIG %08h, then %08h written with rst_n held, rst_n released at cycle %0d",
               case_settings[c][first], current_config, cycle);
      release_core_with_burst(c, b);
    end
    for (int k = 0; k < 24; k++) begin
      b = usable[k % 8];
      first = usable[(k + 4) % 8];
      wait_outputs_done();
      program_settings(case_settings[c][first]);
      repeat (k % 12) next_pclk();
      apb_write(ADDR_CONFIG, case_settings[c][b], 1'b0);
      current_config = case_settings[c][b];
      #(1ns + 1ns * (random_test() % 59));
      rst_n = 1'b0;
      next_clk();
      core_reset_seen();
      repeat (21 + random_test() % 20) next_pclk();
      release_core_with_burst(c, b);
    end
    wait_outputs_done();
  endtask

  // Both resets, CONFIG written at once, then rst_n alone 0 to 95 clk cycles after the write, so that
  // its assertion falls in every cycle of the first settings and status transfers. The core must take
  // CONFIG again, and a burst offered while rst_n is still low is taken in the first ready cycle and
  // waits for the settings.
  task automatic core_reset_sweep();
    int c;
    int b;
    realtime written;
    c = load_case("clip");
    for (int offset = 0; offset < 96; offset++) begin
      b = offset % case_bursts[c];
      wait_outputs_done();
      both_resets(0);
      apb_write(ADDR_CONFIG, case_settings[c][b], 1'b0);
      written = $realtime - SKEW;
      current_config = case_settings[c][b];
      repeat (offset) next_clk();
      fork
        pulse_core_reset();
        begin
          while ($realtime < written + SETTINGS_WAIT_PCLK * PCLK_PERIOD) begin
            next_clk();
          end
          send_burst(c, b);
        end
      join
      wait_outputs_done();
      check_status();
    end
  endtask

  task automatic test_reset_apb();
    int workload;
    int offset;
    int writes;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] last_value;
    workload = load_case("workload");

    // register map
    apb_write(ADDR_CONFIG, 32'hffff_ffff, 1'b0);
    check_config(CONFIG_MASK);
    apb_read(8'h03, value, 1'b0);
    if (value !== CONFIG_MASK) begin
      fail($sformatf("CONFIG at address 03 reads %08h, expected %08h", value, CONFIG_MASK));
    end
    apb_write(ADDR_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(8'h08, 32'h0000_0102, 1'b1);
    apb_read(8'h08, value, 1'b1);
    if (value !== 32'd0) begin
      fail($sformatf("unmapped address 08 reads %08h", value));
    end
    apb_read(8'hfc, value, 1'b1);
    check_config(CONFIG_MASK);
    program_settings(CONFIG_DEFAULT);

    // presetn swept over 40 pclk cycles after one or two CONFIG writes
    for (int i = 0; i < 20; i++) begin
      wait_outputs_done();
      writes = 1 + i % 2;
      first_value = 32'h0000_0902;
      last_value = (writes == 1) ? 32'h0000_0902 : 32'h0000_140b;
      apb_write(ADDR_CONFIG, first_value, 1'b0);
      if (writes == 2) begin
        apb_write(ADDR_CONFIG, last_value, 1'b0);
      end
      current_config = last_value;
      offset = 2 * i + (i / 10) % 2;
      repeat (offset) next_pclk();
      pulse_apb_reset(i % 2 == 1);
      repeat (RESET_WAIT_PCLK) next_pclk();
      next_clk();
      send_bursts(workload, i % case_bursts[workload], i % case_bursts[workload] + 1, 1'b0);
    end

    // presetn alone while bursts stream in and out
    wait_outputs_done();
    next_clk();
    fork
      send_bursts(workload, 0, 6, 1'b0);
      begin
        for (int round = 0; round < 4; round++) begin
          wait_random_cycles(150, 500);
          $display("presetn pulsed at cycle %0d, input at level %0d, output at level %0d",
                   cycle, sending_offset, current_entry >= 0 ? current_level : -1);
          pulse_apb_reset(round % 2 == 1);
        end
      end
    join
    wait_outputs_done();
    check_status();

    apb_reset_sweep(workload);
    status_across_apb_reset(workload);
    finish_traffic();
  endtask

  // presetn asserted while a burst still has 3 to 12 LLR words to send and released 40 to 80 pclk
  // cycles after its last word. STATUS is then read back to back from the first cycle with pready high:
  // each read is 0 until the first status transfer lands, and from then on the core's state with
  // that burst counted (interface specification, STATUS and Settings and status latency).
  task automatic status_across_apb_reset(input int workload);
    logic [31:0] expected;
    logic [31:0] value;
    logic error;
    int e;
    int left;
    bit landed;
    for (int k = 0; k < 4; k++) begin
      prepare_settings(workload, k, 1'b0);
      wait_outputs_done();
      e = entry_count;
      send_burst(workload, k);
      left = 3 + random_test() % 10;
      while (!(current_entry == e && current_level >= LEVELS - left)) begin
        next_clk();
      end
      presetn = 1'b0;
      status_previous_valid = 1'b0;
      current_config = CONFIG_DEFAULT;
      while (entry_state[e] != COMPLETE) begin
        next_clk();
      end
      repeat (40 + random_test() % 41) next_pclk();
      presetn = 1'b1;
      expected = {bursts_since_reset[15:0], 12'd0, 1'b1, seen_discard, seen_long, seen_short};
      do begin
        next_pclk();
      end while (pready !== 1'b1);
      landed = 1'b0;
      for (int i = 0; i < 15; i++) begin
        apb_setup(1'b0, ADDR_STATUS, 32'd0);
        next_pclk();
        apb_access(1'b0, ADDR_STATUS, value, error);
        if (error !== 1'b0) begin
          fail($sformatf("STATUS read %0d after presetn: pslverr is set", i));
        end else if (value === expected) begin
          landed = 1'b1;
        end else if (landed || value !== 32'd0) begin
          fail($sformatf("STATUS read %0d after presetn, released %0d words after the burst's last word was sent: %08h, expected %s%08h",
                         i, left, value, landed ? "" : "0 or ", expected));
        end
      end
      if (!landed) begin
        fail($sformatf("STATUS still reads 0 in the 15th read after presetn, expected %08h", expected));
      end
    end
  endtask

  // Both resets, CONFIG written at once, then presetn alone 0 to 31 pclk cycles after the write, so that
  // its assertion falls in every cycle of the first settings and status transfers. Within 20 pclk cycles
  // after the first access out of reset, the core must have the defaults, or the value of a write that
  // waited for pready or came in the first cycle.
  task automatic apb_reset_sweep(input int workload);
    int c;
    int b;
    c = load_case("clip");
    for (int offset = 0; offset < 32; offset++) begin
      b = offset % case_bursts[c];
      wait_outputs_done();
      both_resets(0);
      apb_write(ADDR_CONFIG, case_settings[c][(b + 1) % case_bursts[c]], 1'b0);
      current_config = case_settings[c][(b + 1) % case_bursts[c]];
      repeat (offset) next_pclk();
      if (offset % 2 == 1) begin
        pulse_apb_reset(offset % 4 == 1, 1'b1, case_settings[c][b]);
        check_config(case_settings[c][b]);
      end else begin
        pulse_apb_reset(offset % 4 == 2);
      end
      repeat (SETTINGS_WAIT_PCLK) next_pclk();
      next_clk();
      if (offset % 2 == 1) begin
        send_burst(c, b);
      end else begin
        send_burst(workload, b);
      end
      wait_outputs_done();
      check_status();
    end
  endtask

  task automatic both_resets(input int order);
    case (order)
      0: begin
        // together, at one instant
        next_clk();
        fork
          pulse_core_reset();
          pulse_apb_reset(0);
        join
      end
      1: begin
        // rst_n first and released first
        next_clk();
        fork
          pulse_core_reset();
          begin
            next_pclk();
            pulse_apb_reset(0);
          end
        join
      end
      2: begin
        // presetn first, rst_n released last
        next_pclk();
        fork
          pulse_apb_reset(0);
          begin
            repeat (2) next_pclk();
            next_clk();
            pulse_core_reset();
          end
        join
      end
      default: begin
        // presetn first, rst_n asserted at the next clk edge and released first
        next_pclk();
        fork
          pulse_apb_reset(1);
          begin
            next_clk();
            pulse_core_reset();
          end
        join
      end
    endcase
  endtask

  // The outputs are not checked until the core reset. The APB accesses stop before presetn, and the
  // level words at the edge after rst_n falls.
  task automatic scramble_then_reset(input int order);
    bit stop_apb;
    bit stop_level;
    logic [31:0] value;
    logic error;
    realtime setup_end;
    stop_apb = 1'b0;
    stop_level = 1'b0;
    ignore_outputs = 1'b1;
    ready_percent = 60;
    fork
      begin
        while (!stop_level) begin
          lvl_valid = random_test() % 3 != 0;
          lvl_data = {16'(random_test()), random_test(), random_test(), random_test(), random_test()};
          lvl_data[136] = random_test() % 40 == 0;
          lvl_data[137] = random_test() % 60 == 0;
          @(posedge clk);
          if (lvl_valid && lvl_ready === 1'b1) begin
            progress_cycle = cycle;
          end
          #(SKEW);
          stop_level = rst_n === 1'b0;
        end
        lvl_valid = 1'b0;
      end
      begin
        while (!stop_apb) begin
          apb_transfer(random_test() % 2 == 0, 8'(4 * (random_test() % 3)), random_test(), value, error, setup_end);
          repeat (random_test() % 4) next_pclk();
        end
      end
      begin
        wait_random_cycles(300, 3000);
        stop_apb = 1'b1;
        apb_bus.get(1);
        apb_bus.put(1);
        $display("scrambled state: both resets, order %0d, at cycle %0d", order, cycle);
        both_resets(order);
      end
    join
    ready_percent = 100;
  endtask

  task automatic set_test_mode(input logic value);
    next_clk();
    rst_n = 1'b0;
    presetn = 1'b0;
    next_clk();
    core_reset_seen();
    current_config = CONFIG_DEFAULT;
    test_mode = value;
    repeat (3) next_pclk();
    presetn = 1'b1;
    next_clk();
    rst_n = 1'b1;
    next_clk();
  endtask

  task automatic shift_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      scan_in = 8'(random_test());
      next_clk();
    end
  endtask

  // One capture cycle: scan_en falls with both clocks low, clk or pclk alone gives one rising edge,
  // and scan_en rises again once both are low
  task automatic capture_edge(input bit on_pclk);
    @(negedge scan_clock);
    #(SKEW);
    scan_en = 1'b0;
    hold_clk = on_pclk;
    hold_pclk = !on_pclk;
    @(negedge scan_clock);
    #(SKEW);
    hold_clk = 1'b0;
    hold_pclk = 1'b0;
    scan_en = 1'b1;
  endtask

  // Scan shift and capture with two bursts in the tree, in SHIFT_ROUNDS rounds. Each round pulses
  // each reset for 3 to 5 cycles of its clock in test mode and offers two bursts. The first round then
  // runs 350 clk cycles, shifts for 300 cycles with scan_in random and gives 200 capture cycles. Later
  // rounds wait 0 to 100 cycles, shift for 3 to 152 cycles and give 30 capture cycles. Every capture
  // is followed by 3 to 40 shift cycles. No design assertion may fire from the first shift edge to the
  // reset that ends the round, which is asserted before scan_en falls. Outputs and port checks rest
  // over the same span.
  task automatic shift_with_bursts_in_tree(input int workload);
    int shift_length;
    int captures;
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      fork
        begin
          next_clk();
          rst_n = 1'b0;
          repeat (3 + random_test() % 3) next_clk();
          rst_n = 1'b1;
        end
        begin
          next_pclk();
          presetn = 1'b0;
          repeat (3 + random_test() % 3) next_pclk();
          presetn = 1'b1;
        end
      join
      core_reset_seen();
      current_config = CONFIG_DEFAULT;
      repeat (RESET_WAIT_PCLK) next_pclk();
      next_clk();
      send_bursts(workload, 2 + 2 * (round % 8), 4 + 2 * (round % 8), 1'b0);
      if (round == 0) begin
        repeat (350) next_clk();
        shift_length = 300;
        captures = 200;
      end else begin
        // The shift starts while both bursts are early in the tree, so the captures meet them in
        // flight, some just after a block boundary, where the valid flags left by the shift are out of
        // lane order.
        wait_random_cycles(0, 100);
        shift_length = 3 + random_test() % 150;
        captures = 30;
      end
      checks_enabled = 1'b0;
      ignore_outputs = 1'b1;
      shift_clocks = 1'b1;
      repeat (4) next_clk();
      scan_en = 1'b1;
      shift_cycles(shift_length);
      for (int i = 0; i < captures; i++) begin
        capture_edge(random_test() % 2 == 1);
        shift_cycles(3 + random_test() % 38);
      end
      $display("shift round %0d: %0d shift cycles, then %0d captures, to cycle %0d",
               round, shift_length, captures, cycle);
      rst_n = 1'b0;
      presetn = 1'b0;
      next_clk();
      scan_en = 1'b0;
      scan_in = '0;
      shift_clocks = 1'b0;
      repeat (2) next_clk();
      core_reset_seen();
      checks_enabled = 1'b1;
      progress_cycle = cycle;
    end
  endtask

  task automatic test_reset_both();
    int workload;
    int first;
    int checked;
    workload = load_case("workload");
    if (case_bursts[workload] < 16) begin
      finish_fail("the workload case is too short for four rounds of resets");
    end
    for (int round = 0; round < 4; round++) begin
      first = 4 * round;
      next_clk();
      fork
        send_bursts(workload, first, first + 2, 1'b0);
        begin
          wait_random_cycles(100, 600);
          // CONFIG poisoned just before; both resets must leave the defaults in force
          apb_write(ADDR_CONFIG, 32'h0000_0d03, 1'b0);
          $display("round %0d: both resets, order %0d, from cycle %0d", round, round, cycle);
          both_resets(round);
        end
      join
      send_bursts(workload, first + 2, first + 4, 1'b0);
      wait_outputs_done();
    end

    // both resets from an arbitrary state, left by random words, flags, gaps, back-pressure and APB accesses
    for (int round = 0; round < 4; round++) begin
      scramble_then_reset(round);
      send_bursts(workload, 4 * round, 4 * round + 2, 1'b0);
      wait_outputs_done();
      check_status();
    end

    // test mode takes both resets straight from the ports; it is switched only while they are asserted
    apb_write(ADDR_CONFIG, 32'h0000_0d03, 1'b0);
    set_test_mode(1'b1);
    check_config(CONFIG_DEFAULT);
    repeat (RESET_WAIT_PCLK) next_pclk();
    next_clk();
    send_bursts(workload, 16, case_bursts[workload], 1'b0);
    wait_outputs_done();
    check_status();
    shift_with_bursts_in_tree(workload);
    set_test_mode(1'b0);
    send_bursts(workload, 0, 2, 1'b0);
    finish_traffic();
    checked = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (entry_required[e]) begin
        checked++;
      end
    end
    if (checked < 8) begin
      fail($sformatf("only %0d bursts were sent wholly after a reset", checked));
    end
  endtask

  function automatic void report_summary();
    int complete;
    int cut;
    complete = 0;
    cut = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (entry_state[e] == COMPLETE) begin
        complete++;
      end else begin
        cut++;
      end
    end
    $display("%0d bursts sent, %0d checked complete, %0d cut by resets, %0d STATUS samples, %0d cycles",
             entry_count, complete, cut, status_samples, cycle);
  endfunction

  // Main
  initial begin : main
    for (int i = 0; i < 4; i++) begin
      pass_history[i] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    if (seed == 0) begin
      seed = 1;
    end
    gap_random = gap_random ^ (seed * 32'h0101_0101);
    ready_random = ready_random ^ (seed * 32'h0001_0001);
    test_random = test_random ^ seed;
    pass_random = pass_random ^ (seed << 3);
    power_up();
    $display("test %s seed %0d clk period %0d ps", test_name, seed, clk_period_ps);
    // STATUS is sampled throughout every run without resets
    status_monitor = !(test_name inside {"reset_core", "reset_apb", "reset_both"});
    case (test_name)
      "points": test_points();
      "clip", "random", "framing": test_plain(test_name);
      "workload": test_workload();
      "backpressure": test_backpressure();
      "settings": test_settings();
      "blockends": test_blockends();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: finish_fail({"unknown test '", test_name, "'"});
    endcase

    // the pass-through checker keeps running to the last cycle
    repeat (20) next_clk();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      report_summary();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
