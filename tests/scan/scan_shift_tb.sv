`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [5:0]  adc_i = '0;
  logic [5:0]  adc_q = '0;
  logic        cap_ready = 1'b0;
  logic [3:0]  scan_clk = '0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [7:0]  ring_out;
  wire         ring_out_valid;
  wire  [31:0] cap_data;
  wire         cap_valid;
  wire         cap_last;

  gatehouse_crx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_last       (cap_last),
    .cap_ready      (cap_ready),
    .scan_clk0      (scan_clk[0]),
    .scan_clk1      (scan_clk[1]),
    .scan_clk2      (scan_clk[2]),
    .scan_clk3      (scan_clk[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int lengths [CHAINS];
  logic [CHAINS-1:0] pattern [2 * MAX_LENGTH];
  int shifts;
  int longest;
  int errors [CHAINS];
  int compared [CHAINS];
  int failed_chains;
  int mode_errors;
  string chain_file;
  string line;
  int file;
  int listed_chain;
  int listed_position;
  int unsigned seed;

  // one 20 ns tester cycle: the groups' clocks rise 2.5 ns apart from G0 to G3, scan_in changes
  // after the G3 edge, and the caller strobes scan_out at the end of the cycle
  task automatic shift_cycle(input logic [CHAINS-1:0] next_in);
    scan_clk[0] = 1'b1;
    #2.5 scan_clk[1] = 1'b1;
    #2.5 scan_clk[2] = 1'b1;
    #2.5 scan_clk[3] = 1'b1;
    #1.5 scan_in = next_in;
    #1 scan_clk[0] = 1'b0;
    #2.5 scan_clk[1] = 1'b0;
    #2.5 scan_clk[2] = 1'b0;
    #2.5 scan_clk[3] = 1'b0;
    #1.5;
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE with the chain list");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // chain lengths from the list
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 0;
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", chain_file);
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%d %d", listed_chain, listed_position) == 2) begin
        if (listed_chain < 0 || listed_chain >= CHAINS || listed_position < 0 || listed_position >= MAX_LENGTH)
          $fatal(1, "%s: chain %0d position %0d out of range", chain_file, listed_chain, listed_position);
        if (listed_position + 1 > lengths[listed_chain])
          lengths[listed_chain] = listed_position + 1;
      end
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0)
        $fatal(1, "chain %0d is missing from %s", chain, chain_file);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // random pattern, twice the longest chain
    shifts = 2 * longest;
    void'($urandom(seed));
    for (int shift = 0; shift < shifts; shift++)
      pattern[shift] = CHAINS'($urandom());

    // shift and compare
    scan_in = pattern[0];
    #10;
    for (int shift = 0; shift < shifts; shift++) begin
      shift_cycle(shift + 1 < shifts ? pattern[shift + 1] : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = shift - lengths[chain] + 1;
        if (sent >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[sent][chain]) begin
            if (errors[chain] < 4)
              $display("chain %0d cycle %0d: scan_out %b, sent %b in cycle %0d", chain, shift,
                       scan_out[chain], pattern[sent][chain], sent);
            errors[chain]++;
          end
        end
      end
      #1;
    end

    // scan_out outside shift
    scan_mode = 1'b0;
    #10;
    if (scan_out !== '0) begin
      $display("scan_out %b with scan_mode low", scan_out);
      mode_errors++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d: %0d bits compared, %0d wrong", chain, lengths[chain],
               compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] <= lengths[chain])
        failed_chains++;
    end
    if (failed_chains > 0 || mode_errors > 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains wrong, scan_out %0s with scan_mode low", failed_chains,
             CHAINS, mode_errors > 0 ? "not held" : "held");
    $display("PASS scan shift: %0d chains, %0d cycles at 50 MHz with staggered group clocks", CHAINS, shifts);
    $finish;
  end

endmodule
