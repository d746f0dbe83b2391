module xcorr_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_mark,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [7:0]         phase,
  output logic               out_valid,
  output logic               out_mark,
  output logic signed [16:0] out_i,
  output logic signed [16:0] out_q
);

  localparam logic signed [24:0] HALF = 25'sd16384;

  logic [2:0] valid_pipe;
  logic [2:0] mark_pipe;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      mark_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      mark_pipe <= {mark_pipe[1:0], in_mark};
    end
  end

  // table lookup
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] cos_reg;
  logic signed [15:0] sin_reg;
  logic               lookup_clk;

  xcorr_sine_rom u_sine_rom (
    .phase     (phase),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  xcorr_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    cos_reg <= cos_value;
    sin_reg <= sin_value;
  end

  // Each product is split at bit 8 of the table value. The two halves of a
  // sum of products are added in one tree, with the rounding constant in
  // the low half, so that no adder is wider than 26 bits.
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;
  logic signed [24:0] ic_low;
  logic signed [24:0] ic_high;
  logic signed [24:0] qs_low;
  logic signed [24:0] qs_high;
  logic signed [24:0] qc_low;
  logic signed [24:0] qc_high;
  logic signed [24:0] is_low;
  logic signed [24:0] is_high;
  logic signed [24:0] sum_i_low;
  logic signed [24:0] sum_i_high;
  logic signed [24:0] sum_q_low;
  logic signed [24:0] sum_q_high;
  logic               product_clk;

  assign cos_low = $signed({1'b0, cos_reg[7:0]});
  assign sin_low = $signed({1'b0, sin_reg[7:0]});
  assign cos_high = cos_reg[15:8];
  assign sin_high = sin_reg[15:8];
  assign ic_low = sample_i * cos_low;
  assign ic_high = sample_i * cos_high;
  assign qs_low = sample_q * sin_low;
  assign qs_high = sample_q * sin_high;
  assign qc_low = sample_q * cos_low;
  assign qc_high = sample_q * cos_high;
  assign is_low = sample_i * sin_low;
  assign is_high = sample_i * sin_high;

  xcorr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sum_i_low <= ic_low + qs_low + HALF;
    sum_i_high <= ic_high + qs_high;
    sum_q_low <= qc_low - is_low + HALF;
    sum_q_high <= qc_high - is_high;
  end

  // recombine halves
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic               result_clk;

  assign total_i = (34'(sum_i_high) <<< 8) + 34'(sum_i_low);
  assign total_q = (34'(sum_q_high) <<< 8) + 34'(sum_q_low);

  xcorr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_i <= total_i[31:15];
    out_q <= total_q[31:15];
  end

  assign out_valid = valid_pipe[2];
  assign out_mark = mark_pipe[2];

endmodule
