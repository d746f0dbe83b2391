module xcorr_ingress (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

endmodule
