module xcorr_lanes #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 shift,
  input  logic [31:0]          shift_sample,
  input  logic                 step,
  input  logic                 first,
  input  logic                 chip,
  input  logic                 capture,
  output logic [LANES*23-1:0]  sum_i,
  output logic [LANES*23-1:0]  sum_q
);

  logic [31:0] chain [LANES+1];

  assign chain[LANES] = shift_sample;

  // lane k holds sample a+l0+n+k at step n
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xcorr_lane u_lane (
      .clk       (clk),
      .test_mode (test_mode),
      .shift     (shift),
      .sample_in (chain[lane+1]),
      .sample    (chain[lane]),
      .step      (step),
      .first     (first),
      .chip      (chip),
      .capture   (capture),
      .sum_i     (sum_i[23*lane +: 23]),
      .sum_q     (sum_q[23*lane +: 23])
    );
  end

endmodule
