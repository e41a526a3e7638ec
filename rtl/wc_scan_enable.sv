// Scan enable qualified by test mode

module wc_scan_enable (
  input  logic scan_en,
  input  logic test_mode,
  output logic enable
);

  sg13g2_and2_2 u_gate (
    .A (scan_en),
    .B (test_mode),
    .X (enable)
  );

endmodule
