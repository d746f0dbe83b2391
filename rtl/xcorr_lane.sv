module xcorr_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        shift,
  input  logic [31:0] sample_in,
  output logic [31:0] sample,
  input  logic        step,
  input  logic        first,
  input  logic        chip,
  input  logic        capture,
  output logic [22:0] sum_i,
  output logic [22:0] sum_q
);

  logic        sample_clk;
  logic        accumulate_clk;
  logic        capture_clk;
  logic [22:0] base_i;
  logic [22:0] base_q;
  logic [22:0] addend_i;
  logic [22:0] addend_q;
  logic [22:0] accum_i;
  logic [22:0] accum_q;

  // sample register
  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_in;
  end

  // accumulator, subtracting on a zero chip through the carry input
  xcorr_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  assign base_i = first ? '0 : accum_i;
  assign base_q = first ? '0 : accum_q;
  assign addend_i = {{7{sample[31]}}, sample[31:16]} ^ {23{!chip}};
  assign addend_q = {{7{sample[15]}}, sample[15:0]} ^ {23{!chip}};

  always_ff @(posedge accumulate_clk) begin
    accum_i <= base_i + addend_i + 23'(!chip);
    accum_q <= base_q + addend_q + 23'(!chip);
  end

  // hand-off copy
  xcorr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sum_i <= accum_i;
    sum_q <= accum_q;
  end

endmodule
