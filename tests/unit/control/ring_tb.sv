`timescale 1ns/1ps

module ring_tb;

  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PERIOD = 7.142;
  localparam int NODE_DELAY = 16;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_CORE = 8'h03;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;

  int errors = 0;

  // clocks
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // resets through the design's own synchronizers
  logic ring_rst_n = 1'b0;
  logic core_rst_n [2];
  logic rst_ring_n;
  logic rst_core_n [2];

  initial begin
    core_rst_n[0] = 1'b0;
    core_rst_n[1] = 1'b0;
  end

  crx_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (1'b0),
    .rst_n       (rst_ring_n)
  );

  // two nodes in a chain, each with its own core side
  logic [7:0]  host_byte = '0;
  logic        host_valid = 1'b0;

  logic [7:0]  link_byte;
  logic        link_valid;
  logic [7:0]  return_byte;
  logic        return_valid;

  logic [7:0]  node_in_byte [2];
  logic        node_in_valid [2];
  logic [7:0]  node_out_byte [2];
  logic        node_out_valid [2];

  assign node_in_byte[0] = host_byte;
  assign node_in_valid[0] = host_valid;
  assign node_in_byte[1] = node_out_byte[0];
  assign node_in_valid[1] = node_out_valid[0];
  assign return_byte = node_out_byte[1];
  assign return_valid = node_out_valid[1];
  assign link_byte = node_out_byte[0];
  assign link_valid = node_out_valid[0];

  logic [31:0] slot_count [2];
  logic        cfg_rx_enable [2];
  logic [31:0] cfg_ble_access_address [2];
  logic [3:0]  cfg_ble_max_errors [2];
  logic [10:0] cfg_ble_capture_bits [2];
  logic [4:0]  cfg_oqpsk_max_errors [2];
  logic [10:0] cfg_oqpsk_capture_bits [2];
  logic        coef_wr_req [2];
  logic [5:0]  coef_wr_branch [2];
  logic [95:0] coef_wr_word [2];
  logic        coef_wr_ack [2];
  logic        bist_start [2];
  logic        bist_busy [2];
  logic        bist_done [2];
  logic [12:0] bist_fail [2];
  logic        fifo_in_reset [2];
  logic        fifo_gap [2];
  logic        capture_loss [2];

  for (genvar n = 0; n < 2; n++) begin : g_node
    crx_reset_sync u_core_reset (
      .clk         (core_clk),
      .async_rst_n (core_rst_n[n]),
      .test_mode   (1'b0),
      .rst_n       (rst_core_n[n])
    );

    crx_register_ring u_ring (
      .ring_clk               (ring_clk),
      .ring_rst_n             (rst_ring_n),
      .ring_in                (node_in_byte[n]),
      .ring_in_valid          (node_in_valid[n]),
      .ring_out               (node_out_byte[n]),
      .ring_out_valid         (node_out_valid[n]),
      .clk                    (core_clk),
      .rst_n                  (rst_core_n[n]),
      .scan_en                (1'b0),
      .slot_count             (slot_count[n]),
      .cfg_rx_enable          (cfg_rx_enable[n]),
      .cfg_ble_access_address (cfg_ble_access_address[n]),
      .cfg_ble_max_errors     (cfg_ble_max_errors[n]),
      .cfg_ble_capture_bits   (cfg_ble_capture_bits[n]),
      .cfg_oqpsk_max_errors   (cfg_oqpsk_max_errors[n]),
      .cfg_oqpsk_capture_bits (cfg_oqpsk_capture_bits[n]),
      .coef_wr_req            (coef_wr_req[n]),
      .coef_wr_branch         (coef_wr_branch[n]),
      .coef_wr_word           (coef_wr_word[n]),
      .coef_wr_ack            (coef_wr_ack[n]),
      .bist_start             (bist_start[n]),
      .bist_busy              (bist_busy[n]),
      .bist_done              (bist_done[n]),
      .bist_fail              (bist_fail[n]),
      .fifo_in_reset          (fifo_in_reset[n]),
      .fifo_gap               (fifo_gap[n]),
      .capture_loss           (capture_loss[n])
    );

    // sample counter and coefficient memory model
    logic [95:0] coef_memory [64];
    int          ack_delay;
    int          commits = 0;

    always_ff @(posedge core_clk or negedge rst_core_n[n]) begin
      if (!rst_core_n[n])
        slot_count[n] <= '0;
      else
        slot_count[n] <= slot_count[n] + 32'd1;
    end

    always_ff @(posedge core_clk or negedge rst_core_n[n]) begin
      if (!rst_core_n[n]) begin
        coef_wr_ack[n] <= 1'b0;
        ack_delay <= 0;
      end else begin
        coef_wr_ack[n] <= 1'b0;
        if (coef_wr_req[n] && !coef_wr_ack[n]) begin
          if (ack_delay == 2) begin
            coef_memory[coef_wr_branch[n]] <= coef_wr_word[n];
            coef_wr_ack[n] <= 1'b1;
            commits <= commits + 1;
            ack_delay <= 0;
          end else begin
            ack_delay <= ack_delay + 1;
          end
        end
      end
    end
  end

  // bist and status inputs
  int bist_starts [2];

  initial begin
    for (int n = 0; n < 2; n++) begin
      bist_busy[n] = 1'b0;
      bist_done[n] = 1'b0;
      bist_fail[n] = '0;
      fifo_in_reset[n] = 1'b1;
      fifo_gap[n] = 1'b0;
      capture_loss[n] = 1'b0;
      bist_starts[n] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (bist_start[0])
      bist_starts[0]++;
    if (bist_start[1])
      bist_starts[1]++;
  end

  // node delay, measured on every byte of node 0
  logic [NODE_DELAY:0] valid_history = '0;
  logic                idle_seen = 1'b0;

  always @(posedge ring_clk) begin
    idle_seen <= rst_ring_n & (idle_seen | ~host_valid);
    valid_history <= {valid_history[NODE_DELAY-1:0], host_valid & idle_seen & rst_ring_n};
    if (rst_ring_n && valid_history[NODE_DELAY-1] !== link_valid) begin
      $error("node delay: ring_out_valid %b, expected %b", link_valid, valid_history[NODE_DELAY-1]);
      errors++;
    end
  end

  // returned frames
  logic [7:0] returned [$];

  always @(posedge ring_clk) begin
    if (return_valid)
      returned.push_back(return_byte);
  end

  // host, driving on the falling edge from a byte queue
  logic [7:0] outgoing [$];

  always @(negedge ring_clk) begin
    if (outgoing.size() != 0) begin
      host_byte = outgoing.pop_front();
      host_valid = 1'b1;
    end else begin
      host_byte = '0;
      host_valid = 1'b0;
    end
  end

  task automatic send(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] frame [8];
    frame = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int i = 0; i < 8; i++)
      outgoing.push_back(frame[i]);
    while (outgoing.size() != 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic receive(output logic [7:0] header, output logic [31:0] data, output logic [7:0] status);
    int wait_cycles = 0;
    while (returned.size() < 8 && wait_cycles < 200) begin
      @(posedge ring_clk);
      wait_cycles++;
    end
    if (returned.size() < 8) begin
      $error("frame did not return");
      errors++;
      header = 'x;
      data = 'x;
      status = 'x;
      returned.delete();
      return;
    end
    header = returned.pop_front();
    void'(returned.pop_front());
    void'(returned.pop_front());
    data[31:24] = returned.pop_front();
    data[23:16] = returned.pop_front();
    data[15:8] = returned.pop_front();
    data[7:0] = returned.pop_front();
    status = returned.pop_front();
  endtask

  task automatic access(input int node, input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [7:0] expect_status, input logic [31:0] expect_data, input bit check_data);
    logic [7:0] header;
    logic [31:0] value;
    logic [7:0] status;
    send({1'b0, write, 6'(node)}, address, data);
    receive(header, value, status);
    if (header !== {1'b1, write, 6'd0} && node == 1) begin
      $error("header %h after node %0d", header, node);
      errors++;
    end
    if (header !== {1'b1, write, 6'd0} && node == 0) begin
      $error("header %h after node %0d", header, node);
      errors++;
    end
    if (status !== expect_status) begin
      $error("node %0d %s 0x%h: status %h, expected %h", node, write ? "write" : "read", address, status, expect_status);
      errors++;
    end
    if (check_data && value !== expect_data) begin
      $error("node %0d %s 0x%h: data %h, expected %h", node, write ? "write" : "read", address, value, expect_data);
      errors++;
    end
  endtask

  task automatic read_expect(input int node, input logic [15:0] address, input logic [31:0] expect_data);
    access(node, 1'b0, address, 32'hFFFF_FFFF, STATUS_DONE, expect_data, 1'b1);
  endtask

  task automatic write_expect(input int node, input logic [15:0] address, input logic [31:0] data);
    access(node, 1'b1, address, data, STATUS_DONE, data, 1'b1);
  endtask

  // back-to-back frames, results checked in order
  task automatic burst(input int count, input int seed);
    logic [7:0]  expect_header [$];
    logic [7:0]  expect_status [$];
    logic [31:0] expect_value [$];
    logic [31:0] model [2];
    int          random_state;
    logic [7:0]  header;
    logic [31:0] value;
    logic [7:0]  status;

    random_state = seed;
    model[0] = cfg_ble_access_address[0];
    model[1] = cfg_ble_access_address[1];
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int node;
          bit write;
          logic [31:0] data;
          node = $urandom(random_state + i) % 2;
          write = ($urandom(random_state + 7 * i) % 2) == 1;
          data = $urandom(random_state + 13 * i);
          expect_header.push_back({1'b1, write, 6'd0});
          expect_status.push_back(STATUS_DONE);
          expect_value.push_back(write ? data : model[node]);
          if (write)
            model[node] = data;
          send({1'b0, write, 6'(node)}, 16'h0024, data);
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          receive(header, value, status);
          if (header !== expect_header[i] || status !== expect_status[i] || value !== expect_value[i]) begin
            $error("burst frame %0d: header %h status %h data %h, expected %h %h %h", i, header, status, value,
                   expect_header[i], expect_status[i], expect_value[i]);
            errors++;
          end
        end
      end
    join
  endtask

  // tests
  initial begin
    logic [7:0] header;
    logic [31:0] value;
    logic [7:0] status;

    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    repeat (8) @(posedge ring_clk);

    // identification and reset values
    read_expect(0, 16'h0000, 32'h4352_5801);
    read_expect(1, 16'h0000, 32'h4352_5801);
    read_expect(0, 16'h0024, 32'h8E89_BED6);
    read_expect(1, 16'h0028, 32'h0080_0001);
    read_expect(1, 16'h002C, 32'h0080_0006);
    read_expect(0, 16'h0008, 32'h0000_0020);
    read_expect(0, 16'h0004, 32'h0000_0000);

    // write and read through the chain
    write_expect(1, 16'h0024, 32'h1234_5678);
    read_expect(1, 16'h0024, 32'h1234_5678);
    read_expect(0, 16'h0024, 32'h8E89_BED6);
    if (cfg_ble_access_address[1] !== 32'h1234_5678 || cfg_ble_access_address[0] !== 32'h8E89_BED6) begin
      $error("configuration outputs do not follow the writes");
      errors++;
    end
    write_expect(0, 16'h0028, 32'h0123_0007);
    read_expect(0, 16'h0028, 32'h0123_0007);
    if (cfg_ble_capture_bits[0] !== 11'h123 || cfg_ble_max_errors[0] !== 4'd7) begin
      $error("BLE_CONFIG fields");
      errors++;
    end
    write_expect(0, 16'h002C, 32'h07FF_001F);
    if (cfg_oqpsk_capture_bits[0] !== 11'h7FF || cfg_oqpsk_max_errors[0] !== 5'd31) begin
      $error("OQPSK_CONFIG fields");
      errors++;
    end

    // a frame with hop count 2 passes both nodes
    send(8'h02, 16'h0000, 32'hAAAA_5555);
    receive(header, value, status);
    if (header !== 8'h00 || value !== 32'hAAAA_5555 || status !== 8'h00) begin
      $error("pass-through frame: %h %h %h", header, value, status);
      errors++;
    end

    // address errors
    access(0, 1'b0, 16'h0034, 32'd0, STATUS_ADDRESS, 32'd0, 1'b1);
    access(0, 1'b0, 16'h0026, 32'd0, STATUS_ADDRESS, 32'd0, 1'b1);
    access(1, 1'b0, 16'h0100, 32'd0, STATUS_ADDRESS, 32'd0, 1'b1);
    access(0, 1'b1, 16'h0000, 32'h1, STATUS_ADDRESS, 32'h1, 1'b1);
    access(0, 1'b1, 16'h0030, 32'h1, STATUS_ADDRESS, 32'h1, 1'b1);
    access(0, 1'b1, 16'h000C, 32'h1, STATUS_ADDRESS, 32'h1, 1'b1);

    // sample count is live
    send(8'h00, 16'h0030, 32'd0);
    receive(header, value, status);
    if (status !== STATUS_DONE || value == 0) begin
      $error("SAMPLE_COUNT read: status %h value %h", status, value);
      errors++;
    end

    // sticky status, set wins over clear
    @(posedge core_clk);
    fifo_gap[0] <= 1'b1;
    capture_loss[0] <= 1'b1;
    @(posedge core_clk);
    fifo_gap[0] <= 1'b0;
    capture_loss[0] <= 1'b0;
    fifo_in_reset[0] <= 1'b0;
    read_expect(0, 16'h0008, 32'h0000_0003);
    write_expect(0, 16'h0008, 32'h0000_0001);
    read_expect(0, 16'h0008, 32'h0000_0002);
    write_expect(0, 16'h0008, 32'h0000_0002);
    read_expect(0, 16'h0008, 32'h0000_0000);

    // bist start pulse and rx_enable cleared at the end of the run
    write_expect(0, 16'h0004, 32'h0000_0003);
    if (bist_starts[0] != 1 || cfg_rx_enable[0] !== 1'b1) begin
      $error("bist start: %0d pulses, rx_enable %b", bist_starts[0], cfg_rx_enable[0]);
      errors++;
    end
    read_expect(0, 16'h0004, 32'h0000_0001);
    @(posedge core_clk);
    bist_busy[0] <= 1'b1;
    bist_fail[0] <= 13'h0040;
    access(0, 1'b1, 16'h0020, 32'd0, STATUS_REFUSED, 32'd0, 1'b0);
    read_expect(0, 16'h0008, 32'h0000_0014);
    @(posedge core_clk);
    bist_busy[0] <= 1'b0;
    bist_done[0] <= 1'b1;
    repeat (2) @(posedge core_clk);
    if (cfg_rx_enable[0] !== 1'b0) begin
      $error("rx_enable not cleared by the end of BIST");
      errors++;
    end
    read_expect(0, 16'h000C, 32'h0000_0040);
    read_expect(0, 16'h0008, 32'h0000_0018);

    // coefficient commits
    write_expect(1, 16'h0010, 32'd62);
    for (int b = 0; b < 3; b++) begin
      write_expect(1, 16'h0014, 32'h1000_0000 + b);
      write_expect(1, 16'h0018, 32'h2000_0000 + b);
      write_expect(1, 16'h001C, 32'h3000_0000 + b);
      write_expect(1, 16'h0020, 32'd0);
    end
    read_expect(1, 16'h0010, 32'd1);
    read_expect(1, 16'h0020, 32'd0);
    if (g_node[1].commits != 3 || g_node[1].coef_memory[62] !== {32'h3000_0000, 32'h2000_0000, 32'h1000_0000}
        || g_node[1].coef_memory[0] !== {32'h3000_0002, 32'h2000_0002, 32'h1000_0002}) begin
      $error("coefficient commits: %0d, word 62 %h", g_node[1].commits, g_node[1].coef_memory[62]);
      errors++;
    end

    // back to back
    burst(40, 11);

    // core reset of node 1 alone: error and no effect, node 0 unaffected
    core_rst_n[1] = 1'b0;
    access(1, 1'b1, 16'h0024, 32'hDEAD_BEEF, STATUS_CORE, 32'hDEAD_BEEF, 1'b1);
    access(1, 1'b0, 16'h0024, 32'd0, STATUS_CORE, 32'd0, 1'b1);
    access(1, 1'b1, 16'h0020, 32'd0, STATUS_CORE, 32'd0, 1'b0);
    read_expect(1, 16'h0000, 32'h4352_5801);
    write_expect(0, 16'h0024, 32'h5555_AAAA);
    core_rst_n[1] = 1'b1;

    // an access in the first cycle after the core reset ends
    send(8'h41, 16'h0024, 32'hCAFE_F00D);
    receive(header, value, status);
    if (status == STATUS_DONE && cfg_ble_access_address[1] !== 32'hCAFE_F00D) begin
      $error("write done but not applied");
      errors++;
    end
    if (status == STATUS_CORE && cfg_ble_access_address[1] !== 32'h8E89_BED6) begin
      $error("write refused but applied");
      errors++;
    end
    if (status != STATUS_DONE && status != STATUS_CORE) begin
      $error("first access after core reset: status %h", status);
      errors++;
    end
    $display("first write after core reset: status %h", status);
    repeat (4) @(posedge ring_clk);
    write_expect(1, 16'h0024, 32'h0BAD_CAFE);
    if (g_node[1].commits != 3) begin
      $error("a coefficient commit during core reset reached the memory");
      errors++;
    end

    // core reset asserted while reads are crossing: each completes whole or with the error status
    write_expect(0, 16'h0024, 32'h6666_4444);
    fork
      begin
        for (int i = 0; i < 8; i++)
          send(8'h00, 16'h0024, 32'hFFFF_FFFF);
      end
      begin
        repeat (20) @(posedge ring_clk);
        core_rst_n[0] = 1'b0;
        repeat (12) @(posedge ring_clk);
        core_rst_n[0] = 1'b1;
      end
      begin
        int refused;
        refused = 0;
        for (int i = 0; i < 8; i++) begin
          receive(header, value, status);
          if (status == STATUS_CORE && value == 32'd0)
            refused++;
          else if (status != STATUS_DONE || (value != 32'h6666_4444 && value != 32'h8E89_BED6)) begin
            $error("read across a core reset: status %h data %h", status, value);
            errors++;
          end
        end
        if (refused == 0) begin
          $error("no read met the core reset");
          errors++;
        end
      end
    join
    repeat (8) @(posedge ring_clk);
    read_expect(0, 16'h0024, 32'h8E89_BED6);

    // ring reset in mid-traffic keeps the configuration
    write_expect(0, 16'h0024, 32'h7777_1111);
    write_expect(1, 16'h0024, 32'h8888_2222);
    fork
      send(8'h40, 16'h0024, 32'h9999_3333);
      begin
        repeat (9) @(posedge ring_clk);
        ring_rst_n = 1'b0;
      end
    join
    repeat (30) @(posedge ring_clk);
    returned.delete();
    if (cfg_ble_access_address[1] !== 32'h8888_2222) begin
      $error("ring reset changed node 1 configuration");
      errors++;
    end
    if (cfg_ble_access_address[0] !== 32'h7777_1111 && cfg_ble_access_address[0] !== 32'h9999_3333) begin
      $error("ring reset left a partial write: %h", cfg_ble_access_address[0]);
      errors++;
    end
    $display("write crossing at ring reset left %h", cfg_ble_access_address[0]);

    // frames during ring reset are not passed on
    send(8'h00, 16'h0000, 32'd0);
    repeat (40) @(posedge ring_clk);
    if (returned.size() != 0) begin
      $error("bytes left the ring during its reset");
      errors++;
    end
    ring_rst_n = 1'b1;

    // a header in the first cycle after the ring reset is ignored, the fourth cycle is taken
    send(8'h00, 16'h0000, 32'd0);
    repeat (40) @(posedge ring_clk);
    if (returned.size() != 0) begin
      $error("a frame sent during the ring reset release was taken");
      errors++;
    end
    read_expect(0, 16'h0000, 32'h4352_5801);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_expect(1, 16'h0024, 32'h8888_2222);

    // a frame cut short has no effect
    outgoing.push_back(8'h40);
    outgoing.push_back(8'h00);
    outgoing.push_back(8'h24);
    outgoing.push_back(8'h11);
    repeat (40) @(posedge ring_clk);
    returned.delete();
    read_expect(0, 16'h0024, cfg_ble_access_address[0]);
    if (cfg_ble_access_address[0][31:24] == 8'h11) begin
      $error("a cut frame wrote");
      errors++;
    end

    burst(20, 5);

    if (errors == 0)
      $display("ring_tb PASS");
    else
      $fatal(1, "ring_tb FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "ring_tb time-out");
  end

endmodule
