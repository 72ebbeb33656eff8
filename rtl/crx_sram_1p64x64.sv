module crx_sram_1p64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_block,

  input  logic        en,
  input  logic        wr,
  input  logic [5:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men;
  logic        bist_men;
  logic [63:0] bist_expect;

  assign men = en & ~mem_block;
  assign bist_men = (bist_wr_en | bist_rd_en) & ~mem_block;
  assign bist_expect = {64{bist_pattern}};

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wr),
    .A_REN       (~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wr_en),
    .A_BIST_REN  (bist_rd_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_expect),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data comparator, sticky per nibble
  logic [15:0] nibble_fail;
  logic        compare_clk;

  crx_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bist_clear | bist_check),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n)
      nibble_fail <= '0;
    else if (bist_clear)
      nibble_fail <= '0;
    else
      for (int i = 0; i < 16; i++)
        nibble_fail[i] <= nibble_fail[i] | (rd_data[4*i +: 4] != bist_expect[4*i +: 4]);
  end

  assign bist_fail = |nibble_fail;

  // no read comes between a read and its check, so the read data stand unchanged for two cycles
  read_held: assert property (@(posedge clk) disable iff (!rst_n) bist_check |-> !$past(bist_en ? bist_men & bist_rd_en : men & ~wr));

endmodule
