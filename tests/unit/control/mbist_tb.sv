`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam int RUN_CYCLES = 2825;

`ifdef FAULT_TWO_PORT
  localparam logic [12:0] EXPECT_FAIL = 13'h0040;
`elsif FAULT_ONE_PORT
  localparam logic [12:0] EXPECT_FAIL = 13'h0010;
`elsif FAULT_EVERY_MACRO
  localparam logic [12:0] EXPECT_FAIL = 13'h1fff;
`else
  localparam logic [12:0] EXPECT_FAIL = 13'h0000;
`endif

  // each macro with a stuck cell keeps one word that is not zero
`ifdef FAULT_EVERY_MACRO
  localparam int EXPECT_NONZERO = 13;
`else
  localparam int EXPECT_NONZERO = 0;
`endif

  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // bist unit
  logic        start = 1'b0;
  logic        capture_empty = 1'b0;
  logic        drained;
  logic        busy;
  logic        done;
  logic [12:0] fail;
  logic [12:0] macro_fail;
  logic        mem_hold;
  logic        bist_en;
  logic        bist_wr_en;
  logic        bist_rd_en;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic        bist_small_wr_en;
  logic        bist_small_rd_en;
  logic        bist_small_check;

  crx_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .capture_empty    (drained),
    .busy             (busy),
    .done             (done),
    .fail             (fail),
    .macro_fail       (macro_fail),
    .mem_hold         (mem_hold),
    .bist_en          (bist_en),
    .bist_wr_en       (bist_wr_en),
    .bist_rd_en       (bist_rd_en),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_small_wr_en (bist_small_wr_en),
    .bist_small_rd_en (bist_small_rd_en),
    .bist_small_check (bist_small_check)
  );

  // random functional traffic, writes stop once the memories are in test
  logic        traffic_write = 1'b1;
  logic        random_wr_en = 1'b0;
  logic [7:0]  random_wr_addr = '0;
  logic [31:0] random_wr_data = '0;
  logic        random_rd_en = 1'b0;
  logic [7:0]  random_rd_addr = '0;
  logic        random_coef_en = 1'b0;
  logic        random_coef_wr = 1'b0;
  logic [5:0]  random_coef_addr = '0;
  logic [63:0] random_coef_data = '0;

  always @(negedge clk) begin
    random_wr_en = traffic_write & ($urandom % 2);
    random_wr_addr = 8'($urandom);
    random_wr_data = $urandom;
    random_rd_en = $urandom % 2;
    random_rd_addr = 8'($urandom);
    random_coef_wr = traffic_write & ($urandom % 2);
    random_coef_en = random_coef_wr | ($urandom % 2);
    random_coef_addr = 6'($urandom);
    random_coef_data = {$urandom, $urandom};
  end

  // receive path runs: the input fifo, the fir, both lanes and the framer on the macros
  logic path = 1'b0;

  // register file stand-ins: a control write executed at the edge that ends its cycle, bist_start a
  // cycle later, and rx_enable cleared in the cycle after done rises
  logic        rx_enable = 1'b0;
  logic        control_write = 1'b0;
  logic [1:0]  control_value = '0;
  logic        done_before = 1'b0;

  always @(posedge clk) begin
    done_before <= done;
    if (done && !done_before)
      rx_enable <= 1'b0;
    else if (control_write)
      rx_enable <= control_value[0];
  end

  // adc and input fifo
  localparam real ADC_PERIOD = 7.8125;

  logic       adc_clk = 1'b0;
  logic [5:0] adc_i = '0;
  logic [5:0] adc_q = '0;
  logic       sample_valid;
  logic [11:0] sample_data;
  logic       sample_pop;
  logic       fifo_in_reset;
  logic       fifo_gap;

  always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;

  always @(negedge adc_clk) begin
    adc_i = 6'($urandom);
    adc_q = 6'($urandom);
  end

  crx_input_fifo u_fifo (
    .wr_clk        (adc_clk),
    .wr_rst_n      (rst_n),
    .scan_en       (1'b0),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_hold       (~rx_enable | busy),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_pop    (sample_pop),
    .fifo_in_reset (fifo_in_reset),
    .fifo_gap      (fifo_gap)
  );

  // fir at the top's tap count
  localparam int TAPS = 6;

  logic        slot;
  logic [31:0] slot_count;
  logic        coef_wr_req = 1'b0;
  logic [5:0]  coef_wr_branch = '0;
  logic [95:0] coef_wr_word = '0;
  logic        coef_wr_ack;
  logic        fir_hist_wr_en;
  logic [7:0]  fir_hist_wr_addr;
  logic [95:0] fir_hist_wr_data;
  logic        fir_hist_rd_en;
  logic [7:0]  fir_hist_rd_addr;
  logic        fir_coef_en;
  logic        fir_coef_wr;
  logic [5:0]  fir_coef_addr;
  logic [95:0] fir_coef_wr_data;
  logic        fir_valid;
  logic        fir_first;
  logic [15:0] fir_re;
  logic [15:0] fir_im;

  crx_pfb_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_en        (bist_en),
    .fifo_in_reset  (fifo_in_reset),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_pop     (sample_pop),
    .slot           (slot),
    .slot_count     (slot_count),
    .coef_wr_req    (coef_wr_req),
    .coef_wr_branch (coef_wr_branch),
    .coef_wr_word   (coef_wr_word),
    .coef_wr_ack    (coef_wr_ack),
    .hist_wr_en     (fir_hist_wr_en),
    .hist_wr_addr   (fir_hist_wr_addr),
    .hist_wr_data   (fir_hist_wr_data),
    .hist_rd_en     (fir_hist_rd_en),
    .hist_rd_addr   (fir_hist_rd_addr),
    .hist_rd_data   (hist_rd_data),
    .coef_en        (fir_coef_en),
    .coef_wr        (fir_coef_wr),
    .coef_addr      (fir_coef_addr),
    .coef_wr_data   (fir_coef_wr_data),
    .coef_rd_data   (coef_rd_data[95:0]),
    .fir_valid      (fir_valid),
    .fir_first      (fir_first),
    .fir_re         (fir_re),
    .fir_im         (fir_im)
  );

  // lane inputs in the cycle after a slot, as from the dispatch and the synthesis filter but denser, with
  // random bins and the channels in turn; random gaps keep the BLE channels' packets out of step
  logic        gfsk_in_valid = 1'b0;
  logic [5:0]  gfsk_in_channel = '0;
  logic        oqpsk_in_valid = 1'b0;
  logic [3:0]  oqpsk_in_channel = '0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [31:0] in_frame_start = '0;

  always @(posedge clk) begin
    gfsk_in_valid <= slot && ($urandom % 2 == 0);
    gfsk_in_channel <= 6'(slot_count % 40);
    oqpsk_in_valid <= slot;
    oqpsk_in_channel <= slot_count[3:0];
    in_re <= 16'($urandom);
    in_im <= 16'($urandom);
    if (slot && slot_count[5:0] == 6'd0)
      in_frame_start <= slot_count;
  end

  // lanes on the macros, and reference lanes on memories that no run disturbs; an access address of zero
  // matches an empty history, and short packets give entries in most frames
  localparam logic [31:0] ACCESS_ADDRESS = 32'h00000000;

  logic        gfsk_wr_en_path;
  logic [7:0]  gfsk_wr_addr_path;
  logic [95:0] gfsk_wr_data_path;
  logic        gfsk_rd_en_path;
  logic [7:0]  gfsk_rd_addr_path;
  logic        gfsk_entry_valid;
  logic [63:0] gfsk_entry;
  logic        oqpsk_wr_en_path;
  logic [7:0]  oqpsk_wr_addr_path;
  logic [95:0] oqpsk_wr_data_path;
  logic        oqpsk_rd_en_path;
  logic [7:0]  oqpsk_rd_addr_path;
  logic        oqpsk_entry_valid;
  logic [63:0] oqpsk_entry;

  crx_gfsk_lane u_gfsk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (gfsk_in_valid),
    .in_channel     (gfsk_in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .access_address (ACCESS_ADDRESS),
    .max_errors     (4'd15),
    .capture_bits   (11'd2),
    .ctx_wr_en      (gfsk_wr_en_path),
    .ctx_wr_addr    (gfsk_wr_addr_path),
    .ctx_wr_data    (gfsk_wr_data_path),
    .ctx_rd_en      (gfsk_rd_en_path),
    .ctx_rd_addr    (gfsk_rd_addr_path),
    .ctx_rd_data    (gctx_rd_data),
    .entry_valid    (gfsk_entry_valid),
    .entry          (gfsk_entry)
  );

  crx_oqpsk_lane u_oqpsk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (oqpsk_in_valid),
    .in_channel     (oqpsk_in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .max_errors     (5'd12),
    .capture_bits   (11'd8),
    .ctx_wr_en      (oqpsk_wr_en_path),
    .ctx_wr_addr    (oqpsk_wr_addr_path),
    .ctx_wr_data    (oqpsk_wr_data_path),
    .ctx_rd_en      (oqpsk_rd_en_path),
    .ctx_rd_addr    (oqpsk_rd_addr_path),
    .ctx_rd_data    (octx_rd_data),
    .entry_valid    (oqpsk_entry_valid),
    .entry          (oqpsk_entry)
  );

  logic [95:0] gfsk_memory [64];
  logic [95:0] oqpsk_memory [16];
  logic [95:0] gfsk_reference_pins;
  logic [95:0] oqpsk_reference_pins;
  logic        gfsk_reference_wr_en;
  logic [7:0]  gfsk_reference_wr_addr;
  logic [95:0] gfsk_reference_wr_data;
  logic        gfsk_reference_rd_en;
  logic [7:0]  gfsk_reference_rd_addr;
  logic        gfsk_reference_valid;
  logic [63:0] gfsk_reference_entry;
  logic        oqpsk_reference_wr_en;
  logic [7:0]  oqpsk_reference_wr_addr;
  logic [95:0] oqpsk_reference_wr_data;
  logic        oqpsk_reference_rd_en;
  logic [7:0]  oqpsk_reference_rd_addr;
  logic        oqpsk_reference_valid;
  logic [63:0] oqpsk_reference_entry;

  crx_gfsk_lane u_gfsk_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (gfsk_in_valid),
    .in_channel     (gfsk_in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .access_address (ACCESS_ADDRESS),
    .max_errors     (4'd15),
    .capture_bits   (11'd2),
    .ctx_wr_en      (gfsk_reference_wr_en),
    .ctx_wr_addr    (gfsk_reference_wr_addr),
    .ctx_wr_data    (gfsk_reference_wr_data),
    .ctx_rd_en      (gfsk_reference_rd_en),
    .ctx_rd_addr    (gfsk_reference_rd_addr),
    .ctx_rd_data    (gfsk_reference_pins),
    .entry_valid    (gfsk_reference_valid),
    .entry          (gfsk_reference_entry)
  );

  crx_oqpsk_lane u_oqpsk_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (oqpsk_in_valid),
    .in_channel     (oqpsk_in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .max_errors     (5'd12),
    .capture_bits   (11'd8),
    .ctx_wr_en      (oqpsk_reference_wr_en),
    .ctx_wr_addr    (oqpsk_reference_wr_addr),
    .ctx_wr_data    (oqpsk_reference_wr_data),
    .ctx_rd_en      (oqpsk_reference_rd_en),
    .ctx_rd_addr    (oqpsk_reference_rd_addr),
    .ctx_rd_data    (oqpsk_reference_pins),
    .entry_valid    (oqpsk_reference_valid),
    .entry          (oqpsk_reference_entry)
  );

  // the reference memories are cleared when the run takes the macros
  always @(posedge clk) begin
    if (gfsk_reference_rd_en)
      gfsk_reference_pins <= gfsk_memory[gfsk_reference_rd_addr[5:0]];
    if (gfsk_reference_wr_en)
      gfsk_memory[gfsk_reference_wr_addr[5:0]] <= gfsk_reference_wr_data;
    if (oqpsk_reference_rd_en)
      oqpsk_reference_pins <= oqpsk_memory[oqpsk_reference_rd_addr[3:0]];
    if (oqpsk_reference_wr_en)
      oqpsk_memory[oqpsk_reference_wr_addr[3:0]] <= oqpsk_reference_wr_data;
    if (bist_en) begin
      foreach (gfsk_memory[channel])
        gfsk_memory[channel] <= '0;
      foreach (oqpsk_memory[channel])
        oqpsk_memory[channel] <= '0;
    end
  end

  // framer, with the stream always taken
  logic        cap_wr_en_path;
  logic [7:0]  cap_wr_addr_path;
  logic [63:0] cap_wr_data_path;
  logic        cap_rd_en_path;
  logic [7:0]  cap_rd_addr_path;
  logic [31:0] cap_data;
  logic        cap_valid;
  logic        cap_last;
  logic        capture_loss;
  logic        framer_empty;

  crx_capture_framer u_framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .hold              (busy),
    .gfsk_entry_valid  (gfsk_entry_valid),
    .gfsk_entry        (gfsk_entry),
    .oqpsk_entry_valid (oqpsk_entry_valid),
    .oqpsk_entry       (oqpsk_entry),
    .fifo_gap          (fifo_gap),
    .channel_mask      ({56{1'b1}}),
    .capture_stop      (1'b0),
    .buf_wr_en         (cap_wr_en_path),
    .buf_wr_addr       (cap_wr_addr_path),
    .buf_wr_data       (cap_wr_data_path),
    .buf_rd_en         (cap_rd_en_path),
    .buf_rd_addr       (cap_rd_addr_path),
    .buf_rd_data       (cap_rd_data),
    .cap_data          (cap_data),
    .cap_valid         (cap_valid),
    .cap_last          (cap_last),
    .cap_ready         (1'b1),
    .capture_loss      (capture_loss),
    .capture_empty     (framer_empty)
  );

  assign drained = path ? framer_empty : capture_empty;

  // functional side of each group of macros
  logic        hist_wr_en;
  logic [7:0]  hist_wr_addr;
  logic [95:0] hist_wr_data;
  logic        hist_rd_en;
  logic [7:0]  hist_rd_addr;
  logic [95:0] hist_rd_data;
  logic        coef_en;
  logic        coef_wr;
  logic [5:0]  coef_addr;
  logic [127:0] coef_wr_data;
  logic [127:0] coef_rd_data;
  logic        gctx_wr_en;
  logic [7:0]  gctx_wr_addr;
  logic [95:0] gctx_wr_data;
  logic        gctx_rd_en;
  logic [7:0]  gctx_rd_addr;
  logic [95:0] gctx_rd_data;
  logic        octx_wr_en;
  logic [7:0]  octx_wr_addr;
  logic [95:0] octx_wr_data;
  logic        octx_rd_en;
  logic [7:0]  octx_rd_addr;
  logic [95:0] octx_rd_data;
  logic        cap_wr_en;
  logic [7:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;

  assign hist_wr_en = path ? fir_hist_wr_en : random_wr_en;
  assign hist_wr_addr = path ? fir_hist_wr_addr : random_wr_addr;
  assign hist_wr_data = path ? fir_hist_wr_data : {3{random_wr_data}};
  assign hist_rd_en = path ? fir_hist_rd_en : random_rd_en;
  assign hist_rd_addr = path ? fir_hist_rd_addr : random_rd_addr;
  assign coef_en = path ? fir_coef_en : random_coef_en;
  assign coef_wr = path ? fir_coef_wr : random_coef_wr;
  assign coef_addr = path ? fir_coef_addr : random_coef_addr;
  assign coef_wr_data = path ? {32'd0, fir_coef_wr_data} : {2{random_coef_data}};
  assign gctx_wr_en = path ? gfsk_wr_en_path : random_wr_en;
  assign gctx_wr_addr = path ? gfsk_wr_addr_path : random_wr_addr;
  assign gctx_wr_data = path ? gfsk_wr_data_path : {3{random_wr_data}};
  assign gctx_rd_en = path ? gfsk_rd_en_path : random_rd_en;
  assign gctx_rd_addr = path ? gfsk_rd_addr_path : random_rd_addr;
  assign octx_wr_en = path ? oqpsk_wr_en_path : random_wr_en;
  assign octx_wr_addr = path ? oqpsk_wr_addr_path : random_wr_addr;
  assign octx_wr_data = path ? oqpsk_wr_data_path : {3{random_wr_data}};
  assign octx_rd_en = path ? oqpsk_rd_en_path : random_rd_en;
  assign octx_rd_addr = path ? oqpsk_rd_addr_path : random_rd_addr;
  assign cap_wr_en = path ? cap_wr_en_path : random_wr_en;
  assign cap_wr_addr = path ? cap_wr_addr_path : random_wr_addr;
  assign cap_wr_data = path ? cap_wr_data_path : {2{random_wr_data}};
  assign cap_rd_en = path ? cap_rd_en_path : random_rd_en;
  assign cap_rd_addr = path ? cap_rd_addr_path : random_rd_addr;

  // thirteen macros in the order of the fail bits
  crx_sram_2p256x32 u_hist0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (hist_wr_en),
    .wr_addr      (hist_wr_addr),
    .wr_data      (hist_wr_data[31:0]),
    .rd_en        (hist_rd_en),
    .rd_addr      (hist_rd_addr),
    .rd_data      (hist_rd_data[31:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[0])
  );

  crx_sram_2p256x32 u_hist1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (hist_wr_en),
    .wr_addr      (hist_wr_addr),
    .wr_data      (hist_wr_data[63:32]),
    .rd_en        (hist_rd_en),
    .rd_addr      (hist_rd_addr),
    .rd_data      (hist_rd_data[63:32]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[1])
  );

  crx_sram_2p256x32 u_hist2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (hist_wr_en),
    .wr_addr      (hist_wr_addr),
    .wr_data      (hist_wr_data[95:64]),
    .rd_en        (hist_rd_en),
    .rd_addr      (hist_rd_addr),
    .rd_data      (hist_rd_data[95:64]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[2])
  );

  crx_sram_1p64x64 u_coef0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .en           (coef_en),
    .wr           (coef_wr),
    .addr         (coef_addr),
    .wr_data      (coef_wr_data[63:0]),
    .rd_data      (coef_rd_data[63:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_small_wr_en),
    .bist_rd_en   (bist_small_rd_en),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_small_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[3])
  );

  crx_sram_1p64x64 u_coef1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .en           (coef_en),
    .wr           (coef_wr),
    .addr         (coef_addr),
    .wr_data      (coef_wr_data[127:64]),
    .rd_data      (coef_rd_data[127:64]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_small_wr_en),
    .bist_rd_en   (bist_small_rd_en),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_small_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[4])
  );

  crx_sram_2p256x32 u_gctx0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (gctx_wr_en),
    .wr_addr      (gctx_wr_addr),
    .wr_data      (gctx_wr_data[31:0]),
    .rd_en        (gctx_rd_en),
    .rd_addr      (gctx_rd_addr),
    .rd_data      (gctx_rd_data[31:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[5])
  );

  crx_sram_2p256x32 u_gctx1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (gctx_wr_en),
    .wr_addr      (gctx_wr_addr),
    .wr_data      (gctx_wr_data[63:32]),
    .rd_en        (gctx_rd_en),
    .rd_addr      (gctx_rd_addr),
    .rd_data      (gctx_rd_data[63:32]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[6])
  );

  crx_sram_2p256x32 u_gctx2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (gctx_wr_en),
    .wr_addr      (gctx_wr_addr),
    .wr_data      (gctx_wr_data[95:64]),
    .rd_en        (gctx_rd_en),
    .rd_addr      (gctx_rd_addr),
    .rd_data      (gctx_rd_data[95:64]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[7])
  );

  crx_sram_2p256x32 u_octx0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (octx_wr_en),
    .wr_addr      (octx_wr_addr),
    .wr_data      (octx_wr_data[31:0]),
    .rd_en        (octx_rd_en),
    .rd_addr      (octx_rd_addr),
    .rd_data      (octx_rd_data[31:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[8])
  );

  crx_sram_2p256x32 u_octx1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (octx_wr_en),
    .wr_addr      (octx_wr_addr),
    .wr_data      (octx_wr_data[63:32]),
    .rd_en        (octx_rd_en),
    .rd_addr      (octx_rd_addr),
    .rd_data      (octx_rd_data[63:32]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[9])
  );

  crx_sram_2p256x32 u_octx2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (octx_wr_en),
    .wr_addr      (octx_wr_addr),
    .wr_data      (octx_wr_data[95:64]),
    .rd_en        (octx_rd_en),
    .rd_addr      (octx_rd_addr),
    .rd_data      (octx_rd_data[95:64]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[10])
  );

  crx_sram_2p256x32 u_cap0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (cap_wr_en),
    .wr_addr      (cap_wr_addr),
    .wr_data      (cap_wr_data[31:0]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[31:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[11])
  );

  crx_sram_2p256x32 u_cap1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (cap_wr_en),
    .wr_addr      (cap_wr_addr),
    .wr_data      (cap_wr_data[63:32]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[63:32]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[12])
  );

  // every enable at the macro pins
  logic any_enable;

  assign any_enable = u_hist0.a_men | u_hist0.b_men | u_hist0.bist_a_men | u_hist0.bist_b_men
                    | u_hist1.a_men | u_hist1.b_men | u_hist1.bist_a_men | u_hist1.bist_b_men
                    | u_hist2.a_men | u_hist2.b_men | u_hist2.bist_a_men | u_hist2.bist_b_men
                    | u_coef0.men | u_coef0.bist_men | u_coef1.men | u_coef1.bist_men
                    | u_gctx0.a_men | u_gctx0.b_men | u_gctx0.bist_a_men | u_gctx0.bist_b_men
                    | u_gctx1.a_men | u_gctx1.b_men | u_gctx1.bist_a_men | u_gctx1.bist_b_men
                    | u_gctx2.a_men | u_gctx2.b_men | u_gctx2.bist_a_men | u_gctx2.bist_b_men
                    | u_octx0.a_men | u_octx0.b_men | u_octx0.bist_a_men | u_octx0.bist_b_men
                    | u_octx1.a_men | u_octx1.b_men | u_octx1.bist_a_men | u_octx1.bist_b_men
                    | u_octx2.a_men | u_octx2.b_men | u_octx2.bist_a_men | u_octx2.bist_b_men
                    | u_cap0.a_men | u_cap0.b_men | u_cap0.bist_a_men | u_cap0.bist_b_men
                    | u_cap1.a_men | u_cap1.b_men | u_cap1.bist_a_men | u_cap1.bist_b_men;

  // no access in the cycle before or after BIST_EN changes
  logic enable_before = 1'b0;
  logic bist_en_before = 1'b0;
  int   switches = 0;

  always @(posedge clk) begin
    if (rst_n && bist_en !== bist_en_before) begin
      switches++;
      if (enable_before || any_enable) begin
        $error("memory enabled next to a BIST_EN change");
        errors++;
      end
    end
    enable_before <= any_enable;
    bist_en_before <= bist_en;
  end

  always @(posedge clk) begin
    if (bist_en && !drained) begin
      $error("memories in test before the capture buffer drained");
      errors++;
    end
  end

  // run timing: the macros are held from the cycle after the first drained cycle from the tenth after
  // the start on, and done is seen 2,825 cycles after that drained cycle
  longint cycle = 0;
  longint start_cycle = -1;
  longint drained_cycle = -1;
  longint done_cycle = -1;
  logic   hold_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_before <= mem_hold;
    if (start && !busy) begin
      start_cycle <= cycle;
      drained_cycle <= -1;
      done_cycle <= -1;
    end
    if (busy && !bist_en && drained_cycle < 0 && cycle >= start_cycle + 10 && drained)
      drained_cycle <= cycle;
    if (done && !done_before)
      done_cycle <= cycle;
    if (mem_hold && !hold_before && !bist_en && (drained_cycle < 0 || cycle != drained_cycle + 1)) begin
      $error("macros held in cycle %0d after the start, first drained cycle %0d", cycle - start_cycle,
             drained_cycle - start_cycle);
      errors++;
    end
  end

  // receive path runs: no unit touches a macro while the macros are held or in test
  logic path_access;

  assign path_access = fir_hist_wr_en | fir_hist_rd_en | fir_coef_en | gfsk_wr_en_path | gfsk_rd_en_path
                     | oqpsk_wr_en_path | oqpsk_rd_en_path | cap_wr_en_path | cap_rd_en_path;

  always @(posedge clk) begin
    if (path && (mem_hold || bist_en) && path_access) begin
      $error("functional access in cycle %0d after the start while the macros are held or in test",
             cycle - start_cycle);
      errors++;
    end
  end

  // fir reference, the unit's arithmetic with a run acting between the last two samples before it
  logic [95:0] reference_coefficients [64];
  logic [59:0] reference_history [64];
  logic [31:0] expected_output [65536];
  logic        reference_bist_en = 1'b0;
  logic        refilter = 1'b0;
  logic [31:0] last_slot = '0;
  logic [11:0] last_sample = '0;
  int          fir_checks = 0;

  initial begin
    foreach (reference_coefficients[branch]) begin
      reference_coefficients[branch] = '0;
      reference_history[branch] = '0;
    end
  end

  function automatic logic [31:0] filtered(input logic [95:0] word, input logic [59:0] history,
                                           input logic [11:0] sample);
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;
    logic signed [20:0] weight;
    logic [11:0]        tap;
    sum_re = '0;
    sum_im = '0;
    for (int t = 0; t < TAPS; t++) begin
      tap = t == 0 ? sample : history[12*(t-1) +: 12];
      weight = 21'($signed(word[12*t +: 12]));
      sum_re = sum_re + weight * 21'($signed(tap[11:6]));
      sum_im = sum_im + weight * 21'($signed(tap[5:0]));
    end
    return {sum_re[20:5], sum_im[20:5]};
  endfunction

  always @(posedge clk) begin
    reference_bist_en <= bist_en;
    if (path && fir_coef_en && fir_coef_wr)
      reference_coefficients[coef_wr_branch] = coef_wr_word;
    if (path && bist_en && !reference_bist_en) begin
      foreach (reference_coefficients[branch]) begin
        reference_coefficients[branch] = '0;
        reference_history[branch] = '0;
      end
      refilter = slot_count != 0;
    end
    if (path && slot) begin
      if (refilter) begin
        expected_output[last_slot[15:0]] = filtered(reference_coefficients[last_slot[5:0]],
                                                    reference_history[last_slot[5:0]], last_sample);
        reference_history[last_slot[5:0]] = {reference_history[last_slot[5:0]][47:0], last_sample};
        refilter = 1'b0;
      end
      expected_output[slot_count[15:0]] = filtered(reference_coefficients[slot_count[5:0]],
                                                   reference_history[slot_count[5:0]], sample_data);
      reference_history[slot_count[5:0]] = {reference_history[slot_count[5:0]][47:0], sample_data};
      last_slot = slot_count;
      last_sample = sample_data;
      if (slot_count >= 8) begin
        if (fir_valid !== 1'b1 || fir_first !== (slot_count[5:0] == 6'd8)
            || {fir_re, fir_im} !== expected_output[16'(slot_count - 8)]) begin
          $error("fir output of slot %0d is %h %h, expected %h", slot_count - 8, fir_re, fir_im,
                 expected_output[16'(slot_count - 8)]);
          errors++;
        end
        fir_checks++;
      end
    end
  end

  // lanes against their references, and every entry judged while busy dropped
  logic [1:0] reference_judged = '0;
  int         lane_entries = 0;
  int         busy_entries = 0;
  int         busy_drops = 0;
  int         late_entries = 0;

  always @(posedge clk) begin
    if (path) begin
      if (gfsk_entry_valid !== gfsk_reference_valid
          || (gfsk_reference_valid && gfsk_entry !== gfsk_reference_entry)) begin
        $error("gfsk entry %h (valid %b) differs from the reference %h", gfsk_entry, gfsk_entry_valid,
               gfsk_reference_entry);
        errors++;
      end
      if (oqpsk_entry_valid !== oqpsk_reference_valid
          || (oqpsk_reference_valid && oqpsk_entry !== oqpsk_reference_entry)) begin
        $error("o-qpsk entry %h (valid %b) differs from the reference %h", oqpsk_entry, oqpsk_entry_valid,
               oqpsk_reference_entry);
        errors++;
      end
      lane_entries += int'(gfsk_reference_valid) + int'(oqpsk_reference_valid);
      reference_judged <= {gfsk_reference_valid, oqpsk_reference_valid};
      if (busy) begin
        busy_entries += int'(reference_judged[1]) + int'(reference_judged[0]);
        busy_drops += int'(u_framer.drop[0]) + int'(u_framer.drop[1]);
      end

      // an entry judged from the eighth cycle after the start comes from a bin that reached its lane
      // after the CONTROL write
      if (busy && cycle >= start_cycle + 8)
        late_entries += int'(reference_judged[1]) + int'(reference_judged[0]);
    end
  end

  // memory contents after a run
  task automatic check_zero();
    int nonzero;
    nonzero = 0;
    for (int a = 0; a < 256; a++) begin
      if (u_hist0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_hist2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_gctx0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_gctx2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_octx0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_octx1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_octx2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_cap0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
      if (u_cap1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
`ifndef FAULT_TWO_PORT
      if (u_gctx1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0)
        nonzero++;
