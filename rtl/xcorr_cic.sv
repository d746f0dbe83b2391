module xcorr_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_mark,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int WIDTH = 26;
  localparam logic signed [17:0] LIMIT = 18'sd32767;

  // slot boundaries
  logic [2:0] fill;
  logic       close_before;
  logic       close_after;
  logic [1:0] close_before_pipe;
  logic [2:0] close_after_pipe;
  logic       take;

  assign close_before = in_valid && in_mark && fill != 3'd0;
  assign close_after = in_valid && !in_mark && fill == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (in_valid) begin
      fill <= in_mark ? 3'd1 : fill + 3'd1;
    end
  end

  // A slot that a mark cuts short is taken while the marked sample is still
  // one integrator upstream, a full slot once its last sample has passed all
  // three. The two cannot fall in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_before_pipe <= '0;
      close_after_pipe <= '0;
    end else begin
      close_before_pipe <= {close_before_pipe[0], close_before};
      close_after_pipe <= {close_after_pipe[1:0], close_after};
    end
  end

  assign take = close_before_pipe[1] || close_after_pipe[2];

  // integrators, each one cycle behind the one before
  logic [1:0]              integrate_valid;
  logic [2:0]              integrate_enable;
  logic [2:0]              integrate_clk;
  logic signed [WIDTH-1:0] integ1_i;
  logic signed [WIDTH-1:0] integ1_q;
  logic signed [WIDTH-1:0] integ2_i;
  logic signed [WIDTH-1:0] integ2_q;
  logic signed [WIDTH-1:0] integ3_i;
  logic signed [WIDTH-1:0] integ3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate_valid <= '0;
    end else begin
      integrate_valid <= {integrate_valid[0], in_valid};
    end
  end

  // The gates of the reset flops below stay open while rst_n is low, so that
  // the reset also acts at a clock edge. A simulation that starts with rst_n
  // already low sees no falling edge and would keep the power-up values.
  assign integrate_enable = {integrate_valid, in_valid};

  for (genvar stage = 0; stage < 3; stage++) begin : g_integrate_gate
    xcorr_clock_gate u_gate (
      .clk         (clk),
      .enable      (integrate_enable[stage] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (integrate_clk[stage])
    );
  end

  always_ff @(posedge integrate_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      integ1_i <= '0;
      integ1_q <= '0;
    end else begin
      integ1_i <= integ1_i + WIDTH'(in_i);
      integ1_q <= integ1_q + WIDTH'(in_q);
    end
  end

  always_ff @(posedge integrate_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      integ2_i <= '0;
      integ2_q <= '0;
    end else begin
      integ2_i <= integ2_i + integ1_i;
      integ2_q <= integ2_q + integ1_q;
    end
  end

  always_ff @(posedge integrate_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      integ3_i <= '0;
      integ3_q <= '0;
    end else begin
      integ3_i <= integ3_i + integ2_i;
      integ3_q <= integ3_q + integ2_q;
    end
  end

  // combs
  logic [4:0]              comb_valid;
  logic [4:0]              comb_enable;
  logic [4:0]              comb_clk;
  logic signed [WIDTH-1:0] last3_i;
  logic signed [WIDTH-1:0] last3_q;
  logic signed [WIDTH-1:0] comb1_i;
  logic signed [WIDTH-1:0] comb1_q;
  logic signed [WIDTH-1:0] last1_i;
  logic signed [WIDTH-1:0] last1_q;
  logic signed [WIDTH-1:0] comb2_i;
  logic signed [WIDTH-1:0] comb2_q;
  logic signed [WIDTH-1:0] last2_i;
  logic signed [WIDTH-1:0] last2_q;
  logic signed [WIDTH-1:0] comb3_i;
  logic signed [WIDTH-1:0] comb3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= '0;
    end else begin
      comb_valid <= {comb_valid[3:0], take};
    end
  end

  assign comb_enable = {comb_valid[3:0], take};

  for (genvar stage = 0; stage < 5; stage++) begin : g_comb_gate
    xcorr_clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_enable[stage] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (comb_clk[stage])
    );
  end

  always_ff @(posedge comb_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      comb1_i <= '0;
      comb1_q <= '0;
      last3_i <= '0;
      last3_q <= '0;
    end else begin
      comb1_i <= integ3_i - last3_i;
      comb1_q <= integ3_q - last3_q;
      last3_i <= integ3_i;
      last3_q <= integ3_q;
    end
  end

  always_ff @(posedge comb_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb2_i <= '0;
      comb2_q <= '0;
      last1_i <= '0;
      last1_q <= '0;
    end else begin
      comb2_i <= comb1_i - last1_i;
      comb2_q <= comb1_q - last1_q;
      last1_i <= comb1_i;
      last1_q <= comb1_q;
    end
  end

  always_ff @(posedge comb_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      comb3_i <= '0;
      comb3_q <= '0;
      last2_i <= '0;
      last2_q <= '0;
    end else begin
      comb3_i <= comb2_i - last2_i;
      comb3_q <= comb2_q - last2_q;
      last2_i <= comb2_i;
      last2_q <= comb2_q;
    end
  end

  // round by 2**9, then saturate
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > LIMIT) begin
      saturate = 16'sd32767;
    end else if (value < -LIMIT) begin
      saturate = -16'sd32767;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge comb_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      round_i <= '0;
      round_q <= '0;
    end else begin
      round_i <= 18'((27'(comb3_i) + 27'sd256) >>> 9);
      round_q <= 18'((27'(comb3_q) + 27'sd256) >>> 9);
    end
  end

  always_ff @(posedge comb_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(round_i);
      out_q <= saturate(round_q);
    end
  end

  assign out_valid = comb_valid[4];

endmodule
