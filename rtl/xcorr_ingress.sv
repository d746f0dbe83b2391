module xcorr_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_active,
  input  logic [3:0]  room,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        time_mark,

  output logic        accept,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        mark
);

  // marks during the memory test are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      accept <= 1'b0;
      mark <= 1'b0;
    end else begin
      in_ready <= !mbist_active && (&room);
      accept <= in_valid && in_ready;
      mark <= time_mark && !mbist_active;
    end
  end

  // samples taken only when accepted
  logic sample_clk;

  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid && in_ready),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

endmodule