`endif
    end
    for (int a = 0; a < 64; a++) begin
      if (u_coef0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0)
        nonzero++;
`ifndef FAULT_ONE_PORT
      if (u_coef1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0)
        nonzero++;
`endif
    end
    if (nonzero != EXPECT_NONZERO) begin
      $error("%0d words not zero after BIST, expected %0d", nonzero, EXPECT_NONZERO);
      errors++;
    end
  endtask

  int runs = 0;

  task automatic finish_run();
    runs++;
    while (!done)
      @(negedge clk);
    @(negedge clk);
    if (busy) begin
      $error("busy with done");
      errors++;
    end
    $display("run: drained %0d cycles after the start, done %0d cycles after that, fail %h",
             drained_cycle - start_cycle, done_cycle - drained_cycle, fail);
    if (done_cycle - drained_cycle != RUN_CYCLES || drained_cycle < start_cycle + 10) begin
      $error("run of %0d cycles from the drained cycle %0d after the start, expected %0d from the tenth or later",
             done_cycle - drained_cycle, drained_cycle - start_cycle, RUN_CYCLES);
      errors++;
    end
    if (fail !== EXPECT_FAIL) begin
      $error("fail %h, expected %h", fail, EXPECT_FAIL);
      errors++;
    end
    check_zero();
  endtask

  task automatic run(input int drain_cycles);
    @(negedge clk);
    start = 1'b1;
    capture_empty = 1'b0;
    @(negedge clk);
    start = 1'b0;
    if (!busy || done || fail !== 13'd0) begin
      $error("start: busy %b done %b fail %h", busy, done, fail);
      errors++;
    end

    // the run waits for the capture buffer, functional writes go on meanwhile
    repeat (drain_cycles) @(negedge clk);
    if (bist_en || mem_hold) begin
      $error("BIST began before the buffer drained");
      errors++;
    end
    capture_empty = 1'b1;
    while (!bist_en)
      @(negedge clk);
    repeat (3) @(negedge clk);
    traffic_write = 1'b0;

    // a second start during the run is ignored
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    finish_run();
    repeat (20) @(negedge clk);
    if (busy) begin
      $error("a start during the run began another");
      errors++;
    end
  endtask

  // ring stand-ins: a commit held until its acknowledge, and a CONTROL write
  task automatic commit(input logic [5:0] branch, input logic [95:0] word);
    @(negedge clk);
    coef_wr_branch = branch;
    coef_wr_word = word;
    coef_wr_req = 1'b1;
    do
      @(negedge clk);
    while (!coef_wr_ack);
    @(negedge clk);
    coef_wr_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_control(input logic [1:0] value);
    @(negedge clk);
    control_write = 1'b1;
    control_value = value;
    @(negedge clk);
    control_write = 1'b0;
    start = value[1];
    @(negedge clk);
    start = 1'b0;
  endtask

  // all 64 coefficient words, then receive for a number of frames
  task automatic receive(input int frames, input bit reload = 1'b1);
    if (reload)
      for (int branch = 0; branch < 64; branch++)
        commit(6'(branch), {$urandom, $urandom, $urandom});
    write_control(2'b01);
    while (slot_count[5:0] != 6'd0 || !slot)
      @(negedge clk);
    repeat (frames * 72) @(negedge clk);
  endtask

  int attempts;
  int late_before;
  int after_runs;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    run(25);
    traffic_write = 1'b1;
    repeat (50) @(negedge clk);
    run(3);
    if (switches != 4) begin
      $error("%0d BIST_EN changes for two runs", switches);
      errors++;
    end

`ifndef FAULT_TWO_PORT
`ifndef FAULT_ONE_PORT
`ifndef FAULT_EVERY_MACRO
    path = 1'b1;

    // BIST started amid traffic with rx_enable cleared by the same write, then the coefficients reloaded
    receive(7);
    write_control(2'b10);
    finish_run();

    // BIST started with nothing held amid dense traffic and rx_enable set, so that bins reach the lanes up
    // to two cycles after the start, repeated until entries of such bins are judged during the run; the
    // coefficients stay at zero, which the fir reference follows
    late_before = late_entries;
    attempts = 0;
    do begin
      attempts++;
      receive(2, 1'b0);
      while (!framer_empty)
        @(negedge clk);
      write_control(2'b11);
      finish_run();
    end while (attempts < 80 && late_entries == late_before);

    // the reloaded coefficients and the cleared history and contexts, over more frames than a history holds
    after_runs = fir_checks;
    receive(8);
    write_control(2'b00);
    repeat (200) @(negedge clk);
    $display("path: %0d fir outputs, %0d after the last run, %0d lane entries, %0d judged during a run, %0d dropped, %0d of them from bins after the write, %0d runs with nothing held",
             fir_checks, fir_checks - after_runs, lane_entries, busy_entries, busy_drops, late_entries, attempts);
    if (late_entries == late_before || busy_drops != busy_entries || fir_checks - after_runs < 6 * 64) begin
      $error("%0d entries judged during a run, %0d dropped, %0d from bins after the write, %0d fir outputs after the last run",
             busy_entries, busy_drops, late_entries, fir_checks - after_runs);
      errors++;
    end
    if (switches != 2 * runs) begin
      $error("%0d BIST_EN changes for %0d runs", switches, runs);
      errors++;
    end
`endif
`endif
`endif

    if (errors == 0)
      $display("mbist_tb PASS");
    else
      $fatal(1, "mbist_tb FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #4ms;
    $fatal(1, "mbist_tb time-out");
  end

endmodule
