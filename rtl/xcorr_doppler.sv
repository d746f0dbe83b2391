module xcorr_doppler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_n,
  input  logic         test_mode,
  input  logic [127:0] doppler_step,
  input  logic         announce,
  input  logic         first,
  input  logic         integ_live,
  output logic [127:0] phasor
);

  localparam logic [31:0] PHASOR_OF_ZERO = {16'd32767, 16'd0};

  logic [4:0]         schedule;
  logic               advance;
  logic               lookup;
  logic [1:0]         hypothesis;
  logic               restart;
  logic [127:0]       phase;
  logic [31:0]        base;
  logic [31:0]        sum;
  logic [127:0]       staging;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  // Nothing here has a reset, since the schedule empties within five cycles
  // and the first announcement after any reset is a first segment, which takes
  // the constant phasor and rewrites every phase. An announcement restarts the
  // schedule at hypothesis 0, because a template start can follow a segment
  // boundary in the next cycle and must advance every phase from its restart.
  always_ff @(posedge clk) begin
    schedule <= announce ? 5'd1 : {schedule[3:0], 1'b0};
  end

  // the adder's select is decoded a cycle early to keep it off the adder path
  always_ff @(posedge clk) begin
    hypothesis <= announce ? 2'd0 : {schedule[1] | schedule[2], schedule[0] | schedule[2]};
  end

  assign advance = |schedule[3:0];
  assign lookup = |schedule[4:1];

  // next phases, one adder for all four
  assign base = restart ? 32'd0 : phase[31:0];
  assign sum = base + doppler_step[32*hypothesis +: 32];

  logic phase_clk;

  xcorr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= {sum, phase[127:32]};
  end

  // one table, read from the newest phase
  xcorr_sine_rom u_rom (
    .phase     (phase[127:120]),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  logic staging_clk;

  xcorr_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {cos_value, sin_value, staging[127:32]};
  end

  // descriptor phasors
  logic announce_clk;

  xcorr_clock_gate u_announce_gate (
    .clk         (clk),
    .enable      (announce),
    .test_enable (test_mode),
    .gated_clk   (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    restart <= first;
    phasor <= first ? {4{PHASOR_OF_ZERO}} : staging;
  end

  // staged and the table copies feed nothing but the assertion, and
  // synthesis drops them
  logic [3:0] staged;

  always_ff @(posedge clk) begin
    if (announce) begin
      staged <= 4'd0;
    end else if (lookup) begin
      staged <= {1'b1, staged[3:1]};
    end
  end

  logic [127:0] table_value;

  for (genvar index = 0; index < 4; index++) begin : g_check
    xcorr_sine_rom u_check_rom (
      .phase     (phase[32*index+24 +: 8]),
      .cos_value (table_value[32*index+16 +: 16]),
      .sin_value (table_value[32*index +: 16])
    );
  end

  // A later segment of an integration that can still be dumped needs four
  // lookups since the last announcement, and each staging word must be the
  // table's value at its hypothesis's phase, so a lookup left over from an
  // earlier announcement fails. First segments take the constant phasor, and
  // an integration that a write, reset, realignment or memory test has
  // invalidated is never dumped.
  staging_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1)
    !announce || first || !integ_live || (staged == 4'hF && staging == table_value));

endmodule
