`timescale 1ns/1ps

module bist_netlist_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4352_5804;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_FAIL = 4;
  localparam int RUN_CYCLES = 2825;
  localparam int POLL_CYCLES = 500;

  logic        core_rst_n;
  logic        adc_rst_n;
  logic        ring_rst_n;
  logic        adc_enable = 1'b1;
  logic        core_clk;
  logic        adc_clk;
  logic        ring_clk;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [31:0] cap_data;
  logic        cap_valid;
  logic        cap_last;
  logic        cap_ready;
  logic [15:0] scan_out;

  receiver_harness u_harness (.*);

  string macro_names [13] = '{"hist0", "hist1", "hist2", "coef0", "coef1", "gctx0", "gctx1", "gctx2",
                              "octx0", "octx1", "octx2", "cap0", "cap1"};
  int    errors = 0;

  task automatic error(input string message);
    errors++;
    $display("error: %s at %t", message, $realtime);
  endtask

  // one frame to this node, waiting for its return
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out);
    int frames_before;
    bit returned;
    frames_before = u_harness.u_ring.returned;
    u_harness.u_ring.send(write, address, data_in);
    u_harness.u_ring.idle(1);
    returned = 1'b0;
    for (int cycle = 0; cycle < 40 && !returned; cycle++) begin
      @(posedge ring_clk);
      returned = u_harness.u_ring.returned > frames_before;
    end
    if (!returned) begin
      error($sformatf("no frame returned for address %h", address));
      report();
    end
    @(posedge ring_clk);
    data_out = {u_harness.u_ring.bytes[3], u_harness.u_ring.bytes[4], u_harness.u_ring.bytes[5],
                u_harness.u_ring.bytes[6]};
    if (u_harness.u_ring.bytes[0] !== {1'b1, write, 6'd0} || u_harness.u_ring.bytes[7] !== 8'h01)
      error($sformatf("address %h returned header %h and status %h", address, u_harness.u_ring.bytes[0],
                      u_harness.u_ring.bytes[7]));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  logic [31:0] id;
  logic [31:0] status;
  logic [31:0] control;
  logic [31:0] fail_register;
  realtime     start_time;
  realtime     done_time;
  int          polls = 0;
  bit          busy_seen = 1'b0;

  task automatic report();
    string failed;
    failed = "";
    for (int m = 0; m < 13; m++)
      if (fail_register[m] === 1'b1)
        failed = {failed, " ", macro_names[m]};
    if (failed == "")
      failed = " none";
    $display("FIGURE bist_fail_register 0x%04h", fail_register[15:0]);
    $display("FIGURE bist_failed_macros%s", failed);
    $display("FIGURE bist_done_cycles %0d", int'((done_time - start_time) / u_harness.CORE_PERIOD));
    $display("FIGURE bist_errors %0d", errors);
    if (errors == 0)
      $display("PASS bist: done after %0d status reads, no macro failed", polls);
    else begin
      $display("FAIL bist: %0d errors, failed macros:%s", errors, failed);
      $fatal(1);
    end
    $finish;
  endtask

  initial begin
    #200us;
    error("time-out");
    report();
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    fail_register = 'x;
    start_time = 0;
    done_time = 0;

    // reset with the clocks running
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_harness.u_ring.idle(10);

    read(ADDRESS_ID, id);
    if (id !== ID_VALUE)
      error($sformatf("ID reads %h", id));
    read(ADDRESS_STATUS, status);
    if (status[STATUS_FAIL:STATUS_BUSY] !== 3'b000)
      error($sformatf("STATUS reads %h before the run", status));

    // start and wait for done
    start_time = $realtime;
    write(ADDRESS_CONTROL, 32'h2);
    do begin
      read(ADDRESS_STATUS, status);
      polls++;
      if (status[STATUS_BUSY] === 1'b1)
        busy_seen = 1'b1;
    end while (status[STATUS_DONE] !== 1'b1 && polls < 100);
    done_time = $realtime;
    $display("bist_done seen after %0d status reads, %.0f ns after the start", polls, done_time - start_time);

    if (status[STATUS_DONE] !== 1'b1)
      error("bist_done not set");
    if (!busy_seen)
      error("bist_busy never seen");
    // the start's crossing and the status reads add about 300 core cycles to the run
    if (done_time - start_time < RUN_CYCLES * u_harness.CORE_PERIOD)
      error($sformatf("done %.0f ns after the start, shorter than a run", done_time - start_time));
    if (done_time - start_time > (RUN_CYCLES + POLL_CYCLES) * u_harness.CORE_PERIOD)
      error($sformatf("done %.0f ns after the start, longer than a run", done_time - start_time));
    if (status[STATUS_BUSY] !== 1'b0)
      error($sformatf("STATUS reads %h after the run", status));

    // result
    read(ADDRESS_BIST_FAIL, fail_register);
    $display("BIST_FAIL reads %h, STATUS reads %h", fail_register, status);
    if (fail_register !== 32'd0)
      error($sformatf("BIST_FAIL reads %h", fail_register));
    if (status[STATUS_FAIL] !== (|fail_register[12:0]) || fail_register[31:13] !== '0)
      error($sformatf("STATUS.bist_fail %b does not match BIST_FAIL %h", status[STATUS_FAIL], fail_register));
    read(ADDRESS_CONTROL, control);
    if (control !== 32'd0)
      error($sformatf("CONTROL reads %h after the run", control));

    report();
  end

endmodule
