`timescale 1ns/1ps

// the design's wrappers hold the macro as u_macro, and the fault is planted by the wrapper's name
module model_holder (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (.*);

endmodule

module sram_model_tb;

  localparam int FILL_STEPS = 256;
  localparam int RANDOM_STEPS = 40000;
  localparam int FAULT_STEPS = 8000;
  localparam int FAULT_ADDRESS = 5;
  localparam int FAULT_BIT = 17;

  logic        a_clk = 1'b0;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic        a_dly;
  logic [31:0] a_bm;
  logic        a_bist_clk = 1'b0;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic [31:0] a_bist_bm;
  logic        b_clk = 1'b0;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic        b_dly;
  logic [31:0] b_bm;
  logic        b_bist_clk = 1'b0;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic [31:0] b_bist_bm;

  logic [31:0] kit_a_dout;
  logic [31:0] kit_b_dout;
  logic [31:0] model_a_dout;
  logic [31:0] model_b_dout;
  logic [31:0] other_a_dout;
  logic [31:0] other_b_dout;

  // the kit's model under another name, so that it can stand beside the project's
  kit_2p256x32 u_kit (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
    .A_DLY (a_dly), .A_DOUT (kit_a_dout), .A_BM (a_bm),
    .A_BIST_CLK (a_bist_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
    .B_CLK (b_clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (b_dly), .B_DOUT (kit_b_dout), .B_BM (b_bm),
    .B_BIST_CLK (b_bist_clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
  );

  model_holder u_model (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
    .A_DLY (a_dly), .A_DOUT (model_a_dout), .A_BM (a_bm),
    .A_BIST_CLK (a_bist_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
    .B_CLK (b_clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (b_dly), .B_DOUT (model_b_dout), .B_BM (b_bm),
    .B_BIST_CLK (b_bist_clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
  );

  // a second copy that the planted fault must leave alone
  model_holder u_other (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
    .A_DLY (a_dly), .A_DOUT (other_a_dout), .A_BM (a_bm),
    .A_BIST_CLK (a_bist_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
    .B_CLK (b_clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (b_dly), .B_DOUT (other_b_dout), .B_BM (b_bm),
    .B_BIST_CLK (b_bist_clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
  );

  int errors = 0;
  int compared = 0;
  int fault_cycles = 0;
  int reads_a = 0;
  int reads_b = 0;
  int bist_reads = 0;
  int through_reads = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0t: %s", $time, message);
  endfunction

  // mostly a few words, so that reads meet recent writes
  function automatic logic [7:0] random_address();
    return ($urandom_range(9, 0) < 7) ? 8'($urandom_range(7, 0)) : 8'($urandom);
  endfunction

  function automatic logic [31:0] random_mask();
    case ($urandom_range(3, 0))
      0: return '0;
      1: return '1;
      default: return $urandom;
    endcase
  endfunction

  function automatic bit likely();
    return $urandom_range(3, 0) != 0;
  endfunction

  function automatic void randomize_inputs();
    a_bist_en = $urandom_range(1, 0);
    b_bist_en = $urandom_range(1, 0);
    a_men = likely();
    a_wen = $urandom_range(1, 0);
    a_ren = $urandom_range(1, 0);
    a_addr = random_address();
    a_din = $urandom;
    a_bm = random_mask();
    a_dly = $urandom_range(1, 0);
    a_bist_men = likely();
    a_bist_wen = $urandom_range(1, 0);
    a_bist_ren = $urandom_range(1, 0);
    a_bist_addr = random_address();
    a_bist_din = $urandom;
    a_bist_bm = random_mask();
    b_men = likely();
    b_wen = $urandom_range(1, 0);
    b_ren = $urandom_range(1, 0);
    b_addr = random_address();
    b_din = $urandom;
    b_bm = random_mask();
    b_dly = $urandom_range(1, 0);
    b_bist_men = likely();
    b_bist_wen = $urandom_range(1, 0);
    b_bist_ren = $urandom_range(1, 0);
    b_bist_addr = random_address();
    b_bist_din = $urandom;
    b_bist_bm = random_mask();
  endfunction

  // The order of two writes to one word at one edge is not defined, so the second port's write is dropped then.
  function automatic void keep_writes_apart(input bit a_edge, input bit b_edge);
    logic [7:0] a_word;
    logic [7:0] b_word;
    bit a_write;
    a_word = a_bist_en ? a_bist_addr : a_addr;
    b_word = b_bist_en ? b_bist_addr : b_addr;
    a_write = a_edge && (a_bist_en ? a_bist_men && a_bist_wen : a_men && a_wen);
    if (a_write && b_edge && a_word == b_word) begin
      b_wen = 1'b0;
      b_bist_wen = 1'b0;
    end
  endfunction

  function automatic void count_reads(input bit a_edge, input bit b_edge);
    if (a_edge && (a_bist_en ? a_bist_men && a_bist_ren : a_men && a_ren)) begin
      reads_a++;
      if (a_bist_en)
        bist_reads++;
      if (a_bist_en ? a_bist_wen : a_wen)
        through_reads++;
    end
    if (b_edge && (b_bist_en ? b_bist_men && b_bist_ren : b_men && b_ren)) begin
      reads_b++;
      if (b_bist_en)
        bist_reads++;
      if (b_bist_en ? b_bist_wen : b_wen)
        through_reads++;
    end
  endfunction

  // inputs change with every clock low, then each clock pin pulses or not
  task automatic step(input bit random_clocks);
    bit pulse [4];
    bit a_edge;
    bit b_edge;
    foreach (pulse[k])
      pulse[k] = random_clocks ? likely() : 1'b1;
    a_edge = a_bist_en ? pulse[1] : pulse[0];
    b_edge = b_bist_en ? pulse[3] : pulse[2];
    keep_writes_apart(a_edge, b_edge);
    count_reads(a_edge, b_edge);
    #1;
    a_clk = pulse[0];
    a_bist_clk = pulse[1];
    b_clk = pulse[2];
    b_bist_clk = pulse[3];
    #1;
    a_clk = 1'b0;
    a_bist_clk = 1'b0;
    b_clk = 1'b0;
    b_bist_clk = 1'b0;
    #1;
  endtask

  function automatic void compare(input bit fault_on);
    logic [31:0] allowed;
    compared++;
    if (other_a_dout !== kit_a_dout || other_b_dout !== kit_b_dout)
      fail($sformatf("u_other reads %h %h, the kit %h %h", other_a_dout, other_b_dout, kit_a_dout, kit_b_dout));
    allowed = fault_on ? 32'(1) << FAULT_BIT : '0;
    if (((model_a_dout ^ kit_a_dout) & ~allowed) !== '0 || ((model_b_dout ^ kit_b_dout) & ~allowed) !== '0)
      fail($sformatf("u_model reads %h %h, the kit %h %h", model_a_dout, model_b_dout, kit_a_dout, kit_b_dout));
    if (fault_on && (model_a_dout[FAULT_BIT] !== kit_a_dout[FAULT_BIT] && model_a_dout[FAULT_BIT] !== 1'b1
                     || model_b_dout[FAULT_BIT] !== kit_b_dout[FAULT_BIT] && model_b_dout[FAULT_BIT] !== 1'b1))
      fail("the stuck bit reads 0");
    if (model_a_dout !== kit_a_dout || model_b_dout !== kit_b_dout)
      fault_cycles++;
  endfunction

  initial begin
    a_bist_en = 1'b0;
    b_bist_en = 1'b0;

    // every word written, and both outputs loaded, before anything is compared
    for (int word = 0; word <= FILL_STEPS; word++) begin
      randomize_inputs();
      {a_bist_en, b_bist_en} = 2'b00;
      {a_men, a_wen, a_ren, a_bm} = {3'b111, 32'hFFFFFFFF};
      a_addr = 8'(word);
      {b_men, b_wen, b_ren} = 3'b101;
      b_addr = 8'(word - 1);
      step(1'b0);
    end

    for (int k = 0; k < RANDOM_STEPS; k++) begin
      randomize_inputs();
      step(1'b1);
      compare(1'b0);
    end
    if (fault_cycles != 0)
      fail($sformatf("%0d cycles differ with no fault planted", fault_cycles));

    sram_fault::wrapper = "u_model";
    sram_fault::address = FAULT_ADDRESS;
    sram_fault::data_bit = FAULT_BIT;
    sram_fault::value = 1'b1;
    fault_cycles = 0;
    for (int k = 0; k < FAULT_STEPS; k++) begin
      randomize_inputs();
      step(1'b1);
      compare(1'b1);
    end
    if (fault_cycles == 0)
      fail("the planted fault never showed");

    $display("FIGURE compared_cycles %0d", compared);
    $display("FIGURE reads %0d on port a, %0d on port b, %0d through bist, %0d written through",
             reads_a, reads_b, bist_reads, through_reads);
    $display("FIGURE fault_cycles %0d", fault_cycles);
    if (errors == 0)
      $display("PASS sram model: agrees with the kit's model, and the stuck cell shows in u_model alone");
    else
      $display("FAIL sram model: %0d errors", errors);
    $finish;
  end

endmodule
