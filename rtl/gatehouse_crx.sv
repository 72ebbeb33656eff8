module gatehouse_crx (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [5:0]  adc_i,
  input  logic [5:0]  adc_q,

  output logic [31:0] cap_data,
  output logic        cap_valid,
  output logic        cap_last,
  input  logic        cap_ready,

  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_adc;
  logic clk_ring;
  logic rst_g0_n;
  logic rst_g1_n;
  logic rst_g2_n;
  logic rst_g3_n;
  logic rst_adc_n;
  logic rst_ring_n;

  crx_clock_reset u_clock_reset (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .ring_clk   (ring_clk),
    .scan_clk0  (scan_clk0),
    .scan_clk1  (scan_clk1),
    .scan_clk2  (scan_clk2),
    .scan_clk3  (scan_clk3),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .adc_rst_n  (adc_rst_n),
    .ring_rst_n (ring_rst_n),
    .clk_g0     (clk_g0),
    .clk_g1     (clk_g1),
    .clk_g2     (clk_g2),
    .clk_g3     (clk_g3),
    .clk_adc    (clk_adc),
    .clk_ring   (clk_ring),
    .rst_g0_n   (rst_g0_n),
    .rst_g1_n   (rst_g1_n),
    .rst_g2_n   (rst_g2_n),
    .rst_g3_n   (rst_g3_n),
    .rst_adc_n  (rst_adc_n),
    .rst_ring_n (rst_ring_n)
  );

  // configuration and status
  logic        cfg_rx_enable;
  logic [31:0] cfg_ble_access_address;
  logic [3:0]  cfg_ble_max_errors;
  logic [10:0] cfg_ble_capture_bits;
  logic [4:0]  cfg_oqpsk_max_errors;
  logic [10:0] cfg_oqpsk_capture_bits;
  logic [55:0] cfg_channel_mask;
  logic        coef_wr_req;
  logic [5:0]  coef_wr_branch;
  logic [95:0] coef_wr_word;
  logic        coef_wr_ack;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [12:0] bist_fail;
  logic        fifo_in_reset;
  logic        fifo_gap;
  logic        capture_loss;
  logic        capture_stop;
  logic        capture_empty;

  // memory blocking and bist controls
  logic        mem_hold;
  logic        mem_block;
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

  assign mem_block = mem_hold | scan_mode;

  // input fifo
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        sample_pop;

  crx_input_fifo u_input_fifo (
    .wr_clk        (clk_adc),
    .wr_rst_n      (rst_adc_n),
    .scan_en       (scan_en),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .rd_clk        (clk_g0),
    .rd_rst_n      (rst_g0_n),
    .rd_hold       (~cfg_rx_enable | bist_busy),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_pop    (sample_pop),
    .fifo_in_reset (fifo_in_reset),
    .fifo_gap      (fifo_gap)
  );

  // polyphase fir
  logic        slot;
  logic [31:0] slot_count;
  logic        fir_valid;
  logic        fir_first;
  logic [15:0] fir_re;
  logic [15:0] fir_im;
  logic        hist_wr_en;
  logic [7:0]  hist_wr_addr;
  logic [95:0] hist_wr_data;
  logic        hist_rd_en;
  logic [7:0]  hist_rd_addr;
  logic [95:0] hist_rd_data;
  logic        coef_en;
  logic        coef_wr;
  logic [5:0]  coef_addr;
  logic [95:0] coef_wr_data;
  logic [95:0] coef_rd_data;

  crx_pfb_fir #(
    .TAPS (6)
  ) u_pfb_fir (
    .clk            (clk_g0),
    .rst_n          (rst_g0_n),
    .scan_en        (scan_en),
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
    .hist_wr_en     (hist_wr_en),
    .hist_wr_addr   (hist_wr_addr),
    .hist_wr_data   (hist_wr_data),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_data   (hist_rd_data),
    .coef_en        (coef_en),
    .coef_wr        (coef_wr),
    .coef_addr      (coef_addr),
    .coef_wr_data   (coef_wr_data),
    .coef_rd_data   (coef_rd_data),
    .fir_valid      (fir_valid),
    .fir_first      (fir_first),
    .fir_re         (fir_re),
    .fir_im         (fir_im)
  );

  // fft
  logic        fft_valid;
  logic [5:0]  fft_position;
  logic [15:0] fft_re;
  logic [15:0] fft_im;

  crx_fft64 u_fft64 (
    .clk_first    (clk_g0),
    .rst_first_n  (rst_g0_n),
    .clk          (clk_g1),
    .rst_n        (rst_g1_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .in_valid     (fir_valid),
    .in_first     (fir_first),
    .in_re        (fir_re),
    .in_im        (fir_im),
    .out_valid    (fft_valid),
    .out_position (fft_position),
    .out_re       (fft_re),
    .out_im       (fft_im)
  );

  // bin dispatch and synthesis
  logic        ble_valid;
  logic [5:0]  ble_channel;
  logic [15:0] ble_re;
  logic [15:0] ble_im;
  logic [31:0] ble_frame_start;
  logic        bin_valid;
  logic [5:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [31:0] bin_frame_start;
  logic        zig_valid;
  logic [3:0]  zig_channel;
  logic [15:0] zig_re;
  logic [15:0] zig_im;
  logic [31:0] zig_frame_start;

  crx_bin_dispatch u_bin_dispatch (
    .clk             (clk_g1),
    .rst_n           (rst_g1_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .slot_count      (slot_count),
    .fft_valid       (fft_valid),
    .fft_position    (fft_position),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .ble_valid       (ble_valid),
    .ble_channel     (ble_channel),
    .ble_re          (ble_re),
    .ble_im          (ble_im),
    .ble_frame_start (ble_frame_start),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .bin_frame_start (bin_frame_start)
  );

  crx_synthesis_filter u_synthesis_filter (
    .clk             (clk_g2),
    .rst_n           (rst_g2_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .bin_frame_start (bin_frame_start),
    .out_valid       (zig_valid),
    .out_channel     (zig_channel),
    .out_re          (zig_re),
    .out_im          (zig_im),
    .out_frame_start (zig_frame_start)
  );

  // gfsk lane
  logic        gctx_wr_en;
  logic [7:0]  gctx_wr_addr;
  logic [95:0] gctx_wr_data;
  logic        gctx_rd_en;
  logic [7:0]  gctx_rd_addr;
  logic [95:0] gctx_rd_data;
  logic        gfsk_entry_valid;
  logic [63:0] gfsk_entry;

  crx_gfsk_lane u_gfsk_lane (
    .clk            (clk_g3),
    .rst_n          (rst_g3_n),
    .scan_en        (scan_en),
    .in_valid       (ble_valid),
    .in_channel     (ble_channel),
    .in_re          (ble_re),
    .in_im          (ble_im),
    .in_frame_start (ble_frame_start),
    .access_address (cfg_ble_access_address),
    .max_errors     (cfg_ble_max_errors),
    .capture_bits   (cfg_ble_capture_bits),
    .ctx_wr_en      (gctx_wr_en),
    .ctx_wr_addr    (gctx_wr_addr),
    .ctx_wr_data    (gctx_wr_data),
    .ctx_rd_en      (gctx_rd_en),
    .ctx_rd_addr    (gctx_rd_addr),
    .ctx_rd_data    (gctx_rd_data),
    .entry_valid    (gfsk_entry_valid),
    .entry          (gfsk_entry)
  );

  // o-qpsk lane
  logic        octx_wr_en;
  logic [7:0]  octx_wr_addr;
  logic [95:0] octx_wr_data;
  logic        octx_rd_en;
  logic [7:0]  octx_rd_addr;
  logic [95:0] octx_rd_data;
  logic        oqpsk_entry_valid;
  logic [63:0] oqpsk_entry;

  crx_oqpsk_lane u_oqpsk_lane (
    .clk            (clk_g3),
    .rst_n          (rst_g3_n),
    .scan_en        (scan_en),
    .in_valid       (zig_valid),
    .in_channel     (zig_channel),
    .in_re          (zig_re),
    .in_im          (zig_im),
    .in_frame_start (zig_frame_start),
    .max_errors     (cfg_oqpsk_max_errors),
    .capture_bits   (cfg_oqpsk_capture_bits),
    .ctx_wr_en      (octx_wr_en),
    .ctx_wr_addr    (octx_wr_addr),
    .ctx_wr_data    (octx_wr_data),
    .ctx_rd_en      (octx_rd_en),
    .ctx_rd_addr    (octx_rd_addr),
    .ctx_rd_data    (octx_rd_data),
    .entry_valid    (oqpsk_entry_valid),
    .entry          (oqpsk_entry)
  );

  // capture framer
  logic        cap_wr_en;
  logic [7:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;

  crx_capture_framer u_capture_framer (
    .clk               (clk_g3),
    .rst_n             (rst_g3_n),
    .scan_en           (scan_en),
    .hold              (bist_busy),
    .gfsk_entry_valid  (gfsk_entry_valid),
    .gfsk_entry        (gfsk_entry),
    .oqpsk_entry_valid (oqpsk_entry_valid),
    .oqpsk_entry       (oqpsk_entry),
    .fifo_gap          (fifo_gap),
    .channel_mask      (cfg_channel_mask),
    .capture_stop      (capture_stop),
    .buf_wr_en         (cap_wr_en),
    .buf_wr_addr       (cap_wr_addr),
    .buf_wr_data       (cap_wr_data),
    .buf_rd_en         (cap_rd_en),
    .buf_rd_addr       (cap_rd_addr),
    .buf_rd_data       (cap_rd_data),
    .cap_data          (cap_data),
    .cap_valid         (cap_valid),
    .cap_last          (cap_last),
    .cap_ready         (cap_ready),
    .capture_loss      (capture_loss),
    .capture_empty     (capture_empty)
  );

  // register ring
  crx_register_ring u_register_ring (
    .ring_clk               (clk_ring),
    .ring_rst_n             (rst_ring_n),
    .ring_in                (ring_in),
    .ring_in_valid          (ring_in_valid),
    .ring_out               (ring_out),
    .ring_out_valid         (ring_out_valid),
    .clk                    (clk_g3),
    .rst_n                  (rst_g3_n),
    .scan_en                (scan_en),
    .slot_count             (slot_count),
    .cfg_rx_enable          (cfg_rx_enable),
    .cfg_ble_access_address (cfg_ble_access_address),
    .cfg_ble_max_errors     (cfg_ble_max_errors),
    .cfg_ble_capture_bits   (cfg_ble_capture_bits),
    .cfg_oqpsk_max_errors   (cfg_oqpsk_max_errors),
    .cfg_oqpsk_capture_bits (cfg_oqpsk_capture_bits),
    .cfg_channel_mask       (cfg_channel_mask),
    .coef_wr_req            (coef_wr_req),
    .coef_wr_branch         (coef_wr_branch),
    .coef_wr_word           (coef_wr_word),
    .coef_wr_ack            (coef_wr_ack),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .fifo_in_reset          (fifo_in_reset),
    .fifo_gap               (fifo_gap),
    .capture_loss           (capture_loss),
    .capture_stop           (capture_stop)
  );

  // memory bist
  logic [12:0] macro_fail;

  crx_mbist u_mbist (
    .clk           (clk_g3),
    .rst_n         (rst_g3_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .capture_empty (capture_empty),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .macro_fail    (macro_fail),
    .mem_hold      (mem_hold),
    .bist_en       (bist_en),
    .bist_wr_en    (bist_wr_en),
    .bist_rd_en    (bist_rd_en),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_small_wr_en (bist_small_wr_en),
    .bist_small_rd_en (bist_small_rd_en),
    .bist_small_check (bist_small_check)
  );

  // fir history
  crx_sram_2p256x32 u_hist0 (
    .clk (clk_g0),
    .rst_n (rst_g0_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data[31:0]),
    .rd_en (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data[31:0]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[0])
  );

  crx_sram_2p256x32 u_hist1 (
    .clk (clk_g0),
    .rst_n (rst_g0_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data[63:32]),
    .rd_en (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data[63:32]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[1])
  );

  crx_sram_2p256x32 u_hist2 (
    .clk (clk_g0),
    .rst_n (rst_g0_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data[95:64]),
    .rd_en (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data[95:64]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[2])
  );

  // fir coefficients, one 96-bit word across both macros
  logic [127:0] coef_wr_wide;
  logic [127:0] coef_rd_wide;

  assign coef_wr_wide = {32'd0, coef_wr_data};
  assign coef_rd_data = coef_rd_wide[95:0];

  crx_sram_1p64x64 u_coef0 (
    .clk (clk_g0),
    .rst_n (rst_g0_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .en (coef_en),
    .wr (coef_wr),
    .addr (coef_addr),
    .wr_data (coef_wr_wide[63:0]),
    .rd_data (coef_rd_wide[63:0]),
    .bist_en (bist_en),
    .bist_wr_en (bist_small_wr_en),
    .bist_rd_en (bist_small_rd_en),
    .bist_addr (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_check (bist_small_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[3])
  );

  crx_sram_1p64x64 u_coef1 (
    .clk (clk_g0),
    .rst_n (rst_g0_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .en (coef_en),
    .wr (coef_wr),
    .addr (coef_addr),
    .wr_data (coef_wr_wide[127:64]),
    .rd_data (coef_rd_wide[127:64]),
    .bist_en (bist_en),
    .bist_wr_en (bist_small_wr_en),
    .bist_rd_en (bist_small_rd_en),
    .bist_addr (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_check (bist_small_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[4])
  );

  // gfsk contexts
  crx_sram_2p256x32 u_gctx0 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (gctx_wr_en),
    .wr_addr (gctx_wr_addr),
    .wr_data (gctx_wr_data[31:0]),
    .rd_en (gctx_rd_en),
    .rd_addr (gctx_rd_addr),
    .rd_data (gctx_rd_data[31:0]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[5])
  );

  crx_sram_2p256x32 u_gctx1 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (gctx_wr_en),
    .wr_addr (gctx_wr_addr),
    .wr_data (gctx_wr_data[63:32]),
    .rd_en (gctx_rd_en),
    .rd_addr (gctx_rd_addr),
    .rd_data (gctx_rd_data[63:32]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[6])
  );

  crx_sram_2p256x32 u_gctx2 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (gctx_wr_en),
    .wr_addr (gctx_wr_addr),
    .wr_data (gctx_wr_data[95:64]),
    .rd_en (gctx_rd_en),
    .rd_addr (gctx_rd_addr),
    .rd_data (gctx_rd_data[95:64]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[7])
  );

  // o-qpsk contexts
  crx_sram_2p256x32 u_octx0 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (octx_wr_en),
    .wr_addr (octx_wr_addr),
    .wr_data (octx_wr_data[31:0]),
    .rd_en (octx_rd_en),
    .rd_addr (octx_rd_addr),
    .rd_data (octx_rd_data[31:0]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[8])
  );

  crx_sram_2p256x32 u_octx1 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (octx_wr_en),
    .wr_addr (octx_wr_addr),
    .wr_data (octx_wr_data[63:32]),
    .rd_en (octx_rd_en),
    .rd_addr (octx_rd_addr),
    .rd_data (octx_rd_data[63:32]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[9])
  );

  crx_sram_2p256x32 u_octx2 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (octx_wr_en),
    .wr_addr (octx_wr_addr),
    .wr_data (octx_wr_data[95:64]),
    .rd_en (octx_rd_en),
    .rd_addr (octx_rd_addr),
    .rd_data (octx_rd_data[95:64]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[10])
  );

  // capture buffer
  crx_sram_2p256x32 u_cap0 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (cap_wr_en),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data[31:0]),
    .rd_en (cap_rd_en),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[31:0]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[11])
  );

  crx_sram_2p256x32 u_cap1 (
    .clk (clk_g3),
    .rst_n (rst_g3_n),
    .scan_en (scan_en),
    .mem_block (mem_block),
    .wr_en (cap_wr_en),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data[63:32]),
    .rd_en (cap_rd_en),
    .rd_addr (cap_rd_addr),
    .rd_data (cap_rd_data[63:32]),
    .bist_en (bist_en),
    .bist_wr_en (bist_wr_en),
    .bist_rd_en (bist_rd_en),
    .bist_addr (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail (macro_fail[12])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
