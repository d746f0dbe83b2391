module xcorr_complex_mult (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               product_enable,
  input  logic               round_enable,
  input  logic signed [22:0] sum_i,
  input  logic signed [22:0] sum_q,
  input  logic signed [15:0] cos_value,
  input  logic signed [15:0] sin_value,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  localparam logic signed [39:0] HALF = 40'sd1 <<< 21;

  logic               product_clk;
  logic               round_clk;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [30:0] i_cos_high;
  logic signed [30:0] i_cos_low;
  logic signed [30:0] q_sin_high;
  logic signed [30:0] q_sin_low;
  logic signed [30:0] q_cos_high;
  logic signed [30:0] q_cos_low;
  logic signed [30:0] i_sin_high;
  logic signed [30:0] i_sin_low;
  logic signed [39:0] real_sum;
  logic signed [39:0] imag_sum;

  xcorr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  xcorr_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (test_mode),
    .gated_clk   (round_clk)
  );

  // split each phasor component into a signed high and an unsigned low byte
  assign cos_high = cos_value[15:8];
  assign cos_low  = {1'b0, cos_value[7:0]};
  assign sin_high = sin_value[15:8];
  assign sin_low  = {1'b0, sin_value[7:0]};

  // partial products
  always_ff @(posedge product_clk) begin
    i_cos_high <= sum_i * cos_high;
    i_cos_low  <= sum_i * cos_low;
    q_sin_high <= sum_q * sin_high;
    q_sin_low  <= sum_q * sin_low;
    q_cos_high <= sum_q * cos_high;
    q_cos_low  <= sum_q * cos_low;
    i_sin_high <= sum_i * sin_high;
    i_sin_low  <= sum_i * sin_low;
  end

  // round half up, then drop 22 bits
  assign real_sum = (40'(i_cos_high) <<< 8) + 40'(i_cos_low)
                  + (40'(q_sin_high) <<< 8) + 40'(q_sin_low) + HALF;
  assign imag_sum = (40'(q_cos_high) <<< 8) + 40'(q_cos_low)
                  - (40'(i_sin_high) <<< 8) - 40'(i_sin_low) + HALF;

  always_ff @(posedge round_clk) begin
    rotated_i <= real_sum[39:22];
    rotated_q <= imag_sum[39:22];
  end

endmodule
