`timescale 1ns/1ps

module framer_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam int KEPT_WHEN_STALLED = 258;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // design and capture buffer
  logic        hold = 1'b0;
  logic        gfsk_entry_valid = 1'b0;
  logic [63:0] gfsk_entry = '0;
  logic        oqpsk_entry_valid = 1'b0;
  logic [63:0] oqpsk_entry = '0;
  logic        fifo_gap = 1'b0;
  logic        cap_ready = 1'b0;
  logic        buf_wr_en;
  logic [7:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic        buf_rd_en;
  logic [7:0]  buf_rd_addr;
  logic [63:0] buf_rd_data;
  logic [31:0] cap_data;
  logic        cap_valid;
  logic        cap_last;
  logic        capture_loss;
  logic        capture_empty;

  crx_capture_framer u_framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .hold              (hold),
    .gfsk_entry_valid  (gfsk_entry_valid),
    .gfsk_entry        (gfsk_entry),
    .oqpsk_entry_valid (oqpsk_entry_valid),
    .oqpsk_entry       (oqpsk_entry),
    .fifo_gap          (fifo_gap),
    .channel_mask      ({56{1'b1}}),
    .capture_stop      (1'b0),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_data       (buf_rd_data),
    .cap_data          (cap_data),
    .cap_valid         (cap_valid),
    .cap_last          (cap_last),
    .cap_ready         (cap_ready),
    .capture_loss      (capture_loss),
    .capture_empty     (capture_empty)
  );

  for (genvar half = 0; half < 2; half++) begin : g_buffer
    logic unused_fail;

    crx_sram_2p256x32 u_cap (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mem_block    (1'b0),
      .wr_en        (buf_wr_en),
      .wr_addr      (buf_wr_addr),
      .wr_data      (buf_wr_data[32*half +: 32]),
      .rd_en        (buf_rd_en),
      .rd_addr      (buf_rd_addr),
      .rd_data      (buf_rd_data[32*half +: 32]),
      .bist_en      (1'b0),
      .bist_wr_en   (1'b0),
      .bist_rd_en   (1'b0),
      .bist_addr    (8'd0),
      .bist_pattern (1'b0),
      .bist_check   (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    (unused_fail)
    );
  end

  // stream protocol
  logic        stalled = 1'b0;
  logic [31:0] stalled_data;
  logic        stalled_last;
  logic [31:0] upper;
  logic        expect_second = 1'b0;
  logic [63:0] received [$];
  int          loss_pulses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      if (stalled && (!cap_valid || cap_data !== stalled_data || cap_last !== stalled_last)) begin
        $error("stream word changed or withdrawn before it was taken");
        errors++;
      end
      stalled <= cap_valid & ~cap_ready;
      stalled_data <= cap_data;
      stalled_last <= cap_last;
      if (cap_valid && cap_ready) begin
        if (cap_last !== expect_second) begin
          $error("cap_last %b out of order", cap_last);
          errors++;
        end
        if (!cap_last)
          upper <= cap_data;
        else
          received.push_back({upper, cap_data});
        expect_second <= ~cap_last;
      end
      if (capture_loss)
        loss_pulses++;
    end
  end

  // lane drivers, entries change on the falling edge
  logic [63:0] gfsk_pending [$];
  logic [63:0] oqpsk_pending [$];

  // an entry driven here is taken at the next rising edge and judged in the cycle that ends at the one after
  int          edge_count = 0;
  int          judged_edge [$];
  logic [63:0] judged_entry [$];

  always @(negedge clk) begin
    gfsk_entry_valid = gfsk_pending.size() != 0;
    gfsk_entry = gfsk_entry_valid ? gfsk_pending.pop_front() : '0;
    oqpsk_entry_valid = oqpsk_pending.size() != 0;
    oqpsk_entry = oqpsk_entry_valid ? oqpsk_pending.pop_front() : '0;
    if (gfsk_entry_valid) begin
      judged_edge.push_back(edge_count + 2);
      judged_entry.push_back(gfsk_entry);
    end
  end

  // buffer words not yet read, and the edges at which a last word is taken
  bit unread [256];
  int departures [$];

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      foreach (unread[i])
        unread[i] = 1'b0;
    end else begin
      if (buf_wr_en && unread[buf_wr_addr]) begin
        $error("entry written over an unread word at address %0d", buf_wr_addr);
        errors++;
      end
      if (buf_rd_en)
        unread[buf_rd_addr] = 1'b0;
      if (buf_wr_en)
        unread[buf_wr_addr] = 1'b1;
      if (cap_valid && cap_ready && cap_last)
        departures.push_back(edge_count);
    end
  end

  // one entry each, both lanes in the same cycle when both are given
  task automatic deliver(input logic [63:0] gfsk, input bit use_gfsk, input logic [63:0] oqpsk, input bit use_oqpsk);
    if (use_gfsk)
      gfsk_pending.push_back(gfsk);
    if (use_oqpsk)
      oqpsk_pending.push_back(oqpsk);
    @(posedge clk);
    while (gfsk_pending.size() != 0 || oqpsk_pending.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic logic [63:0] make_entry(input logic [1:0] kind, input logic [5:0] channel, input logic [7:0] sequence_number,
                                             input logic [31:0] value);
    make_entry = {kind, channel, 2'b00, kind == KIND_END ? 6'd20 : 6'd0, sequence_number, 8'd0, value};
  endfunction

  function automatic logic [63:0] unmarked(input logic [63:0] entry);
    unmarked = entry;
    unmarked[55:54] = 2'b00;
  endfunction

  task automatic drain(input int timeout);
    @(negedge clk);
    cap_ready = 1'b1;
    for (int i = 0; i < timeout && !capture_empty; i++)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (!capture_empty) begin
      $error("buffer did not drain");
      errors++;
    end
  endtask

  // From an empty receiver, 258 entries with the stream held, then one entry judged in every cycle while
  // cap_ready follows the pattern from the given cycle on. An entry judged at edge J is stored if fewer
  // than 258 are held, where an entry whose last word was taken at edge j no longer counts from J = j + 2.
  // The loss mark left by the last drop carries over to the next call.
  task automatic freed_place(input string pattern, input int start, inout int value, inout bit loss_left);
    logic [63:0] expected [$];
    bit          stored [int];
    int          held;
    int          next;
    int          misses;

    @(negedge clk);
    cap_ready = 1'b0;
    judged_edge.delete();
    judged_entry.delete();
    departures.delete();
    received.delete();
    for (int n = 0; n < KEPT_WHEN_STALLED; n++) begin
      gfsk_pending.push_back(make_entry(KIND_START, 6'(n % 40), 8'd0, 32'(value)));
      value++;
    end
    while (gfsk_pending.size() != 0)
      @(posedge clk);
    repeat (8) @(posedge clk);

    for (int n = 0; n < start + pattern.len() + 6; n++) begin
      gfsk_pending.push_back(make_entry(KIND_START, 6'(n % 40), 8'd0, 32'(value)));
      value++;
    end
    for (int n = 0; n < start + pattern.len(); n++) begin
      @(negedge clk);
      cap_ready = n >= start && pattern[n - start] == "1";
    end
    @(negedge clk);
    cap_ready = 1'b0;
    while (gfsk_pending.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);

    held = 0;
    next = 0;
    foreach (judged_entry[m]) begin
      while (next < departures.size() && departures[next] + 2 <= judged_edge[m]) begin
        held--;
        next++;
      end
      if (held < KEPT_WHEN_STALLED) begin
        expected.push_back(judged_entry[m] | {9'd0, loss_left, 54'd0});
        loss_left = 1'b0;
        held++;
      end else begin
        loss_left = 1'b1;
      end
    end

    drain(2000);
    foreach (received[i])
      stored[int'(received[i][31:0])] = 1'b1;
    misses = 0;
    foreach (judged_entry[m]) begin
      bit rule;
      int since;
      rule = 1'b0;
      foreach (expected[i])
        if (unmarked(expected[i]) === judged_entry[m])
          rule = 1'b1;
      if (stored.exists(int'(judged_entry[m][31:0])) != rule) begin
        since = -1;
        foreach (departures[k])
          if (departures[k] < judged_edge[m])
            since = judged_edge[m] - departures[k];
        if (misses < 4 && since < 0)
          $error("ready %s from cycle %0d: entry judged before any departure is %s, the rule %s it",
                 pattern, start, rule ? "dropped" : "stored", rule ? "stores" : "drops");
        else if (misses < 4)
          $error("ready %s from cycle %0d: entry judged %0d cycles after the last departure is %s, the rule %s it",
                 pattern, start, since, rule ? "dropped" : "stored", rule ? "stores" : "drops");
        misses++;
      end
    end
    if (misses == 0 && received.size() != expected.size()) begin
      $error("ready %s from cycle %0d: %0d entries out, %0d stored", pattern, start, received.size(), expected.size());
      misses++;
    end
    if (misses == 0)
      foreach (received[i])
        if (received[i] !== expected[i]) begin
          $error("ready %s from cycle %0d: entry %0d is %h, expected %h", pattern, start, i, received[i], expected[i]);
          misses++;
          break;
        end
    errors += misses;
    received.delete();
  endtask

  // tests
  initial begin
    logic [63:0] sent [$];
    logic [63:0] a;
    logic [63:0] b;
    int          value;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (!capture_empty || cap_valid) begin
      $error("not empty after reset");
      errors++;
    end

    // both lanes in the same cycle with random backpressure, a gap before the first entry
    @(negedge clk);
    fifo_gap = 1'b1;
    @(negedge clk);
    fifo_gap = 1'b0;
    fork
      begin
        value = 1;
        for (int p = 0; p < 12; p++) begin
          for (int i = 0; i < 6; i++) begin
            logic [1:0] kind;
            kind = i == 0 ? KIND_START : (i == 5 ? KIND_END : KIND_DATA);
            a = make_entry(kind, 6'(p % 40), 8'(i), 32'(value));
            b = make_entry(kind, 6'(40 + p % 16), 8'(i), 32'(value + 1));
            sent.push_back(a);
            sent.push_back(b);
            value += 2;
            deliver(a, 1'b1, b, 1'b1);
            repeat ($urandom_range(1, 3)) @(posedge clk);
          end
        end
      end
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clk);
          cap_ready = ($urandom % 3) != 0;
        end
      end
    join
    drain(2000);
    if (received.size() != sent.size()) begin
      $error("same-cycle traffic: %0d entries out, %0d in", received.size(), sent.size());
      errors++;
    end
    foreach (received[i]) begin
      int match;
      match = -1;
      foreach (sent[j])
        if (unmarked(received[i]) === sent[j])
          match = j;
      if (match < 0) begin
        $error("unknown entry %h", received[i]);
        errors++;
      end
      if (received[i][54]) begin
        $error("loss mark without a loss");
        errors++;
      end
      if (received[i][55] !== (i == 0)) begin
        $error("gap mark on entry %0d is %b", i, received[i][55]);
        errors++;
      end
    end
    for (int i = 0; i + 1 < received.size(); i++)
      if (received[i][61:56] == received[i+1][61:56] && received[i][47:40] > received[i+1][47:40]) begin
        $error("entries of channel %0d out of order", received[i][61:56]);
        errors++;
      end
    if (loss_pulses != 0) begin
      $error("loss reported without a loss");
      errors++;
    end
    received.delete();
    sent.delete();

    // stalled stream: 258 entries kept and every later one dropped, the last packet left unfinished
    @(negedge clk);
    cap_ready = 1'b0;
    value = 1000;
    for (int n = 0; n < 298; n++) begin
      int p;
      int i;
      logic [1:0] kind;
      logic [5:0] channel;
      p = n / 5;
      i = n % 5;
      kind = i == 0 ? KIND_START : (i == 4 ? KIND_END : KIND_DATA);
      channel = (p % 2) == 0 ? 6'(p % 40) : 6'(40 + p % 16);
      a = make_entry(kind, channel, 8'(i), 32'(value));
      sent.push_back(a);
      value++;
      if ((p % 2) == 0)
        deliver(a, 1'b1, '0, 1'b0);
      else
        deliver('0, 1'b0, a, 1'b1);
    end
    repeat (10) @(posedge clk);
    if (loss_pulses != 298 - KEPT_WHEN_STALLED) begin
      $error("%0d loss pulses for %0d drops", loss_pulses, 298 - KEPT_WHEN_STALLED);
      errors++;
    end

    drain(4000);
    if (received.size() != KEPT_WHEN_STALLED) begin
      $error("stalled stream kept %0d entries", received.size());
      errors++;
    end
    for (int i = 0; i < received.size() && i < KEPT_WHEN_STALLED; i++)
      if (received[i] !== sent[i]) begin
        $error("stalled entry %0d is %h, expected %h", i, received[i], sent[i]);
        errors++;
      end
    received.delete();

    // with room again, the rest of the cut packet on channel 51 is dropped and a new packet is kept with the loss mark
    a = make_entry(KIND_DATA, 6'd51, 8'd3, 32'h0000_1111);
    deliver('0, 1'b0, a, 1'b1);
    a = make_entry(KIND_END, 6'd51, 8'd4, 32'h0000_2222);
    deliver('0, 1'b0, a, 1'b1);
    a = make_entry(KIND_START, 6'd12, 8'd0, 32'h0000_3333);
    deliver(a, 1'b1, '0, 1'b0);
    a = make_entry(KIND_START, 6'd51, 8'd0, 32'h0000_4444);
    deliver('0, 1'b0, a, 1'b1);
    drain(100);
    if (received.size() != 2 || received[0] !== (make_entry(KIND_START, 6'd12, 8'd0, 32'h0000_3333) | 64'h0040_0000_0000_0000)
        || received[1] !== make_entry(KIND_START, 6'd51, 8'd0, 32'h0000_4444)) begin
      $error("packet rule after a drop: %0d entries", received.size());
      foreach (received[i])
        $display("  %h", received[i]);
      errors++;
    end
    received.delete();
    sent.delete();

    // while held, entries are dropped and the buffer still drains
    @(negedge clk);
    cap_ready = 1'b0;
    for (int n = 0; n < 4; n++)
      deliver(make_entry(KIND_START, 6'd5, 8'd0, 32'(n)), 1'b1, '0, 1'b0);
    @(negedge clk);
    hold = 1'b1;
    loss_pulses = 0;
    deliver(make_entry(KIND_START, 6'd6, 8'd0, 32'h0000_5555), 1'b1, make_entry(KIND_START, 6'd45, 8'd0, 32'h0000_6666), 1'b1);
    repeat (5) @(posedge clk);
    if (capture_empty) begin
      $error("empty with entries held");
      errors++;
    end
    drain(100);
    @(negedge clk);
    hold = 1'b0;
    if (received.size() != 4 || loss_pulses != 1) begin
      $error("hold: %0d entries out, %0d loss pulses", received.size(), loss_pulses);
      errors++;
    end
    received.delete();
    deliver(make_entry(KIND_START, 6'd7, 8'd0, 32'h0000_7777), 1'b1, '0, 1'b0);
    drain(100);
    if (received.size() != 1 || received[0][54] !== 1'b1) begin
      $error("no loss mark after the drops under hold");
      errors++;
    end
    received.delete();

    // reset in mid-traffic empties the stream
    @(negedge clk);
    cap_ready = 1'b0;
    for (int n = 0; n < 6; n++)
      deliver(make_entry(KIND_START, 6'd8, 8'd0, 32'(n)), 1'b1, '0, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    if (cap_valid) begin
      $error("cap_valid during reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    cap_ready = 1'b1;
    deliver(make_entry(KIND_START, 6'd9, 8'd0, 32'h0000_9999), 1'b1, '0, 1'b0);
    drain(100);
    if (received.size() != 1 || received[0][31:0] !== 32'h0000_9999) begin
      $error("after reset: %0d entries", received.size());
      errors++;
    end

    // the freed place after every pattern of departures, against a full receiver
    received.delete();
    begin
      string patterns [$];
      string toggling;
      string random_pattern;
      bit    loss_left;
      patterns.push_back("10");
      for (int high = 1; high <= 12; high++) begin
        string run;
        run = "";
        repeat (high)
          run = {run, "1"};
        patterns.push_back(run);
      end
      for (int low = 1; low <= 5; low++) begin
        string gap;
        gap = "";
        repeat (low)
          gap = {gap, "0"};
        patterns.push_back({"11", gap, "11"});
        patterns.push_back({"1111", gap, "1111"});
      end
      toggling = "";
      repeat (12)
        toggling = {toggling, "10"};
      patterns.push_back(toggling);
      patterns.push_back({"0", toggling});
      patterns.push_back("110110110110110110");
      patterns.push_back("111011101110111011101110");
      patterns.push_back("100100100100100100100100");
      for (int n = 0; n < 24; n++) begin
        random_pattern = "";
        repeat (8 + $urandom_range(0, 24))
          random_pattern = {random_pattern, ($urandom % 3) != 0 ? "1" : "0"};
        patterns.push_back(random_pattern);
      end
      value = 20000;
      loss_left = 1'b0;
      foreach (patterns[i])
        freed_place(patterns[i], i % 4, value, loss_left);
    end

    if (errors == 0)
      $display("framer_tb PASS");
    else
      $fatal(1, "framer_tb FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "framer_tb time-out");
  end

endmodule
