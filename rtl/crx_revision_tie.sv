module crx_revision_tie #(
  parameter logic [31:0] VALUE = '0
) (
  output logic [31:0] value
);

  // a tie-high and a tie-low cell for each bit, so that a metal change can move the bit to the other
  for (genvar i = 0; i < 32; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
