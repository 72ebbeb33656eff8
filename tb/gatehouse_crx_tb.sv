`timescale 1ns/1ps

module gatehouse_crx_tb;

  localparam int CHANNELS = 56;
  localparam int ADC_WORDS = 262144;
  localparam int EXPECT_WORDS = 8192;
  localparam int PLAN_WORDS = 512;
  localparam int TRUTH_WORDS = 1024;
  localparam int TRUTH_PACKETS = 64;
  localparam int PACKET_BITS = 2048;
  localparam int SEGMENT_BASE = 8;
  localparam int EVENT_BASE = 64;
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
  localparam logic [15:0] ADDRESS_CHANNEL_MASK0 = 16'h0034;
  localparam logic [15:0] ADDRESS_CHANNEL_MASK1 = 16'h0038;

  localparam logic [31:0] ID_VALUE = 32'h43525804;
  localparam logic [31:0] MASK0_RESET = 32'hFFFFFFFF;
  localparam logic [31:0] MASK1_RESET = 32'h00FFFFFF;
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
  localparam int FLAG_TRIAL = 4;
  localparam int FLAG_HOLD = 5;
  localparam int FLAG_MARKS = 6;
  localparam int FLAG_RELOAD = 7;
  localparam int FLAG_ROOM = 8;
  localparam int FLAG_TRUTH = 9;
  localparam int FLAG_SPLIT = 10;
  localparam int FLAG_IDLE = 11;

  localparam int MASK_BEFORE = 0;
  localparam int MASK_AT_SAMPLE = 1;
  localparam int MASK_MEET = 2;
  localparam int MASK_CALIBRATE = 3;
  localparam int MASK_RELEASE = 4;
  localparam int STOP_CONTROL_BEFORE = 5;
  localparam int STOP_CLEAR = 6;
  localparam int STOP_RELEASE = 7;
  localparam int STOP_CHECK = 8;
  localparam int STOP_MEET = 9;
  localparam int STOP_CALIBRATE = 10;
  localparam int STOP_DEPART = 11;
  localparam int ROOM_CALIBRATE = 12;
  localparam int ROOM_DEPART = 13;
  localparam int ROOM_RELEASE = 14;

  localparam logic [31:0] CONTROL_STOP_ON_LOSS = 32'h4;

  // cap_valid rises five edges after the edge that ends a START's judging cycle, and the bench samples it
  // one edge later
  localparam int START_SEEN_EDGES = 6;
  // a mask write is executed at the seventh core edge after ring edge 8 of its frame
  localparam int WRITE_EDGES = 7;
  localparam int WRITE_RING_EDGES = 8;
  localparam realtime RING_PHASE = 2.0;
  localparam realtime FIRST_CYCLE_LEAD = 2.0;
  localparam logic [31:0] FIRST_CYCLE_MASK1 = 32'h007FFFFF;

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
  string case_folder;
  int errors = 0;
  logic [11:0] adc_memory [ADC_WORDS];
  logic [71:0] expect_memory [EXPECT_WORDS];
  logic [31:0] plan_memory [PLAN_WORDS];
  logic [95:0] coefficient_memory [64];
  logic [31:0] truth_memory [TRUTH_WORDS];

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

  // A requested time stretches the low phase so that the next rising edge falls exactly then. It must lie
  // at least 60 ns ahead, and the ring must be idle.
  realtime ring_rise_time = 0.0;

  initial begin
    ring_clk = 1'b0;
    #(11.7);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      if (ring_rise_time > $realtime + RING_PERIOD / 2.0)
        #(ring_rise_time - $realtime - RING_PERIOD / 2.0);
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

  // the first bytes of a frame alone, so that the next idle cycle cuts it
  task automatic ring_send_cut(input logic [63:0] frame, input int bytes);
    for (int k = 0; k < bytes; k++) begin
      @(negedge ring_clk);
      ring_in = frame[63 - 8 * k -: 8];
      ring_in_valid = 1'b1;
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

  int ring_fragment_lengths [$];
  logic [63:0] ring_fragment_frames [$];

  // a cut frame is kept left-aligned, with the bytes that did not come as 0
  function automatic void ring_fragment();
    logic [63:0] frame;
    if (!ring_fragments_allowed)
      fail($sformatf("ring frame of %0d bytes returned", monitor_count));
    frame = '0;
    for (int k = 0; k < monitor_count; k++)
      frame[63 - 8 * k -: 8] = monitor_bytes[k];
    ring_fragment_lengths.push_back(monitor_count);
    ring_fragment_frames.push_back(frame);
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
        check_marks(entry, segment, expected[55:54]);
        if (segment_flags[segment][FLAG_TRUTH])
          collect_payload(entry, segment);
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

  bit room_marks [CHANNELS];

  function automatic void check_marks(input logic [63:0] entry, input int segment, input logic [1:0] marks);
    bit first;
    first = !segment_seen[segment];
    segment_seen[segment] = 1'b1;

    // where the bench judges the held receiver itself, it checks the loss marks of the judged STARTs
    if (segment_flags[segment][FLAG_ROOM]) begin
      if (entry[55] !== (first && segment_flags[segment][FLAG_GAP]))
        fail($sformatf("entry %016h has gap mark %0b", entry, entry[55]));
      if (entry[63:62] == 2'd0)
        room_marks[entry[61:56]] = entry[54];
      else if (entry[54])
        fail($sformatf("entry %016h has a loss mark", entry));
      return;
    end

    // the model gives the marks of each entry where it holds the buffer's state
    if (segment_flags[segment][FLAG_MARKS]) begin
      if (entry[55:54] !== marks)
        fail($sformatf("entry %016h has gap and loss marks %02b, the model has %02b", entry, entry[55:54], marks));
      return;
    end
    if (entry[55] !== (first && segment_flags[segment][FLAG_GAP]))
      fail($sformatf("entry %016h has gap mark %0b", entry, entry[55]));
    if (entry[54] !== (first && segment_flags[segment][FLAG_LOSS]))
      fail($sformatf("entry %016h has loss mark %0b", entry, entry[54]));
  endfunction

  // sent packets, each to be captured with its bits
  int truth_count = 0;
  int truth_segment [TRUTH_PACKETS];
  int truth_channel [TRUTH_PACKETS];
  int truth_start [TRUTH_PACKETS];
  int truth_length [TRUTH_PACKETS];
  int truth_first [TRUTH_PACKETS];
  bit truth_found [TRUTH_PACKETS];
  bit payload [CHANNELS][PACKET_BITS];
  int payload_length [CHANNELS];

  function automatic void load_truth();
    int word;
    truth_count = 0;
    truth_memory[0] = 32'hFFFFFFFF;
    $readmemh({case_folder, test_name, "_truth.memh"}, truth_memory);
    if (truth_memory[0] > TRUTH_PACKETS)
      $fatal(1, "BENCH FAIL: case %s lists %0d sent packets", test_name, truth_memory[0]);
    word = 1;
    for (int k = 0; k < truth_memory[0]; k++) begin
      truth_segment[k] = truth_memory[word][31:24];
      truth_channel[k] = truth_memory[word][23:16];
      truth_length[k] = truth_memory[word][15:0];
      truth_start[k] = truth_memory[word + 1];
      truth_first[k] = word + 2;
      truth_found[k] = 1'b0;
      word += 2 + (truth_length[k] + 31) / 32;
    end
    truth_count = truth_memory[0];
  endfunction

  // the payload of a packet, put together from its entries and compared with a sent packet at its END
  function automatic void collect_payload(input logic [63:0] entry, input int segment);
    int channel;
    int count;
    int packet;
    int wrong;
    int compared;
    channel = entry[61:56];
    count = entry[63:62] == 2'd1 ? 32 : entry[53:48] + 1;
    if (entry[63:62] == 2'd0) begin
      payload_length[channel] = 0;
      return;
    end
    for (int k = 0; k < count && payload_length[channel] < PACKET_BITS; k++) begin
      payload[channel][payload_length[channel]] = entry[k];
      payload_length[channel]++;
    end
    if (entry[63:62] != 2'd2)
      return;
    packet = -1;
    wrong = -1;
    for (int k = 0; k < truth_count && packet < 0; k++)
      if (!truth_found[k] && truth_segment[k] == segment && truth_channel[k] == channel) begin
        packet = k;
        compared = payload_length[channel] < truth_length[k] ? payload_length[channel] : truth_length[k];
        wrong = payload_length[channel] == truth_length[k] ? -1 : compared;
        for (int bit_index = compared - 1; bit_index >= 0; bit_index--)
          if (payload[channel][bit_index] !== truth_memory[truth_first[k] + bit_index / 32][bit_index % 32])
            wrong = bit_index;
      end
    if (packet < 0) begin
      fail($sformatf("channel %0d captured a packet in segment %0d that was not sent", channel, segment));
    end else begin
      truth_found[packet] = 1'b1;
      if (wrong >= 0)
        fail($sformatf("channel %0d packet sent at sample %0d of segment %0d captured with bit %0d wrong",
                       channel, truth_start[packet], segment, wrong));
    end
  endfunction

  task automatic report_unsent();
    for (int k = 0; k < truth_count; k++)
      if (!truth_found[k])
        fail($sformatf("channel %0d packet sent at sample %0d of segment %0d never captured", truth_channel[k],
                       truth_start[k], truth_segment[k]));
  endtask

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
  bit ready_force_high = 1'b0;
  int unsigned ready_lfsr = 32'h1D872B41;

  always @(negedge core_clk) begin
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    cap_ready <= ready_force_high || (!ready_hold_low && (ready_lfsr[1:0] != 2'b00));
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
    base = {case_folder, test_name};
    foreach (plan_memory[k])
      plan_memory[k] = 32'hFFFFFFFF;
    $readmemh({base, "_plan.memh"}, plan_memory);
    $readmemh({base, "_adc.memh"}, adc_memory);
    $readmemh({base, "_expect.memh"}, expect_memory);
    $readmemh({case_folder, "coefficients.memh"}, coefficient_memory);
    segment_count = plan_memory[0];
    if (segment_count < 1 || segment_count > (EVENT_BASE - SEGMENT_BASE) / 4)
      $fatal(1, "BENCH FAIL: case %s has no plan", test_name);
    truth_count = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      segment_flags[segment] = plan_memory[SEGMENT_BASE + 4 * segment + 3];
      if (segment_flags[segment][FLAG_TRUTH] && truth_count == 0)
        load_truth();
    end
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

    // a segment that BIST splits stops with its last sample taken and the next one held at the port
    if (segment_flags[segment][FLAG_SPLIT])
      adc_budget = pad_left + play_left + ADC_HELD;
    else
      adc_budget = -1;
    {adc_i, adc_q} = take_sample();
    adc_enable = 1'b1;
    wait (!adc_stopped);
  endtask

  // BIST between the last two samples that the FIFO took, then the coefficients, rx_enable and the FIFO back
  task automatic split_bist(input int segment);
    logic [31:0] count;
    logic [31:0] planned;
    wait (adc_stopped);
    adc_pause();
    repeat (40) @(posedge core_clk);
    ring_read(ADDRESS_SAMPLE_COUNT, count);
    planned = plan_memory[SEGMENT_BASE + 4 * segment] + plan_memory[SEGMENT_BASE + 4 * segment + 2];
    if (count !== planned)
      fail($sformatf("segment %0d stopped at sample count %0d, planned %0d", segment, count, planned));
    if (segment_flags[segment][FLAG_IDLE])
      ring_write(ADDRESS_CONTROL, 32'h0);
    run_bist();
    load_coefficients();
    enable_receive();
    wait_fifo_running();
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
    if (plan_memory[5] !== MASK0_RESET || plan_memory[6] !== MASK1_RESET) begin
      write_masks(plan_memory[5], plan_memory[6]);
      ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, plan_memory[5], "CHANNEL_MASK0 configured");
      ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, plan_memory[6], "CHANNEL_MASK1 configured");
    end
    enable_receive();
    ring_write(ADDRESS_STATUS, 32'h3);
  endtask

  // both mask registers, back to back
  task automatic write_masks(input logic [31:0] mask0, input logic [31:0] mask1);
    logic [31:0] data;
    ring_send(ring_frame(1'b1, 6'd0, ADDRESS_CHANNEL_MASK0, mask0));
    ring_send(ring_frame(1'b1, 6'd0, ADDRESS_CHANNEL_MASK1, mask1));
    ring_idle();
    ring_expect_returned(STATUS_DONE, "CHANNEL_MASK0 write", data);
    ring_expect_returned(STATUS_DONE, "CHANNEL_MASK1 write", data);
  endtask

  task automatic finish_run(input longint drain_cycles);
    wait_entries(segment_count - 1, drain_cycles);
    repeat (2000) @(posedge core_clk);
    report_missing();
    report_unsent();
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

  // The status that a crossing may end with, from where it starts against a core reset. An access that
  // holds the crossing when core_rst_n falls may end either way, as may one that starts within 4 ring
  // cycles after it rises.
  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_EITHER = 2;
  localparam int CROSSING_CYCLES = 5;
  localparam int RELEASE_CYCLES = 4;
  localparam int READ_RING_EDGES = 4;

  function automatic int crossing_outcome(input realtime start, input realtime fall, input realtime rise);
    if (start > fall && start < rise)
      return OUTCOME_REFUSED;
    if (start <= fall && fall - start <= CROSSING_CYCLES * RING_PERIOD)
      return OUTCOME_EITHER;
    if (start >= rise && start - rise <= RELEASE_CYCLES * RING_PERIOD)
      return OUTCOME_EITHER;
    return OUTCOME_DONE;
  endfunction

  // Sends the frames back to back and pulses core_rst_n, both times counted in ring cycles from the
  // crossing start of the first frame.
  task automatic reset_frames(input logic [63:0] frames [], input real fall_cycles, input real rise_cycles,
                              output realtime start [], output realtime fall, output realtime rise,
                              output logic [7:0] status [], output logic [31:0] data []);
    logic [63:0] sent;
    logic [63:0] returned;
    start = new[frames.size()];
    status = new[frames.size()];
    data = new[frames.size()];
    fork
      begin
        foreach (frames[k])
          ring_send(frames[k]);
        ring_idle();
      end
      begin
        longint header_cycle;
        wait (ring_sent_cycles.size() != 0);
        header_cycle = ring_sent_cycles[0];
        wait (ring_cycle == header_cycle);
        foreach (frames[k])
          start[k] = $realtime + RING_PERIOD * (8 * k + (frames[k][62] ? WRITE_RING_EDGES : READ_RING_EDGES));
        fall = start[0] + fall_cycles * RING_PERIOD;
        rise = start[0] + rise_cycles * RING_PERIOD;
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(rise - $realtime);
        core_rst_n = 1'b1;
      end
    join
    foreach (frames[k]) begin
      ring_collect(sent, returned);
      ring_check_echo(sent, returned);
      status[k] = returned[7:0];
      data[k] = returned[39:8];
    end
  endtask

  // A burst whose first access meets a core reset, followed by a coefficient commit and a read of
  // BLE_ACCESS_ADDRESS. After the reset every register is back at its reset value, so an access that ends
  // with status 0x03 must not show in the read back. One that ends with 0x01 close to the assertion may have
  // been executed before the reset or after it, and either value is accepted.
  task automatic reset_burst(input int first, input real fall_cycles, input real rise_cycles);
    logic [63:0] frames [];
    realtime start [];
    realtime fall;
    realtime rise;
    logic [7:0] status [];
    logic [31:0] data [];
    logic [63:0] indices;
    logic [31:0] value;
    int outcome;
    string what;
    frames = new[3];
    case (first)
      0: frames[0] = ring_frame(1'b1, 6'd0, ADDRESS_BLE_ACCESS, 32'h00005003);
      1: frames[0] = ring_frame(1'b1, 6'd0, ADDRESS_COEF_INDEX, 32'd5);
      2: frames[0] = ring_frame(1'b1, 6'd0, ADDRESS_COEF_COMMIT, 32'h0);
      default: frames[0] = ring_frame(1'b0, 6'd0, ADDRESS_BLE_ACCESS, 32'h0);
    endcase
    frames[1] = ring_frame(1'b1, 6'd0, ADDRESS_COEF_COMMIT, 32'h0);
    frames[2] = ring_frame(1'b0, 6'd0, ADDRESS_BLE_ACCESS, 32'h0);
    reset_frames(frames, fall_cycles, rise_cycles, start, fall, rise, status, data);
    what = $sformatf("burst led by %04h, core reset %0.2f to %0.2f ring cycles from its crossing", frames[0][55:40],
                     fall_cycles, rise_cycles);

    foreach (frames[k]) begin
      outcome = crossing_outcome(start[k], fall, rise);
      if ((status[k] !== STATUS_DONE && status[k] !== STATUS_CORE_RESET)
          || (outcome == OUTCOME_DONE && status[k] !== STATUS_DONE)
          || (outcome == OUTCOME_REFUSED && status[k] !== STATUS_CORE_RESET))
        fail($sformatf("%s: frame %0d ended with status %02h, crossing %0.2f ring cycles after the fall and %0.2f after the rise",
                       what, k + 1, status[k], (start[k] - fall) / RING_PERIOD, (start[k] - rise) / RING_PERIOD));
      if (!frames[k][62] && status[k] !== STATUS_DONE && data[k] !== 32'h0)
        fail($sformatf("%s: read %0d returned %08h with status %02h", what, k + 1, data[k], status[k]));
    end

    // values that the read back may show
    indices = 64'h1;
    if (first == 1 && status[0] === STATUS_DONE)
      indices |= 64'h1 << 5;
    if (first == 2 && status[0] === STATUS_DONE)
      indices |= 64'h2;
    if (status[1] === STATUS_DONE)
      indices = {indices[62:0], indices[63]};
    if (status[2] === STATUS_DONE && data[2] !== 32'h8E89BED6 && !(first == 0 && status[0] === STATUS_DONE && data[2] === 32'h00005003))
      fail($sformatf("%s: BLE_ACCESS_ADDRESS read in the burst as %08h", what, data[2]));
    if (first == 3 && status[0] === STATUS_DONE && data[0] !== 32'h8E89BED6)
      fail($sformatf("%s: BLE_ACCESS_ADDRESS read before the reset as %08h", what, data[0]));
    ring_read(ADDRESS_BLE_ACCESS, value);
    if (value !== 32'h8E89BED6 && !(first == 0 && status[0] === STATUS_DONE && value === 32'h00005003))
      fail($sformatf("%s: BLE_ACCESS_ADDRESS reads %08h after the burst", what, value));
    ring_read(ADDRESS_COEF_INDEX, value);
    if (value > 63 || !indices[value[5:0]])
      fail($sformatf("%s: COEF_INDEX reads %0d after the burst, statuses %02h %02h", what, value, status[0], status[1]));
  endtask

  // A read of BLE_ACCESS_ADDRESS whose crossing meets the assertion of core_rst_n may end either way, but
  // with the register's value after status 0x01.
  task automatic reset_read(input real fall_cycles);
    logic [63:0] frames [];
    realtime start [];
    realtime fall;
    realtime rise;
    logic [7:0] status [];
    logic [31:0] data [];
    frames = new[1];
    frames[0] = ring_frame(1'b0, 6'd0, ADDRESS_BLE_ACCESS, 32'h0);
    reset_frames(frames, fall_cycles, fall_cycles + 4.0, start, fall, rise, status, data);
    if (!(status[0] === STATUS_DONE && data[0] === 32'h8E89BED6) && !(status[0] === STATUS_CORE_RESET && data[0] === 32'h0))
      fail($sformatf("read with core reset %0.2f ring cycles after its crossing: status %02h, data %08h", fall_cycles,
                     status[0], data[0]));
  endtask

  task automatic reset_crossings();
    real falls [7] = '{-1.3, -0.7, -0.4, -0.1, 0.1, 0.4, 0.8};
    int step;
    ring_write(ADDRESS_BLE_ACCESS, 32'h8E89BED6);
    for (int tenth = 20; tenth <= 36; tenth++)
      reset_read(tenth / 10.0);
    step = 0;
    for (int first = 0; first < 4; first++)
      foreach (falls[k]) begin
        reset_burst(first, falls[k], 6.2 + 0.6 * (step % 3));
        step++;
      end
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    logic [7:0] write_status;
    start_up();

    // entries held in the buffer are lost with the reset, which also clears stop_on_loss and STATUS.loss
    control_writes_before(0);
    hold_entries();
    play_segment(0);
    wait_played();
    repeat (3000) @(posedge core_clk);
    ring_expect(ADDRESS_STATUS, 32'h2, 32'h2, "loss before core reset");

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

    // The reset ends 2 ns ahead of ring edge 8 of a CONTROL write that sets stop_on_loss, so that the write's
    // crossing starts in the first core cycle after the reset. The STATUS read behind it has its header at
    // that edge, the first ring edge after the reset.
    fork
      begin
        ring_send(ring_frame(1'b1, 6'd0, ADDRESS_CONTROL, CONTROL_STOP_ON_LOSS));
        ring_send(ring_frame(1'b0, 6'd0, ADDRESS_STATUS, 32'h0));
        ring_idle();
      end
      begin
        longint header_cycle;
        wait (ring_sent_cycles.size() != 0);
        header_cycle = ring_sent_cycles[0];
        wait (ring_cycle == header_cycle + WRITE_RING_EDGES - 1);
        #(RING_PERIOD - FIRST_CYCLE_LEAD);
        core_rst_n = 1'b1;
      end
    join

    // The write's crossing starts within 4 ring cycles of the release, where either outcome is allowed. The
    // read's starts later, so it completes normally.
    begin
      logic [63:0] sent;
      logic [63:0] returned;
      ring_collect(sent, returned);
      ring_check_echo(sent, returned);
      write_status = returned[7:0];
    end
    if (write_status !== STATUS_CORE_RESET && write_status !== STATUS_DONE)
      fail($sformatf("CONTROL write in the first cycle after core reset: status %02h", write_status));
    ring_expect_returned(STATUS_DONE, "read in the first ring cycle after core reset", read_data);
    if (read_data !== 32'h20)
      fail($sformatf("STATUS in the first ring cycle after core reset reads %08h", read_data));
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(posedge core_clk);
      if (cap_valid !== 1'b0)
        fail("cap_valid high after core reset");
    end

    // a write executed in the first cycle set stop_on_loss alone, so it is cleared before the reset values are read
    if (write_status === STATUS_DONE) begin
      ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, CONTROL_STOP_ON_LOSS, "CONTROL written in the first cycle");
      ring_write(ADDRESS_CONTROL, 32'h0);
    end
    ring_expect(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h20, "STATUS after core reset");
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after core reset");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h8E89BED6, "BLE_ACCESS_ADDRESS after core reset");
    ring_expect(ADDRESS_SAMPLE_COUNT, 32'hFFFFFFFF, 32'h0, "SAMPLE_COUNT after core reset");
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, MASK0_RESET, "CHANNEL_MASK0 after core reset");
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, MASK1_RESET, "CHANNEL_MASK1 after core reset");

    // coefficients survive the reset, so only the receiver is enabled again
    configure();
    enable_receive();
    play_segment(1);
    wait_played();
    finish_run(200000);

    // core resets against the crossing of single accesses
    reset_crossings();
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
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, plan_memory[5], "CHANNEL_MASK0 kept");
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, plan_memory[6], "CHANNEL_MASK1 kept");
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

  // A write or read for this node cut after a few bytes, then a read, a write of a mapped register and its
  // read back, each a whole frame. The core runs, so every access must complete with status 0x01.
  task automatic cut_sequence(input bit cut_write, input int bytes, input int idle, input int spacing, input bit commit,
                              input logic [31:0] data, inout logic [31:0] index, inout logic [31:0] value);
    logic [63:0] sent;
    logic [63:0] returned;
    logic [63:0] cut_frame;
    logic [63:0] cut_expected;
    logic [7:0] status [3];
    logic [31:0] result [3];
    logic [31:0] expected;
    logic [31:0] previous;
    string what;
    string cut_access;
    string access;
    if (cut_write)
      cut_access = "write";
    else
      cut_access = "read";
    if (commit)
      access = "commit";
    else
      access = "write";
    what = $sformatf("%s cut after %0d bytes, %0d idle cycles, %0d before the %s", cut_access, bytes, idle, spacing,
                     access);
    ring_fragment_lengths.delete();
    ring_fragment_frames.delete();
    cut_frame = ring_frame(cut_write, 6'd0, ADDRESS_BLE_ACCESS, cut_write ? 32'hDEADBEEF : 32'h0);
    ring_send_cut(cut_frame, bytes);
    repeat (idle) ring_idle();
    ring_send(ring_frame(1'b0, 6'd0, ADDRESS_COEF_DATA0, 32'h0));
    repeat (spacing) ring_idle();
    ring_send(ring_frame(1'b1, 6'd0, commit ? ADDRESS_COEF_COMMIT : ADDRESS_BLE_ACCESS, data));
    ring_send(ring_frame(1'b0, 6'd0, commit ? ADDRESS_COEF_INDEX : ADDRESS_BLE_ACCESS, 32'h0));
    ring_idle();
    for (int k = 0; k < 3; k++) begin
      ring_collect(sent, returned);
      ring_check_echo(sent, returned);
      status[k] = returned[7:0];
      result[k] = returned[39:8];
      if (status[k] !== STATUS_DONE)
        fail($sformatf("%s: frame %0d ended with status %02h", what, k + 1, status[k]));
    end
    if (ring_fragment_lengths.size() != 1 || ring_fragment_lengths[0] != bytes)
      fail($sformatf("%s: %0d cut frames came back, the first of %0d bytes", what, ring_fragment_lengths.size(),
                     ring_fragment_lengths.size() != 0 ? ring_fragment_lengths[0] : 0));

    // done set, address and write data as sent, a read's data bytes at 0
    cut_expected = {1'b1, cut_frame[62:0]};
    cut_expected = cut_expected & ~(64'hFFFFFFFFFFFFFFFF >> (8 * bytes));
    if (ring_fragment_frames.size() != 0 && ring_fragment_frames[0] !== cut_expected)
      fail($sformatf("%s: cut frame came back as %016h, expected %016h", what, ring_fragment_frames[0], cut_expected));
    if (status[0] === STATUS_DONE && result[0] !== COEF_DATA0_MARK)
      fail($sformatf("%s: COEF_DATA0 reads %08h", what, result[0]));

    // the write's effect must follow its status, and the cut frame must leave none
    previous = commit ? index : value;
    expected = commit ? ((index + 32'd1) & 32'h3F) : data;
    if (status[2] === STATUS_DONE) begin
      if (status[1] === STATUS_DONE && result[2] !== expected)
        fail($sformatf("%s: read back %08h after status 01, expected %08h", what, result[2], expected));
      if (status[1] === STATUS_CORE_RESET && result[2] !== previous)
        fail($sformatf("%s: read back %08h after status 03, expected %08h unchanged", what, result[2], previous));
      if (commit)
        index = result[2];
      else
        value = result[2];
    end
  endtask

  task automatic cut_frames();
    logic [31:0] index;
    logic [31:0] value;
    int number;
    ring_write(ADDRESS_COEF_DATA0, COEF_DATA0_MARK);
    ring_read(ADDRESS_COEF_INDEX, index);
    ring_read(ADDRESS_BLE_ACCESS, value);
    ring_fragments_allowed = 1'b1;
    number = 0;
    for (int bytes = 1; bytes <= 5; bytes++)
      for (int idle = 1; idle <= 2; idle++)
        for (int spacing = 0; spacing <= 1; spacing++)
          for (int commit = 0; commit <= 1; commit++) begin
            cut_sequence(1'b1, bytes, idle, spacing, commit[0], 32'h22220000 + number, index, value);
            number++;
          end

    // A read cut after its address has its crossing started before the cut is seen. That crossing runs to
    // its end while the next frame takes the slot, and its result is dropped.
    for (int bytes = 4; bytes <= 6; bytes++)
      for (int idle = 1; idle <= 2; idle++)
        for (int commit = 0; commit <= 1; commit++) begin
          cut_sequence(1'b0, bytes, idle, 0, commit[0], 32'h22220000 + number, index, value);
          number++;
        end
    ring_fragments_allowed = 1'b0;
    ring_fragment_lengths.delete();
    ring_fragment_frames.delete();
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
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, MASK0_RESET, "CHANNEL_MASK0 reset");
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, MASK1_RESET, "CHANNEL_MASK1 reset");
    ring_expect(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID");

    // unmapped addresses and read-only registers
    expect_status(1'b0, 16'h003C, 32'h0, STATUS_UNMAPPED, "read of 0x003C");
    expect_status(1'b1, 16'h003C, 32'h1, STATUS_UNMAPPED, "write to 0x003C");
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
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, CONTROL_STOP_ON_LOSS, "CONTROL width");
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL cleared");
    ring_write(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF);
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, 32'h00FFFFFF, "CHANNEL_MASK1 width");

    // read-back of every writable register
    ring_write(ADDRESS_COEF_DATA0, 32'h89ABCDEF);
    ring_write(ADDRESS_COEF_DATA1, 32'h76543210);
    ring_write(ADDRESS_COEF_DATA2, 32'h0F1E2D3C);
    ring_write(ADDRESS_BLE_ACCESS, 32'h5A5AA5A5);
    ring_expect(ADDRESS_COEF_DATA0, 32'hFFFFFFFF, 32'h89ABCDEF, "COEF_DATA0 read-back");
    ring_expect(ADDRESS_COEF_DATA1, 32'hFFFFFFFF, 32'h76543210, "COEF_DATA1 read-back");
    ring_expect(ADDRESS_COEF_DATA2, 32'hFFFFFFFF, 32'h0F1E2D3C, "COEF_DATA2 read-back");
    ring_expect(ADDRESS_BLE_ACCESS, 32'hFFFFFFFF, 32'h5A5AA5A5, "BLE_ACCESS_ADDRESS read-back");
    ring_write(ADDRESS_CHANNEL_MASK0, 32'h3CA5960F);
    ring_write(ADDRESS_CHANNEL_MASK1, 32'hC3965AF0);
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, 32'h3CA5960F, "CHANNEL_MASK0 read-back");
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, 32'h00965AF0, "CHANNEL_MASK1 read-back");
    ring_write(ADDRESS_CHANNEL_MASK0, 32'hC35A69F0);
    ring_write(ADDRESS_CHANNEL_MASK1, 32'h3C69A50F);
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, 32'hC35A69F0, "CHANNEL_MASK0 inverted read-back");
    ring_expect(ADDRESS_CHANNEL_MASK1, 32'hFFFFFFFF, 32'h0069A50F, "CHANNEL_MASK1 inverted read-back");
    ring_write(ADDRESS_CHANNEL_MASK0, MASK0_RESET);
    ring_write(ADDRESS_CHANNEL_MASK1, MASK1_RESET);

    // the commit steps the branch index and wraps
    ring_write(ADDRESS_COEF_INDEX, 32'd62);
    ring_write(ADDRESS_COEF_COMMIT, 32'h0);
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'd63, "COEF_INDEX after a commit");
    ring_write(ADDRESS_COEF_COMMIT, 32'h0);
    ring_expect(ADDRESS_COEF_INDEX, 32'hFFFFFFFF, 32'd0, "COEF_INDEX after wrapping");

    // cut frames for this node
    cut_frames();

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

  // first START and first END of each channel in a trial, as the edge at which each is first seen on an
  // idle stream
  longint start_seen [CHANNELS];
  longint end_seen [CHANNELS];
  bit stream_idle = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n && cap_valid === 1'b1 && stream_idle && !cap_last && cap_data[31:30] == 2'd0
        && cap_data[29:24] < CHANNELS && start_seen[cap_data[29:24]] < 0)
      start_seen[cap_data[29:24]] = core_cycle;
    if (core_rst_n && cap_valid === 1'b1 && stream_idle && !cap_last && cap_data[31:30] == 2'd2
        && cap_data[29:24] < CHANNELS && end_seen[cap_data[29:24]] < 0)
      end_seen[cap_data[29:24]] = core_cycle;
    stream_idle = cap_valid !== 1'b1;
  end

  // trial timing, counted from the reference edge of each trial
  longint trial_edge;
  realtime trial_time;
  longint calibrated_start = -1;
  longint calibrated_neighbour = -1;
  int calibrated_channel = -1;
  int neighbour_channel = -1;

  function automatic realtime edge_time(input longint index);
    return trial_time + real'(index - trial_edge) * core_period;
  endfunction

  // sends a frame whose header is taken at the ring edge at header_time
  task automatic ring_send_at(input logic [63:0] frame, input realtime header_time);
    if (header_time - RING_PERIOD < $realtime + 1.5 * RING_PERIOD + 1.0)
      fail($sformatf("ring header wanted at %0.3f ns, too late", header_time));
    ring_rise_time = header_time - RING_PERIOD;
    #(ring_rise_time - $realtime - 1.0);
    ring_send(frame);
  endtask

  function automatic int event_word(input int number, input int field);
    return plan_memory[EVENT_BASE + 1 + 6 * number + field];
  endfunction

  function automatic int event_count();
    return plan_memory[EVENT_BASE] == 32'hFFFFFFFF ? 0 : plan_memory[EVENT_BASE];
  endfunction

  task automatic mask_writes_before(input int segment);
    for (int number = 0; number < event_count(); number++)
      if (event_word(number, 0) == segment && event_word(number, 1) == MASK_BEFORE)
        write_masks(event_word(number, 4), event_word(number, 5));
  endtask

  // writes and the release of a held stream, each once its sample of the segment has been played
  task automatic sample_events(input int segment);
    int sample;
    int first;
    for (int number = 0; number < event_count(); number++) begin
      if (event_word(number, 0) != segment)
        continue;
      sample = plan_memory[SEGMENT_BASE + 4 * segment + 1] + event_word(number, 3);
      if (event_word(number, 1) == MASK_AT_SAMPLE) begin
        wait (play_index > sample);
        write_masks(event_word(number, 4), event_word(number, 5));
      end else if (event_word(number, 1) == MASK_RELEASE) begin
        wait (play_index > sample);
        ring_expect(ADDRESS_STATUS, 32'h2, 32'h0, "loss after masked packets met a full buffer");
        first = received_entries;
        ready_hold_low = 1'b0;
        repeat (1500) @(posedge core_clk);
        if (received_entries - first != HELD_ENTRIES)
          fail($sformatf("%0d entries were held before the masked packets, expected %0d",
                         received_entries - first, HELD_ENTRIES));
      end
    end
  endtask

  // The input FIFO leaves a core reset only on adc_clk edges, and the slot count places a segment only once the
  // FIFO runs. After a reset with the adc stopped, zeros are played until STATUS.fifo_in_reset reads 0.
  task automatic wait_fifo_running();
    logic [31:0] status;
    int reads;
    ring_read(ADDRESS_STATUS, status);
    if (!status[STATUS_FIFO_RESET])
      return;
    adc_resume();
    reads = 1;
    while (status[STATUS_FIFO_RESET] && reads < 100) begin
      ring_read(ADDRESS_STATUS, status);
      reads++;
    end
    adc_pause();
    if (status[STATUS_FIFO_RESET])
      fail($sformatf("fifo_in_reset still reads 1 after %0d STATUS reads with the adc running", reads));
  endtask

  // Core reset with the ring clock lined up on the core clock, so that every trial repeats to the cycle. A
  // mask write has its crossing start 2 ns after core_rst_n rises, in the first core cycle after the reset.
  task automatic trial_reset(input logic [15:0] first_address = ADDRESS_CHANNEL_MASK1,
                             input logic [31:0] first_data = FIRST_CYCLE_MASK1,
                             input logic [31:0] first_reset = MASK1_RESET);
    logic [63:0] sent;
    logic [63:0] returned;
    realtime header_time;
    adc_pause();
    #(1.3);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    trial_edge = core_cycle + 16;
    trial_time = $realtime + 16 * core_period;
    ring_rise_time = trial_time + RING_PHASE;
    #(ring_rise_time - $realtime);
    foreach (start_seen[channel])
      start_seen[channel] = -1;
    foreach (end_seen[channel])
      end_seen[channel] = -1;

    header_time = ring_rise_time + RING_PERIOD;
    fork
      begin
        ring_send(ring_frame(1'b1, 6'd0, first_address, first_data));
        ring_idle();
      end
      begin
        #(header_time + WRITE_RING_EDGES * RING_PERIOD - FIRST_CYCLE_LEAD - $realtime);
        core_rst_n = 1'b1;
      end
    join
    ring_collect(sent, returned);
    ring_check_echo(sent, returned);
    if (returned[7:0] == STATUS_DONE)
      ring_expect(first_address, 32'hFFFFFFFF, first_data, "write executed in the first cycle");
    else if (returned[7:0] == STATUS_CORE_RESET)
      ring_expect(first_address, 32'hFFFFFFFF, first_reset, "write refused in the first cycle");
    else
      fail($sformatf("write to %04h in the first cycle after core reset: status %02h", first_address,
                     returned[7:0]));
    ring_expect(ADDRESS_CHANNEL_MASK0, 32'hFFFFFFFF, MASK0_RESET, "CHANNEL_MASK0 after core reset");
    configure();
    enable_receive();
  endtask

  task automatic wait_start(input int channel, input string what);
    longint start;
    start = core_cycle;
    while (start_seen[channel] < 0 && core_cycle - start < 30000)
      @(posedge core_clk);
    if (start_seen[channel] < 0)
      fail($sformatf("%s: no START of channel %0d on an idle stream", what, channel));
  endtask

  task automatic trial_events(input int segment);
    logic [63:0] sent;
    logic [63:0] returned;
    longint target;
    realtime crossing;
    int channel;
    for (int number = 0; number < event_count(); number++) begin
      if (event_word(number, 0) != segment)
        continue;
      channel = event_word(number, 2);
      if (event_word(number, 1) == MASK_CALIBRATE) begin
        calibrated_channel = channel;
        neighbour_channel = event_word(number, 3);
        wait_start(channel, "calibration");
        wait_start(neighbour_channel, "calibration");
        calibrated_start = start_seen[channel] - trial_edge;
        calibrated_neighbour = start_seen[neighbour_channel] - trial_edge;
        $display("START of channel %0d judged at edge %0d of the trial, channel %0d at edge %0d", channel,
                 calibrated_start - START_SEEN_EDGES, neighbour_channel, calibrated_neighbour - START_SEEN_EDGES);
      end else if (event_word(number, 1) == MASK_MEET) begin
        if (calibrated_start < 0 || channel != calibrated_channel) begin
          fail($sformatf("no calibrated START of channel %0d to meet", channel));
          continue;
        end

        // ring edge 8 halfway between the core edges that put the write's execution on the target edge
        target = trial_edge + calibrated_start - START_SEEN_EDGES + int'(event_word(number, 3));
        crossing = edge_time(target - WRITE_EDGES) + core_period / 2.0;
        ring_send_at(ring_frame(1'b1, 6'd0, channel < 32 ? ADDRESS_CHANNEL_MASK0 : ADDRESS_CHANNEL_MASK1,
                                channel < 32 ? event_word(number, 4) : event_word(number, 5)),
                     crossing - WRITE_RING_EDGES * RING_PERIOD);
        ring_idle();
        @(posedge ring_clk);
        if ($realtime - crossing > 0.001 || crossing - $realtime > 0.001 || core_cycle + WRITE_EDGES - 1 != target)
          fail($sformatf("mask write executed at edge %0d, wanted %0d", core_cycle + WRITE_EDGES - 1 - trial_edge,
                         target - trial_edge));
        ring_collect(sent, returned);
        ring_check_echo(sent, returned);
        if (returned[7:0] !== STATUS_DONE)
          fail($sformatf("mask write meeting a START ended with status %02h", returned[7:0]));
        $display("mask write on channel %0d executed %0d cycles from its START's judging cycle", channel,
                 int'(event_word(number, 3)));
      end
    end
  endtask

  // Every trial repeats the calibration's timing, checked on each START that is kept. The trials' entries are
  // alike, so whether the channel's packet is kept is checked here against the model, trial by trial.
  task automatic trial_check(input int segment);
    int expected;
    expected = 0;
    for (int k = 0; k < expected_total[calibrated_channel]; k++)
      if (expect_memory[expected_entries[calibrated_channel][k]][71:64] == segment)
        expected++;
    if (start_seen[calibrated_channel] >= 0 && expected == 0)
      fail($sformatf("trial in segment %0d: packet of channel %0d kept, the model drops it", segment,
                     calibrated_channel));
    if (start_seen[calibrated_channel] < 0 && expected != 0)
      fail($sformatf("trial in segment %0d: packet of channel %0d dropped, the model keeps it", segment,
                     calibrated_channel));
    wait_start(neighbour_channel, "trial");
    if (start_seen[neighbour_channel] >= 0 && start_seen[neighbour_channel] - trial_edge != calibrated_neighbour)
      fail($sformatf("trial START of channel %0d at edge %0d, calibrated at %0d", neighbour_channel,
                     start_seen[neighbour_channel] - trial_edge, calibrated_neighbour));
    if (start_seen[calibrated_channel] >= 0 && start_seen[calibrated_channel] - trial_edge != calibrated_start)
      fail($sformatf("trial START of channel %0d at edge %0d, calibrated at %0d", calibrated_channel,
                     start_seen[calibrated_channel] - trial_edge, calibrated_start));
  endtask

  task automatic run_mask();
    start_up();
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment_flags[segment][FLAG_TRIAL]) begin
        wait_entries(segment - 1, 200000);
        repeat (200) @(posedge core_clk);
        ring_expect(ADDRESS_STATUS, 32'h2, 32'h0, "loss before the trial");
        trial_reset();
        wait_fifo_running();
      end
      mask_writes_before(segment);
      if (segment_flags[segment][FLAG_HOLD]) begin
        wait_entries(segment - 1, 200000);
        ready_hold_low = 1'b1;
      end
      play_segment(segment);
      sample_events(segment);
      trial_events(segment);
      wait_played();
      if (segment_flags[segment][FLAG_TRIAL])
        trial_check(segment);
    end
    finish_run(200000);
    ring_expect(ADDRESS_STATUS, 32'h2, 32'h0, "loss after the trials");
  endtask

  // stop on loss
  longint calibrated_start_edge [CHANNELS];
  longint calibrated_end_edge [CHANNELS];

  function automatic longint seen_edge(input int channel, input int kind);
    return kind == 2 ? end_seen[channel] : start_seen[channel];
  endfunction

  function automatic longint calibrated_edge(input int channel, input int kind);
    return kind == 2 ? calibrated_end_edge[channel] : calibrated_start_edge[channel];
  endfunction

  task automatic wait_seen(input int channel, input int kind);
    longint start;
    start = core_cycle;
    while (seen_edge(channel, kind) < 0 && core_cycle - start < 30000)
      @(posedge core_clk);
    if (seen_edge(channel, kind) < 0)
      fail($sformatf("calibration: no entry of kind %0d of channel %0d on an idle stream", kind, channel));
  endtask

  task automatic control_write(input logic [31:0] value);
    ring_write(ADDRESS_CONTROL, value);
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, value, "CONTROL read-back");
  endtask

  task automatic control_writes_before(input int segment);
    for (int number = 0; number < event_count(); number++)
      if (event_word(number, 0) == segment && event_word(number, 1) == STOP_CONTROL_BEFORE)
        control_write(event_word(number, 4));
  endtask

  // STATUS.loss against the model before an event
  task automatic loss_expect(input int number, input string what);
    ring_expect(ADDRESS_STATUS, 32'h2, event_word(number, 2) << STATUS_LOSS, what);
  endtask

  // A register write executed at a chosen core edge from a calibrated judging cycle. The bench takes an END
  // to reach cap_valid as a START does.
  task automatic meet_write(input int number);
    logic [63:0] sent;
    logic [63:0] returned;
    longint target;
    realtime crossing;
    int channel;
    int kind;
    channel = event_word(number, 2) & 63;
    kind = event_word(number, 2) >> 8;
    if (calibrated_edge(channel, kind) < 0) begin
      fail($sformatf("no calibrated entry of kind %0d of channel %0d to meet", kind, channel));
      return;
    end
    target = trial_edge + calibrated_edge(channel, kind) - START_SEEN_EDGES + int'(event_word(number, 3));
    crossing = edge_time(target - WRITE_EDGES) + core_period / 2.0;
    ring_send_at(ring_frame(1'b1, 6'd0, event_word(number, 5), event_word(number, 4)),
                 crossing - WRITE_RING_EDGES * RING_PERIOD);
    ring_idle();
    @(posedge ring_clk);
    if ($realtime - crossing > 0.001 || crossing - $realtime > 0.001 || core_cycle + WRITE_EDGES - 1 != target)
      fail($sformatf("write executed at edge %0d, wanted %0d", core_cycle + WRITE_EDGES - 1 - trial_edge,
                     target - trial_edge));
    ring_collect(sent, returned);
    ring_check_echo(sent, returned);
    if (returned[7:0] !== STATUS_DONE)
      fail($sformatf("write meeting an entry ended with status %02h", returned[7:0]));
    $display("write of %08h to %04h executed %0d cycles from the judging cycle of kind %0d of channel %0d",
             event_word(number, 4), event_word(number, 5), int'(event_word(number, 3)), kind, channel);
  endtask

  // With the stream held and the buffer full, cap_ready is high for exactly two edges, so that one entry
  // leaves at a chosen edge from a calibrated judging cycle.
  task automatic depart(input int number);
    longint target;
    int channel;
    int kind;
    channel = event_word(number, 2) & 63;
    kind = event_word(number, 2) >> 8;
    if (calibrated_edge(channel, kind) < 0) begin
      fail($sformatf("no calibrated entry of kind %0d of channel %0d for a departure", kind, channel));
      return;
    end
    target = trial_edge + calibrated_edge(channel, kind) - START_SEEN_EDGES + int'(event_word(number, 3));
    if (edge_time(target - 1) - core_period < $realtime)
      fail("departure wanted too late");

    // set and cleared ahead of the falling edges at which cap_ready is driven
    #(edge_time(target - 1) - core_period / 2.0 - 0.5 - $realtime);
    if (cap_valid !== 1'b1 || cap_last !== 1'b0)
      fail("no entry waiting for its departure");
    ready_force_high = 1'b1;
    #(1.5 * core_period + 0.4);
    if (cap_valid !== 1'b1 || cap_last !== 1'b1 || cap_ready !== 1'b1)
      fail($sformatf("no last word taken at edge %0d of the trial", target - trial_edge));
    #(core_period / 2.0 - 0.4);
    ready_force_high = 1'b0;
  endtask

  // room in a full receiver
  longint room_departures [$];
  bit room_cleared = 1'b0;
  int room_first_received = 0;

  // cap_ready is high for exactly the event's count of edges. The target is the last START of the set that is
  // judged one cycle after another, or else its last. The window is placed so that, with a word presented at
  // every edge, the last entry to leave has its last word taken two edges before the target's judging edge.
  // The stream may present no word for a cycle while it refills, so the edges at which last words are taken
  // are recorded as seen.
  task automatic room_depart(input int number);
    int members [3];
    longint judged [3];
    int cycles;
    int target;
    int last_word;
    bit half;
    longint last_edge;
    longint first;
    cycles = event_word(number, 3);
    for (int m = 0; m < 3; m++) begin
      members[m] = (event_word(number, 2) >> (8 * m)) & 63;
      judged[m] = calibrated_start_edge[members[m]] - START_SEEN_EDGES;
      if (calibrated_start_edge[members[m]] < 0) begin
        fail($sformatf("no calibrated START of channel %0d for a departure", members[m]));
        return;
      end
    end
    target = -1;
    for (int m = 0; m < 3; m++) begin
      bit follows;
      follows = 1'b0;
      for (int other = 0; other < 3; other++)
        if (judged[m] == judged[other] + 1)
          follows = 1'b1;
      if (follows && (target < 0 || judged[m] > judged[target]))
        target = m;
    end
    if (target < 0) begin
      target = 0;
      for (int m = 1; m < 3; m++)
        if (judged[m] > judged[target])
          target = m;
    end
    last_edge = trial_edge + judged[target] - 2;
    if (edge_time(last_edge - 8) - core_period < $realtime) begin
      fail("departure wanted too late");
      return;
    end

    // an entry whose first word has left already loses its last word at the first edge
    #(edge_time(last_edge - 8) - $realtime);
    half = cap_valid === 1'b1 && cap_last === 1'b1;
    last_word = -1;
    for (int k = 0; k < cycles; k++)
      if ((k + half) % 2 == 1)
        last_word = k;
    first = last_edge - last_word;

    // set and cleared ahead of the falling edges at which cap_ready is driven
    #(edge_time(first) - core_period / 2.0 - 0.5 - $realtime);
    if (cap_valid !== 1'b1)
      fail("no entry waiting for its departure");
    ready_force_high = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      #(edge_time(first + k) - 0.1 - $realtime);
      if (cap_valid === 1'b1 && cap_last === 1'b1 && cap_ready === 1'b1)
        room_departures.push_back(first + k - trial_edge);
    end
    if (room_departures.size() == 0)
      fail($sformatf("no entry left in the %0d cycles from edge %0d of the trial", cycles, first - trial_edge));
    #(edge_time(first + cycles - 1) + core_period / 2.0 - 0.5 - $realtime);
    ready_force_high = 1'b0;
    $display("cap_ready high for %0d cycles from edge %0d, aimed at edge %0d, two before the START of channel %0d",
             cycles, first - trial_edge, last_edge - trial_edge, members[target]);
  endtask

  // index of the last START of a channel in a segment among its expected entries
  function automatic int last_start(input int channel, input int segment);
    int index;
    index = -1;
    for (int k = 0; k < expected_total[channel]; k++)
      if (expect_memory[expected_entries[channel][k]][71:64] == segment
          && expect_memory[expected_entries[channel][k]][63:62] == 2'd0)
        index = k;
    return index;
  endfunction

  // The calibrated STARTs are judged in their order by the capture buffer rule. An entry whose last word is
  // taken at the edge that ends cycle e frees a place for an entry judged in cycle e + 2 or later.
  task automatic room_release(input int segment);
    int order [$];
    bit stored [CHANNELS];
    bit marked [CHANNELS];
    longint judged;
    int places;
    int taken;
    bit pending;
    bit dropped;
    int index;
    longint start;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (calibrated_start_edge[channel] >= 0) begin
        index = 0;
        while (index < order.size() && calibrated_start_edge[order[index]] < calibrated_start_edge[channel])
          index++;
        order.insert(index, channel);
      end
    taken = 0;
    pending = 1'b0;
    dropped = 1'b0;
    foreach (order[k]) begin
      judged = calibrated_start_edge[order[k]] - START_SEEN_EDGES;
      places = 0;
      foreach (room_departures[d])
        if (room_departures[d] + 2 <= judged)
          places++;
      stored[order[k]] = places > taken;
      marked[order[k]] = pending;
      if (places > taken) begin
        taken++;
        pending = 1'b0;
      end else begin
        pending = 1'b1;
        dropped = 1'b1;
      end
    end
    foreach (room_departures[d])
      $display("entry left at edge %0d of the trial", room_departures[d]);
    foreach (order[k])
      $display("START of channel %0d judged at edge %0d of the trial, stored %0b", order[k],
               calibrated_start_edge[order[k]] - START_SEEN_EDGES, stored[order[k]]);
    if (taken != room_departures.size())
      fail($sformatf("%0d places left free after the judged STARTs", room_departures.size() - taken));

    // the packets of stored STARTs end while the receiver is full again
    ring_expect(ADDRESS_STATUS, 32'h2, (dropped || taken != 0) ? 32'h2 : 32'h0, "loss before the release");
    ready_hold_low = 1'b0;
    start = core_cycle;
    while (received_entries - room_first_received < HELD_ENTRIES + taken && core_cycle - start < 20000)
      @(posedge core_clk);
    repeat (500) @(posedge core_clk);
    if (received_entries - room_first_received != HELD_ENTRIES + taken)
      fail($sformatf("%0d entries received from the held receiver, expected %0d", received_entries - room_first_received,
                     HELD_ENTRIES + taken));
    foreach (order[k]) begin
      bit seen;
      seen = expected_pointer[order[k]] > last_start(order[k], segment);
      if (seen != stored[order[k]])
        fail($sformatf("START of channel %0d judged at edge %0d stored %0b, expected %0b", order[k],
                       calibrated_start_edge[order[k]] - START_SEEN_EDGES, seen, stored[order[k]]));
      else if (seen && room_marks[order[k]] != marked[order[k]])
        fail($sformatf("START of channel %0d has loss mark %0b", order[k], room_marks[order[k]]));
    end
  endtask

  task automatic run_room();
    foreach (calibrated_start_edge[channel]) begin
      calibrated_start_edge[channel] = -1;
      calibrated_end_edge[channel] = -1;
    end
    start_up();
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment > 0)
        wait_entries(segment - 1, 200000);
      if (segment_flags[segment][FLAG_TRIAL]) begin
        repeat (200) @(posedge core_clk);
        trial_reset();
        wait_fifo_running();
      end
      mask_writes_before(segment);
      if (segment_flags[segment][FLAG_HOLD])
        ready_hold_low = 1'b1;
      room_cleared = 1'b0;
      room_departures.delete();
      room_first_received = received_entries;
      play_segment(segment);
      stop_events(segment);
      wait_played();
    end
    finish_run(200000);
  endtask

  task automatic stop_events(input int segment);
    int sample;
    int channel;
    int kind;
    longint after;
    for (int number = 0; number < event_count(); number++) begin
      if (event_word(number, 0) != segment)
        continue;
      sample = plan_memory[SEGMENT_BASE + 4 * segment + 1] + event_word(number, 3);
      case (event_word(number, 1))
        STOP_CLEAR: begin
          wait (play_index >= sample);
          loss_expect(number, "loss before its clear");
          ring_write(ADDRESS_STATUS, 32'h1 << STATUS_LOSS);
        end
        STOP_RELEASE: begin
          wait (play_index >= sample);
          loss_expect(number, "loss with the stream held");
          ready_hold_low = 1'b0;
        end
        STOP_CHECK: begin
          wait (play_index >= sample);
          loss_expect(number, "loss");
          ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, event_word(number, 4), "CONTROL");
        end
        STOP_CALIBRATE: begin
          channel = event_word(number, 2) & 63;
          kind = event_word(number, 2) >> 8;
          wait_seen(channel, kind);
          if (kind == 2)
            calibrated_end_edge[channel] = end_seen[channel] - trial_edge;
          else
            calibrated_start_edge[channel] = start_seen[channel] - trial_edge;
          $display("entry of kind %0d of channel %0d judged at edge %0d of the trial", kind, channel,
                   calibrated_edge(channel, kind) - START_SEEN_EDGES);

          // the model's placement of this entry, in cycles after an earlier one
          if (event_word(number, 4) >> 16) begin
            after = calibrated_edge(channel, kind)
                    - calibrated_edge(event_word(number, 4) & 63, event_word(number, 4) >> 8 & 3);
            if (after != event_word(number, 3))
              fail($sformatf("entry of kind %0d of channel %0d judged %0d cycles after channel %0d, model %0d",
                             kind, channel, after, event_word(number, 4) & 63, event_word(number, 3)));
          end
        end
        STOP_DEPART:
          depart(number);
        STOP_MEET:
          meet_write(number);
        ROOM_CALIBRATE: begin
          channel = event_word(number, 2);
          wait (play_index >= sample);
          if (!room_cleared)
            foreach (start_seen[other])
              start_seen[other] = -1;
          room_cleared = 1'b1;
          wait_seen(channel, 0);
          calibrated_start_edge[channel] = start_seen[channel] - trial_edge;
          $display("START of channel %0d judged at edge %0d of the trial", channel,
                   calibrated_start_edge[channel] - START_SEEN_EDGES);
        end
        ROOM_DEPART:
          room_depart(number);
        ROOM_RELEASE: begin
          wait (play_index >= sample);
          room_release(segment);
        end
        default: ;
      endcase
    end
  endtask

  // Every calibrated entry that the model stores in a trial must be seen at its calibrated edge, and every
  // one that it discards or drops must not be seen.
  task automatic stop_trial_check(input int segment);
    int expected;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int kind = 0; kind <= 2; kind += 2) begin
        if (calibrated_edge(channel, kind) < 0)
          continue;
        expected = 0;
        for (int k = 0; k < expected_total[channel]; k++)
          if (expect_memory[expected_entries[channel][k]][71:64] == segment
              && expect_memory[expected_entries[channel][k]][63:62] == kind)
            expected++;
        if (seen_edge(channel, kind) >= 0 && expected == 0)
          fail($sformatf("trial in segment %0d: entry of kind %0d of channel %0d stored, the model has none",
                         segment, kind, channel));
        if (seen_edge(channel, kind) < 0 && expected != 0)
          fail($sformatf("trial in segment %0d: entry of kind %0d of channel %0d missing, the model stores it",
                         segment, kind, channel));
        if (seen_edge(channel, kind) >= 0
            && seen_edge(channel, kind) - trial_edge != calibrated_edge(channel, kind))
          fail($sformatf("trial entry of kind %0d of channel %0d at edge %0d, calibrated at %0d", kind, channel,
                         seen_edge(channel, kind) - trial_edge, calibrated_edge(channel, kind)));
      end
  endtask

  task automatic run_stop();
    foreach (calibrated_start_edge[channel]) begin
      calibrated_start_edge[channel] = -1;
      calibrated_end_edge[channel] = -1;
    end
    ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after reset");
    start_up();
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment > 0)
        wait_entries(segment - 1, 200000);

      // coefficients are reloaded ahead of a trial's reset, which they survive, so that the trial keeps its timing
      if (segment_flags[segment][FLAG_RELOAD]) begin
        ring_expect(ADDRESS_STATUS, 32'hC, 32'h8, "BIST done");
        load_coefficients();
      end
      if (segment_flags[segment][FLAG_TRIAL]) begin
        repeat (200) @(posedge core_clk);
        control_write(32'h1 | CONTROL_STOP_ON_LOSS);
        trial_reset(ADDRESS_CONTROL, CONTROL_STOP_ON_LOSS, 32'h0);
        ring_expect(ADDRESS_STATUS, 32'h2, 32'h0, "loss after core reset");
        ring_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, 32'h1, "CONTROL after core reset");
        wait_fifo_running();
      end
      mask_writes_before(segment);
      control_writes_before(segment);
      if (segment_flags[segment][FLAG_HOLD])
        ready_hold_low = 1'b1;
      play_segment(segment);
      stop_events(segment);
      wait_played();
      if (segment_flags[segment][FLAG_SPLIT])
        split_bist(segment);
      if (segment_flags[segment][FLAG_TRIAL]) begin
        wait_entries(segment, 200000);
        stop_trial_check(segment);
      end
    end
    finish_run(200000);
  endtask

  task automatic run_case();
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "adc_reset": run_adc_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "config": run_config();
      "bist": run_bist_test();
      "shift_mode": run_shift_mode();
      "mask": run_mask();
      "stop": run_stop();
      "room": run_room();
      "bist_traffic": run_stop();
      default: run_segments();
    endcase
    if (ring_returned_frames.size() != 0)
      fail("ring frames returned that were not collected");
    $display("case %s done, %0d errors in the run so far", test_name, errors);
  endtask

  // resets released in the same order and spacing as at power-up
  task automatic release_resets();
    #(30.3);
    adc_rst_n = 1'b1;
    #(41.9);
    ring_rst_n = 1'b1;
    #(23.1);
    core_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // Start a second case in the same run from the state of a fresh one. The adc is paused while the resets
  // are asserted and runs on zeros through their release, as it does at power-up, because a segment after a
  // reset that the adc spent stopped does not decode as the model does.
  task automatic next_case(input string name);
    adc_pause();
    ring_reset_check = 1'b0;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // capture monitor
    foreach (expected_entries[channel, k])
      expected_entries[channel][k] = 0;
    foreach (expected_total[channel]) begin
      expected_total[channel] = 0;
      expected_pointer[channel] = 0;
    end
    foreach (segment_flags[segment]) begin
      segment_flags[segment] = 32'h0;
      segment_seen[segment] = 1'b0;
    end
    segment_count = 0;
    received_entries = 0;
    received_losses = 0;
    first_loss_position = -1;
    truncated_packets = 0;
    last_transfer_cycle = 0;

    // stimulus and stream
    pad_left = 0;
    play_left = 0;
    play_index = 0;
    ready_hold_low = 1'b0;
    ready_force_high = 1'b0;
    ready_lfsr = 32'h1D872B41;
    ring_fragments_allowed = 1'b0;

    // trial timing
    foreach (start_seen[channel]) begin
      start_seen[channel] = 0;
      end_seen[channel] = 0;
      calibrated_start_edge[channel] = -1;
      calibrated_end_edge[channel] = -1;
    end
    trial_edge = 0;
    trial_time = 0.0;
    calibrated_start = -1;
    calibrated_neighbour = -1;
    calibrated_channel = -1;
    neighbour_channel = -1;
    room_departures.delete();
    room_cleared = 1'b0;
    room_first_received = 0;
    foreach (room_marks[channel])
      room_marks[channel] = 1'b0;

    test_name = name;
    load_case();
    -> case_started;
    #(100);
    adc_resume();
    release_resets();
  endtask

  initial begin
    string next_name;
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
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/bench/";
    load_case();
    #(100);
    capture_check = 1'b1;
    release_resets();
    run_case();

    // a second case, after every check of the first
    if ($value$plusargs("then=%s", next_name)) begin
      next_case(next_name);
      run_case();
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog, armed again as each case starts, with +then_watchdog_us for the second
  event case_started;

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 4000;
    forever begin
      fork
        begin
          #(limit_us * 1us);
          fail("watchdog expired");
          $display("BENCH FAIL: watchdog");
          $finish;
        end
        @(case_started);
      join_any
      disable fork;
      if (!$value$plusargs("then_watchdog_us=%d", limit_us))
        limit_us = 4000;
    end
  end

endmodule
