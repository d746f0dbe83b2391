module xcorr_correlator #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                smp_valid,
  input  logic [15:0]         smp_i,
  input  logic [15:0]         smp_q,
  input  logic                restart,
  input  logic                realign,

  input  logic                dop_valid,
  input  logic [8:0]          dop_start,
  input  logic [5:0]          dop_tseg,
  input  logic [14:0]         dop_iseg,
  input  logic                dop_first,
  input  logic                dop_dump,
  input  logic [127:0]        dop_phasor,

  input  logic [31:0]         nco_freq,

  input  logic                tpl_req,
  input  logic                tpl_we,
  input  logic [8:0]          tpl_addr,
  input  logic [15:0]         tpl_wdata,
  input  logic [15:0]         tpl_bm,
  output logic                tpl_ack,
  output logic [15:0]         tpl_rdata,

  output logic                ring_men,
  output logic                ring_wen,
  output logic                ring_ren,
  output logic [8:0]          ring_addr,
  output logic [31:0]         ring_din,
  input  logic [31:0]         ring_dout,

  output logic                tpl_men,
  output logic                tpl_wen,
  output logic                tpl_ren,
  output logic [8:0]          tpl_mem_addr,
  output logic [15:0]         tpl_din,
  output logic [15:0]         tpl_mem_bm,
  input  logic [15:0]         tpl_dout,

  output logic                smp_room,
  output logic                sts_overflow,
  output logic                sts_order,

  output logic                pass_valid,
  input  logic                pass_ready,
  output logic [8:0]          pass_lag0,
  output logic [LANES*23-1:0] pass_sum_i,
  output logic [LANES*23-1:0] pass_sum_q,
  output logic                pass_first,
  output logic                pass_dump,
  output logic [127:0]        pass_phasor,
  output logic                pass_seg_first,
  output logic                pass_seg_last
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int LAST_READ = LANES + 126;
  localparam int LAST_SAMPLE = 382;
  localparam int GUARD = 504;
  // legal marks and writes leave at most eight descriptors waiting
  localparam int QUEUE_DEPTH = 8;
  localparam int DESCRIPTOR_BITS = 146;

  // mark
  logic mark_pending;
  logic marked;

  assign marked = smp_valid && (restart || mark_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
    end else if (smp_valid) begin
      mark_pending <= 1'b0;
    end else if (restart) begin
      mark_pending <= 1'b1;
    end
  end

  // carrier mixer
  logic               front_valid;
  logic               front_mark;
  logic signed [15:0] front_i;
  logic signed [15:0] front_q;
  logic [7:0]         carrier_phase;
  logic               front_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_mark <= 1'b0;
    end else begin
      front_valid <= smp_valid;
      front_mark <= marked;
    end
  end

  xcorr_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_i <= smp_i;
    front_q <= smp_q;
  end

  xcorr_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .advance   (smp_valid),
    .freq      (nco_freq),
    .phase     (carrier_phase)
  );

  logic               mixed_valid;
  logic               mixed_mark;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;

  xcorr_mixer u_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (front_valid),
    .in_mark   (front_mark),
    .in_i      (front_i),
    .in_q      (front_q),
    .phase     (carrier_phase),
    .out_valid (mixed_valid),
    .out_mark  (mixed_mark),
    .out_i     (mixed_i),
    .out_q     (mixed_q)
  );

  // decimator
  logic               decimated_valid;
  logic signed [15:0] decimated_i;
  logic signed [15:0] decimated_q;

  xcorr_cic u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (mixed_valid),
    .in_mark   (mixed_mark),
    .in_i      (mixed_i),
    .in_q      (mixed_q),
    .out_valid (decimated_valid),
    .out_i     (decimated_i),
    .out_q     (decimated_q)
  );

  // Slots are counted modulo 1024 so that a start slot pushed a little ahead
  // of the write pointer is not mistaken for one almost a whole ring behind.
  // The gate stays open while rst_n is low, as in the decimator.
  logic [9:0]  written;
  logic        write_clk;

  xcorr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (decimated_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written + 10'd1;
    end
  end

  // descriptor queue
  logic [8:0]                 start_offset;
  logic [9:0]                 start_slot;
  logic                       head_valid;
  logic [DESCRIPTOR_BITS-1:0] head_data;
  logic                       queue_overflow;
  logic [QUEUE_DEPTH-1:0]     entry_valid;
  logic [9:0]                 entry_slot [QUEUE_DEPTH];
  logic                       segment_start;
  logic [14:0]                last_iseg;
  logic                       have_last_iseg;
  logic                       order_ok;

  assign start_offset = dop_start - written[8:0];
  assign start_slot = written + {start_offset[8], start_offset};

  xcorr_descriptor_queue #(
    .WIDTH (DESCRIPTOR_BITS),
    .KEY   (10),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .flush       (realign),
    .push        (dop_valid),
    .push_data   ({start_slot, dop_tseg, dop_first, dop_dump, dop_phasor}),
    .pop         (segment_start),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .entry_valid (entry_valid),
    .entry_key   (entry_slot),
    .overflow    (queue_overflow)
  );

  assign order_ok = dop_first && dop_iseg == '0 || have_last_iseg && dop_iseg == last_iseg + 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last_iseg <= 1'b0;
      sts_overflow <= 1'b0;
      sts_order <= 1'b0;
    end else begin
      sts_overflow <= queue_overflow;
      sts_order <= dop_valid && !order_ok;
      if (dop_valid) begin
        have_last_iseg <= 1'b1;
      end
    end
  end

  logic iseg_clk;

  xcorr_clock_gate u_iseg_gate (
    .clk         (clk),
    .enable      (dop_valid),
    .test_enable (test_mode),
    .gated_clk   (iseg_clk)
  );

  always_ff @(posedge iseg_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_iseg <= '0;
    end else begin
      last_iseg <= dop_iseg;
    end
  end

  // current segment
  logic         segment_busy;
  logic [9:0]   segment_slot;
  logic [5:0]   segment_tseg;
  logic         segment_first;
  logic         segment_dump;
  logic [127:0] segment_phasor;
  logic         segment_clk;
  logic [9:0]   head_slot;
  logic [9:0]   head_distance;
  logic         head_ready;

  assign head_slot = head_data[DESCRIPTOR_BITS-1 -: 10];
  assign head_distance = written - head_slot;
  assign head_ready = head_valid && !head_distance[9] && head_distance >= 10'(LAST_SAMPLE + 1);
  assign segment_start = head_ready && !segment_busy && !realign;

  xcorr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_start),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    {segment_slot, segment_tseg, segment_first, segment_dump, segment_phasor} <= head_data;
  end

  // ring guard
  // A wrap starts 16 slots before its announcement, so a waiting segment can
  // start before the one being correlated. Every queued start is guarded.
  logic [9:0]             segment_distance;
  logic                   segment_late;
  logic [QUEUE_DEPTH-1:0] entry_late;

  assign segment_distance = written - segment_slot;
  assign segment_late = segment_busy && !segment_distance[9] && segment_distance >= 10'(GUARD);

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_guard
    logic [9:0] distance;

    assign distance = written - entry_slot[index];
    assign entry_late[index] = entry_valid[index] && !distance[9] && distance >= 10'(GUARD);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_room <= 1'b0;
    end else begin
      smp_room <= !(segment_late || |entry_late);
    end
  end

  // pass sequencer
  logic       issuing;
  logic       waiting;
  logic       uncopied;
  logic [4:0] pass_index;
  logic [8:0] lag0;
  logic [7:0] read_index;
  logic [6:0] step_index;
  logic       read_zero;
  logic       read_step;
  logic       read_last;
  logic       issue;
  logic       pass_end;
  logic       pass_clk;
  logic       buffer_free;
  logic       copy;
  logic       copy_last;
  logic [8:0] done_lag0;
  logic       done_seg_first;
  logic       done_seg_last;

  assign read_zero = 10'(lag0) + 10'(read_index) > 10'(LAST_SAMPLE);
  assign read_step = read_index >= 8'(LANES - 1);
  assign read_last = read_index == 8'(LAST_READ);
  assign issue = issuing && (read_zero || !decimated_valid);
  assign pass_end = issue && read_last && !realign;
  assign buffer_free = !pass_valid || pass_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_busy <= 1'b0;
      issuing <= 1'b0;
      waiting <= 1'b0;
      uncopied <= 1'b0;
      read_index <= '0;
      step_index <= '0;
    end else if (realign) begin
      segment_busy <= 1'b0;
      issuing <= 1'b0;
      waiting <= 1'b0;
      uncopied <= 1'b0;
    end else begin
      if (segment_start) begin
        segment_busy <= 1'b1;
        issuing <= 1'b1;
        read_index <= '0;
        step_index <= '0;
      end

      if (copy) begin
        uncopied <= 1'b0;
        if (copy_last) begin
          segment_busy <= 1'b0;
        end
      end

      if (issue) begin
        read_index <= read_index + 8'd1;
        if (read_step) begin
          step_index <= step_index + 7'd1;
        end
      end

      // The next pass may fill the lane samples while this one finishes,
      // but only if the buffer will take this pass before the next one's
      // first step.
      if (issue && read_last) begin
        uncopied <= 1'b1;
        if (pass_index == 5'(PASSES - 1)) begin
          issuing <= 1'b0;
        end else begin
          read_index <= '0;
          step_index <= '0;
          issuing <= buffer_free;
          waiting <= !buffer_free;
        end
      end

      if (waiting && !uncopied) begin
        waiting <= 1'b0;
        issuing <= 1'b1;
      end
    end
  end

  // pass counters, at a segment's start and at the end of each pass
  xcorr_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (segment_start || pass_end),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= '0;
      lag0 <= '0;
      done_lag0 <= '0;
      done_seg_first <= 1'b0;
      done_seg_last <= 1'b0;
    end else if (segment_start) begin
      pass_index <= '0;
      lag0 <= '0;
    end else begin
      done_lag0 <= lag0;
      done_seg_first <= pass_index == '0;
      done_seg_last <= pass_index == 5'(PASSES - 1);
      if (pass_index != 5'(PASSES - 1)) begin
        pass_index <= pass_index + 5'd1;
        lag0 <= lag0 + 9'(LANES);
      end
    end
  end

  // template chips
  logic        fetch;
  logic [2:0]  fetch_word;
  logic        fetch_to_current;
  logic [15:0] chips;
  logic [15:0] chips_next;
  logic        chip;
  logic        chips_load;
  logic        next_load;
  logic        chips_clk;
  logic        next_clk;

  always_comb begin
    fetch = 1'b0;
    fetch_word = '0;
    fetch_to_current = 1'b0;
    if (issue && read_index == 8'd0) begin
      fetch = 1'b1;
      fetch_to_current = 1'b1;
    end else if (issue && read_index == 8'd1) begin
      fetch = 1'b1;
      fetch_word = 3'd1;
    end else if (issue && read_step && step_index[3:0] == 4'hf && step_index[6:4] < 3'd6) begin
      fetch = 1'b1;
      fetch_word = step_index[6:4] + 3'd2;
    end
  end

  assign chip = chips[0];

  // template port, lanes first
  logic        host_pending;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [15:0] host_wdata;
  logic [15:0] host_bm;
  logic        host_issue;
  logic [2:0]  fetch_pipe;
  logic [2:0]  fetch_current_pipe;
  logic [2:0]  host_pipe;
  logic [15:0] tpl_word;
  logic        host_clk;
  logic        address_clk;
  logic        din_clk;
  logic        word_clk;

  assign host_issue = host_pending && !fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (tpl_req) begin
      host_pending <= 1'b1;
    end else if (host_issue) begin
      host_pending <= 1'b0;
    end
  end

  // host request, held from tpl_req until it is issued
  xcorr_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (tpl_req),
    .test_enable (test_mode),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we <= 1'b0;
      host_addr <= '0;
    end else begin
      host_we <= tpl_we;
      host_addr <= tpl_addr;
    end
  end

  always_ff @(posedge host_clk) begin
    host_wdata <= tpl_wdata;
    host_bm <= tpl_bm;
  end

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_men <= 1'b0;
      tpl_wen <= 1'b0;
      tpl_ren <= 1'b0;
      fetch_pipe <= '0;
      fetch_current_pipe <= '0;
      host_pipe <= '0;
    end else begin
      tpl_men <= fetch || host_issue;
      tpl_wen <= host_issue && host_we;
      tpl_ren <= fetch || host_issue && !host_we;
      fetch_pipe <= {fetch_pipe[1:0], fetch};
      fetch_current_pipe <= {fetch_current_pipe[1:0], fetch_to_current};
      host_pipe <= {host_pipe[1:0], host_issue};
    end
  end

  xcorr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch || host_issue),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_mem_addr <= '0;
    end else if (fetch) begin
      tpl_mem_addr <= {segment_tseg, fetch_word};
    end else begin
      tpl_mem_addr <= host_addr;
    end
  end

  xcorr_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (host_issue),
    .test_enable (test_mode),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    tpl_din <= host_wdata;
    tpl_mem_bm <= host_bm;
  end

  // Read data is taken straight from the macro, with no logic before the
  // flop, in the cycle after each access.
  xcorr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_pipe[1] || host_pipe[1]),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tpl_word <= tpl_dout;
  end

  // chips shift at each step and reload from the fetched words
  assign chips_load = fetch_pipe[2] && fetch_current_pipe[2];
  assign next_load = fetch_pipe[2] && !fetch_current_pipe[2];

  xcorr_clock_gate u_chips_gate (
    .clk         (clk),
    .enable      (chips_load || issue && read_step),
    .test_enable (test_mode),
    .gated_clk   (chips_clk)
  );

  always_ff @(posedge chips_clk) begin
    if (chips_load) begin
      chips <= tpl_word;
    end else begin
      chips <= step_index[3:0] == 4'hf ? chips_next : chips >> 1;
    end
  end

  xcorr_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    chips_next <= tpl_word;
  end

  assign tpl_ack = host_pipe[2];
  assign tpl_rdata = tpl_word;

  // ring port, writes first
  logic [8:0]  read_addr;
  logic [31:0] ring_word;

  assign read_addr = segment_slot[8:0] + lag0 + 9'(read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_men <= 1'b0;
      ring_wen <= 1'b0;
      ring_ren <= 1'b0;
      ring_addr <= '0;
    end else begin
      ring_men <= decimated_valid || issue && !read_zero;
      ring_wen <= decimated_valid;
      ring_ren <= !decimated_valid && issue && !read_zero;
      if (decimated_valid) begin
        ring_addr <= written[8:0];
      end else if (issue && !read_zero) begin
        ring_addr <= read_addr;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    ring_din <= {decimated_i, decimated_q};
  end

  // lane tokens: command, macro, read data, accumulate
  logic [2:0] token_valid;
  logic [3:0] token_step;
  logic [2:0] token_zero;
  logic [3:0] token_first;
  logic [3:0] token_last;
  logic [3:0] token_chip;
  logic       accumulated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_step <= '0;
      token_zero <= '0;
      token_first <= '0;
      token_last <= '0;
      token_chip <= '0;
    end else begin
      token_valid <= {token_valid[1:0], issue && !realign};
      token_step <= {token_step[2:0], issue && read_step && !realign};
      token_zero <= {token_zero[1:0], read_zero};
      token_first <= {token_first[2:0], read_index == 8'(LANES - 1)};
      token_last <= {token_last[2:0], read_last};
      token_chip <= {token_chip[2:0], chip};
      if (realign) begin
        token_valid <= '0;
        token_step <= '0;
      end
    end
  end

  // ring read data, in the cycle after each read
  logic ring_word_clk;

  xcorr_clock_gate u_ring_word_gate (
    .clk         (clk),
    .enable      (token_valid[1] && !token_zero[1]),
    .test_enable (test_mode),
    .gated_clk   (ring_word_clk)
  );

  always_ff @(posedge ring_word_clk) begin
    ring_word <= ring_dout;
  end

  // lanes
  logic [31:0] shift_sample;

  assign shift_sample = token_zero[2] ? '0 : ring_word;

  xcorr_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk          (clk),
    .test_mode    (test_mode),
    .shift        (token_valid[2]),
    .shift_sample (shift_sample),
    .step         (token_step[3]),
    .first        (token_first[3]),
    .chip         (token_chip[3]),
    .capture      (copy),
    .sum_i        (pass_sum_i),
    .sum_q        (pass_sum_q)
  );

  // hand-off buffer
  logic meta_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= 1'b0;
    end else if (realign) begin
      accumulated <= 1'b0;
    end else if (token_step[3] && token_last[3]) begin
      accumulated <= 1'b1;
    end else if (copy) begin
      accumulated <= 1'b0;
    end
  end

  assign copy = accumulated && buffer_free && !realign;
  assign copy_last = done_seg_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (realign) begin
      pass_valid <= 1'b0;
    end else if (copy) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  // open during reset, as in the decimator
  xcorr_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (copy || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_lag0 <= '0;
      pass_seg_first <= 1'b0;
      pass_seg_last <= 1'b0;
      pass_first <= 1'b0;
      pass_dump <= 1'b0;
    end else begin
      pass_lag0 <= done_lag0;
      pass_seg_first <= done_seg_first;
      pass_seg_last <= done_seg_last;
      pass_first <= segment_first;
      pass_dump <= segment_dump;
    end
  end

  always_ff @(posedge meta_clk) begin
    pass_phasor <= segment_phasor;
  end

endmodule
