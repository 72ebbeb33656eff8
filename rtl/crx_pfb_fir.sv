module crx_pfb_fir #(
  parameter int TAPS = 8,
  parameter int COEF_BITS = 96
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_en,
  input  logic                 fifo_in_reset,

  input  logic                 sample_valid,
  input  logic [11:0]          sample_data,
  output logic                 sample_pop,
  output logic                 slot,
  output logic [31:0]          slot_count,

  input  logic                 coef_wr_req,
  input  logic [5:0]           coef_wr_branch,
  input  logic [COEF_BITS-1:0] coef_wr_word,
  output logic                 coef_wr_ack,

  output logic                 hist_wr_en,
  output logic [7:0]           hist_wr_addr,
  output logic [95:0]          hist_wr_data,
  output logic                 hist_rd_en,
  output logic [7:0]           hist_rd_addr,
  input  logic [95:0]          hist_rd_data,

  output logic                 coef_en,
  output logic                 coef_wr,
  output logic [5:0]           coef_addr,
  output logic [COEF_BITS-1:0] coef_wr_data,
  input  logic [COEF_BITS-1:0] coef_rd_data,

  output logic                 fir_valid,
  output logic                 fir_first,
  output logic [15:0]          fir_re,
  output logic [15:0]          fir_im
);

  localparam int HISTORY_BITS = 12 * (TAPS - 1);
  localparam int WEIGHT_BITS = 12 * TAPS;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;

  // parameter limits
  if (TAPS < 6 || TAPS > 9) begin : taps_range
    $error("crx_pfb_fir: TAPS must lie in 6 to 9");
  end

  if (COEF_BITS < WEIGHT_BITS || COEF_BITS > 128) begin : coef_width
    $error("crx_pfb_fir: COEF_BITS must hold 12 bits for each tap and fit the two coefficient macros");
  end

  logic       coef_write;
  logic       coef_done;
  logic       slot_clk;
  logic       product_slot;
  logic       product_clk;
  logic [5:0] branch;
  logic       history_ready;
  logic [7:0] valid_line;
  logic [7:0] first_line;

  logic        reread_pending;
  logic        reread;
  logic        drop_write;
  logic [11:0] pop_sample;
  logic [5:0]  pop_branch;
  logic        pop_fresh;

  // slot
  assign slot = sample_valid & ~coef_write & ~reread;
  assign sample_pop = slot;
  assign branch = slot_count[5:0];

  // slot clocks
  // the pipeline registers are clocked only in slots, which spares each of them a hold multiplexer and keeps slot off their enables
  crx_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  assign product_slot = slot & valid_line[1];

  crx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_slot),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // slot counter
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      slot_count <= '0;
    else
      slot_count <= slot_count + 32'd1;
  end

  // coefficient commit
  // the request is a level held until the acknowledge, so a new one is taken only after it has been seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_done <= 1'b0;
      coef_wr_ack <= 1'b0;
    end else begin
      coef_write <= coef_wr_req & ~coef_write & ~coef_done;
      coef_done <= coef_write | (coef_done & coef_wr_req);
      coef_wr_ack <= coef_write;
    end
  end

  // memory reads
  assign hist_rd_en = slot | reread;
  assign hist_rd_addr = {2'b00, reread ? pop_branch : branch};
  assign coef_en = slot | coef_write | reread;
  assign coef_wr = coef_write;
  assign coef_addr = coef_write ? coef_wr_branch : (reread ? pop_branch : branch);
  assign coef_wr_data = coef_wr_word;

  // read data lost to a bist run
  // the run replaces the read data that the last popped sample still needs, so its branch is read again
  // once the fifo runs, after the reload and ahead of the first sample; the write-back due in the next
  // slot belongs to the sample before, whose history the run has cleared, so it is dropped
  assign reread = reread_pending & ~fifo_in_reset & ~coef_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reread_pending <= 1'b0;
      drop_write <= 1'b0;
    end else begin
      reread_pending <= (bist_en & valid_line[0]) | (reread_pending & ~reread);
      drop_write <= bist_en | (drop_write & ~slot);
    end
  end

  // history since reset
  // a branch's history word is unknown until the branch has been written once, so it reads as zero in the first frame
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      history_ready <= 1'b0;
    else
      history_ready <= history_ready | (branch == 6'd63);
  end

  // stage flags
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
    end else begin
      valid_line <= {valid_line[6:0], 1'b1};
      first_line <= {first_line[6:0], branch == 6'd0};
    end
  end

  assign fir_valid = valid_line[7];
  assign fir_first = first_line[7];

  // popped sample
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_sample <= '0;
      pop_branch <= '0;
      pop_fresh <= 1'b0;
    end else begin
      pop_sample <= sample_data;
      pop_branch <= branch;
      pop_fresh <= ~history_ready;
    end
  end

  // read data at the pins
  logic [HISTORY_BITS-1:0] pin_history;
  logic [WEIGHT_BITS-1:0]  pin_weights;
  logic [11:0]             pin_sample;
  logic [5:0]              pin_branch;
  logic                    pin_fresh;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_history <= '0;
      pin_weights <= '0;
      pin_sample <= '0;
      pin_branch <= '0;
      pin_fresh <= 1'b0;
    end else begin
      pin_history <= hist_rd_data[HISTORY_BITS-1:0];
      pin_weights <= coef_rd_data[WEIGHT_BITS-1:0];
      pin_sample <= pop_sample;
      pin_branch <= pop_branch;
      pin_fresh <= pop_fresh;
    end
  end

  // history write-back
  logic [HISTORY_BITS-1:0] history;
  logic [HISTORY_BITS-1:0] history_next;

  assign history = pin_fresh ? '0 : pin_history;
  assign history_next = {history[HISTORY_BITS-13:0], pin_sample};
  assign hist_wr_en = slot & valid_line[1] & ~drop_write;
  assign hist_wr_addr = {2'b00, pin_branch};
  assign hist_wr_data = 96'(history_next);

  // products
  logic [11:0]        tap_sample [TAPS];
  logic signed [17:0] product_re [TAPS];
  logic signed [17:0] product_im [TAPS];

  assign tap_sample[0] = pin_sample;

  for (genvar t = 1; t < TAPS; t++) begin : tap_history
    assign tap_sample[t] = history[12*(t-1) +: 12];
  end

  // products load only from valid pin data, because the macros' read data is unknown before their first read
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product_re[t] <= '0;
        product_im[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product_re[t] <= $signed(tap_sample[t][11:6]) * $signed(pin_weights[12*t +: 12]);
        product_im[t] <= $signed(tap_sample[t][5:0]) * $signed(pin_weights[12*t +: 12]);
      end
    end
  end

  // adder tree, first level
  logic signed [18:0] pair_re [PAIRS];
  logic signed [18:0] pair_im [PAIRS];

  for (genvar j = 0; j < PAIRS; j++) begin : level_pair
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;

    if (2*j + 1 < TAPS) begin : two
      assign sum_re = product_re[2*j] + product_re[2*j+1];
      assign sum_im = product_im[2*j] + product_im[2*j+1];
    end else begin : one
      assign sum_re = 19'(product_re[2*j]);
      assign sum_im = 19'(product_im[2*j]);
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_re[j] <= '0;
        pair_im[j] <= '0;
      end else begin
        pair_re[j] <= sum_re;
        pair_im[j] <= sum_im;
      end
    end
  end

  // adder tree, second level
  logic signed [19:0] quad_re [QUADS];
  logic signed [19:0] quad_im [QUADS];

  for (genvar j = 0; j < QUADS; j++) begin : level_quad
    logic signed [19:0] sum_re;
    logic signed [19:0] sum_im;

    if (2*j + 1 < PAIRS) begin : two
      assign sum_re = pair_re[2*j] + pair_re[2*j+1];
      assign sum_im = pair_im[2*j] + pair_im[2*j+1];
    end else begin : one
      assign sum_re = 20'(pair_re[2*j]);
      assign sum_im = 20'(pair_im[2*j]);
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        quad_re[j] <= '0;
        quad_im[j] <= '0;
      end else begin
        quad_re[j] <= sum_re;
        quad_im[j] <= sum_im;
      end
    end
  end

  // adder tree, last level
  // the 21-bit sum cannot overflow for 9 taps, and dropping its five low bits is the floor of the shift
  logic signed [20:0] total_re;
  logic signed [20:0] total_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int j = 0; j < QUADS; j++) begin
      total_re = total_re + quad_re[j];
      total_im = total_im + quad_im[j];
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re <= '0;
      result_im <= '0;
    end else begin
      result_re <= total_re[20:5];
      result_im <= total_im[20:5];
    end
  end

  // transport to the fft
  // two stages without logic carry the result from the tap logic across row N2 and make up the fixed latency of 8 slots
  logic [15:0] transit_re;
  logic [15:0] transit_im;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_re <= '0;
      transit_im <= '0;
      fir_re <= '0;
      fir_im <= '0;
    end else begin
      transit_re <= result_re;
      transit_im <= result_im;
      fir_re <= transit_re;
      fir_im <= transit_im;
    end
  end

endmodule
