module xcorr_reset_bypass (
  input  logic test_mode,
  input  logic functional_n,
  input  logic test_n,
  output logic reset_n
);

  // a kit mux kept as an instance: synthesis would otherwise add consensus
  // terms that put the raw reset into functional cones
  sg13g2_mux2_1 u_mux (
    .A0 (functional_n),
    .A1 (test_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
