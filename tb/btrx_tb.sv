`timescale 1ns/1ps

module btrx_tb;

  localparam int WAVE_WORDS    = 1 << 18;
  localparam int EVENT_WORDS   = 1 << 12;
  localparam int COMMAND_WORDS = 1 << 10;
  localparam int EXPECT_WORDS  = 1 << 16;
  localparam int EXPECT_MAX    = 1 << 10;
  localparam int RECORD_MAX    = 4096;
  localparam int FIGURE_TAG    = 8'hF0;
  localparam int LOSS_TAG      = 8'h90;
  localparam int REREAD_BUDGET = 5800;
  localparam int SMP_PER_US    = 80;

  localparam int EVENT_WAVE          = 1;
  localparam int EVENT_COMMAND       = 2;
  localparam int EVENT_SMP_RESET     = 3;
  localparam int EVENT_SMP_RELEASE   = 4;
  localparam int EVENT_CORE_RESET    = 5;
  localparam int EVENT_CORE_RELEASE  = 6;
  localparam int EVENT_STALL         = 7;
  localparam int EVENT_UNSTALL       = 8;
  localparam int EVENT_END           = 9;

  // CLOCKS AND PORTS
  real         core_period = 9.708;
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [6:0]  smp_chan = '0;
  logic [31:0] smp_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic        rec_last;
  logic [7:0]  scan_out;

  btrx_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_valid (smp_valid),
    .smp_chan  (smp_chan),
    .smp_data  (smp_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // CASE FILES
  // A run may chain several cases (+test=first+second), with both resets between them.
  string       test;
  string       case_names [$];
  logic [31:0] meta [0:15];
  logic [31:0] waves [0:WAVE_WORDS-1];
  logic [63:0] events [0:EVENT_WORDS-1];
  logic [31:0] commands [0:COMMAND_WORDS-1];
  logic [63:0] expect_words [0:EXPECT_WORDS-1];

  int          event_count;
  int          expect_count;
  longint      watchdog_us;
  int          errors = 0;

  // expected records: where they start, their source and their match state
  int          expect_offset [EXPECT_MAX];
  int          expect_length [EXPECT_MAX];
  int          expect_source [EXPECT_MAX];
  bit          expect_done [EXPECT_MAX];
  int          expect_matched = 0;

  // A loose record may run past its listed words, is matched on channel and the masked start time, and is
  // not held to the partition order. A counted one may stay missing when its partition reports it lost.
  bit          expect_loose [EXPECT_MAX];
  bit          expect_counted [EXPECT_MAX];
  longint      expect_close [EXPECT_MAX];

  initial begin
    string list;
    if (!$value$plusargs("test=%s", list))
      list = "smoke";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.708;
    begin
      int first = 0;
      for (int n = 0; n <= list.len(); n++)
        if (n == list.len() || list[n] == "+") begin
          case_names.push_back(list.substr(first, n - 1));
          first = n + 1;
        end
    end
    test = case_names[0];
    load_case();
  end

  task automatic load_case();
    $readmemh({"tests/cases/", test, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", test, "/waves.hex"}, waves, 0, meta[4] == 0 ? 0 : meta[4] - 1);
    $readmemh({"tests/cases/", test, "/events.hex"}, events, 0, meta[0] - 1);
    $readmemh({"tests/cases/", test, "/commands.hex"}, commands, 0, meta[5] == 0 ? 0 : meta[5] - 1);
    $readmemh({"tests/cases/", test, "/expect.hex"}, expect_words, 0, meta[2] - 1);
    event_count = meta[0];
    expect_count = meta[1];
    watchdog_us = meta[3];
    begin
      int offset = 0;
      for (int n = 0; n < expect_count; n++) begin
        if (expect_words[offset][63:60] != 4'hE)
          $fatal(1, "expectation file of %s is malformed at word %0d", test, offset);
        expect_source[n] = int'(expect_words[offset][59:56]);
        expect_length[n] = int'(expect_words[offset][55:44]);
        expect_offset[n] = offset + 1;
        expect_done[n] = 1'b0;
        expect_loose[n] = expect_words[offset][43];
        expect_counted[n] = expect_words[offset][42];
        expect_close[n] = longint'(expect_words[offset][31:0]);
        offset += 1 + 2 * expect_length[n];
      end
    end
    $display("run %s: %0d events, %0d expected records, clk_core %0.3f ns", test, event_count, expect_count,
             core_period);
  endtask

  always #(core_period / 2.0) clk_core = ~clk_core;

  // Start the resets high and pull them low before the first clock edge, so that every asynchronous reset
  // sees a falling edge even in a simulator that does not treat time zero as a change.
  initial begin
    #2;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
  end

  initial begin
    #3.1;
    forever #6.25 clk_smp = ~clk_smp;
  end

  // SAMPLE PORT
  int unsigned wave_pointer [80];
  int unsigned wave_left [80];
  longint      now_us = -1;
  int          slot = 0;
  int          next_event = 0;
  bit          stimulus_done = 1'b0;
  bit          stall = 1'b0;
  realtime     us_zero_ns = 0;             // drive time of microsecond 0, channel 0

  // commands released by the schedule, in order, for the core-side driver
  int          command_offset [EVENT_WORDS];
  int          command_words [EVENT_WORDS];
  int          command_released = 0;

  initial begin
    for (int c = 0; c < 80; c++) begin
      wave_pointer[c] = 0;
      wave_left[c] = 0;
    end
  end

  // SHORT CORE RESET
  // The pulse is shorter than a core period, so the synchronizer alone decides how long the core stays in reset.
  localparam int EVENT_CORE_PULSE = 10;

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    fork
      #2 rst_core_n = 1'b1;
    join_none
  endtask

  // A placed pulse starts 0.2 ns after a rising clk_smp edge and ends 0.3 ns before a rising clk_core edge. It waits
  // for the first clk_smp edge whose clock phase gives a width between the event's limits (bits 10:0 and 21:11, ps).
  int      placed_shortest_ps = 0;
  int      placed_longest_ps = 0;
  realtime core_rise_ns = 0;

  always @(posedge clk_core)
    core_rise_ns = $realtime;

  task automatic place_core_reset();
    realtime width_ns = core_rise_ns + core_period - $realtime - 0.5;
    if (placed_longest_ps == 0 || width_ns * 1000.0 < placed_shortest_ps || width_ns * 1000.0 > placed_longest_ps)
      return;
    $display("core reset of %0.3f ns at %0d us, slot %0d", width_ns, now_us, slot);
    placed_longest_ps = 0;
    fork
      begin
        #0.2 rst_core_n = 1'b0;
        #(width_ns) rst_core_n = 1'b1;
      end
    join_none
  endtask

  function automatic longint event_us(int n);
    return longint'(events[n][59:40]);
  endfunction

  task automatic run_events();
    while (next_event < event_count && event_us(next_event) == now_us && int'(events[next_event][39:33]) <= slot) begin
      logic [63:0] item = events[next_event];
      int          kind = int'(item[63:60]);
      int          where = int'(item[39:33]);
      case (kind)
        EVENT_WAVE: begin
          wave_pointer[where] = item[32:13];
          wave_left[where] = item[12:0];
        end
        EVENT_COMMAND: begin
          command_offset[command_released] = int'(item[32:13]);
          command_words[command_released] = int'(item[12:0]);
          command_released++;
        end
        EVENT_SMP_RESET: rst_smp_n = 1'b0;
        EVENT_SMP_RELEASE: rst_smp_n = 1'b1;
        EVENT_CORE_RESET: rst_core_n = 1'b0;
        EVENT_CORE_RELEASE: rst_core_n = 1'b1;
        EVENT_STALL: stall = 1'b1;
        EVENT_UNSTALL: stall = 1'b0;
        EVENT_END: stimulus_done = 1'b1;
        EVENT_CORE_PULSE:
          if (item[32:0] == 0) begin
            pulse_core_reset();
          end else begin
            placed_shortest_ps = int'(item[10:0]);
            placed_longest_ps = int'(item[21:11]);
          end
        default: begin
          $display("BENCH FAIL unknown event %h", item);
          errors++;
        end
      endcase
      next_event++;
    end
  endtask

  // One microsecond of zero beats runs first, with both resets released in its middle, so that microsecond 0
  // of the case starts with the first channel-0 beat after reset.
  always @(posedge clk_smp) begin
    logic [31:0] beat;
    if (now_us < 0) begin
      if (slot == SMP_PER_US / 2) begin
        rst_smp_n <= 1'b1;
        rst_core_n <= 1'b1;
      end
      beat = '0;
    end else begin
      if (now_us == 0 && slot == 0)
        us_zero_ns = $realtime;
      run_events();
      place_core_reset();
      beat = '0;
      if (wave_left[slot] != 0) begin
        beat = waves[wave_pointer[slot]];
        wave_pointer[slot]++;
        wave_left[slot]--;
      end
    end
    smp_valid <= 1'b1;
    smp_chan <= 7'(slot);
    smp_data <= beat;
    if (slot == SMP_PER_US - 1) begin
      slot = 0;
      now_us++;
    end else begin
      slot++;
    end
  end

  // COMMAND PORT
  int command_sent = 0;
  int word_index = 0;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      word_index++;
      if (word_index == command_words[command_sent]) begin
        command_sent++;
        word_index = 0;
      end
    end
    if (command_sent < command_released) begin
      cmd_valid <= 1'b1;
      cmd_data <= commands[command_offset[command_sent] + word_index];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // RESET BEHAVIOUR
  int core_release_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_release_edges = 0;
      if (now_us >= 0 && (cmd_ready || rec_valid)) begin
        $display("BENCH FAIL cmd_ready %b rec_valid %b during core reset at %0d us", cmd_ready, rec_valid, now_us);
        errors++;
      end
    end else if (core_release_edges < 2) begin
      core_release_edges++;
      if (now_us >= 0 && (cmd_ready || rec_valid)) begin
        $display("BENCH FAIL cmd_ready %b rec_valid %b in cycle %0d after core reset at %0d us", cmd_ready,
                 rec_valid, core_release_edges, now_us);
        errors++;
      end
    end
  end

  // RECORD PORT
  logic [63:0] record [RECORD_MAX];
  int          record_length = 0;
  int          packets_seen = 0;
  int          responses_seen = 0;
  longint      figure_lost = 0;
  longint      figure_dropped = 0;
  longint      figure_reread = 0;
  int          figure_parts = 0;
  longint      loss_count [4] = '{default: 0};
  bit          loss_read [4] = '{default: 1'b0};

  always @(posedge clk_core) begin
    if (rec_valid && rec_ready) begin
      if (record_length < RECORD_MAX)
        record[record_length] = rec_data;
      record_length++;
      if (rec_last) begin
        check_record();
        record_length = 0;
      end
    end
    if (!rst_core_n)
      record_length = 0;
    rec_ready <= !stall;
  end

  function automatic bit record_differs(int n, bit report);
    int offset = expect_offset[n];
    int length = expect_length[n];
    bit wrong_length = expect_loose[n] ? record_length < length : record_length != length;
    if (wrong_length) begin
      if (report)
        $display("    length %0d words, expected %s%0d", record_length, expect_loose[n] ? "at least " : "", length);
      if (!report)
        return 1'b1;
    end
    for (int w = 0; w < length && w < record_length; w++) begin
      logic [63:0] want = expect_words[offset + w];
      logic [63:0] mask = expect_words[offset + length + w];
      if (((record[w] ^ want) & mask) != 0) begin
        if (report)
          $display("    first difference in word %0d: got %016h expected %016h (mask %016h)", w, record[w], want,
                   mask);
        return 1'b1;
      end
    end
    return wrong_length;
  endfunction

  task automatic check_record();
    logic [3:0] kind = record[0][63:60];
    if (kind == 4'hF) begin
      int n = -1;
      for (int e = 0; e < expect_count; e++)
        if (!expect_done[e] && expect_source[e] == 4) begin
          n = e;
          break;
        end
      responses_seen++;
      if (n < 0) begin
        $display("BENCH FAIL unexpected response %016h", record[0]);
        errors++;
        return;
      end
      expect_done[n] = 1'b1;
      expect_matched++;
      if (record_differs(n, 1'b0)) begin
        $display("BENCH FAIL response with tag %02h differs", record[0][51:44]);
        void'(record_differs(n, 1'b1));
        errors++;
      end
      if (record[0][51:44] >= FIGURE_TAG && record[0][51:44] < FIGURE_TAG + 4 && record_length >= 5) begin
        figure_dropped += record[1][31:0];
        figure_lost += record[1][63:32];
        if (longint'(record[4][63:32]) > figure_reread)
          figure_reread = record[4][63:32];
        figure_parts++;
        $display("partition %0d: DROPPED %0d LOST %0d EXPIRED %0d NO_DESC %0d FREE_PAGES %0d RECORDS %0d REREAD %0d REREAD_MAX %0d",
                 record[0][51:44] - FIGURE_TAG, record[1][31:0], record[1][63:32], record[2][31:0], record[2][63:32],
                 record[3][31:0], record[3][63:32], record[4][31:0], record[4][63:32]);
      end
      if (record[0][51:44] >= LOSS_TAG && record[0][51:44] < LOSS_TAG + 4 && record_length >= 6) begin
        int part = int'(record[0][51:44]) - LOSS_TAG;
        loss_count[part] = longint'(record[2][31:0]) + longint'(record[5][63:32]);
        loss_read[part] = 1'b1;
        $display("partition %0d: BURSTS %0d DROPPED %0d LOST %0d EXPIRED %0d NO_DESC %0d NO_BURST %0d", part,
                 record[1][31:0], record[1][63:32], record[2][31:0], record[2][63:32], record[3][31:0],
                 record[5][63:32]);
      end
    end else if (kind == 4'h1) begin
      int channel = int'(record[0][59:53]);
      int source = channel / 20;
      int first_open = -1;
      int n = -1;
      packets_seen++;
      for (int e = 0; e < expect_count; e++) begin
        if (expect_done[e] || expect_source[e] != source)
          continue;
        if (first_open < 0 && !expect_loose[e])
          first_open = e;
        if (int'(expect_words[expect_offset[e]][59:53]) == channel
            && ((expect_words[expect_offset[e]][31:0] ^ record[0][31:0])
                & expect_words[expect_offset[e] + expect_length[e]][31:0]) == 0) begin
          n = e;
          break;
        end
      end
      if (n < 0) begin
        $display("BENCH FAIL unexpected packet record on channel %0d, start %012h, %0d words", channel,
                 record[0][47:0], record_length);
        for (int w = 0; w < 3 && w < record_length; w++)
          $display("    word %0d: %016h", w, record[w]);
        errors++;
        return;
      end
      expect_done[n] = 1'b1;
      expect_matched++;
      if (expect_close[n] != 0)
        $display("record of channel %0d: last word %0d cycles after its closing beat on the sample port", channel,
                 longint'(($realtime - us_zero_ns - expect_close[n] * 1000.0 - channel * 12.5) / core_period));
      if (!expect_loose[n] && n != first_open) begin
        $display("BENCH FAIL record of channel %0d, start %012h, left ahead of an older one of its partition", channel,
                 record[0][47:0]);
        errors++;
      end
      if (record_differs(n, 1'b0)) begin
        $display("BENCH FAIL packet record of channel %0d, start %012h, differs", channel, record[0][47:0]);
        void'(record_differs(n, 1'b1));
        errors++;
      end
    end else begin
      $display("BENCH FAIL record of kind %h, %0d words", kind, record_length);
      errors++;
    end
  endtask

  // END OF RUN
  function automatic int excused();
    int missing [4] = '{default: 0};
    int total = 0;
    for (int e = 0; e < expect_count; e++)
      if (!expect_done[e] && expect_counted[e])
        missing[expect_source[e]]++;
    for (int part = 0; part < 4; part++)
      if (missing[part] > 0 && loss_read[part] && loss_count[part] >= missing[part])
        total += missing[part];
    return total;
  endfunction

  task automatic report_missing();
    for (int e = 0; e < expect_count; e++)
      if (!expect_done[e]) begin
        logic [63:0] head = expect_words[expect_offset[e]];
        if (expect_source[e] == 4)
          $display("    missing response with tag %02h", head[51:44]);
        else
          $display("    missing packet record of channel %0d, start %012h%s", head[59:53], head[47:0],
                   expect_counted[e] ? ", may be counted lost" : "");
      end
  endtask

  int case_number = 0;
  int case_errors = 0;

  task automatic finish_case();
    if (test == "workload" || test == "case_merge") begin
      $display("FIGURE reread_cycles %0d", figure_reread);
      $display("FIGURE lost_bursts %0d", figure_lost);
      $display("dropped bursts %0d over %0d partitions", figure_dropped, figure_parts);
    end
    if (test == "case_merge" && (figure_parts != 4 || figure_reread > REREAD_BUDGET)) begin
      $display("BENCH FAIL re-read time %0d cycles over %0d partitions, budget %0d", figure_reread, figure_parts,
               REREAD_BUDGET);
      errors++;
    end
    if (excused() > 0 && expect_matched + excused() == expect_count) begin
      $display("%0d packets missing and counted lost:", excused());
      report_missing();
    end
    $display("%0d packet records and %0d responses checked at %0d us", packets_seen, responses_seen, now_us);
    if (case_names.size() > 1)
      $display("case %s: %0d errors", test, errors - case_errors);
    case_errors = errors;
    case_number++;
    if (case_number == case_names.size()) begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // next case from the start of a microsecond, both resets low
    do
      @(negedge clk_smp);
    while (slot != 0);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    test = case_names[case_number];
    load_case();
    for (int c = 0; c < 80; c++) begin
      wave_pointer[c] = 0;
      wave_left[c] = 0;
    end
    now_us = -1;
    next_event = 0;
    stimulus_done = 1'b0;
    stall = 1'b0;
    placed_longest_ps = 0;
    command_released = 0;
    command_sent = 0;
    word_index = 0;
    record_length = 0;
    packets_seen = 0;
    responses_seen = 0;
    figure_lost = 0;
    figure_dropped = 0;
    figure_reread = 0;
    figure_parts = 0;
    expect_matched = 0;
    for (int part = 0; part < 4; part++) begin
      loss_count[part] = 0;
      loss_read[part] = 1'b0;
    end
  endtask

  initial begin
    wait (now_us >= 0);
    forever begin
      @(posedge clk_smp);
      if (now_us >= 0 && stimulus_done && expect_matched + excused() == expect_count) begin
        repeat (20 * SMP_PER_US) @(posedge clk_smp);
        finish_case();
      end else if (now_us > watchdog_us) begin
        $display("BENCH FAIL watchdog at %0d us with %0d of %0d records matched", now_us, expect_matched,
                 expect_count);
        report_missing();
        errors++;
        finish_case();
      end
    end
  end

endmodule
