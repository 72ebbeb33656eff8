module crx_synthesis_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot,

  input  logic        bin_valid,
  input  logic [5:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,
  input  logic [31:0] bin_frame_start,

  output logic        out_valid,
  output logic [3:0]  out_channel,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [31:0] out_frame_start
);

  localparam int ENTRIES = 40;
  localparam int CHANNELS = 16;
  localparam int SPARES = 4;
  localparam int SUM_WIDTH = 20;
  localparam int PARTIAL_WIDTH = 19;

  // index 47 (bin -17, position 61) completes channel 0 and starts the issue
  localparam logic [5:0] TRIGGER_INDEX = 6'd47;
  localparam logic [5:0] LAST_STEP = 6'd32;

  // bins 0, 8, 16 and 20 of the next frame arrive before their channel
  // has read them, so they alone keep a second copy for odd frames
  function automatic int spare_of(input int entry);
    case (entry)
      18: return 0;
      26: return 1;
      34: return 2;
      38: return 3;
      default: return -1;
    endcase
  endfunction

  // slot clock gate
  logic slot_clk;

  crx_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // issue control
  logic        trigger;
  logic        running;
  logic [5:0]  step;
  logic [31:0] issue_start;
  logic        issue_parity;
  logic        read_enable;
  logic        second_half;

  assign trigger = bin_valid & (bin_index == TRIGGER_INDEX);
  assign issue_parity = issue_start[6];
  assign read_enable = running & (step < 6'd16);
  assign second_half = running & (step > 6'd16);

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else begin
      if (trigger) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= (step != LAST_STEP);
        step <= step + 6'd1;
      end
    end
  end

  // frame start, loaded by the trigger alone
  logic issue_clk;

  crx_clock_gate u_issue_clk (
    .clk         (clk),
    .enable      (slot & trigger),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n)
      issue_start <= '0;
    else
      issue_start <= bin_frame_start;
  end

  // bin buffer, entry = signed bin + 18
  logic [5:0]  write_entry;
  logic        write_parity;
  logic [31:0] bin_word [ENTRIES];
  logic [31:0] spare_word [SPARES];

  assign write_entry = bin_index + 6'd18;
  assign write_parity = bin_frame_start[6];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    if (spare_of(entry) < 0) begin : g_single
      logic entry_clk;
      crx_clock_gate u_entry_clk (
        .clk         (clk),
        .enable      (slot & bin_valid & (write_entry == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_word[entry] <= '0;
        end else begin
          bin_word[entry] <= {bin_re, bin_im};
        end
      end
    end else begin : g_double
      logic even_clk;
      crx_clock_gate u_even_clk (
        .clk         (clk),
        .enable      (slot & bin_valid & (write_entry == entry) & ~write_parity),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_word[entry] <= '0;
        end else begin
          bin_word[entry] <= {bin_re, bin_im};
        end
      end

      logic odd_clk;
      crx_clock_gate u_odd_clk (
        .clk         (clk),
        .enable      (slot & bin_valid & (write_entry == entry) & write_parity),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
          spare_word[spare_of(entry)] <= '0;
        end else begin
          spare_word[spare_of(entry)] <= {bin_re, bin_im};
        end
      end
    end
  end

  // issuing frame's view of each entry
  logic [31:0] view_word [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_view
    if (spare_of(entry) < 0) begin : g_single
      assign view_word[entry] = bin_word[entry];
    end else begin : g_double
      assign view_word[entry] = issue_parity ? spare_word[spare_of(entry)] : bin_word[entry];
    end
  end

  // bins of each channel, channel c starts at entry floor(5c/2)
  logic [31:0] channel_word [3][CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int FIRST = (5 * channel) / 2;

    assign channel_word[0][channel] = view_word[FIRST];
    assign channel_word[1][channel] = view_word[FIRST + 1];

    if (channel % 2 == 1) begin : g_three
      assign channel_word[2][channel] = view_word[FIRST + 2];
    end else begin : g_two
      assign channel_word[2][channel] = '0;
    end
  end

  // term signs: code 01 adds, 11 subtracts, 00 drops the part
  localparam int TARGET_EXACT = 0;
  localparam int TARGET_BEFORE = 1;
  localparam int TARGET_AFTER = 2;

  function automatic logic [1:0] sign_code(input int value);
    if (value > 0) begin
      return 2'b01;
    end else if (value < 0) begin
      return 2'b11;
    end
    return 2'b00;
  endfunction

  // returns {re from re, re from im, im from re, im from im}
  function automatic logic [7:0] term_code(input int channel, input int port, input int target,
                                           input logic parity);
    int distance;
    int exponent;
    int weight;
    int re_re;
    int re_im;
    int im_re;
    int im_im;
    int swap_re;
    int swap_im;

    if (channel % 2 == 0) begin
      distance = 2 * port - 1;
    end else begin
      distance = 2 * port - 2;
    end

    if (channel % 2 == 0 && port == 2) begin
      return 8'd0;
    end

    // exponent of j, and weight 0 for 1, 1 for 1+j, 2 for 1-j
    case (target)
      TARGET_EXACT: begin
        exponent = distance * 2 * int'(parity);
        weight = 0;
      end
      TARGET_BEFORE: begin
        exponent = distance * (2 * int'(parity) - 1);
        weight = (distance < 0) ? 2 : ((distance > 0) ? 1 : 0);
      end
      default: begin
        exponent = distance * (2 * int'(parity) + 1);
        weight = (distance < 0) ? 1 : ((distance > 0) ? 2 : 0);
      end
    endcase

    case (weight)
      1: begin
        re_re = 1;
        re_im = -1;
        im_re = 1;
        im_im = 1;
      end
      2: begin
        re_re = 1;
        re_im = 1;
        im_re = -1;
        im_im = 1;
      end
      default: begin
        re_re = 1;
        re_im = 0;
        im_re = 0;
        im_im = 1;
      end
    endcase

    case (exponent & 3)
      1: begin
        swap_re = re_re;
        swap_im = re_im;
        re_re = -im_re;
        re_im = -im_im;
        im_re = swap_re;
        im_im = swap_im;
      end
      2: begin
        re_re = -re_re;
        re_im = -re_im;
        im_re = -im_re;
        im_im = -im_im;
      end
      3: begin
        swap_re = re_re;
        swap_im = re_im;
        re_re = im_re;
        re_im = im_im;
        im_re = -swap_re;
        im_im = -swap_im;
      end
      default: begin
      end
    endcase

    return {sign_code(re_re), sign_code(re_im), sign_code(im_re), sign_code(im_im)};
  endfunction

  // sign table for both frame parities, chosen by the issuing frame
  logic [7:0] channel_code [3][3][CHANNELS];
  logic [7:0] read_code [3][3];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_code
    for (genvar port = 0; port < 3; port++) begin : g_port
      for (genvar target = 0; target < 3; target++) begin : g_target
        localparam logic [7:0] EVEN = term_code(channel, port, target, 1'b0);
        localparam logic [7:0] ODD = term_code(channel, port, target, 1'b1);

        assign channel_code[port][target][channel] = issue_parity ? ODD : EVEN;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      for (int target = 0; target < 3; target++) begin
        read_code[port][target] = channel_code[port][target][step[3:0]];
      end
    end
  end

  // stage a: bins and term signs of one channel
  logic        term_valid;
  logic [3:0]  term_channel;
  logic [31:0] term_word [3];
  logic [7:0]  term_sign [3][3];

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_channel <= '0;
      for (int port = 0; port < 3; port++) begin
        term_word[port] <= '0;
        for (int target = 0; target < 3; target++) begin
          term_sign[port][target] <= '0;
        end
      end
    end else begin
      term_valid <= read_enable;
      term_channel <= step[3:0];
      for (int port = 0; port < 3; port++) begin
        term_word[port] <= channel_word[port][step[3:0]];
        for (int target = 0; target < 3; target++) begin
          term_sign[port][target] <= read_code[port][target];
        end
      end
    end
  end

  // stage b: signed sums of the rotated and weighted bins
  function automatic logic signed [SUM_WIDTH-1:0] signed_part(input logic [1:0] code,
                                                             input logic [15:0] value);
    logic signed [SUM_WIDTH-1:0] extended;
    extended = SUM_WIDTH'(signed'(value));
    case (code)
      2'b01: return extended;
      2'b11: return -extended;
      default: return '0;
    endcase
  endfunction

  logic signed [SUM_WIDTH-1:0] sum_re [3];
  logic signed [SUM_WIDTH-1:0] sum_im [3];
  logic [2*PARTIAL_WIDTH-1:0]  partial [CHANNELS];
  logic signed [SUM_WIDTH-1:0] before_re;
  logic signed [SUM_WIDTH-1:0] before_im;
  logic [15:0]                 first_re;
  logic [15:0]                 first_im;

  always_comb begin
    for (int target = 0; target < 3; target++) begin
      sum_re[target] = '0;
      sum_im[target] = '0;
      for (int port = 0; port < 3; port++) begin
        sum_re[target] = sum_re[target]
                       + signed_part(term_sign[port][target][7:6], term_word[port][31:16])
                       + signed_part(term_sign[port][target][5:4], term_word[port][15:0]);
        sum_im[target] = sum_im[target]
                       + signed_part(term_sign[port][target][3:2], term_word[port][31:16])
                       + signed_part(term_sign[port][target][1:0], term_word[port][15:0]);
      end
    end
  end

  assign before_re = sum_re[TARGET_BEFORE] + SUM_WIDTH'(signed'(partial[0][2*PARTIAL_WIDTH-1:PARTIAL_WIDTH]));
  assign before_im = sum_im[TARGET_BEFORE] + SUM_WIDTH'(signed'(partial[0][PARTIAL_WIDTH-1:0]));
  assign first_re = before_re[16:1];
  assign first_im = before_im[16:1];

  // partial sums for the next frame's sample 0 circulate in channel order
  logic partial_clk;

  crx_clock_gate u_partial_clk (
    .clk         (clk),
    .enable      (slot & term_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        partial[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS - 1; channel++) begin
        partial[channel] <= partial[channel + 1];
      end
      partial[CHANNELS - 1] <= {sum_re[TARGET_AFTER][PARTIAL_WIDTH-1:0],
                                sum_im[TARGET_AFTER][PARTIAL_WIDTH-1:0]};
    end
  end

  // sample 1 waits 16 slots behind its sample 0
  logic [31:0] delay [CHANNELS];
  logic delay_clk;

  crx_clock_gate u_delay_clk (
    .clk         (clk),
    .enable      (slot & running),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );


  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        delay[index] <= '0;
      end
    end else begin
      delay[0] <= {sum_re[TARGET_EXACT][15:0], sum_im[TARGET_EXACT][15:0]};
      for (int index = 1; index < CHANNELS; index++) begin
        delay[index] <= delay[index - 1];
      end
    end
  end

  // outputs
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_channel <= '0;
      out_re <= '0;
      out_im <= '0;
    end else if (term_valid) begin
      out_channel <= term_channel;
      out_re <= first_re;
      out_im <= first_im;
    end else if (second_half) begin
      out_channel <= step[3:0] - 4'd1;
      out_re <= delay[CHANNELS - 1][31:16];
      out_im <= delay[CHANNELS - 1][15:0];
    end
  end

  // the o-qpsk lane runs every cycle, so its valid is a one-cycle strobe
  // on the free clock rather than a level behind the slot gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot & (term_valid | second_half);
    end
  end

  // issue_start holds from the trigger until the next frame's trigger,
  // well after the last output of this frame
  assign out_frame_start = issue_start;

endmodule
