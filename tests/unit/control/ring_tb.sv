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

  // returned frames with their lengths, byte 0 in the top bits
  logic [63:0] frame_value [$];
  int          frame_length [$];
  logic [63:0] part_value = '0;
  int          part_length = 0;

  always @(posedge ring_clk) begin
    if (return_valid) begin
      part_value[63 - 8 * part_length -: 8] = return_byte;
      part_length++;
    end
    if (part_length == 8 || (!return_valid && part_length != 0)) begin
      frame_value.push_back(part_value);
      frame_length.push_back(part_length);
      part_value = '0;
      part_length = 0;
    end
  end

  // crossing starts of node 0, launched or refused at once
  realtime crossing_starts [$];

  always @(negedge ring_clk) begin
    if (g_node[0].u_ring.u_node.launch || g_node[0].u_ring.u_node.refuse_launch)
      crossing_starts.push_back($realtime + RING_PERIOD / 2.0);
  end

  // host, driving on the falling edge from a queue of bytes and idle cycles
  logic [8:0] outgoing [$];

  always @(negedge ring_clk) begin
    if (outgoing.size() != 0) begin
      {host_valid, host_byte} = outgoing.pop_front();
    end else begin
      host_byte = '0;
      host_valid = 1'b0;
    end
  end

  task automatic queue_frame(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] frame [8];
    frame = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int i = 0; i < 8; i++)
      outgoing.push_back({1'b1, frame[i]});
  endtask

  task automatic send(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    queue_frame(header, address, data);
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
      queue_frame({1'b0, write, 6'(node)}, 16'h0024, data);
    end
    for (int i = 0; i < count; i++) begin
      receive(header, value, status);
      if (header !== expect_header[i] || status !== expect_status[i] || value !== expect_value[i]) begin
        $error("burst frame %0d: header %h status %h data %h, expected %h %h %h", i, header, status, value,
               expect_header[i], expect_status[i], expect_value[i]);
        errors++;
      end
    end
  endtask

  // crossing figures of node 0 in ring cycles while its core runs: launch to result, launch to idle,
  // header to launch, header to result
  bit      figures_on = 1'b1;
  realtime launch_time = 0;
  realtime created_time [2];
  bit      handshake_open = 1'b0;
  int      most_result = 0;
  int      most_handshake = 0;
  int      most_launch = 0;
  int      most_latency = 0;

  function automatic int cycles_since(input realtime since);
    return $rtoi(($realtime - since) / RING_PERIOD + 0.5);
  endfunction

  always @(negedge ring_clk) begin
    if (g_node[0].u_ring.u_node.create)
      created_time[g_node[0].u_ring.u_node.in_pointer] = $realtime;
    if (g_node[0].u_ring.u_node.launch) begin
      launch_time = $realtime;
      if (figures_on && cycles_since(created_time[g_node[0].u_ring.u_node.launch_slot]) + 1 > most_launch)
        most_launch = cycles_since(created_time[g_node[0].u_ring.u_node.launch_slot]) + 1;
    end
    if (g_node[0].u_ring.u_node.complete && figures_on) begin
      handshake_open = 1'b1;
      if (cycles_since(launch_time) > most_result)
        most_result = cycles_since(launch_time);
      if (cycles_since(created_time[g_node[0].u_ring.u_node.busy_slot]) + 1 > most_latency)
        most_latency = cycles_since(created_time[g_node[0].u_ring.u_node.busy_slot]) + 1;
    end
    if (handshake_open && g_node[0].u_ring.u_node.engine_state == 0) begin
      handshake_open = 1'b0;
      if (cycles_since(launch_time) - 1 > most_handshake)
        most_handshake = cycles_since(launch_time) - 1;
    end
  end

  // frames of any length, each with its own idle cycles after it, checked against a model of
  // COEF_DATA0 and BLE_ACCESS_ADDRESS in both nodes while both cores run
  typedef struct {
    int          node;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          length;
    int          idle;
  } piece_t;

  piece_t pieces [$];

  task automatic add_piece(input int node, input bit write, input logic [15:0] address, input logic [31:0] data,
                           input int length, input int idle);
    piece_t piece;
    piece.node = node;
    piece.write = write;
    piece.address = address;
    piece.data = data;
    piece.length = length;
    piece.idle = idle;
    pieces.push_back(piece);
  endtask

  task automatic play(input string name);
    logic [31:0] model [2][2];
    logic [63:0] expect_value [$];
    logic [63:0] expect_mask [$];
    int          misses;

    for (int n = 0; n < 2; n++) begin
      model[n][0] = coef_wr_word[n][31:0];
      model[n][1] = cfg_ble_access_address[n];
    end
    frame_value.delete();
    frame_length.delete();

    foreach (pieces[i]) begin
      logic [7:0]  frame [8];
      int          register;
      logic [31:0] value;
      logic [63:0] mask;
      register = (pieces[i].address == 16'h0024) ? 1 : 0;
      value = pieces[i].write ? pieces[i].data : model[pieces[i].node][register];
      frame = '{{1'b0, pieces[i].write, 6'(pieces[i].node)}, pieces[i].address[15:8], pieces[i].address[7:0],
                pieces[i].data[31:24], pieces[i].data[23:16], pieces[i].data[15:8], pieces[i].data[7:0], 8'h00};
      for (int b = 0; b < pieces[i].length; b++)
        outgoing.push_back({1'b1, frame[b]});
      for (int b = 0; b < pieces[i].idle; b++)
        outgoing.push_back(9'h000);

      // a read cut before its last data byte carries 0 in the data bytes that it has
      mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * pieces[i].length));
      if (pieces[i].length < 7 && !pieces[i].write)
        value = '0;
      expect_value.push_back({1'b1, pieces[i].write, 6'd0, pieces[i].address, value, STATUS_DONE});
      expect_mask.push_back(mask);
      if (pieces[i].write && pieces[i].length >= 7)
        model[pieces[i].node][register] = pieces[i].data;
    end

    while (outgoing.size() != 0)
      @(posedge ring_clk);
    repeat (2 * NODE_DELAY + 8) @(posedge ring_clk);
    returned.delete();

    misses = 0;
    if (frame_value.size() != pieces.size()) begin
      $error("%s: %0d frames returned, %0d sent", name, frame_value.size(), pieces.size());
      misses++;
    end else begin
      foreach (pieces[i]) begin
        if (frame_length[i] != pieces[i].length || (frame_value[i] & expect_mask[i]) !== (expect_value[i] & expect_mask[i])) begin
          if (misses < 4)
            $error("%s: frame %0d of %0d bytes returned %h (%0d bytes), expected %h", name, i, pieces[i].length,
                   frame_value[i], frame_length[i], expect_value[i] & expect_mask[i]);
          misses++;
        end
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (coef_wr_word[n][31:0] !== model[n][0] || cfg_ble_access_address[n] !== model[n][1]) begin
        $error("%s: node %0d holds %h %h, expected %h %h", name, n, coef_wr_word[n][31:0], cfg_ble_access_address[n],
               model[n][0], model[n][1]);
        misses++;
      end
    end
    errors += misses;
    pieces.delete();
  endtask

  // random frames to both nodes, cut after 1 to 7 bytes or whole, with 0 to 2 idle cycles after a whole
  // frame and 1 to 3 after a cut one
  int unsigned draw_state;

  function automatic int unsigned draw(input int unsigned range);
    draw_state = draw_state * 32'd1103515245 + 32'd12345;
    return (draw_state >> 16) % range;
  endfunction

  task automatic cut_traffic(input int count, input int unsigned seed);
    draw_state = seed;
    for (int i = 0; i < count; i++) begin
      int length;
      length = (draw(5) < 2) ? 1 + draw(7) : 8;
      add_piece(draw(2), draw(2) == 1, (draw(2) == 1) ? 16'h0024 : 16'h0014, {16'(draw(65536)), 16'(i)},
                length, (length < 8) ? 1 + draw(3) : draw(3));
    end
    play($sformatf("cut traffic seed %0d", seed));
  endtask

  // core reset of node 0 from and to the given ring cycles after now
  task automatic reset_pulse(input real fall, input real rise);
    #(fall * RING_PERIOD);
    core_rst_n[0] = 1'b0;
    #((rise - fall) * RING_PERIOD);
    core_rst_n[0] = 1'b1;
  endtask

  // an access of node 0 with its core reset placed in ring cycles from the crossing start
  task automatic reset_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input real fall, input real rise, output logic [7:0] status, output logic [31:0] value);
    logic [7:0] header;
    real        start;
    start = write ? 8.0 : 4.0;
    returned.delete();
    queue_frame({1'b0, write, 6'd0}, address, data);
    @(negedge ring_clk);
    @(posedge ring_clk);
    reset_pulse(start + fall, start + rise);
    receive(header, value, status);
    repeat (8) @(posedge ring_clk);
  endtask

  // a cut frame for node 0 followed by whole frames: after the cut, idle cycles, a read of COEF_DATA0,
  // idle cycles, a write of BLE_ACCESS_ADDRESS and its read
  task automatic cut_cases();
    for (int length = 1; length <= 7; length++) begin
      for (int variant = 0; variant < 8; variant++) begin
        add_piece(0, variant[2] == 1'b0, 16'h0014, 32'h9900_0000 + length, length, 1 + variant[0]);
        add_piece(0, 1'b0, 16'h0014, 32'hFFFF_FFFF, 8, variant[1]);
        add_piece(0, 1'b1, 16'h0024, 32'h2222_0000 + 16 * length + variant, 8, 0);
        add_piece(0, 1'b0, 16'h0024, 32'hFFFF_FFFF, 8, 2);
      end
      play($sformatf("cut after %0d bytes", length));
    end
  endtask

  // a write or read whose crossing starts while the core reset is asserted: status 0x03 and no effect
  task automatic reset_start_cases();
    logic [31:0] value;
    logic [7:0]  status;
    real         falls [6];
    real         rises [2];
    int          commits_before;
    falls = '{-0.1, -0.3, -0.7, -1.1, -1.6, -2.3};
    rises = '{3.0, 6.0};
    foreach (falls[f]) begin
      foreach (rises[r]) begin
        write_expect(0, 16'h0024, 32'h1234_0000 + 16 * f + r);
        reset_access(1'b1, 16'h0024, 32'h0000_5003, falls[f], rises[r], status, value);
        if (status !== STATUS_CORE) begin
          $error("write with the core reset %0.1f cycles before its crossing: status %h", -falls[f], status);
          errors++;
        end
        read_expect(0, 16'h0024, 32'h8E89_BED6);

        reset_access(1'b0, 16'h0024, 32'hFFFF_FFFF, falls[f], rises[r], status, value);
        if (status !== STATUS_CORE || value !== 32'd0) begin
          $error("read with the core reset %0.1f cycles before its crossing: status %h data %h", -falls[f], status, value);
          errors++;
        end

        reset_access(1'b1, 16'h0010, 32'd9, falls[f], rises[r], status, value);
        if (status !== STATUS_CORE) begin
          $error("COEF_INDEX write with the core reset %0.1f cycles before its crossing: status %h", -falls[f], status);
          errors++;
        end
        read_expect(0, 16'h0010, 32'd0);

        commits_before = g_node[0].commits;
        reset_access(1'b1, 16'h0020, 32'd0, falls[f], rises[r], status, value);
        if (status !== STATUS_CORE || g_node[0].commits != commits_before) begin
          $error("commit with the core reset %0.1f cycles before its crossing: status %h, %0d commits", -falls[f],
                 status, g_node[0].commits - commits_before);
          errors++;
        end
        read_expect(0, 16'h0010, 32'd0);
      end
    end
  endtask

  // a write right behind one that met the reset assertion: 0x03 only with no effect, and normal
  // completion once its crossing starts more than 4 cycles after the release
  task automatic reset_follow_cases();
    logic [7:0]  header;
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  first_status;
    real         releases [4];
    realtime     edge_zero;
    realtime     release_time;
    real         after_release;
    int          done_count;
    int          refused_count;
    releases = '{3.0, 4.5, 6.0, 7.5};
    done_count = 0;
    refused_count = 0;
    foreach (releases[r]) begin
      for (int gap = 0; gap < 4; gap++) begin
        logic [7:0]  frame [8];
        logic [31:0] data;
        data = 32'h0000_A000 + 16 * r + gap;
        write_expect(0, 16'h0024, 32'h5678_0000 + data[15:0]);
        returned.delete();
        crossing_starts.delete();
        frame = '{8'h40, 8'h00, 8'h24, 8'h00, 8'h00, 8'h50, 8'h03, 8'h00};
        for (int b = 0; b < 8; b++)
          outgoing.push_back({1'b1, frame[b]});
        for (int b = 0; b < gap; b++)
          outgoing.push_back(9'h000);
        frame = '{8'h40, 8'h00, 8'h24, data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
        for (int b = 0; b < 8; b++)
          outgoing.push_back({1'b1, frame[b]});
        @(negedge ring_clk);
        @(posedge ring_clk);
        edge_zero = $realtime;
        reset_pulse(8.0 - 0.7, 8.0 + releases[r]);
        release_time = edge_zero + (8.0 + releases[r]) * RING_PERIOD;
        receive(header, value, first_status);
        receive(header, value, status);
        repeat (8) @(posedge ring_clk);
        after_release = (crossing_starts.size() == 2) ? (crossing_starts[1] - release_time) / RING_PERIOD : -99.0;
        if (first_status !== STATUS_CORE || crossing_starts.size() != 2) begin
          $error("write at the reset assertion: status %h, %0d crossings", first_status, crossing_starts.size());
          errors++;
        end
        if (status === STATUS_DONE) begin
          done_count++;
          read_expect(0, 16'h0024, data);
        end else if (status === STATUS_CORE && after_release <= 4.0) begin
          refused_count++;
          read_expect(0, 16'h0024, 32'h8E89_BED6);
        end else begin
          $error("write starting %0.2f cycles after the release: status %h", after_release, status);
          errors++;
        end
      end
    end
    $display("FIGURE ring_writes_after_release done %0d refused %0d", done_count, refused_count);
  endtask

  // a read or a refused commit whose crossing meets the reset assertion: 0x01 with the value or 0x04,
  // otherwise 0x03 with data 0
  task automatic reset_meet_cases();
    logic [31:0] value;
    logic [7:0]  status;
    int          done_count;
    int          refused_count;
    int          commits_before;
    done_count = 0;
    refused_count = 0;
    write_expect(0, 16'h0024, 32'h8E89_BED6);
    for (int step = 0; step <= 16; step++) begin
      reset_access(1'b0, 16'h0024, 32'hFFFF_FFFF, 2.0 + 0.1 * step, 7.0 + 0.1 * step, status, value);
      if (status === STATUS_DONE && value === 32'h8E89_BED6)
        done_count++;
      else if (status === STATUS_CORE && value === 32'd0)
        refused_count++;
      else begin
        $error("read with the core reset %0.1f cycles after its crossing: status %h data %h", 2.0 + 0.1 * step,
               status, value);
        errors++;
      end
    end
    $display("FIGURE ring_reads_at_assertion done %0d refused %0d", done_count, refused_count);

    @(posedge core_clk);
    bist_busy[0] <= 1'b1;
    commits_before = g_node[0].commits;
    for (int step = 0; step <= 16; step++) begin
      reset_access(1'b1, 16'h0020, 32'd0, 2.0 + 0.1 * step, 7.0 + 0.1 * step, status, value);
      if (status !== STATUS_REFUSED && status !== STATUS_CORE) begin
        $error("refused commit with the core reset %0.1f cycles after its crossing: status %h", 2.0 + 0.1 * step,
               status);
        errors++;
      end
    end
    if (g_node[0].commits != commits_before) begin
      $error("a refused commit reached the memory");
      errors++;
    end
    @(posedge core_clk);
    bist_busy[0] <= 1'b0;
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
    read_expect(0, 16'h0000, 32'h4352_5804);
    read_expect(1, 16'h0000, 32'h4352_5804);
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
    access(0, 1'b0, 16'h003C, 32'd0, STATUS_ADDRESS, 32'd0, 1'b1);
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
    figures_on = 1'b0;
    core_rst_n[1] = 1'b0;
    access(1, 1'b1, 16'h0024, 32'hDEAD_BEEF, STATUS_CORE, 32'hDEAD_BEEF, 1'b1);
    access(1, 1'b0, 16'h0024, 32'd0, STATUS_CORE, 32'd0, 1'b1);
    access(1, 1'b1, 16'h0020, 32'd0, STATUS_CORE, 32'd0, 1'b0);
    read_expect(1, 16'h0000, 32'h4352_5804);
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
    for (int i = 0; i < 8; i++)
      queue_frame(8'h00, 16'h0024, 32'hFFFF_FFFF);
    repeat (20) @(posedge ring_clk);
    core_rst_n[0] = 1'b0;
    repeat (12) @(posedge ring_clk);
    core_rst_n[0] = 1'b1;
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
    repeat (8) @(posedge ring_clk);
    read_expect(0, 16'h0024, 32'h8E89_BED6);

    // ring reset in mid-traffic keeps the configuration
    write_expect(0, 16'h0024, 32'h7777_1111);
    write_expect(1, 16'h0024, 32'h8888_2222);
    queue_frame(8'h40, 16'h0024, 32'h9999_3333);
    repeat (9) @(posedge ring_clk);
    ring_rst_n = 1'b0;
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
    read_expect(0, 16'h0000, 32'h4352_5804);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_expect(1, 16'h0024, 32'h8888_2222);

    // a frame cut short has no effect
    outgoing.push_back(9'h140);
    outgoing.push_back(9'h100);
    outgoing.push_back(9'h124);
    outgoing.push_back(9'h111);
    repeat (40) @(posedge ring_clk);
    returned.delete();
    read_expect(0, 16'h0024, cfg_ble_access_address[0]);
    if (cfg_ble_access_address[0][31:24] == 8'h11) begin
      $error("a cut frame wrote");
      errors++;
    end

    // cut frames, then cut frames to both nodes at every header spacing
    figures_on = 1'b1;
    cut_cases();
    cut_traffic(300, 1);
    cut_traffic(300, 2);
    cut_traffic(300, 3);
    figures_on = 1'b0;

    // core resets placed around crossings of node 0
    reset_start_cases();
    reset_follow_cases();
    reset_meet_cases();

    figures_on = 1'b1;
    burst(20, 5);

    $display("FIGURE ring_crossing_result_cycles %0d", most_result);
    $display("FIGURE ring_crossing_handshake_cycles %0d", most_handshake);
    $display("FIGURE ring_crossing_latest_launch_cycle %0d", most_launch);
    $display("FIGURE ring_crossing_latest_result_cycle %0d", most_latency);

    if (errors == 0)
      $display("ring_tb PASS");
    else
      $fatal(1, "ring_tb FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "ring_tb time-out");
  end

endmodule
