module crx_ring_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic        ack_refused,
  output logic [31:0] ack_data,
  output logic        core_up,

  input  logic [31:0] slot_count,
  output logic        cfg_rx_enable,
  output logic [31:0] cfg_ble_access_address,
  output logic [3:0]  cfg_ble_max_errors,
  output logic [10:0] cfg_ble_capture_bits,
  output logic [4:0]  cfg_oqpsk_max_errors,
  output logic [10:0] cfg_oqpsk_capture_bits,
  output logic [55:0] cfg_channel_mask,
  output logic        coef_wr_req,
  output logic [5:0]  coef_wr_branch,
  output logic [95:0] coef_wr_word,
  input  logic        coef_wr_ack,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,
  input  logic        fifo_in_reset,
  input  logic        fifo_gap,
  input  logic        capture_loss,
  output logic        capture_stop
);

  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'd3;
  localparam logic [3:0] INDEX_COEF_INDEX = 4'd4;
  localparam logic [3:0] INDEX_COEF_DATA0 = 4'd5;
  localparam logic [3:0] INDEX_COEF_DATA1 = 4'd6;
  localparam logic [3:0] INDEX_COEF_DATA2 = 4'd7;
  localparam logic [3:0] INDEX_COEF_COMMIT = 4'd8;
  localparam logic [3:0] INDEX_BLE_ACCESS_ADDRESS = 4'd9;
  localparam logic [3:0] INDEX_BLE_CONFIG = 4'd10;
  localparam logic [3:0] INDEX_OQPSK_CONFIG = 4'd11;
  localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd12;
  localparam logic [3:0] INDEX_CHANNEL_MASK0 = 4'd13;
  localparam logic [3:0] INDEX_CHANNEL_MASK1 = 4'd14;

  // request synchronizer
  logic req_seen;

  crx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  // a request already standing at the release is never served, and req_seen counts only once the
  // synchronizer, which the reset clears, has carried req for two edges
  logic req_settled;
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_settled <= 1'b0;
      armed <= 1'b0;
    end else begin
      req_settled <= core_up;
      if (req_settled && !req_seen)
        armed <= 1'b1;
    end
  end

  // request sequence
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_CONFIRM,
    ACCESS_EXECUTE,
    ACCESS_COEF,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    confirm_count;
  logic          access_write;
  logic [3:0]    access_index;
  logic [31:0]   access_data;
  logic          access_load;
  logic          write_strobe;
  logic          commit;

  assign access_load = (access_state == ACCESS_IDLE) & armed & req_seen;
  assign write_strobe = (access_state == ACCESS_EXECUTE) & access_write;
  assign commit = write_strobe & (access_index == INDEX_COEF_COMMIT);

  // the fields are taken when the request is first seen and used only if it
  // stays up for three more cycles, so a ring reset meeting the crossing
  // either leaves the access whole or cancels it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      confirm_count <= '0;
      ack <= 1'b0;
      coef_wr_req <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_load) begin
            access_state <= ACCESS_CONFIRM;
            confirm_count <= '0;
          end
        end
        ACCESS_CONFIRM: begin
          if (!req_seen)
            access_state <= ACCESS_IDLE;
          else if (confirm_count == 2'd2)
            access_state <= ACCESS_EXECUTE;
          else
            confirm_count <= confirm_count + 2'd1;
        end
        ACCESS_EXECUTE: begin
          if (commit && !bist_busy) begin
            access_state <= ACCESS_COEF;
            coef_wr_req <= 1'b1;
          end else begin
            access_state <= ACCESS_ACK;
            ack <= 1'b1;
          end
        end
        ACCESS_COEF: begin
          if (coef_wr_ack) begin
            access_state <= ACCESS_ACK;
            coef_wr_req <= 1'b0;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            access_state <= ACCESS_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // no reset, because the node may take the result after a core reset has cleared ack, which
  // qualifies it
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_EXECUTE)
      ack_refused <= commit & bist_busy;
  end

  // access fields
  logic access_clk;

  crx_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_index <= '0;
      access_data <= '0;
    end else begin
      access_write <= req_write;
      access_index <= req_index;
      access_data <= req_data;
    end
  end

  // control and coefficient index
  logic done_before;
  logic cfg_stop_on_loss;
  logic bist_finished;

  assign bist_finished = bist_done & ~done_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_before <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_stop_on_loss <= 1'b0;
      bist_start <= 1'b0;
      coef_wr_branch <= '0;
    end else begin
      done_before <= bist_done;
      bist_start <= write_strobe & (access_index == INDEX_CONTROL) & access_data[1];

      if (write_strobe && access_index == INDEX_CONTROL) begin
        cfg_rx_enable <= access_data[0];
        cfg_stop_on_loss <= access_data[2];
      end
      if (bist_finished)
        cfg_rx_enable <= 1'b0;

      if (write_strobe && access_index == INDEX_COEF_INDEX)
        coef_wr_branch <= access_data[5:0];
      if (access_state == ACCESS_COEF && coef_wr_ack)
        coef_wr_branch <= coef_wr_branch + 6'd1;
    end
  end

  // configuration, one clock gate per register
  // the gates stay open during reset, so that a simulation that starts with the reset already low
  // still loads the reset values, which the lanes and ring reads see
  logic        write_coef_data0;
  logic        write_coef_data1;
  logic        write_coef_data2;
  logic        write_ble_access_address;
  logic        write_ble_config;
  logic        write_oqpsk_config;
  logic        coef_data0_clk;
  logic        coef_data1_clk;
  logic        coef_data2_clk;
  logic        ble_access_address_clk;
  logic        ble_config_clk;
  logic        oqpsk_config_clk;
  logic [31:0] coef_data0;
  logic [31:0] coef_data1;
  logic [31:0] coef_data2;

  assign write_coef_data0 = write_strobe & (access_index == INDEX_COEF_DATA0);
  assign write_coef_data1 = write_strobe & (access_index == INDEX_COEF_DATA1);
  assign write_coef_data2 = write_strobe & (access_index == INDEX_COEF_DATA2);
  assign write_ble_access_address = write_strobe & (access_index == INDEX_BLE_ACCESS_ADDRESS);
  assign write_ble_config = write_strobe & (access_index == INDEX_BLE_CONFIG);
  assign write_oqpsk_config = write_strobe & (access_index == INDEX_OQPSK_CONFIG);
  assign coef_wr_word = {coef_data2, coef_data1, coef_data0};

  crx_clock_gate u_coef_data0_gate (
    .clk         (clk),
    .enable      (write_coef_data0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_data0_clk)
  );

  crx_clock_gate u_coef_data1_gate (
    .clk         (clk),
    .enable      (write_coef_data1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_data1_clk)
  );

  crx_clock_gate u_coef_data2_gate (
    .clk         (clk),
    .enable      (write_coef_data2 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_data2_clk)
  );

  crx_clock_gate u_ble_access_address_gate (
    .clk         (clk),
    .enable      (write_ble_access_address | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ble_access_address_clk)
  );

  crx_clock_gate u_ble_config_gate (
    .clk         (clk),
    .enable      (write_ble_config | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ble_config_clk)
  );

  crx_clock_gate u_oqpsk_config_gate (
    .clk         (clk),
    .enable      (write_oqpsk_config | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (oqpsk_config_clk)
  );

  always_ff @(posedge coef_data0_clk or negedge rst_n) begin
    if (!rst_n)
      coef_data0 <= '0;
    else
      coef_data0 <= access_data;
  end

  always_ff @(posedge coef_data1_clk or negedge rst_n) begin
    if (!rst_n)
      coef_data1 <= '0;
    else
      coef_data1 <= access_data;
  end

  always_ff @(posedge coef_data2_clk or negedge rst_n) begin
    if (!rst_n)
      coef_data2 <= '0;
    else
      coef_data2 <= access_data;
  end

  always_ff @(posedge ble_access_address_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_ble_access_address <= 32'h8E89_BED6;
    else
      cfg_ble_access_address <= access_data;
  end

  always_ff @(posedge ble_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ble_max_errors <= 4'd1;
      cfg_ble_capture_bits <= 11'd128;
    end else begin
      cfg_ble_max_errors <= access_data[3:0];
      cfg_ble_capture_bits <= access_data[26:16];
    end
  end

  always_ff @(posedge oqpsk_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_oqpsk_max_errors <= 5'd6;
      cfg_oqpsk_capture_bits <= 11'd128;
    end else begin
      cfg_oqpsk_max_errors <= access_data[4:0];
      cfg_oqpsk_capture_bits <= access_data[26:16];
    end
  end

  // capture mask, one bit per channel
  logic write_channel_mask0;
  logic write_channel_mask1;
  logic channel_mask0_clk;
  logic channel_mask1_clk;

  assign write_channel_mask0 = write_strobe & (access_index == INDEX_CHANNEL_MASK0);
  assign write_channel_mask1 = write_strobe & (access_index == INDEX_CHANNEL_MASK1);

  crx_clock_gate u_channel_mask0_gate (
    .clk         (clk),
    .enable      (write_channel_mask0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (channel_mask0_clk)
  );

  crx_clock_gate u_channel_mask1_gate (
    .clk         (clk),
    .enable      (write_channel_mask1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (channel_mask1_clk)
  );

  always_ff @(posedge channel_mask0_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_channel_mask[31:0] <= '1;
    else
      cfg_channel_mask[31:0] <= access_data;
  end

  always_ff @(posedge channel_mask1_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_channel_mask[55:32] <= '1;
    else
      cfg_channel_mask[55:32] <= access_data[23:0];
  end

  // sticky status
  logic status_gap;
  logic status_loss;
  logic clear_gap;
  logic clear_loss;

  assign clear_gap = write_strobe & (access_index == INDEX_STATUS) & access_data[0];
  assign clear_loss = write_strobe & (access_index == INDEX_STATUS) & access_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_gap <= 1'b0;
      status_loss <= 1'b0;
    end else begin
      status_gap <= (status_gap & ~clear_gap) | fifo_gap;
      status_loss <= (status_loss & ~clear_loss) | capture_loss;
    end
  end

  assign capture_stop = cfg_stop_on_loss & status_loss;

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (access_index)
      INDEX_CONTROL: read_value = {29'd0, cfg_stop_on_loss, 1'b0, cfg_rx_enable};
      INDEX_STATUS: read_value = {26'd0, fifo_in_reset, |bist_fail, bist_done, bist_busy, status_loss, status_gap};
      INDEX_BIST_FAIL: read_value = {19'd0, bist_fail};
      INDEX_COEF_INDEX: read_value = {26'd0, coef_wr_branch};
      INDEX_COEF_DATA0: read_value = coef_data0;
      INDEX_COEF_DATA1: read_value = coef_data1;
      INDEX_COEF_DATA2: read_value = coef_data2;
      INDEX_BLE_ACCESS_ADDRESS: read_value = cfg_ble_access_address;
      INDEX_BLE_CONFIG: read_value = {5'd0, cfg_ble_capture_bits, 12'd0, cfg_ble_max_errors};
      INDEX_OQPSK_CONFIG: read_value = {5'd0, cfg_oqpsk_capture_bits, 11'd0, cfg_oqpsk_max_errors};
      INDEX_SAMPLE_COUNT: read_value = slot_count;
      INDEX_CHANNEL_MASK0: read_value = cfg_channel_mask[31:0];
      INDEX_CHANNEL_MASK1: read_value = {8'd0, cfg_channel_mask[55:32]};
      default: read_value = 32'd0;
    endcase
  end

  logic read_load;
  logic read_clk;

  assign read_load = (access_state == ACCESS_EXECUTE) & ~access_write;

  crx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // no reset, as for ack_refused
  always_ff @(posedge read_clk)
    ack_data <= read_value;

endmodule
