module xcorr_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_active,
  input  logic        ctrl_enable,
  input  logic [6:0]  template_len,
  input  logic [14:0] integ_len,
  input  logic        inval_all,
  input  logic [3:0]  inval_carrier,

  input  logic        accept,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        mark,

  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic        restart,
  output logic        realign,

  output logic        announce,
  output logic        first,
  output logic        dop_valid,
  output logic [8:0]  dop_start,
  output logic [5:0]  dop_tseg,
  output logic [14:0] dop_iseg,
  output logic        dop_first,
  output logic [3:0]  dop_dump,

  output logic [3:0]  dump_push,
  output logic [15:0] dump_number,
  output logic [15:0] integ_count,
  output logic        ev_realign,
  output logic        ev_missed_mark,
  output logic        integ_live
);

  // a realigned partition takes a new descriptor only after this many cycles
  localparam int REALIGN_QUIET = 32;

  logic        pending;
  logic        pending_taken;
  logic [3:0]  fill;
  logic [8:0]  slot_next;
  logic        aligned;
  logic [13:0] position;
  logic [14:0] segment;
  logic [15:0] number;
  logic        started;
  logic [3:0]  valid;
  logic        held;
  logic [4:0]  quiet;
  logic [8:0]  held_start;

  logic        running;
  logic        marked;
  logic        open_slot;
  logic        mark_event;
  logic [13:0] expected;
  logic [13:0] window_low;
  logic [13:0] window_high;
  logic        in_window;
  logic        realign_now;
  logic        rejoin_now;
  logic        counting;
  logic        boundary;
  logic        wrap;
  logic        release_held;
  logic [3:0]  invalid_now;
  logic [8:0]  start_slot;
  logic [5:0]  start_tseg;
  logic [14:0] segment_next;

  assign running = ctrl_enable && !mbist_active;
  assign invalid_now = inval_carrier | {4{inval_all}};

  // slots by the decimator's rule
  assign marked = mark || pending;
  assign open_slot = accept && (fill == 4'd0 || fill == 4'd8 || marked);
  // a second mark before the marked sample is the same mark, unless the first
  // came while the time base was stopped
  assign mark_event = mark && !pending_taken;

  // window around the expected template start
  assign expected = {template_len, 7'd0};
  assign window_low = expected - 14'd16;
  assign window_high = expected + 14'd16;
  assign in_window = aligned && position >= window_low && position <= window_high;

  assign realign_now = running && mark_event && !in_window;
  assign rejoin_now = running && mark_event && in_window;

  // unmarked slot openings while aligned
  assign counting = running && aligned && open_slot && !marked;
  assign boundary = counting && position[6:0] == 7'd0 && position[13:7] != 7'd0 && position[13:7] < template_len;
  assign wrap = counting && position >= window_high;
  assign release_held = running && held && quiet == 5'd0 && !realign_now;

  assign announce = rejoin_now || boundary || wrap || release_held;
  assign first = segment == 15'd0;

  always_comb begin
    start_slot = slot_next;
    start_tseg = 6'd0;
    if (boundary) begin
      start_tseg = position[12:7];
    end
    if (wrap) begin
      start_slot = slot_next - 9'd16;
    end
    if (release_held) begin
      start_slot = held_start;
    end
  end

  assign segment_next = (segment + 15'd1 >= integ_len) ? 15'd0 : segment + 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_taken <= 1'b0;
      fill <= 4'd0;
      slot_next <= 9'd0;
    end else begin
      if (accept) begin
        pending <= 1'b0;
      end else if (mark) begin
        pending <= 1'b1;
      end
      if (accept) begin
        pending_taken <= 1'b0;
      end else if (mark && running) begin
        pending_taken <= 1'b1;
      end
      if (accept) begin
        fill <= open_slot ? 4'd1 : fill + 4'd1;
      end
      if (open_slot) begin
        slot_next <= slot_next + 9'd1;
      end
    end
  end

  // template position of the next slot to open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= 14'd0;
    end else begin
      if (!running) begin
        aligned <= 1'b0;
      end else if (realign_now) begin
        aligned <= 1'b1;
      end
      if (realign_now || rejoin_now) begin
        position <= accept ? 14'd1 : 14'd0;
      end else if (wrap) begin
        position <= 14'd17;
      end else if (open_slot) begin
        position <= position + 14'd1;
      end
    end
  end

  // realignment hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      quiet <= 5'd0;
      held_start <= 9'd0;
    end else begin
      if (!running) begin
        held <= 1'b0;
      end else if (realign_now) begin
        held <= 1'b1;
        quiet <= 5'(REALIGN_QUIET - 1);
        held_start <= slot_next;
      end else if (release_held) begin
        held <= 1'b0;
      end else if (held) begin
        quiet <= quiet - 5'd1;
      end
    end
  end

  // integrations and validity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= 15'd0;
      number <= 16'd0;
      started <= 1'b0;
      valid <= 4'd0;
      dump_push <= 4'd0;
      dump_number <= 16'd0;
    end else begin
      dump_push <= 4'd0;
      valid <= valid & ~invalid_now;
      if (!running) begin
        valid <= 4'd0;
      end
      if (realign_now) begin
        segment <= 15'd0;
        number <= 16'd0;
        started <= 1'b0;
        valid <= 4'd0;
      end else if (announce) begin
        segment <= segment_next;
        if (first) begin
          valid <= 4'hF;
          started <= 1'b1;
          if (started) begin
            number <= number + 16'd1;
          end
          dump_push <= valid & ~invalid_now;
          dump_number <= number;
        end
      end
    end
  end

  assign integ_count = number;

  // a carrier of the integration in progress can still be dumped, which only
  // the Doppler staging assertion reads
  assign integ_live = |(valid & ~invalid_now);

  // time-base stage towards the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      restart <= 1'b0;
      realign <= 1'b0;
      dop_valid <= 1'b0;
      ev_realign <= 1'b0;
      ev_missed_mark <= 1'b0;
    end else begin
      smp_valid <= accept;
      restart <= mark;
      realign <= realign_now;
      dop_valid <= announce;
      ev_realign <= realign_now;
      ev_missed_mark <= wrap;
    end
  end

  // samples copied only when accepted
  logic sample_clk;

  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i <= sample_i;
    smp_q <= sample_q;
  end

  logic descriptor_clk;

  xcorr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (announce),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    dop_start <= start_slot;
    dop_tseg <= start_tseg;
    dop_iseg <= segment;
    dop_first <= first;
    dop_dump <= first ? (valid & ~invalid_now) : 4'd0;
  end

endmodule
