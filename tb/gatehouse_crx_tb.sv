`timescale 1ns/1ps

module gatehouse_crx_tb;

  localparam int CHANNELS = 56;
  localparam int ADC_WORDS = 262144;
  localparam int EXPECT_WORDS = 8192;
  localparam int PLAN_WORDS = 64;
  localparam int SEGMENT_BASE = 8;
  localparam int HELD_ENTRIES = 258;
  localparam int BIST_CYCLES = 2831;
  localparam int RING_DELAY = 16;
  localparam int ADC_HELD = 1;
  localparam realtime ADC_PERIOD = 7.8125;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime SCAN_STEP = 2.5;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h000C;
  localparam logic [15:0] ADDRESS_COEF_INDEX = 16'h0010;
  localparam logic [15:0] ADDRESS_COEF_DATA0 = 16'h0014;
  localparam logic [15:0] ADDRESS_COEF_DATA1 = 16'h0018;
  localparam logic [15:0] ADDRESS_COEF_DATA2 = 16'h001C;
  localparam logic [15:0] ADDRESS_COEF_COMMIT = 16'h0020;
  localparam logic [15:0] ADDRESS_BLE_ACCESS = 16'h0024;
  localparam logic [15:0] ADDRESS_BLE_CONFIG = 16'h0028;
  localparam logic [15:0] ADDRESS_OQPSK_CONFIG = 16'h002C;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT = 16'h0030;

  localparam logic [31:0] ID_VALUE = 32'h43525801;
  localparam logic [31:0] COEF_DATA0_MARK = 32'h5CA40DA7;

  localparam logic [7:0] STATUS_NOT_EXECUTED = 8'h00;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_UNMAPPED = 8'h02;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h03;
  localparam logic [7:0] STATUS_BIST_REFUSED = 8'h04;

  localparam int STATUS_GAP = 0;
  localparam int STATUS_LOSS = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_FIFO_RESET = 5;

  localparam int FLAG_GAP = 0;
  localparam int FLAG_LOSS = 1;
  localparam int FLAG_TRUNCATED = 2;
  localparam int FLAG_DISCARDED = 3;

  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic        ring_in_valid;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        adc_clk;
  logic        adc_rst_n;
  logic [5:0]  adc_i;
  logic [5:0]  adc_q;
  logic [31:0] cap_data;
  logic        cap_valid;
  logic        cap_last;
  logic        cap_ready;
  logic        scan_clk0;
  logic        scan_clk1;
  logic        scan_clk2;
  logic        scan_clk3;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gatehouse_crx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_last       (cap_last),
    .cap_ready      (cap_ready),
    .scan_clk0      (scan_clk0),
    .scan_clk1      (scan_clk1),
    .scan_clk2      (scan_clk2),
    .scan_clk3      (scan_clk3),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  int errors = 0;
  logic [11:0] adc_memory [ADC_WORDS];
  logic [71:0] expect_memory [EXPECT_WORDS];
  logic [31:0] plan_memory [PLAN_WORDS];
  logic [95:0] coefficient_memory [64];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // clocks
  realtime core_period = 7.142;
  bit adc_enable = 1'b1;
  bit adc_stopped = 1'b0;
  int adc_budget = -1;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #(2.3);
    forever begin
      if (!adc_enable || adc_budget == 0) begin
        adc_stopped = 1'b1;
        wait (adc_enable && adc_budget != 0);
        adc_stopped = 1'b0;
      end
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b1;
      if (adc_budget > 0)
        adc_budget--;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(11.7);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // scan held off
  initial begin
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // cycle counters
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // adc sample source
  int unsigned pad_left = 0;
  int unsigned play_left = 0;
  int unsigned play_index = 0;

  function automatic logic [11:0] take_sample();
    logic [11:0] sample;
    sample = 12'h000;
    if (pad_left != 0) begin
      pad_left--;
    end else if (play_left != 0) begin
      sample = adc_memory[play_index];
      play_index++;
      play_left--;
    end
    return sample;
  endfunction

  always @(negedge adc_clk)
    {adc_i, adc_q} <= take_sample();

  task automatic adc_pause();
    adc_enable = 1'b0;
    wait (adc_stopped);
  endtask

  task automatic adc_resume();
    {adc_i, adc_q} = take_sample();
    adc_budget = -1;
    adc_enable = 1'b1;
    wait (!adc_stopped);
  endtask

  task automatic adc_edges(input int count);
    adc_budget = count;
    adc_enable = 1'b1;
    wait (!adc_stopped);
    wait (adc_stopped);
    adc_enable = 1'b0;
  endtask

  // ring host
  logic [63:0] ring_sent_frames [$];
  longint ring_sent_cycles [$];
  logic [63:0] ring_returned_frames [$];
  longint ring_returned_cycles [$];
  bit ring_fragments_allowed = 1'b0;

  function automatic logic [63:0] ring_frame(input bit write, input logic [5:0] hop,
                                             input logic [15:0] address, input logic [31:0] data);
    return {1'b0, write, hop, address, data, STATUS_NOT_EXECUTED};
  endfunction

  task automatic ring_send(input logic [63:0] frame);
    for (int k = 0; k < 8; k++) begin
      @(negedge ring_clk);
      ring_in = frame[63 - 8 * k -: 8];
      ring_in_valid = 1'b1;
      if (k == 0) begin
        ring_sent_frames.push_back(frame);
        ring_sent_cycles.push_back(ring_cycle + 1);
      end
    end
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_in_valid = 1'b0;
  endtask

  logic [7:0] monitor_bytes [8];
  int monitor_count = 0;
  bit monitor_previous_valid = 1'b0;
  longint monitor_header_cycle = 0;
  bit ring_reset_check = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_reset_check && !ring_rst_n && (ring_out_valid !== 1'b0 || ring_out !== 8'h00))
      fail("ring_out not quiet during ring reset");
    if (ring_out_valid === 1'b1) begin
      if (!monitor_previous_valid || monitor_count == 8) begin
        if (monitor_count != 0 && monitor_count != 8)
          ring_fragment();
        monitor_count = 0;
        monitor_header_cycle = ring_cycle + 1;
      end
      monitor_bytes[monitor_count] = ring_out;
      monitor_count++;
      if (monitor_count == 8) begin
        ring_returned_frames.push_back({monitor_bytes[0], monitor_bytes[1], monitor_bytes[2], monitor_bytes[3],
                                        monitor_bytes[4], monitor_bytes[5], monitor_bytes[6], monitor_bytes[7]});
        ring_returned_cycles.push_back(monitor_header_cycle);
      end
    end else if (monitor_previous_valid && monitor_count != 8) begin
      ring_fragment();
      monitor_count = 0;
    end
    monitor_previous_valid = (ring_out_valid === 1'b1);
  end

  function automatic void ring_fragment();
    if (!ring_fragments_allowed)
      fail($sformatf("ring frame of %0d bytes returned", monitor_count));
  endfunction

  // waits for the oldest outstanding frame to come back and checks the node's fixed delay
  task automatic ring_collect(output logic [63:0] sent, output logic [63:0] returned);
    longint sent_cycle;
    longint returned_cycle;
    wait (ring_returned_frames.size() != 0);
    returned = ring_returned_frames.pop_front();
    returned_cycle = ring_returned_cycles.pop_front();
    sent = ring_sent_frames.pop_front();
    sent_cycle = ring_sent_cycles.pop_front();
    if (returned_cycle - sent_cycle != RING_DELAY)
      fail($sformatf("ring frame returned after %0d cycles", returned_cycle - sent_cycle));
  endtask

  function automatic void ring_check_echo(input logic [63:0] sent, input logic [63:0] returned);
    bit write;
    write = sent[62];
    if (returned[63] !== 1'b1 || returned[62:56] !== sent[62:56] || returned[55:40] !== sent[55:40])
      fail($sformatf("ring frame %016h came back as %016h", sent, returned));
    if (write && returned[39:8] !== sent[39:8])
      fail($sformatf("ring write %016h came back with data %08h", sent, returned[39:8]));
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [7:0] status);
    logic [63:0] sent;
    logic [63:0] returned;
    ring_send(ring_frame(write, 6'd0, address, write ? data : 32'h0));
    ring_idle();
    ring_collect(sent, returned);
    ring_check_echo(sent, returned);
    read_data = returned[39:8];
    status = returned[7:0];
    if (!write && status != STATUS_DONE && read_data !== 32'h0)
      fail($sformatf("read of %04h with status %02h returned data %08h", address, status, read_data));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic [7:0] status;
    ring_access(1'b1, address, data, read_data, status);
    if (status !== STATUS_DONE)
      fail($sformatf("write of %08h to %04h ended with status %02h", data, address, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 32'h0, data, status);
    if (status !== STATUS_DONE)
      fail($sformatf("read of %04h ended with status %02h", address, status));
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // coefficient words back to back, then every status
  task automatic load_coefficients();
    logic [63:0] sent;
    logic [63:0] returned;
    ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_INDEX, 32'h0));
    for (int branch = 0; branch < 64; branch++) begin
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_DATA0, coefficient_memory[branch][31:0]));
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_DATA1, coefficient_memory[branch][63:32]));
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_DATA2, coefficient_memory[branch][95:64]));
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_COMMIT, 32'h0));
    end
    ring_idle();
    for (int k = 0; k < 257; k++) begin
      ring_collect(sent, returned);
      ring_check_echo(sent, returned);
      if (returned[7:0] !== STATUS_DONE)
        fail($sformatf("coefficient frame %016h ended with status %02h", sent, returned[7:0]));
    end
  endtask

  // capture monitor
  localparam int CHANNEL_ENTRIES = 512;
  int expected_entries [CHANNELS][CHANNEL_ENTRIES];
  int expected_total [CHANNELS];
  int expected_pointer [CHANNELS];
  int segment_count = 0;
  logic [31:0] segment_flags [16];
  bit segment_seen [16];
  int received_entries = 0;
  int received_losses = 0;
  int first_loss_position = -1;
  int truncated_packets = 0;
  bit capture_check = 1'b0;
  bit capture_half = 1'b0;
  logic [31:0] capture_upper;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [31:0] previous_data;
  bit previous_last;
  longint last_transfer_cycle = 0;

  function automatic logic [63:0] entry_mask(input logic [63:0] entry);
    return entry & ~(64'h3 << 54);
  endfunction

  function automatic void receive_entry(input logic [63:0] entry);
    int channel;
    logic [71:0] expected;
    int segment;
    bit matched;
    channel = entry[61:56];
    received_entries++;
    if (entry[54]) begin
      received_losses++;
      if (first_loss_position < 0)
        first_loss_position = received_entries - 1;
    end
    if (channel >= CHANNELS) begin
      fail($sformatf("entry %016h names channel %0d", entry, channel));
      return;
    end
    matched = 1'b0;
    while (!matched && expected_pointer[channel] < expected_total[channel]) begin
      expected = expect_memory[expected_entries[channel][expected_pointer[channel]]];
      segment = expected[71:64];
      if (segment_flags[segment][FLAG_DISCARDED]) begin
        expected_pointer[channel]++;
      end else if (entry_mask(entry) == entry_mask(expected[63:0])) begin
        matched = 1'b1;
        expected_pointer[channel]++;
        check_marks(entry, segment);
      end else if (segment_flags[segment][FLAG_TRUNCATED]) begin
        // a cut packet never resumes, so skip to the start of the next one
        truncated_packets++;
        expected_pointer[channel]++;
        while (expected_pointer[channel] < expected_total[channel]
               && expect_memory[expected_entries[channel][expected_pointer[channel]]][63:62] != 2'd0)
          expected_pointer[channel]++;
      end else begin
        fail($sformatf("channel %0d entry %016h, expected %016h", channel, entry, expected[63:0]));
        expected_pointer[channel]++;
        return;
      end
    end
    if (!matched)
      fail($sformatf("channel %0d entry %016h not expected", channel, entry));
  endfunction

  function automatic void check_marks(input logic [63:0] entry, input int segment);
    bit first;
    first = !segment_seen[segment];
    segment_seen[segment] = 1'b1;
    if (entry[55] !== (first && segment_flags[segment][FLAG_GAP]))
      fail($sformatf("entry %016h has gap mark %0b", entry, entry[55]));
    if (entry[54] !== (first && segment_flags[segment][FLAG_LOSS]))
      fail($sformatf("entry %016h has loss mark %0b", entry, entry[54]));
  endfunction

  always @(posedge core_clk) begin
    if (capture_check && core_rst_n) begin
      if (previous_valid && !previous_ready
          && (cap_valid !== 1'b1 || cap_data !== previous_data || cap_last !== previous_last))
        fail("capture word changed before it was taken");
      if (cap_valid === 1'b1 && cap_ready) begin
        last_transfer_cycle = core_cycle;
        if (!cap_last) begin
          if (capture_half)
            fail("capture entry without its second word");
          capture_upper = cap_data;
          capture_half = 1'b1;
        end else begin
          if (!capture_half)
            fail("capture entry without its first word");
          else
            receive_entry({capture_upper, cap_data});
          capture_half = 1'b0;
        end
      end
      if (cap_valid !== 1'b0 && cap_valid !== 1'b1)
        fail("cap_valid unknown");
    end
    if (capture_check && !core_rst_n && cap_valid !== 1'b0)
      fail("cap_valid high during core reset");
    previous_valid = core_rst_n && cap_valid === 1'b1;
    previous_ready = cap_ready;
    previous_data = cap_data;
    previous_last = cap_last;
    if (!core_rst_n)
      capture_half = 1'b0;
  end

  // stream back-pressure
  bit ready_hold_low = 1'b0;
  int unsigned ready_lfsr = 32'h1D872B41;

  always @(negedge core_clk) begin
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    cap_ready <= !ready_hold_low && (ready_lfsr[1:0] != 2'b00);
  end

  function automatic int expected_outstanding();
    int total;
    total = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int k = expected_pointer[channel]; k < expected_total[channel]; k++) begin
        logic [31:0] flags;
        flags = segment_flags[expect_memory[expected_entries[channel][k]][71:64]];
        if (!flags[FLAG_DISCARDED] && !flags[FLAG_TRUNCATED])
          total++;
      end
    return total;
  endfunction

  task automatic wait_entries(input int segment_limit, input longint cycle_limit);
    longint start;
    bit done;
    start = core_cycle;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int k = expected_pointer[channel]; k < expected_total[channel]; k++)
          if (expect_memory[expected_entries[channel][k]][71:64] <= segment_limit
              && segment_flags[expect_memory[expected_entries[channel][k]][71:64]][FLAG_DISCARDED:FLAG_TRUNCATED] == 2'b00)
            done = 1'b0;
      if (core_cycle - start > cycle_limit) begin
        fail($sformatf("entries of segments up to %0d missing after %0d cycles", segment_limit, cycle_limit));
        done = 1'b1;
      end
      if (!done)
        repeat (64) @(posedge core_clk);
    end
  endtask

  task automatic report_missing();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int k = expected_pointer[channel]; k < expected_total[channel]; k++) begin
        logic [31:0] flags;
        flags = segment_flags[expect_memory[expected_entries[channel][k]][71:64]];
        if (!flags[FLAG_DISCARDED] && !flags[FLAG_TRUNCATED])
          fail($sformatf("channel %0d entry %016h never arrived", channel, expect_memory[expected_entries[channel][k]][63:0]));
      end
  endtask

  // case files
  task automatic load_case();
    int count;
    int channel;
    string base;
    base = {"tests/cases/bench/", test_name};
    foreach (plan_memory[k])
      plan_memory[k] = 32'hFFFFFFFF;
    $readmemh({base, "_plan.memh"}, plan_memory);
    $readmemh({base, "_adc.memh"}, adc_memory);
    $readmemh({base, "_expect.memh"}, expect_memory);
    $readmemh("tests/cases/bench/coefficients.memh", coefficient_memory);
    segment_count = plan_memory[0];
    if (segment_count < 1 || segment_count > 12)
      $fatal(1, "BENCH FAIL: case %s has no plan", test_name);
    for (int segment = 0; segment < segment_count; segment++)
      segment_flags[segment] = plan_memory[SEGMENT_BASE + 4 * segment + 3];
    count = expect_memory[0][31:0];
    for (int k = 1; k <= count; k++) begin
      channel = expect_memory[k][61:56];
      expected_entries[channel][expected_total[channel]] = k;
      expected_total[channel]++;
    end
    $display("case %s: %0d segments, %0d expected entries", test_name, segment_count, count);
  endtask

  // Pause the adc, read the slot count and resume so that the segment's first sample takes its planned slot.
  // The sample of the last edge before the pause waits in the port's input register, so it is not yet counted.
  task automatic play_segment(input int segment);
    logic [31:0] count;
    logic [31:0] slot;
    slot = plan_memory[SEGMENT_BASE + 4 * segment];
    adc_pause();
    repeat (40) @(posedge core_clk);
    ring_read(ADDRESS_SAMPLE_COUNT, count);
    count += ADC_HELD;
    if (count > slot) begin
      fail($sformatf("segment %0d planned at slot %0d, but the count is already %0d", segment, slot, count));
      slot = count;
    end
    pad_left = slot - count;
    play_index = plan_memory[SEGMENT_BASE + 4 * segment + 1];
    play_left = plan_memory[SEGMENT_BASE + 4 * segment + 2];
    adc_resume();
  endtask

  task automatic wait_played();
    wait (pad_left == 0 && play_left == 0);
  endtask

  task automatic run_bist(input logic [31:0] expected_fail = 32'h0);
    logic [31:0] data;
    ring_write(ADDRESS_CONTROL, 32'h2);
    data = 0;
    for (int poll = 0; poll < 200 && !data[STATUS_BIST_DONE]; poll++)
      ring_read(ADDRESS_STATUS, data);
    if (!data[STATUS_BIST_DONE] || data[STATUS_BIST_BUSY] || data[STATUS_BIST_FAIL] != (expected_fail != 0))
      fail($sformatf("BIST ended with status %08h", data));
    ring_expect(ADDRESS_BIST_FAIL, 32'hFFFFFFFF, expected_fail, "BIST_FAIL after BIST");
  endtask

  task automatic configure();
    ring_write(ADDRESS_BLE_ACCESS, plan_memory[1]);
    ring_write(ADDRESS_BLE_CONFIG, plan_memory[2]);
    ring_write(ADDRESS_OQPSK_CONFIG, plan_memory[3]);
  endtask

  task automatic enable_receive();
    ring_write(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic start_up();
    ring_reset_check = 1'b1;
    ring_expect(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after reset");
    ring_expect(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h20, "STATUS after reset");
    ring_expect(ADDRESS_SAMPLE_COUNT, 32'hFFFFFFFF, 32'h0, "SAMPLE_COUNT after reset");
    run_bist();
    load_coefficients();
    configure();
    enable_receive();
    ring_write(ADDRESS_STATUS, 32'h3);
  endtask

  task automatic finish_run(input longint drain_cycles);
    wait_entries(segment_count - 1, drain_cycles);
    repeat (2000) @(posedge core_clk);
    report_missing();
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] first_count;
    logic [31:0] last_count;
    longint first_cycle;
    longint last_cycle;
    real figure;
    start_up();
    play_segment(0);
    repeat (2000) @(posedge core_clk);
    ring_read(ADDRESS_SAMPLE_COUNT, first_count);
    first_cycle = core_cycle;
    wait (play_left < 4000);
    ring_read(ADDRESS_SAMPLE_COUNT, last_count);
    last_cycle = core_cycle;
    figure = real'(last_count - first_count) * 140.0 / real'(last_cycle - first_cycle);
    $display("FIGURE samples_per_140_cycles %0.3f", figure);
    if (figure < 127.9)
      fail($sformatf("%0.3f samples per 140 cycles, below the specification's 127.9", figure));
    wait_played();
    finish_run(200000);
  endtask

  task automatic run_segments();
    start_up();
    for (int segment = 0; segment < segment_count; segment++) begin
      play_segment(segment);
      wait_played();
    end
    finish_run(200000);
  endtask

  task automatic hold_entries();
    ready_hold_low = 1'b1;
    repeat (3000) @(posedge core_clk);
  endtask

  // takes the oldest outstanding frame of a burst
  task automatic ring_expect_returned(input logic [7:0] expected, input string what, output logic [31:0] data);
    logic [63:0] sent;
    logic [63:0] returned;
    ring_collect(sent, returned);
    ring_check_echo(sent, returned);
    data = returned[39:8];
    if (returned[7:0] !== expected)
      fail($sformatf("%s: status %02h, expected %02h", what, returned[7:0], expected));
    if (!sent[62] && returned[7:0] != STATUS_DONE && data !== 32'h0)
      fail($sformatf("%s: data %08h with status %02h", what, data, returned[7:0]));
  endtask

  task automatic expect_status(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected, input string what);
    logic [31:0] read_data;
    logic [7:0] status;
    ring_access(write, address, data, read_data, status);
    if (status !== expected)
      fail($sformatf("%s: status %02h, expected %02h", what, status, expected));
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    start_up();

    // entries held in the buffer are lost with the reset
    hold_entries();
    play_segment(0);
    wait_played();
    repeat (3000) @(posedge core_clk);

    // the reset falls in a burst of frames, in cycle 2 of the first, before its crossing starts
    fork
      begin
        ring_send(ring_frame(1'b0, 6'd0, ADDRESS_CONTROL, 32'h0));
        ring_send(ring_frame(1'b1, 6'd0, ADDRESS_BLE_ACCESS, 32'h12345678));
        ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_COMMIT, 32'h0));
        ring_send(ring_frame(1'b0, 6'd0, ADDRESS_ID, 32'h0));
        ring_send(ring_frame(1'b0, 6'd0, ADDRESS_STATUS, 32'h0));
        ring_idle();
      end
      begin
        longint header_cycle;
        wait (ring_sent_cycles.size() != 0);
        header_cycle = ring_sent_cycles[0];
        wait (ring_cycle == header_cycle + 2);
        #(1.3);
        core_rst_n = 1'b0;
      end
    join
    ring_expect_returned(STATUS_CORE_RESET, "CONTROL read during core reset", read_data);
    ring_expect_returned(STATUS_CORE_RESET, "write during core reset", read_data);
    ring_expect_returned(STATUS_CORE_RESET, "commit during core reset", read_data);
    ring_expect_returned(STATUS_DONE, "ID during core reset", read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID during core reset reads %08h", read_data));
    ring_expect_returned(STATUS_CORE_RESET, "STATUS read during core reset", read_data);
    ready_hold_low = 1'b0;
    repeat (100) @(posedge core_clk);

    // a read whose header is in the first ring cycle after the reset ends
    @(posedge ring_clk);
    #(3.0);
    core_rst_n = 1'b1;
    // its crossing starts within 4 ring cycles of the release, where either outcome is allowed
    begin
      logic [31:0] read_data;
      logic [7:0] status;
      ring_access(1'b0, ADDRESS_STATUS, 32'h0, read_data, status);
      if (status !== STATUS_CORE_RESET && status !== STATUS_DONE)
        fail($sformatf("read in the first ring cycle after core reset: status %02h", status));
    end
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(posedge core_clk);
      if (cap_valid !== 1'b0)
        fail("cap_valid high after core reset");
    end
    ring_expect(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h20, "STATUS after core reset");
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after core reset");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h8E89BED6, "BLE_ACCESS_ADDRESS after core reset");
    ring_expect(ADDRESS_SAMPLE_COUNT, 32'hFFFFFFFF, 32'h0, "SAMPLE_COUNT after core reset");

    // coefficients survive the reset, so only the receiver is enabled again
    configure();
    enable_receive();
    play_segment(1);
    wait_played();
    finish_run(200000);
  endtask

  task automatic run_adc_reset();
    logic [31:0] first;
    logic [31:0] second;
    start_up();
    hold_entries();
    play_segment(0);
    wait_played();
    repeat (3000) @(posedge core_clk);

    // reset while the stream drains and samples flow
    ready_hold_low = 1'b0;
    repeat (12) @(posedge core_clk);
    #(2.1);
    adc_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h20, 32'h20, "fifo_in_reset during ADC reset");
    ring_read(ADDRESS_SAMPLE_COUNT, first);
    repeat (200) @(posedge core_clk);
    ring_read(ADDRESS_SAMPLE_COUNT, second);
    if (first !== second)
      fail($sformatf("SAMPLE_COUNT moved from %0d to %0d during ADC reset", first, second));

    // one sample in the first adc cycle after the reset ends is not taken
    adc_pause();
    #(1.0);
    adc_rst_n = 1'b1;
    {adc_i, adc_q} = 12'h7E0;
    adc_edges(1);
    repeat (40) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h20, 32'h20, "fifo_in_reset after one adc cycle");
    ring_read(ADDRESS_SAMPLE_COUNT, second);
    if (first !== second)
      fail($sformatf("sample in the first cycle after ADC reset was taken (count %0d to %0d)", first, second));
    adc_resume();
    repeat (200) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h21, 32'h01, "gap after ADC reset");
    ring_read(ADDRESS_SAMPLE_COUNT, second);
    if (second == first)
      fail("no samples taken after ADC reset");
    wait_entries(0, 20000);
    play_segment(1);
    wait_played();
    finish_run(200000);
  endtask

  task automatic run_ring_reset();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [31:0] new_data;
    start_up();
    ring_read(ADDRESS_COEF_DATA0, old_data);
    play_segment(0);
    wait (play_index > plan_memory[SEGMENT_BASE + 1] + plan_memory[SEGMENT_BASE + 2] / 3);

    // resets 8 ns apart across the start of a write's crossing in cycle 8
    for (int step = 0; step < 7; step++) begin
      new_data = 32'hA5A55A50 + step;
      ring_fragments_allowed = 1'b1;
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_DATA0, new_data));
      ring_idle();
      #(5.0 + 8.0 * step);
      ring_rst_n = 1'b0;
      repeat (10) @(posedge ring_clk);

      // a frame whose header is in the first ring cycle after the reset ends is ignored
      #(3.0);
      ring_rst_n = 1'b1;
      ring_send(ring_frame(1'b1, 6'd0, ADDRESS_COEF_DATA1, 32'h13572468));
      ring_idle();
      repeat (40) @(posedge ring_clk);
      if (ring_returned_frames.size() != 0)
        fail("a frame came back from across the ring reset");
      ring_returned_frames.delete();
      ring_returned_cycles.delete();
      ring_sent_frames.delete();
      ring_sent_cycles.delete();
      ring_fragments_allowed = 1'b0;

      ring_read(ADDRESS_COEF_DATA0, data);
      if (data !== old_data && data !== new_data)
        fail($sformatf("write cut by the ring reset left COEF_DATA0 at %08h", data));
      old_data = data;
    end
    ring_expect(ADDRESS_COEF_DATA1, 32'hFFFFFFFF, coefficient_memory[63][63:32], "COEF_DATA1 after ignored write");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, plan_memory[1], "BLE_ACCESS_ADDRESS kept");
    ring_expect(ADDRESS_BLE_CONFIG, 32'hFFFFFFFF, plan_memory[2], "BLE_CONFIG kept");
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, plan_memory[3], "OQPSK_CONFIG kept");
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h1, "CONTROL kept");
    ring_expect(ADDRESS_STATUS, 32'h3F, 32'h08, "STATUS kept");
    wait_played();
    finish_run(200000);
  endtask

  task automatic run_backpressure();
    int held;
    start_up();
    hold_entries();
    play_segment(0);
    wait_played();
    repeat (3000) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h2, 32'h2, "loss while the buffer is full");
    ready_hold_low = 1'b0;
    held = -1;
    while (held != received_entries) begin
      held = received_entries;
      repeat (2000) @(posedge core_clk);
    end
    if (held != HELD_ENTRIES)
      fail($sformatf("%0d entries were held, expected %0d", held, HELD_ENTRIES));
    if (received_losses != 0)
      fail("loss mark before any entry was stored after the drop");
    ring_write(ADDRESS_STATUS, 32'h2);
    ring_expect(ADDRESS_STATUS, 32'h2, 32'h0, "loss cleared");
    play_segment(1);
    wait_played();
    finish_run(200000);
    if (first_loss_position != HELD_ENTRIES || received_losses != 1)
      fail($sformatf("%0d loss marks, the first on entry %0d", received_losses, first_loss_position));
    if (truncated_packets == 0)
      fail("no packet was cut by the full buffer");
  endtask

  task automatic run_config();
    logic [63:0] sent;
    logic [63:0] returned;

    // reset values
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL reset");
    ring_expect(ADDRESS_BIST_FAIL, 32'hFFFFFFFF, 32'h0, "BIST_FAIL reset");
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'h0, "COEF_INDEX reset");
    ring_expect(ADDRESS_COEF_DATA0, 32'hFFFFFFFF, 32'h0, "COEF_DATA0 reset");
    ring_expect(ADDRESS_COEF_DATA1, 32'hFFFFFFFF, 32'h0, "COEF_DATA1 reset");
    ring_expect(ADDRESS_COEF_DATA2, 32'hFFFFFFFF, 32'h0, "COEF_DATA2 reset");
    ring_expect(ADDRESS_COEF_COMMIT, 32'hFFFFFFFF, 32'h0, "COEF_COMMIT read");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h8E89BED6, "BLE_ACCESS_ADDRESS reset");
    ring_expect(ADDRESS_BLE_CONFIG, 32'hFFFFFFFF, 32'h00800001, "BLE_CONFIG reset");
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, 32'h00800006, "OQPSK_CONFIG reset");

    // unmapped addresses and read-only registers
    expect_status(1'b0, 16'h0034, 32'h0, STATUS_UNMAPPED, "read of 0x0034");
    expect_status(1'b0, 16'h8008, 32'h0, STATUS_UNMAPPED, "read of 0x8008");
    expect_status(1'b1, 16'h0040, 32'h1, STATUS_UNMAPPED, "write to 0x0040");
    expect_status(1'b1, ADDRESS_ID, 32'h1, STATUS_UNMAPPED, "write to ID");
    expect_status(1'b1, ADDRESS_SAMPLE_COUNT, 32'h1, STATUS_UNMAPPED, "write to SAMPLE_COUNT");
    expect_status(1'b1, ADDRESS_BIST_FAIL, 32'h1, STATUS_UNMAPPED, "write to BIST_FAIL");

    // frames for other nodes pass through
    ring_send(ring_frame(1'b1, 6'd1, ADDRESS_BLE_ACCESS, 32'h11111111));
    ring_send({1'b1, 1'b0, 6'd0, ADDRESS_CONTROL, 32'hCAFEF00D, 8'h01});
    ring_idle();
    ring_collect(sent, returned);
    if (returned !== {sent[63:62], 6'd0, sent[55:0]})
      fail($sformatf("frame for the next node came back as %016h", returned));
    ring_collect(sent, returned);
    if (returned !== sent)
      fail($sformatf("finished frame came back as %016h", returned));
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h8E89BED6, "BLE_ACCESS_ADDRESS after a passing frame");

    // unlisted bits
    ring_write(ADDRESS_BLE_CONFIG, 32'hFFFFFFFF);
    ring_expect(ADDRESS_BLE_CONFIG, 32'hFFFFFFFF, 32'h07FF000F, "BLE_CONFIG width");
    ring_write(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF);
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, 32'h07FF001F, "OQPSK_CONFIG width");
    ring_write(ADDRESS_COEF_INDEX, 32'hFFFFFFFF);
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'h3F, "COEF_INDEX width");
    ring_write(ADDRESS_CONTROL, 32'hFFFFFFFC);
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL width");

    // read-back of every writable register
    ring_write(ADDRESS_COEF_DATA0, 32'h89ABCDEF);
    ring_write(ADDRESS_COEF_DATA1, 32'h76543210);
    ring_write(ADDRESS_COEF_DATA2, 32'h0F1E2D3C);
    ring_write(ADDRESS_BLE_ACCESS, 32'h5A5AA5A5);
    ring_expect(ADDRESS_COEF_DATA0, 32'hFFFFFFFF, 32'h89ABCDEF, "COEF_DATA0 read-back");
    ring_expect(ADDRESS_COEF_DATA1, 32'hFFFFFFFF, 32'h76543210, "COEF_DATA1 read-back");
    ring_expect(ADDRESS_COEF_DATA2, 32'hFFFFFFFF, 32'h0F1E2D3C, "COEF_DATA2 read-back");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h5A5AA5A5, "BLE_ACCESS_ADDRESS read-back");

    // the commit steps the branch index and wraps
    ring_write(ADDRESS_COEF_INDEX, 32'd62);
    ring_write(ADDRESS_COEF_COMMIT, 32'h0);
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'd63, "COEF_INDEX after a commit");
    ring_write(ADDRESS_COEF_COMMIT, 32'h0);
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'd0, "COEF_INDEX after wrapping");

    start_up();
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, plan_memory[1], "BLE_ACCESS_ADDRESS configured");
    ring_expect(ADDRESS_BLE_CONFIG, 32'hFFFFFFFF, plan_memory[2], "BLE_CONFIG configured");
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, plan_memory[3], "OQPSK_CONFIG configured");
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'd0, "COEF_INDEX after loading");
    ring_expect(ADDRESS_COEF_DATA2, 32'hFFFFFFFF, coefficient_memory[63][95:64], "COEF_DATA2 after loading");
    ring_expect(ADDRESS_STATUS, 32'h3F, 32'h08, "STATUS with gap cleared");
    play_segment(0);
    wait_played();
    finish_run(200000);
  endtask

  // test clock edges, each group a tester step after the one before
  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk0 = 1'b1;
      #(SCAN_STEP);
      scan_clk1 = 1'b1;
      #(SCAN_STEP);
      scan_clk2 = 1'b1;
      #(SCAN_STEP);
      scan_clk3 = 1'b1;
      #(SCAN_STEP);
      scan_clk0 = 1'b0;
      #(SCAN_STEP);
      scan_clk1 = 1'b0;
      #(SCAN_STEP);
      scan_clk2 = 1'b0;
      #(SCAN_STEP);
      scan_clk3 = 1'b0;
      #(SCAN_STEP);
    end
  endtask

  // Enter shift with core_clk and ring_clk low and adc_clk high, so that the ADC port has taken its sample
  // and the source stops after driving the next one, which the port takes when shift ends.
  task automatic shift_pause(input int cycles);
    ready_hold_low = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge ring_clk);
    @(posedge adc_clk);
    #(0.1);
    if (core_clk)
      @(negedge core_clk);
    scan_mode = 1'b1;
    adc_enable = 1'b0;
    wait (adc_stopped);
    repeat (cycles) @(posedge core_clk);
    @(negedge ring_clk);
    @(negedge core_clk);
    scan_mode = 1'b0;
    adc_enable = 1'b1;
    ready_hold_low = 1'b0;
  endtask

  task automatic shift_reset(input int edges);
    repeat (40) @(posedge core_clk);
    @(negedge ring_clk);
    @(negedge core_clk);
    scan_mode = 1'b1;
    #(5.0);
    core_rst_n = 1'b0;
    #(30.0);
    core_rst_n = 1'b1;
    #(5.0);
    scan_pulses(edges);
    @(negedge ring_clk);
    @(negedge core_clk);
    scan_mode = 1'b0;
  endtask

  task automatic run_shift_mode();
    logic [31:0] count;
    start_up();

    // with every test clock low no group advances, although core_clk runs on
    play_segment(0);
    wait (play_index > plan_memory[SEGMENT_BASE + 1] + plan_memory[4]);
    shift_pause(400);
    wait_played();
    wait_entries(0, 200000);

    // a core reset in shift is held off the groups, and two test clock edges release it
    adc_pause();
    ring_write(ADDRESS_COEF_DATA0, COEF_DATA0_MARK);
    ring_read(ADDRESS_SAMPLE_COUNT, count);
    shift_reset(2);

    // the two edges also clock the ADC port, which takes a sample at each
    count += 2;
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h1, "CONTROL after a reset released in shift");
    ring_expect(ADDRESS_COEF_DATA0, 32'hFFFFFFFF, COEF_DATA0_MARK, "COEF_DATA0 after a reset released in shift");
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, plan_memory[3], "OQPSK_CONFIG after a reset released in shift");
    ring_expect(ADDRESS_STATUS, 32'h3F, 32'h08, "STATUS after a reset released in shift");
    ring_expect(ADDRESS_SAMPLE_COUNT, 32'hFFFFFFFF, count, "SAMPLE_COUNT after a reset released in shift");

    // after one edge every group is still in reset when scan_mode falls
    shift_reset(1);
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(posedge core_clk);
      if (cap_valid !== 1'b0)
        fail("cap_valid high after a reset left in shift");
    end
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after a reset left in shift");
    ring_expect(ADDRESS_COEF_DATA0, 32'hFFFFFFFF, 32'h0, "COEF_DATA0 after a reset left in shift");
    ring_expect(ADDRESS_OQPSK_CONFIG, 32'hFFFFFFFF, 32'h00800006, "OQPSK_CONFIG after a reset left in shift");
    ring_expect(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h20, "STATUS after a reset left in shift");
    ring_expect(ADDRESS_SAMPLE_COUNT, 32'hFFFFFFFF, 32'h0, "SAMPLE_COUNT after a reset left in shift");

    configure();
    enable_receive();
    play_segment(1);
    wait_played();
    finish_run(200000);
  endtask

  task automatic run_bist_test();
    logic [31:0] first;
    logic [31:0] second;
    longint drained;
    start_up();
    hold_entries();
    play_segment(0);
    wait_played();
    repeat (3000) @(posedge core_clk);

    // BIST waits for the held entries to be taken
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_status(1'b1, ADDRESS_COEF_COMMIT, 32'h0, STATUS_BIST_REFUSED, "commit during BIST");
    ring_expect(ADDRESS_STATUS, 32'h2C, 32'h24, "STATUS while BIST waits");
    repeat (4000) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h2C, 32'h24, "STATUS while BIST still waits");
    ready_hold_low = 1'b0;
    wait_entries(0, 20000);
    drained = last_transfer_cycle;
    wait (core_cycle >= drained + BIST_CYCLES - 300);
    ring_expect(ADDRESS_STATUS, 32'h0C, 32'h04, "STATUS during March C-");
    wait (core_cycle >= drained + BIST_CYCLES + 200);
    ring_expect(ADDRESS_STATUS, 32'h3D, 32'h28, "STATUS after BIST");
    ring_expect(ADDRESS_BIST_FAIL, 32'hFFFFFFFF, 32'h0, "BIST_FAIL after BIST");
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "rx_enable after BIST");
    ring_read(ADDRESS_SAMPLE_COUNT, first);
    repeat (200) @(posedge core_clk);
    ring_read(ADDRESS_SAMPLE_COUNT, second);
    if (first !== second)
      fail("samples taken after BIST before rx_enable");

    // traffic resumes once the coefficients are back
    load_coefficients();
    enable_receive();
    repeat (50) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h21, 32'h01, "gap after BIST");
    play_segment(1);
    wait_played();
    finish_run(200000);

    // a cell of cap1 stuck at one must show in BIST_FAIL as cap1 alone
    sram_fault::wrapper = "u_cap1";
    sram_fault::address = 200;
    sram_fault::data_bit = 21;
    sram_fault::value = 1'b1;
    run_bist(32'h1000);
    sram_fault::wrapper = "";
  endtask

  initial begin
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    ring_in_valid = 1'b0;
    cap_ready = 1'b0;
    adc_i = '0;
    adc_q = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_case();
    #(100);
    capture_check = 1'b1;
    #(30.3);
    adc_rst_n = 1'b1;
    #(41.9);
    ring_rst_n = 1'b1;
    #(23.1);
    core_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "adc_reset": run_adc_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "config": run_config();
      "bist": run_bist_test();
      "shift_mode": run_shift_mode();
      default: run_segments();
    endcase
    if (ring_returned_frames.size() != 0)
      fail("ring frames returned that were not collected");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(4ms);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
