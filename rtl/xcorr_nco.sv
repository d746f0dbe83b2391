module xcorr_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic [31:0] freq,
  output logic [7:0]  phase
);

  logic [15:0] theta_low;
  logic [15:0] theta_high;
  logic        carry;
  logic [15:0] freq_high;
  logic        advance_delayed;
  logic        low_clk;
  logic        high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delayed <= 1'b0;
    end else begin
      advance_delayed <= advance;
    end
  end

  // Both gates stay open while rst_n is low, as in the decimator, because the
  // phase must start from zero after a reset that never falls.
  xcorr_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  xcorr_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (advance_delayed || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  // the upper half is added one cycle after the lower half, so phase is the
  // index of the sample that advanced in the previous cycle
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_low <= '0;
      carry <= 1'b0;
      freq_high <= '0;
    end else begin
      {carry, theta_low} <= {1'b0, theta_low} + {1'b0, freq[15:0]};
      freq_high <= freq[31:16];
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_high <= '0;
    end else begin
      theta_high <= theta_high + freq_high + 16'(carry);
    end
  end

  assign phase = theta_high[15:8];

endmodule
