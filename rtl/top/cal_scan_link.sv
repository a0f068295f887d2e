module cal_scan_link (
  input  logic scan_data,
  input  logic scan_en,
  output logic link
);

  sg13g2_and2_1 u_gate (
    .A (scan_data),
    .B (scan_en),
    .X (link)
  );

endmodule
