module crx_input_fifo_tb;

  localparam realtime ADC_HALF = 3.90625;
  localparam realtime CORE_HALF = 3.571;
  localparam int FILL_LIMIT = 10;

  int seed;
  int state;
  int skip_at;
  realtime run_time;

  function automatic int draw(input int low, input int high);
    int value;
    value = $random(state);
    return low + (value & 32'h7fffffff) % (high - low + 1);
  endfunction

  task automatic pause(input int low, input int high);
    #(draw(low, high) / 1000.0);
  endtask

  // clocks
  // each clock starts at a random phase, and the two drift through every phase at their 12 MHz difference
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed;
    fork
      begin
        pause(0, 7811);
        forever #(ADC_HALF) wr_clk = ~wr_clk;
      end
      begin
        pause(0, 7141);
        forever #(CORE_HALF) rd_clk = ~rd_clk;
      end
    join_none
  end

  // port resets through the project's synchronizers, as in the top
  logic adc_reset_port_n = 1'b0;
  logic core_reset_port_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  crx_reset_sync u_adc_reset (
    .clk         (wr_clk),
    .async_rst_n (adc_reset_port_n),
    .test_mode   (1'b0),
    .rst_n       (wr_rst_n)
  );

  crx_reset_sync u_core_reset (
    .clk         (rd_clk),
    .async_rst_n (core_reset_port_n),
    .test_mode   (1'b0),
    .rst_n       (rd_rst_n)
  );

  // unit under test
  logic [5:0]  adc_i;
  logic [5:0]  adc_q;
  logic        rd_hold;
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        sample_pop;
  logic        fifo_in_reset;
  logic        fifo_gap;

  crx_input_fifo u_dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .scan_en       (1'b0),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_hold       (rd_hold),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_pop    (sample_pop),
    .fifo_in_reset (fifo_in_reset),
    .fifo_gap      (fifo_gap)
  );

  int checks = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("fifo: error at %0t: %s", $realtime, message);
  endfunction

  // converter
  // the sample is a running count, so that a lost, repeated or reordered word shows in the read order
  logic [11:0] adc_count;
  int          adc_cycles;

  initial begin
    if (!$value$plusargs("skip=%d", skip_at))
      skip_at = -1;
  end

  always @(posedge wr_clk) begin
    adc_cycles <= adc_cycles + 1;
    if (adc_cycles == skip_at)
      adc_count <= adc_count + 12'd2;
    else
      adc_count <= adc_count + 12'd1;
  end

  assign adc_i = adc_count[11:6];
  assign adc_q = adc_count[5:0];

  initial begin
    adc_count = 12'd0;
    adc_cycles = 0;
  end

  // write side watch
  // the first sample taken after the write side leaves reset is the one at the pins in its first running cycle
  logic        idle_before = 1'b1;
  logic [11:0] first_taken;
  int          write_starts;

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (idle_before && !u_dut.write_idle) begin
        first_taken <= {adc_i, adc_q};
        write_starts <= write_starts + 1;
      end
      if (u_dut.write_idle && u_dut.write_taken)
        fail("the write side took a sample while idle");
      idle_before <= u_dut.write_idle;
    end else begin
      idle_before <= 1'b1;
    end
  end

  initial
    write_starts = 0;

  // reader
  // pops whenever a sample is offered, except for rare cycles held back as for a coefficient write
  initial begin
    sample_pop = 1'b0;
    forever begin
      @(negedge rd_clk);
      sample_pop = sample_valid & (draw(0, 63) != 0);
    end
  end

  // read side checks
  logic        in_reset_before = 1'b1;
  logic        hold_before = 1'b1;
  logic        expect_first = 1'b0;
  logic [11:0] expected;
  int          pops;
  int          gaps;
  logic [4:0]  fill;
  int          fill_peak;

  initial begin
    pops = 0;
    gaps = 0;
    fill_peak = 0;
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (sample_valid && fifo_in_reset)
        fail("a sample offered while the FIFO is in reset");
      if (fifo_gap !== (in_reset_before && !fifo_in_reset))
        fail("fifo_gap is not a pulse in the first cycle out of reset");
      if (hold_before && !fifo_in_reset)
        fail("the FIFO ran in the cycle after rd_hold");
      if (fifo_gap) begin
        gaps++;
        expect_first = 1'b1;
      end
      if (sample_pop) begin
        checks++;
        if (expect_first && sample_data !== first_taken)
          fail($sformatf("first word after a gap %h, expected %h", sample_data, first_taken));
        if (!expect_first && sample_data !== expected)
          fail($sformatf("word %h, expected %h", sample_data, expected));
        expected = sample_data + 12'd1;
        expect_first = 1'b0;
        pops++;
      end
      if (!fifo_in_reset && !u_dut.write_idle) begin
        fill = u_dut.write_count - u_dut.read_count;
        if (int'(fill) > fill_peak)
          fill_peak = int'(fill);
      end
    end
    in_reset_before <= fifo_in_reset | ~rd_rst_n;
    hold_before <= rd_hold;
  end

  // a metastable first stage can make the idle flag one edge late, so the pointer needs two stages more than the flag
  initial begin
    if (u_dut.u_pointer_sync.STAGES < u_dut.u_idle_sync.STAGES + 2)
      fail("the pointer synchronizer is not two stages longer than the idle flag's");
  end

  // an adc reset must stop the read side within the two-stage crossing and one more cycle
  int adc_reset_cycles;

  always @(posedge rd_clk) begin
    if (!wr_rst_n)
      adc_reset_cycles <= adc_reset_cycles + 1;
    else
      adc_reset_cycles <= 0;
    if (rd_rst_n && adc_reset_cycles >= 4 && !fifo_in_reset)
      fail("the read side still runs four cycles into an adc reset");
  end

  initial
    adc_reset_cycles = 0;

  // events
  int adc_resets;
  int core_resets;
  int holds;
  int joint;

  initial begin
    rd_hold = 1'b1;
    adc_resets = 0;
    core_resets = 0;
    holds = 0;
    joint = 0;
    if (!$value$plusargs("time=%f", run_time))
      run_time = 200000.0;

    // power-up with rx disabled, then each reset ends at its own time
    pause(20000, 60000);
    adc_reset_port_n = 1'b1;
    pause(1000, 30000);
    core_reset_port_n = 1'b1;
    pause(1000, 30000);
    @(negedge rd_clk);
    rd_hold = 1'b0;

    // events at random times, each reset alone and sometimes two together
    while ($realtime < run_time) begin
      pause(2000000, 8000000);
      case (draw(0, 9))
        0, 1, 2: begin
          adc_resets++;
          adc_reset_port_n = 1'b0;
          pause(1, 300000);
          adc_reset_port_n = 1'b1;
        end
        3, 4, 5: begin
          core_resets++;
          core_reset_port_n = 1'b0;
          pause(1, 300000);
          core_reset_port_n = 1'b1;
          pause(1000, 50000);
          @(negedge rd_clk);
          rd_hold = 1'b0;
        end
        6, 7, 8: begin
          holds++;
          @(negedge rd_clk);
          rd_hold = 1'b1;
          repeat (draw(1, 40)) @(negedge rd_clk);
          rd_hold = 1'b0;
        end
        default: begin
          joint++;
          adc_reset_port_n = 1'b0;
          pause(1, 60000);
          core_reset_port_n = 1'b0;
          pause(1, 60000);
          adc_reset_port_n = 1'b1;
          pause(1, 60000);
          core_reset_port_n = 1'b1;
          @(negedge rd_clk);
          rd_hold = 1'b0;
        end
      endcase
    end

    // the verdict
    pause(100000, 100000);
    $display("fifo: seed %0d, %0d adc resets, %0d core resets, %0d holds, %0d joint resets", seed, adc_resets, core_resets, holds, joint);
    $display("fifo: %0d words read in %0d runs, %0d write side starts, fill peak %0d words", pops, gaps, write_starts, fill_peak);
    if (gaps < adc_resets + core_resets + holds + joint + 1)
      fail("fewer gaps than resets");
    if (pops < int'(run_time / 8.0) / 2)
      fail("too few words read");
    if (fill_peak > FILL_LIMIT)
      fail($sformatf("fill peak %0d words above %0d", fill_peak, FILL_LIMIT));
    checks += 3;
    $display("fifo: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "fifo: %0d checks failed", errors);
    $finish;
  end

  // the core reset clears rd_hold's source, as the register ring does with rx_enable
  always @(negedge rd_rst_n)
    rd_hold = 1'b1;

endmodule
