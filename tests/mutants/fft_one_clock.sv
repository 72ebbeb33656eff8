module fft_one_clock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [5:0]  out_position,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // G0 and G1 share core_clk and core_rst_n in functional mode
  crx_fft64 u_fft64 (
    .clk_first    (clk),
    .rst_first_n  (rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot         (slot),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_re        (in_re),
    .in_im        (in_im),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im)
  );

endmodule
