module crx_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_block,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        a_men;
  logic        b_men;
  logic        bist_a_men;
  logic        bist_b_men;
  logic [31:0] bist_expect;

  // functional and bist enables both drop while blocked
  assign a_men = wr_en & ~mem_block;
  assign b_men = rd_en & ~mem_block;
  assign bist_a_men = bist_wr_en & ~mem_block;
  assign bist_b_men = bist_rd_en & ~mem_block;
  assign bist_expect = {32{bist_pattern}};

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_men),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_men),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_expect),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_men),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // read data comparator, sticky per nibble
  logic [7:0] nibble_fail;
  logic       compare_clk;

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
      for (int i = 0; i < 8; i++)
        nibble_fail[i] <= nibble_fail[i] | (rd_data[4*i +: 4] != bist_expect[4*i +: 4]);
  end

  assign bist_fail = |nibble_fail;

  // no read comes between a read and its check, so the read data stand unchanged for two cycles
  read_held: assert property (@(posedge clk) disable iff (!rst_n) bist_check |-> !$past(bist_en ? bist_b_men : b_men));

endmodule
