module crx_pfb_fir_tb;

  parameter int TAPS = 8;

  localparam int COEF_BITS = (TAPS > 8) ? 12 * TAPS : 96;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_SLOTS = 4096;
  localparam int MAX_WRITES = 256;
  localparam int LATENCY = 8;

  // clock and reset
  // the reset falls after time zero, because registers on the slot clocks see no clock edge while it is held
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.571 clk = ~clk;

  // unit under test
  logic                 sample_valid;
  logic [11:0]          sample_data;
  logic                 sample_pop;
  logic                 slot;
  logic [31:0]          slot_count;
  logic                 coef_wr_req;
  logic [5:0]           coef_wr_branch;
  logic [COEF_BITS-1:0] coef_wr_word;
  logic                 coef_wr_ack;
  logic                 hist_wr_en;
  logic [7:0]           hist_wr_addr;
  logic [95:0]          hist_wr_data;
  logic                 hist_rd_en;
  logic [7:0]           hist_rd_addr;
  logic [95:0]          hist_rd_data;
  logic                 coef_en;
  logic                 coef_wr;
  logic [5:0]           coef_addr;
  logic [COEF_BITS-1:0] coef_wr_data;
  logic [COEF_BITS-1:0] coef_rd_data;
  logic                 fir_valid;
  logic                 fir_first;
  logic [15:0]          fir_re;
  logic [15:0]          fir_im;

  crx_pfb_fir #(
    .TAPS      (TAPS),
    .COEF_BITS (COEF_BITS)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_en        (1'b0),
    .fifo_in_reset  (1'b0),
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

  // memories, wired as in the top
  logic [127:0] coef_wr_wide;
  logic [127:0] coef_rd_wide;
  logic [2:0]   hist_fail;
  logic [1:0]   coef_fail;

  assign coef_wr_wide = 128'(coef_wr_data);
  assign coef_rd_data = coef_rd_wide[COEF_BITS-1:0];

  for (genvar m = 0; m < 3; m++) begin : history
    crx_sram_2p256x32 u_hist (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mem_block    (1'b0),
      .wr_en        (hist_wr_en),
      .wr_addr      (hist_wr_addr),
      .wr_data      (hist_wr_data[32*m +: 32]),
      .rd_en        (hist_rd_en),
      .rd_addr      (hist_rd_addr),
      .rd_data      (hist_rd_data[32*m +: 32]),
      .bist_en      (1'b0),
      .bist_wr_en   (1'b0),
      .bist_rd_en   (1'b0),
      .bist_addr    (8'd0),
      .bist_pattern (1'b0),
      .bist_check   (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    (hist_fail[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : coefficients
    crx_sram_1p64x64 u_coef (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mem_block    (1'b0),
      .en           (coef_en),
      .wr           (coef_wr),
      .addr         (coef_addr),
      .wr_data      (coef_wr_wide[64*m +: 64]),
      .rd_data      (coef_rd_wide[64*m +: 64]),
      .bist_en      (1'b0),
      .bist_wr_en   (1'b0),
      .bist_rd_en   (1'b0),
      .bist_addr    (6'd0),
      .bist_pattern (1'b0),
      .bist_check   (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    (coef_fail[m])
    );
  end

  // vectors
  // unread entries keep all ones, which no vector line can hold, so they mark the end of each list
  logic [3:0]   cycle_list [MAX_CYCLES];
  logic [15:0]  sample_list [MAX_SLOTS];
  logic [35:0]  expected_list [MAX_SLOTS];
  logic [167:0] write_list [MAX_WRITES];
  logic [95:0]  history_image [64];
  logic [127:0] coefficient_image [64];

  int cycles;
  int samples;
  int writes;
  int checks = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("fir: error at slot %0d: %s", slot_count, message);
  endtask

  initial begin
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix))
      prefix = $sformatf("tests/cases/fir/taps%0d", TAPS);
    for (int i = 0; i < MAX_CYCLES; i++)
      cycle_list[i] = '1;
    for (int i = 0; i < MAX_SLOTS; i++)
      sample_list[i] = '1;
    for (int i = 0; i < MAX_WRITES; i++)
      write_list[i] = '1;
    $readmemh({prefix, "_cycles.hex"}, cycle_list);
    $readmemh({prefix, "_samples.hex"}, sample_list);
    $readmemh({prefix, "_expected.hex"}, expected_list);
    $readmemh({prefix, "_writes.hex"}, write_list);
    $readmemh({prefix, "_history.hex"}, history_image);
    $readmemh({prefix, "_coefficients.hex"}, coefficient_image);
    cycles = 0;
    while (cycles < MAX_CYCLES && cycle_list[cycles] != '1)
      cycles++;
    samples = 0;
    while (samples < MAX_SLOTS && sample_list[samples] != '1)
      samples++;
    writes = 0;
    while (writes < MAX_WRITES && write_list[writes] != '1)
      writes++;
    if (cycles == 0 || samples == 0 || writes == 0) begin
      $display("fir: no vectors under %s", prefix);
      $fatal(1);
    end
  end

  // stimulus
  // inputs change on the falling edge, and the request drops in the cycle after the acknowledge, as from a register of the ring
  int cycle_index;
  int sample_index;
  int write_index;
  int commit_index;
  logic ack_seen;

  initial begin
    sample_valid = 1'b0;
    sample_data = '0;
    coef_wr_req = 1'b0;
    coef_wr_branch = '0;
    coef_wr_word = '0;
    cycle_index = 0;
    sample_index = 0;
    write_index = 0;
    commit_index = 0;
    ack_seen = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (cycle_index < cycles) begin
      @(negedge clk);
      sample_valid = cycle_list[cycle_index][0];
      sample_data = sample_list[sample_index][11:0];
      if (ack_seen)
        coef_wr_req = 1'b0;
      ack_seen = coef_wr_ack;
      if (cycle_list[cycle_index][1]) begin
        if (coef_wr_req)
          fail("a commit was requested before the last one ended");
        coef_wr_req = 1'b1;
        coef_wr_branch = write_list[write_index][133:128];
        coef_wr_word = write_list[write_index][COEF_BITS-1:0];
        write_index++;
      end
      cycle_index++;
    end
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (8) @(negedge clk);
    finish_run();
  end

  // checks in each cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (sample_pop !== slot)
        fail("sample_pop differs from slot");
      if (coef_en && coef_wr) begin
        if (slot)
          fail("a slot in the cycle of a coefficient write");
        if (commit_index >= writes)
          fail("a coefficient write that was not requested");
        else begin
          if (coef_addr !== write_list[commit_index][133:128])
            fail("coefficient write to the wrong branch");
          if (coef_wr_data !== write_list[commit_index][COEF_BITS-1:0])
            fail("coefficient write of the wrong word");
          if (slot_count !== write_list[commit_index][167:136])
            fail($sformatf("commit %0d written after slot %0d, expected after %0d", commit_index, slot_count, write_list[commit_index][167:136]));
        end
        commit_index++;
      end
      if (sample_valid && !slot && !(coef_en && coef_wr))
        fail("a sample was offered and neither taken nor held back for a commit");
      if (slot) begin
        if (slot_count !== 32'(sample_index))
          fail($sformatf("slot_count %0d, expected %0d", slot_count, sample_index));
        if (hist_rd_en !== 1'b1 || hist_rd_addr !== {2'b00, slot_count[5:0]})
          fail("history read missing in the slot");
        if (coef_en !== 1'b1 || coef_wr !== 1'b0 || coef_addr !== slot_count[5:0])
          fail("coefficient read missing in the slot");
        if ({fir_valid, fir_first, fir_re, fir_im} !== expected_list[sample_index][33:0])
          fail($sformatf("output valid %b first %b re %h im %h, expected %h", fir_valid, fir_first, fir_re, fir_im, expected_list[sample_index][33:0]));
        checks++;
        sample_index++;
      end
    end
  end

  // memory images and the verdict
  task automatic finish_run();
    logic [95:0]  history_word;
    logic [127:0] coefficient_word;
    if (sample_index != samples)
      fail($sformatf("%0d slots taken, expected %0d", sample_index, samples));
    if (commit_index != writes)
      fail($sformatf("%0d commits written, expected %0d", commit_index, writes));
    for (int b = 0; b < 64; b++) begin
      history_word = {history[2].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[b],
                      history[1].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[b],
                      history[0].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[b]};
      coefficient_word = {coefficients[1].u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b],
                          coefficients[0].u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b]};
      if (history_word !== history_image[b])
        fail($sformatf("history word %0d holds %h, expected %h", b, history_word, history_image[b]));
      if (coefficient_word !== coefficient_image[b])
        fail($sformatf("coefficient word %0d holds %h, expected %h", b, coefficient_word, coefficient_image[b]));
      checks += 2;
    end
    $display("fir: TAPS %0d, %0d slots, %0d commits", TAPS, sample_index, commit_index);
    $display("fir: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "fir: %0d checks failed", errors);
    $finish;
  endtask

endmodule
