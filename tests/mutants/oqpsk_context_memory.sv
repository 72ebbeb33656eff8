module oqpsk_context_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_channel,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [31:0] in_frame_start,
  input  logic [4:0]  max_errors,
  input  logic [10:0] capture_bits,
  output logic        entry_valid,
  output logic [63:0] entry
);

  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_addr;
  logic [95:0] ctx_wr_data;
  logic        ctx_rd_en;
  logic [7:0]  ctx_rd_addr;
  logic [95:0] ctx_rd_data;
  logic [95:0] contexts [16];

  crx_oqpsk_lane u_oqpsk_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_channel     (in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .max_errors     (max_errors),
    .capture_bits   (capture_bits),
    .ctx_wr_en      (ctx_wr_en),
    .ctx_wr_addr    (ctx_wr_addr),
    .ctx_wr_data    (ctx_wr_data),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_rd_data    (ctx_rd_data),
    .entry_valid    (entry_valid),
    .entry          (entry)
  );

  // read data stays at the pins until the next read, as at the macro
  always_ff @(posedge clk) begin
    if (ctx_wr_en)
      contexts[ctx_wr_addr[3:0]] <= ctx_wr_data;
    if (ctx_rd_en)
      ctx_rd_data <= contexts[ctx_rd_addr[3:0]];
  end

endmodule
