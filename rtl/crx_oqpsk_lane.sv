module crx_oqpsk_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [3:0]  in_channel,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [31:0] in_frame_start,

  input  logic [4:0]  max_errors,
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

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] SYNC = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;
  localparam logic [1:0] CHOICE = 2'd3;

  // discriminator chips 31..1 of symbols 0 to 7; symbols 8 to 15 are their complements
  localparam logic [31:0] FREQUENCY_CHIPS [8] = '{
    32'h3675ee06, 32'h675ee072, 32'h75ee0736, 32'h5ee07366,
    32'hee073674, 32'he073675e, 32'h073675ee, 32'h73675ee0
  };

  // first chip c0 of symbols 0 to 7 and last chip c31 of symbols 0 to 15
  localparam logic [7:0]  FIRST_CHIP = 8'b11000011;
  localparam logic [15:0] LAST_CHIP = 16'b0010011111011000;

  typedef struct packed {
    logic [3:0]  timing;
    logic [8:0]  count;
    logic        sfd_low;
    logic        previous_chip;
    logic        mark;
    logic [4:0]  chip_index;
    logic [1:0]  state;
    logic        parity;
    logic [7:0]  last_phase;
    logic [31:0] history1;
    logic [31:0] history0;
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
  logic [3:0]  input_channel;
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

  // sample tags alongside the angle stages
  logic [4:1] stage_valid;
  logic [3:0] stage_channel [4:1];
  logic [4:1] stage_tag;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
      for (int stage = 1; stage <= 4; stage++)
        stage_channel[stage] <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], input_valid};
      stage_tag <= {stage_tag[3:1], input_tag};
      stage_channel[1] <= input_channel;
      for (int stage = 2; stage <= 4; stage++)
        stage_channel[stage] <= stage_channel[stage - 1];
    end
  end

  // context read, aligned so the data lands with the phase
  assign ctx_rd_en = stage_valid[2];
  assign ctx_rd_addr = {4'd0, stage_channel[2]};

  // contexts never written since reset read as idle
  logic [15:0] channel_known;
  logic        context_known;
  logic [95:0] context_pins;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_known <= 1'b0;
      context_pins <= '0;
    end else begin
      context_known <= channel_known[stage_channel[3]];
      context_pins <= ctx_rd_data;
    end
  end

  // chip decision
  context_t   restored;
  logic [7:0] frequency;
  logic       chip;
  logic       strong_step;
  logic       searching;
  logic       move;
  logic       chip_change;
  logic       locked_turn;
  context_t   shifted;

  assign restored = context_known ? context_t'(context_pins) : '0;
  assign frequency = phase - restored.last_phase;
  assign chip = ~frequency[7];
  assign strong_step = (frequency[7:4] != 4'b0000) && (frequency[7:4] != 4'b1111);
  // search and choice both keep a history per phase
  assign searching = restored.state[1] == restored.state[0];
  assign move = !searching && (restored.timing == 4'b1000);
  assign chip_change = chip != restored.history0[31];
  assign locked_turn = !searching && !restored.parity;

  always_comb begin
    shifted = restored;
    shifted.last_phase = phase;
    shifted.parity = move ? restored.parity : ~restored.parity;
    if (searching) begin
      if (restored.parity)
        shifted.history1 = {chip, restored.history1[31:1]};
      else
        shifted.history0 = {chip, restored.history0[31:1]};
    end else if (locked_turn) begin
      shifted.history0 = {chip, restored.history0[31:1]};
      shifted.chip_index = restored.chip_index + 5'd1;
    end
  end

  // chip stage
  logic       chip_valid;
  logic [3:0] chip_channel;
  logic       chip_tag;
  context_t   chip_context;
  logic       chip_search;
  logic       chip_symbol;
  logic       chip_strong;
  logic       chip_changed;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_channel <= '0;
      chip_tag <= 1'b0;
      chip_context <= '0;
      chip_search <= 1'b0;
      chip_symbol <= 1'b0;
      chip_strong <= 1'b0;
      chip_changed <= 1'b0;
    end else begin
      chip_valid <= stage_valid[4];
      chip_channel <= stage_channel[4];
      chip_tag <= stage_tag[4];
      chip_context <= shifted;
      chip_search <= searching;
      chip_symbol <= locked_turn && (restored.chip_index == 5'd31);
      chip_strong <= strong_step;
      chip_changed <= chip_change;
    end
  end

  // despreading against symbols 0 to 7 over chips 31..1
  logic [31:0] chips;
  logic        previous_chip;
  logic [4:0]  partial_errors [8];
  logic [7:0]  first_miss;

  // a search holds the history of the sample's own phase, and only symbol 0 counts there
  assign chips = (chip_search && !chip_context.parity) ? chip_context.history1 : chip_context.history0;
  assign previous_chip = chip_search ? LAST_CHIP[0] : chip_context.previous_chip;

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      partial_errors[symbol] = '0;
      for (int position = 1; position < 32; position++)
        partial_errors[symbol] = partial_errors[symbol] + 5'(chips[position] ^ FREQUENCY_CHIPS[symbol][position]);
      first_miss[symbol] = chips[0] ^ FIRST_CHIP[symbol] ^ previous_chip;
    end
  end

  // count stage
  logic       count_valid;
  logic [3:0] count_channel;
  logic       count_tag;
  context_t   count_context;
  logic       count_search;
  logic       count_symbol;
  logic [4:0] count_errors [8];
  logic [7:0] count_first_miss;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_channel <= '0;
      count_tag <= 1'b0;
      count_context <= '0;
      count_search <= 1'b0;
      count_symbol <= 1'b0;
      count_first_miss <= '0;
      for (int symbol = 0; symbol < 8; symbol++)
        count_errors[symbol] <= '0;
    end else begin
      count_valid <= chip_valid;
      count_channel <= chip_channel;
      count_tag <= chip_tag;
      count_context <= chip_context;
      count_search <= chip_search;
      count_symbol <= chip_symbol;
      count_first_miss <= first_miss;
      for (int symbol = 0; symbol < 8; symbol++)
        count_errors[symbol] <= partial_errors[symbol];
    end
  end

  // timing vote, a stage after the chip decision to keep it off the context read path
  logic       moved;
  logic       middle;
  logic       voting;
  logic       vote_late;
  logic       vote_early;
  logic       vote_centred;
  logic [3:0] timing_step;
  logic       count_mark;
  logic [3:0] count_timing;

  // the stored parity is the next sample's, which a move leaves as it was
  assign moved = !chip_search && (chip_context.timing == 4'b1000);
  assign middle = moved ? chip_context.parity : !chip_context.parity;
  assign voting = !chip_search && !moved;
  assign vote_late = voting && middle && chip_strong && chip_changed && chip_context.mark;
  assign vote_early = voting && !middle && !chip_strong && chip_changed && chip_context.mark;
  assign vote_centred = voting && middle && !chip_strong && !chip_context.mark;

  always_comb begin
    timing_step = 4'd0;
    if (vote_late)
      timing_step = 4'd1;
    else if (vote_early)
      timing_step = 4'b1111;
    else if (vote_centred && chip_context.timing != 4'd0)
      timing_step = chip_context.timing[3] ? 4'd1 : 4'b1111;
  end

  // 7 + 1 and -7 - 1 both wrap to -8, the move mark
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_mark <= 1'b0;
      count_timing <= '0;
    end else begin
      count_mark <= voting && (middle ? chip_strong && !chip_changed : !chip_strong);
      count_timing <= moved ? 4'd0 : chip_context.timing + timing_step;
    end
  end

  // symbols s and s + 8 differ in chips 31..1, so the better of each pair follows from one count
  logic [4:0] pair_errors [8];
  logic [3:0] pair_symbol [8];
  logic [4:0] best_errors;
  logic [3:0] best_symbol;

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      pair_symbol[symbol] = {count_errors[symbol][4], 3'(symbol)};
      pair_errors[symbol] = {1'b0, count_errors[symbol][3:0] ^ {4{count_errors[symbol][4]}}}
                            + 5'(count_first_miss[symbol]);
    end
  end

  // best pair, ties to the lower one
  always_comb begin
    best_errors = pair_errors[0];
    best_symbol = pair_symbol[0];
    for (int symbol = 1; symbol < 8; symbol++)
      if (pair_errors[symbol] < best_errors) begin
        best_errors = pair_errors[symbol];
        best_symbol = pair_symbol[symbol];
      end
  end

  // preamble, sfd and capture
  logic [11:0] capture_total;
  logic [4:0]  last_bit;
  logic [4:0]  word_index;
  logic [31:0] word_next;
  logic [31:0] word_mask;
  logic        capture_last;
  logic        accepted;
  logic [5:0]  preamble_errors;
  logic        preamble;
  logic        later_phase;
  context_t    cleared;
  context_t    decided;
  logic        emit_start;
  logic        emit_data;
  logic        emit_end;

  assign capture_total = capture_bits == 11'd0 ? 12'd2048 : {1'b0, capture_bits};
  assign last_bit = 5'(capture_total - 12'd1);
  assign word_index = {count_context.count[2:0], 2'b00};
  assign capture_last = {1'b0, count_context.count, 2'b00} + 12'd4 >= capture_total;
  assign accepted = best_errors <= max_errors;
  assign preamble_errors = 6'(count_errors[0]) + 6'(count_first_miss[0]);
  assign preamble = preamble_errors <= {1'b0, max_errors};
  assign later_phase = preamble_errors < {1'b0, count_context.chip_index};

  always_comb begin
    word_next = word_index == 5'd0 ? 32'd0 : count_context.history1;

    // a nibble loop, since a part-select at a concatenated base is read as zero by some front ends
    for (int nibble = 0; nibble < 8; nibble++)
      if (word_index[4:2] == 3'(nibble))
        word_next[4*nibble +: 4] = best_symbol;

    for (int position = 0; position < 32; position++)
      word_mask[position] = 5'(position) <= last_bit;
  end

  always_comb begin
    cleared = count_context;
    cleared.history0 = '0;
    cleared.history1 = '0;
    cleared.state = SEARCH;
    cleared.chip_index = '0;
    cleared.mark = 1'b0;
    cleared.previous_chip = 1'b0;
    cleared.sfd_low = 1'b0;
    cleared.count = '0;
    cleared.timing = '0;
  end

  always_comb begin
    decided = count_context;
    decided.mark = count_mark;
    decided.timing = count_timing;
    emit_start = 1'b0;
    emit_data = 1'b0;
    emit_end = 1'b0;
    if (count_search) begin
      if (count_context.state == CHOICE) begin
        decided = cleared;
        decided.state = SYNC;
        decided.parity = later_phase;
        decided.previous_chip = LAST_CHIP[0];
      end else if (preamble) begin
        decided.state = CHOICE;
        decided.chip_index = preamble_errors[4:0];
      end
    end else if (count_symbol) begin
      decided.previous_chip = LAST_CHIP[best_symbol];
      if (count_context.state == SYNC) begin
        if (!accepted)
          decided = cleared;
        else if (best_symbol == 4'h0)
          decided.sfd_low = 1'b0;
        else if (best_symbol == 4'h7)
          decided.sfd_low = 1'b1;
        else if (best_symbol == 4'hA && count_context.sfd_low) begin
          decided.state = CAPTURE;
          decided.sfd_low = 1'b0;
          decided.count = '0;
          decided.history1 = '0;
          emit_start = 1'b1;
        end else
          decided = cleared;
      end else if (capture_last) begin
        decided = cleared;
        emit_end = 1'b1;
      end else begin
        decided.history1 = word_next;
        decided.count = count_context.count + 9'd1;
        emit_data = word_index == 5'd28;
      end
    end
  end

  // write back and entry
  logic [5:0] entry_channel;
  logic [5:0] sequence_number;

  assign entry_channel = 6'd40 + {2'b00, count_channel};
  assign sequence_number = count_context.count[8:3];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_en <= 1'b0;
      ctx_wr_addr <= '0;
      ctx_wr_data <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
      channel_known <= '0;
    end else begin
      ctx_wr_en <= count_valid;
      ctx_wr_addr <= {4'd0, count_channel};
      ctx_wr_data <= decided;
      entry_valid <= count_valid && (emit_start || emit_data || emit_end);
      if (emit_start)
        entry <= {2'd0, entry_channel, 16'd0, 3'd0, best_errors, frame_start_bank[count_tag]};
      else if (emit_end)
        entry <= {2'd2, entry_channel, 2'd0, 1'b0, last_bit, 2'd0, sequence_number, 8'd0, word_next & word_mask};
      else
        entry <= {2'd1, entry_channel, 8'd0, 2'd0, sequence_number, 8'd0, word_next};
      if (count_valid)
        channel_known[count_channel] <= 1'b1;
    end
  end

  assign busy = input_valid || (|stage_valid) || chip_valid || count_valid || ctx_wr_en;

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
          $error("o-qpsk context %0d not written back within 8 cycles", address);
      if (ctx_rd_en && write_pending[ctx_rd_addr])
        $error("o-qpsk context %0d read while its write-back is pending", ctx_rd_addr);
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
