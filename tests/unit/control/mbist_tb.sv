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
    .capture_empty    (capture_empty),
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

  // functional traffic, writes stop once the memories are in test
  logic        traffic_write = 1'b1;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic        coef_en = 1'b0;
  logic        coef_wr = 1'b0;
  logic [5:0]  coef_addr = '0;
  logic [63:0] coef_data = '0;

  always @(negedge clk) begin
    wr_en = traffic_write & ($urandom % 2);
    wr_addr = 8'($urandom);
    wr_data = $urandom;
    rd_en = $urandom % 2;
    rd_addr = 8'($urandom);
    coef_wr = traffic_write & ($urandom % 2);
    coef_en = coef_wr | ($urandom % 2);
    coef_addr = 6'($urandom);
    coef_data = {$urandom, $urandom};
  end

  // thirteen macros in the order of the fail bits
  logic [31:0] rd_data [11];
  logic [63:0] coef_rd_data [2];

  crx_sram_2p256x32 u_hist0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .mem_block    (mem_hold),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[0]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[1]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[2]),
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
    .wr_data      (coef_data),
    .rd_data      (coef_rd_data[0]),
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
    .wr_data      (coef_data),
    .rd_data      (coef_rd_data[1]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[3]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[4]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[5]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[6]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[7]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[8]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[9]),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data[10]),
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
    if (bist_en && !capture_empty) begin
      $error("memories in test before the capture buffer drained");
      errors++;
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

  task automatic run(input int drain_cycles);
    int cycles;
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
    cycles = 0;
    while (!bist_en) begin
      @(negedge clk);
      cycles++;
    end
    repeat (3) @(negedge clk);
    traffic_write = 1'b0;

    // a second start during the run is ignored
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles += 4;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) begin
      $error("busy with done");
      errors++;
    end
    $display("run: %0d cycles from capture_empty to done, fail %h", cycles, fail);
    if (cycles != RUN_CYCLES) begin
      $error("run took %0d cycles, expected %0d", cycles, RUN_CYCLES);
      errors++;
    end
    if (fail !== EXPECT_FAIL) begin
      $error("fail %h, expected %h", fail, EXPECT_FAIL);
      errors++;
    end
    check_zero();
    repeat (20) @(negedge clk);
    if (busy) begin
      $error("a start during the run began another");
      errors++;
    end
  endtask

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

    if (errors == 0)
      $display("mbist_tb PASS");
    else
      $fatal(1, "mbist_tb FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "mbist_tb time-out");
  end

endmodule
