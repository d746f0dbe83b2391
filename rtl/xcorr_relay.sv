module xcorr_relay #(
  parameter int DESCRIPTOR_WIDTH = 159
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        smp_valid_in,
  input  logic [15:0]                 smp_i_in,
  input  logic [15:0]                 smp_q_in,
  input  logic                        restart_in,
  input  logic                        realign_in,
  input  logic                        dop_valid_in,
  input  logic [DESCRIPTOR_WIDTH-1:0] descriptor_in,
  input  logic [3:0]                  dop_dump_in,

  output logic                        smp_valid,
  output logic [15:0]                 smp_i,
  output logic [15:0]                 smp_q,
  output logic                        restart,
  output logic                        realign,
  output logic                        dop_valid,
  output logic [DESCRIPTOR_WIDTH-1:0] descriptor,
  output logic [3:0]                  dop_dump
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      restart <= 1'b0;
      realign <= 1'b0;
      dop_valid <= 1'b0;
    end else begin
      smp_valid <= smp_valid_in;
      restart <= restart_in;
      realign <= realign_in;
      dop_valid <= dop_valid_in;
    end
  end

  logic sample_clk;

  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid_in),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i <= smp_i_in;
    smp_q <= smp_q_in;
  end

  logic descriptor_clk;

  xcorr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (dop_valid_in),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= descriptor_in;
    dop_dump <= dop_dump_in;
  end

endmodule
