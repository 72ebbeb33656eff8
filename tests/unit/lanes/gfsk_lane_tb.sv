`timescale 1ns/1ps

module gfsk_lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [5:0]  in_channel = '0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [31:0] in_frame_start = '0;
  logic [31:0] access_address = '0;
  logic [3:0]  max_errors = '0;
  logic [10:0] capture_bits = '0;
  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_addr;
  logic [95:0] ctx_wr_data;
  logic        ctx_rd_en;
  logic [7:0]  ctx_rd_addr;
  logic [95:0] ctx_rd_data;
  logic        entry_valid;
  logic [63:0] entry;

  always #3.571 clk = ~clk;

  crx_gfsk_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_channel     (in_channel),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_frame_start (in_frame_start),
    .access_address (access_address),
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

  // context macros
  for (genvar bank = 0; bank < 3; bank++) begin : g_context
    crx_sram_2p256x32 u_context (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mem_block    (1'b0),
      .wr_en        (ctx_wr_en),
      .wr_addr      (ctx_wr_addr),
      .wr_data      (ctx_wr_data[32*bank +: 32]),
      .rd_en        (ctx_rd_en),
      .rd_addr      (ctx_rd_addr),
      .rd_data      (ctx_rd_data[32*bank +: 32]),
      .bist_en      (1'b0),
      .bist_wr_en   (1'b0),
      .bist_rd_en   (1'b0),
      .bist_addr    (8'd0),
      .bist_pattern (1'b0),
      .bist_check   (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    ()
    );
  end

  // expected contexts and entries
  string       case_name;
  int          context_file;
  int          entry_file;
  int          errors = 0;
  int          contexts_checked = 0;
  int          entries_checked = 0;
  logic [7:0]  expected_address;
  logic [95:0] expected_context;
  logic [63:0] expected_entry;

  always @(posedge clk) begin
    if (rst_n && ctx_wr_en) begin
      if ($fscanf(context_file, "%h %h", expected_address, expected_context) != 2) begin
        $display("FAIL: context write %0d to %0d not expected", contexts_checked, ctx_wr_addr);
        errors++;
      end else if (ctx_wr_addr !== expected_address || ctx_wr_data !== expected_context) begin
        if (errors < 10)
          $display("FAIL: context write %0d got %0d %h expected %0d %h", contexts_checked,
                   ctx_wr_addr, ctx_wr_data, expected_address, expected_context);
        errors++;
      end
      contexts_checked++;
    end
    if (rst_n && entry_valid) begin
      if ($fscanf(entry_file, "%h", expected_entry) != 1) begin
        $display("FAIL: entry %0d %h not expected", entries_checked, entry);
        errors++;
      end else if (entry !== expected_entry) begin
        if (errors < 10)
          $display("FAIL: entry %0d got %h expected %h", entries_checked, entry, expected_entry);
        errors++;
      end else begin
        $display("entry %h", entry);
      end
      entries_checked++;
    end
  end

  // stimulus
  int          input_file;
  int          gap;
  logic [5:0]  channel;
  logic [15:0] sample_re;
  logic [15:0] sample_im;
  logic [31:0] frame_start;
  logic [95:0] leftover_context;
  logic [63:0] leftover_entry;
  string       first_line;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL: no +case given");
      $fatal(1);
    end
    input_file = $fopen({case_name, ".in"}, "r");
    context_file = $fopen({case_name, ".ctx"}, "r");
    entry_file = $fopen({case_name, ".ent"}, "r");
    if (input_file == 0 || context_file == 0 || entry_file == 0) begin
      $display("FAIL: case files for %s missing", case_name);
      $fatal(1);
    end

    // each file opens with a line that names its generator
    void'($fgets(first_line, input_file));
    void'($fgets(first_line, context_file));
    void'($fgets(first_line, entry_file));
    void'($fscanf(input_file, "%h %h %h", access_address, max_errors, capture_bits));

    // inputs change on the falling edge, clear of the gated clock's rising edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    while ($fscanf(input_file, "%h %h %h %h %h", gap, channel, sample_re, sample_im, frame_start) == 5) begin
      repeat (gap) @(negedge clk);
      in_valid = 1'b1;
      in_channel = channel;
      in_re = sample_re;
      in_im = sample_im;
      in_frame_start = frame_start;
      @(negedge clk);
      in_valid = 1'b0;
    end
    repeat (20) @(posedge clk);

    if ($fscanf(context_file, "%h %h", expected_address, leftover_context) == 2) begin
      $display("FAIL: expected context writes left after %0d", contexts_checked);
      errors++;
    end
    if ($fscanf(entry_file, "%h", leftover_entry) == 1) begin
      $display("FAIL: expected entries left after %0d", entries_checked);
      errors++;
    end
    if (errors != 0 || contexts_checked == 0) begin
      $display("FAIL: %s with %0d errors, %0d contexts and %0d entries checked", case_name, errors,
               contexts_checked, entries_checked);
      $fatal(1);
    end
    $display("PASS: %s, %0d contexts and %0d entries checked", case_name, contexts_checked, entries_checked);
    $finish;
  end

endmodule
