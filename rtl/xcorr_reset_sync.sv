module xcorr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic warn_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Both edges pass through the two-flop synchronizer, so the domain enters and
  // leaves reset on an edge. Two more flops let warn_n lead the reset by two
  // clk cycles, one axi_clk cycle, so that a ready that the AXI slave raised
  // while warn_n was high is sampled by the master before the core enters reset.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  xcorr_reset_bypass u_warn_bypass (
    .test_mode    (test_mode),
    .functional_n (stage2),
    .test_n       (reset_in_n),
    .reset_n      (warn_n)
  );

  xcorr_reset_bypass u_reset_bypass (
    .test_mode    (test_mode),
    .functional_n (stage4),
    .test_n       (reset_in_n),
    .reset_n      (reset_out_n)
  );

endmodule
