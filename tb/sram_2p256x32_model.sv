package sram_fault;

  // wrapper instance whose macro gets a stuck cell, empty for none
  string wrapper = "";
  int unsigned address = 0;
  int unsigned data_bit = 0;
  bit value = 1'b1;

endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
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

  logic [31:0] memory [256];
  string       path;
  string       part;
  string       owner;

  // The owner is the wrapper, the scope above the macro. A netlist may print its escaped name with the
  // backslash and space, and a flattened one gives it a prefix, so the fault matches the end of its name.
  // The block declares nothing, because a block with declarations becomes a scope of its own in %m.
  initial begin
    path = $sformatf("%m");
    owner = "";
    part = "";
    foreach (path[k])
      if (path[k] == ".") begin
        owner = part;
        part = "";
      end else if (path[k] != "\\" && path[k] != " ") begin
        part = {part, path.substr(k, k)};
      end
  end

  function automatic bit faulty(input logic [7:0] word);
    int start;
    if (sram_fault::wrapper.len() == 0 || word != sram_fault::address[7:0])
      return 1'b0;
    start = owner.len() - sram_fault::wrapper.len();
    return start >= 0 && owner.substr(start, owner.len() - 1) == sram_fault::wrapper;
  endfunction

  function automatic logic [31:0] read_word(input logic [7:0] word, input logic [31:0] data);
    read_word = data;
    if (faulty(word))
      read_word[sram_fault::data_bit] = sram_fault::value;
  endfunction

  // port a
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;

  assign a_clk = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  assign a_men = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  assign a_wen = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  assign a_ren = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  assign a_addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign a_din = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  assign a_bm = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

  always @(posedge a_clk) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren == 1'b1)
        A_DOUT <= read_word(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      A_DOUT <= read_word(a_addr, memory[a_addr]);
    end
  end

  // port b
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign b_clk = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  assign b_men = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
  assign b_wen = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
  assign b_ren = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
  assign b_addr = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  assign b_din = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
  assign b_bm = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;

  always @(posedge b_clk) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren == 1'b1)
        B_DOUT <= read_word(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      B_DOUT <= read_word(b_addr, memory[b_addr]);
    end
  end

endmodule
