module xcorr_doppler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] doppler_step,
  input  logic         announce,
  input  logic         first,
  output logic [127:0] phasor
);

  logic phasor_clk;

  xcorr_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (announce),
    .test_enable (test_mode),
    .gated_clk   (phasor_clk)
  );

  for (genvar h = 0; h < 4; h++) begin : g_hypothesis
    logic [31:0]        phase;
    logic [31:0]        ahead;
    logic [7:0]         index;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;

    // ahead is one step past the last announced phase, ready long before the next segment
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 32'd0;
        ahead <= 32'd0;
      end else begin
        if (announce) begin
          phase <= first ? 32'd0 : ahead;
        end
        ahead <= phase + doppler_step[32*h +: 32];
      end
    end

    assign index = first ? 8'd0 : ahead[31:24];

    xcorr_sine_rom u_rom (
      .phase     (index),
      .cos_value (cos_value),
      .sin_value (sin_value)
    );

    always_ff @(posedge phasor_clk) begin
      phasor[32*h +: 32] <= {cos_value, sin_value};
    end
  end

endmodule
