module crx_gfsk_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [5:0]  in_channel,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [31:0] in_frame_start,

  input  logic [31:0] access_address,
  input  logic [3:0]  max_errors,
  input  logic [10:0] capture_bits,

  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_addr,
  output logic [95:0] ctx_wr_data,
  output logic        ctx_rd_en,
  output logic [7:0]  ctx_rd_addr,
  input  logic [95:0] ctx_rd_data,

  output logic        entry_valid,
  output logic [63:0] entry
);

  localparam int CHANNELS = 40;

  typedef struct packed {
    logic              capture;
    logic              parity;
    logic signed [5:0] timing;
    logic [11:0]       offset;
    logic [7:0]        last_phase;
    logic [33:0]       history1;
    logic [33:0]       history0;
  } context_t;

  // gated clock for the whole lane
  logic lane_clk;
  logic busy;

  crx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // input register and frame tag
  logic        input_valid;
  logic [5:0]  input_channel;
  logic [13:0] input_re;
  logic [13:0] input_im;
  logic        input_tag;
  logic        frame_tag;
  logic [31:0] frame_start_bank [2];
  logic        new_frame;

  // frame starts change once per 64 slots, so two banks and a tag per stage cover the pipeline
  assign new_frame = in_frame_start != frame_start_bank[frame_tag];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_channel <= '0;
      input_re <= '0;
      input_im <= '0;
      input_tag <= 1'b0;
      frame_tag <= 1'b0;
    end else begin
      input_valid <= in_valid;
      if (in_valid) begin
        input_channel <= in_channel;
        input_re <= in_re[15:2];
        input_im <= in_im[15:2];
        input_tag <= frame_tag ^ new_frame;
        if (new_frame)
          frame_tag <= ~frame_tag;
      end
    end
  end

  // each bank loads once per frame, on the bin that starts it; the gate is also open during
  // reset, so that a simulation that starts with the reset already low still clears the bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;

    crx_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((in_valid & new_frame & (frame_tag != 1'(bank))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n)
        frame_start_bank[bank] <= '0;
      else
        frame_start_bank[bank] <= in_frame_start;
    end
  end

  // phase of the sample
  logic [7:0] phase;

  crx_lane_angle u_angle (
    .clk    (lane_clk),
    .rst_n  (rst_n),
    .in_re  (input_re),
    .in_im  (input_im),
    .phase  (phase)
  );

  // quiet sample, both parts within -32 to 31
  logic input_quiet;

  assign input_quiet = (&input_re[13:3] | ~|input_re[13:3]) & (&input_im[13:3] | ~|input_im[13:3]);

  // sample tags alongside the angle stages
  logic [4:1] stage_valid;
  logic [5:0] stage_channel [4:1];
  logic [4:1] stage_tag;
  logic [4:1] stage_quiet;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
      stage_quiet <= '0;
      for (int stage = 1; stage <= 4; stage++)
        stage_channel[stage] <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], input_valid};
      stage_tag <= {stage_tag[3:1], input_tag};
      stage_quiet <= {stage_quiet[3:1], input_quiet};
      stage_channel[1] <= input_channel;
      for (int stage = 2; stage <= 4; stage++)
        stage_channel[stage] <= stage_channel[stage - 1];
    end
  end

  // context read, aligned so the data lands with the phase
  assign ctx_rd_en = stage_valid[2];
  assign ctx_rd_addr = {2'b00, stage_channel[2]};

  // contexts never written since reset read as idle
  logic [63:0]         channel_known;
  logic                context_known;
  logic [95:0]         context_pins;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_known <= 1'b0;
      context_pins <= '0;
    end else begin
      context_known <= channel_known[stage_channel[3]];
      context_pins <= ctx_rd_data;
    end
  end

  // discriminator and offset
  context_t           restored;
  logic signed [8:0]  metric;
  logic               bit_value;
  logic signed [12:0] offset_error;
  logic [11:0]        offset_next;
  logic               strong_decision;
  logic signed [5:0]  timing_next;
  logic               allowed;
  logic [7:0]         frequency;
  logic [7:0]         usable_frequency;

  assign restored = context_known ? context_t'(context_pins) : '0;
  assign frequency = phase - restored.last_phase;
  assign metric = 9'(signed'(frequency)) - 9'(signed'(restored.offset[11:4]));
  assign bit_value = ~metric[8];

  // a quiet sample draws the offset toward zero
  assign usable_frequency = stage_quiet[4] ? 8'd0 : frequency;
  assign offset_error = 13'(signed'({usable_frequency, 4'b0000})) - 13'(signed'(restored.offset));
  assign offset_next = restored.offset + 12'(offset_error >>> 5);
  assign strong_decision = (metric >= 9'sd16) || (metric <= -9'sd16);

  // timing score, compared only after both phases of a bit have added in
  always_comb begin
    if (restored.parity) begin
      timing_next = restored.timing - (restored.timing >>> 3) - (strong_decision ? 6'sd3 : 6'sd0);
      allowed = timing_next < 6'sd2;
    end else begin
      timing_next = restored.timing + (strong_decision ? 6'sd3 : 6'sd0);
      allowed = restored.timing >= -6'sd2;
    end
  end

  // bit decisions in search and capture
  logic [33:0] history_next;
  logic [31:0] word;
  logic [10:0] count;
  logic        capture_phase;
  logic [4:0]  word_index;
  logic [31:0] word_next;
  logic        capture_turn;
  logic        capture_last;
  context_t    updated;

  assign word = restored.history0[31:0];
  assign count = {restored.history1[8:0], restored.history0[33:32]};
  assign capture_phase = restored.history1[9];
  assign word_index = count[4:0];
  assign capture_turn = restored.capture && (restored.parity == capture_phase);
  assign capture_last = count == capture_bits - 11'd1;
  assign history_next = {bit_value, restored.parity ? restored.history1[33:1] : restored.history0[33:1]};

  always_comb begin
    word_next = word_index == 5'd0 ? 32'd0 : word;
    word_next[word_index] = bit_value;
  end

  always_comb begin
    updated = restored;
    updated.last_phase = phase;
    updated.offset = offset_next;
    updated.timing = timing_next;
    updated.parity = ~restored.parity;
    if (!restored.capture) begin
      if (restored.parity)
        updated.history1 = history_next;
      else
        updated.history0 = history_next;
    end else if (capture_turn) begin
      updated.history0 = {2'(count + 11'd1), word_next};
      updated.history1 = {24'd0, capture_phase, 9'((count + 11'd1) >> 2)};
    end
  end

  // update stage
  logic        update_valid;
  logic [5:0]  update_channel;
  logic        update_tag;
  context_t    update_context;
  logic        update_search;
  logic        update_parity;
  logic        update_emit;
  logic        update_last;
  logic [4:0]  update_index;
  logic [5:0]  update_sequence;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_channel <= '0;
      update_tag <= 1'b0;
      update_context <= '0;
      update_search <= 1'b0;
      update_parity <= 1'b0;
      update_emit <= 1'b0;
      update_last <= 1'b0;
      update_index <= '0;
      update_sequence <= '0;
    end else begin
      update_valid <= stage_valid[4];
      update_channel <= stage_channel[4];
      update_tag <= stage_tag[4];
      update_context <= updated;
      update_search <= !restored.capture && allowed;
      update_parity <= restored.parity;
      update_emit <= capture_turn && (capture_last || word_index == 5'd31);
      update_last <= capture_last;
      update_index <= word_index;
      update_sequence <= count[10:5];
    end
  end

  // access address correlation
  logic [33:0] update_history;
  logic [31:0] update_word;
  logic [33:0] pattern;
  logic [5:0]  errors;
  logic        match;
  context_t    matched;

  assign update_history = update_parity ? update_context.history1 : update_context.history0;
  assign update_word = update_context.history0[31:0];
  assign pattern = {access_address, ~access_address[0], access_address[0]};

  always_comb begin
    errors = '0;
    for (int position = 0; position < 34; position++)
      errors = errors + 6'(update_history[position] ^ pattern[position]);
  end

  assign match = update_search && (errors <= {2'b00, max_errors});

  // a match starts the capture, the last bit ends it
  always_comb begin
    matched = update_context;
    if (match) begin
      matched.capture = 1'b1;
      matched.history0 = '0;
      matched.history1 = {24'd0, update_parity, 9'd0};
    end else if (update_emit && update_last) begin
      matched.capture = 1'b0;
      matched.history0 = '0;
      matched.history1 = '0;
    end
  end

  // write back and entry
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_en <= 1'b0;
      ctx_wr_addr <= '0;
      ctx_wr_data <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
      channel_known <= '0;
    end else begin
      ctx_wr_en <= update_valid;
      ctx_wr_addr <= {2'b00, update_channel};
      ctx_wr_data <= matched;
      entry_valid <= update_valid && (match || update_emit);
      if (match)
        entry <= {2'd0, update_channel, 16'd0, 2'd0, errors, frame_start_bank[update_tag]};
      else if (update_last)
        entry <= {2'd2, update_channel, 2'd0, 1'b0, update_index, 2'd0, update_sequence, 8'd0, update_word};
      else
        entry <= {2'd1, update_channel, 8'd0, 2'd0, update_sequence, 8'd0, update_word};
      if (update_valid && update_channel < 6'(CHANNELS))
        channel_known[update_channel] <= 1'b1;
    end
  end

  assign busy = input_valid || (|stage_valid) || update_valid || ctx_wr_en;

`ifndef SYNTHESIS
  // context write-back check
  longint unsigned cycle;
  longint unsigned read_cycle [256];
  logic [255:0]    write_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      write_pending <= '0;
    end else begin
      cycle <= cycle + 1;
      for (int address = 0; address < 256; address++)
        if (write_pending[address] && cycle - read_cycle[address] > 8)
          $error("gfsk context %0d not written back within 8 cycles", address);
      if (ctx_rd_en && write_pending[ctx_rd_addr])
        $error("gfsk context %0d read while its write-back is pending", ctx_rd_addr);
      if (ctx_wr_en)
        write_pending[ctx_wr_addr] <= 1'b0;
      if (ctx_rd_en) begin
        write_pending[ctx_rd_addr] <= 1'b1;
        read_cycle[ctx_rd_addr] <= cycle;
      end
    end
  end
`endif

endmodule
