module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  // the gate as its function at the rising edge, which the proof turns into an enable
  assign GCLK = CLK & (GATE | SCE);

endmodule
