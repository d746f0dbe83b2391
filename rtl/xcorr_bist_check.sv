module xcorr_bist_check #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             cmp,
  input  logic             expect_bit,
  input  logic [WIDTH-1:0] dout,
  output logic             fail
);

  logic [WIDTH-1:0] dout_q;
  logic             cmp_q;
  logic             expect_q;

  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_q    <= 1'b0;
      expect_q <= 1'b0;
      fail     <= 1'b0;
    end else begin
      cmp_q    <= cmp;
      expect_q <= expect_bit;
      if (clear) begin
        fail <= 1'b0;
      end else if (cmp_q && dout_q != {WIDTH{expect_q}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
