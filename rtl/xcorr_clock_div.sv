module xcorr_clock_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk
);

  logic both_reset;
  logic both_reset_held;
  logic skip_edge;

  assign both_reset = !core_rst_n && !axi_rst_n;

  // the set waits one cycle after both resets are seen, so that axi_clk still
  // gives the slave one edge with its reset asserted before it stops
  always_ff @(posedge clk) begin
    both_reset_held <= both_reset;
    if (both_reset && both_reset_held)
      skip_edge <= 1'b1;
    else
      skip_edge <= !skip_edge;
  end

  xcorr_clock_gate u_gate (
    .clk         (clk),
    .enable      (!skip_edge),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
