module xcorr_complex_mult (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               product_enable,
  input  logic               high_enable,
  input  logic               round_enable,
  input  logic signed [22:0] sum_i,
  input  logic signed [22:0] sum_q,
  input  logic signed [8:0]  cos_byte,
  input  logic signed [8:0]  sin_byte,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  localparam logic signed [39:0] HALF = 40'sd1 <<< 21;

  logic               product_clk;
  logic               high_clk;
  logic               round_clk;
  logic signed [30:0] i_cos;
  logic signed [30:0] q_sin;
  logic signed [30:0] q_cos;
  logic signed [30:0] i_sin;
  logic signed [31:0] real_high;
  logic signed [31:0] imag_high;
  logic signed [39:0] real_sum;
  logic signed [39:0] imag_sum;

  xcorr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  xcorr_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  xcorr_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (test_mode),
    .gated_clk   (round_clk)
  );

  // partial products, high bytes and then low bytes of the phasor
  always_ff @(posedge product_clk) begin
    i_cos <= sum_i * cos_byte;
    q_sin <= sum_q * sin_byte;
    q_cos <= sum_q * cos_byte;
    i_sin <= sum_i * sin_byte;
  end

  // high-byte sums
  always_ff @(posedge high_clk) begin
    real_high <= 32'(i_cos) + 32'(q_sin);
    imag_high <= 32'(q_cos) - 32'(i_sin);
  end

  // round half up, then drop 22 bits
  assign real_sum = (40'(real_high) <<< 8) + 40'(i_cos) + 40'(q_sin) + HALF;
  assign imag_sum = (40'(imag_high) <<< 8) + 40'(q_cos) - 40'(i_sin) + HALF;

  always_ff @(posedge round_clk) begin
    rotated_i <= real_sum[39:22];
    rotated_q <= imag_sum[39:22];
  end

endmodule
