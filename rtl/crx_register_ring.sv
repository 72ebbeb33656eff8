module crx_register_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // crossing between the node and the register file
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_data;
  logic        ack;
  logic        ack_refused;
  logic [31:0] ack_data;
  logic        core_up;

  crx_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .req            (req),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_data       (req_data),
    .ack            (ack),
    .ack_refused    (ack_refused),
    .ack_data       (ack_data),
    .core_up        (core_up)
  );

  crx_ring_registers u_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .req                    (req),
    .req_write              (req_write),
    .req_index              (req_index),
    .req_data               (req_data),
    .ack                    (ack),
    .ack_refused            (ack_refused),
    .ack_data               (ack_data),
    .core_up                (core_up),
    .slot_count             (slot_count),
    .cfg_rx_enable          (cfg_rx_enable),
    .cfg_ble_access_address (cfg_ble_access_address),
    .cfg_ble_max_errors     (cfg_ble_max_errors),
    .cfg_ble_capture_bits   (cfg_ble_capture_bits),
    .cfg_oqpsk_max_errors   (cfg_oqpsk_max_errors),
    .cfg_oqpsk_capture_bits (cfg_oqpsk_capture_bits),
    .cfg_channel_mask       (cfg_channel_mask),
    .coef_wr_req            (coef_wr_req),
    .coef_wr_branch         (coef_wr_branch),
    .coef_wr_word           (coef_wr_word),
    .coef_wr_ack            (coef_wr_ack),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .fifo_in_reset          (fifo_in_reset),
    .fifo_gap               (fifo_gap),
    .capture_loss           (capture_loss),
    .capture_stop           (capture_stop)
  );

endmodule
