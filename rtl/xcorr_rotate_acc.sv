module xcorr_rotate_acc #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   realign,

  input  logic                   pass_valid,
  output logic                   pass_ready,
  input  logic [8:0]             pass_lag0,
  input  logic [LANES*23-1:0]    pass_sum_i,
  input  logic [LANES*23-1:0]    pass_sum_q,
  input  logic                   pass_first,
  input  logic                   pass_dump,
  input  logic [127:0]           pass_phasor,
  input  logic                   pass_seg_first,

  output logic [1:0]             acc_men,
  output logic [1:0]             acc_wen,
  output logic [1:0]             acc_ren,
  output logic [1:0][8:0]        acc_addr,
  output logic [1:0][63:0]       acc_din,
  input  logic [1:0][63:0]       acc_dout,

  output logic                   dmp_valid,
  input  logic                   dmp_ready,
  output logic [63:0]            dmp_data,
  output logic                   dmp_first
);

  localparam int LANE_BITS  = $clog2(LANES);

  // seven words keep the dump at eight cycles a lag with the port ready
  localparam int DUMP_DEPTH = 7;
  localparam int DUMP_BITS  = $clog2(DUMP_DEPTH);

  // lag issue, two cycles a hypothesis, high phasor bytes first
  logic [2:0]           phase;
  logic                 busy;
  logic [LANE_BITS-1:0] lane;
  logic [8:0]           lag;
  logic                 dump_pass;
  logic                 credit_ok;
  logic                 start;
  logic                 issue;
  logic                 last_lane;
  logic                 word_read;

  assign lag       = pass_lag0 + 9'(lane);
  assign dump_pass = pass_first & pass_dump;
  assign start     = phase == 3'd0 && pass_valid && (!dump_pass || credit_ok);
  assign issue     = phase == 3'd0 ? start : busy;
  assign last_lane = lane == LANE_BITS'(LANES - 1) || lag[7:0] == 8'd255;
  assign pass_ready = issue && phase == 3'd7 && last_lane;
  assign word_read = !pass_first || pass_dump;

  // write side of a lag, its cycles 3 to 10
  logic       write_busy;
  logic [2:0] write_phase;
  logic [7:0] write_lag;
  logic       write_first;
  logic       write_dump;

  assign write_phase = phase - 3'd3;

  // phase runs freely and a lag starts only in phase 0, so every read, write
  // and dump push of a lag falls in a fixed cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 3'd0;
      busy       <= 1'b0;
      lane       <= '0;
      write_busy <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (realign) begin
        busy       <= 1'b0;
        lane       <= '0;
        write_busy <= 1'b0;
      end else begin
        if (phase == 3'd0) begin
          busy <= start;
        end
        if (issue && phase == 3'd7) begin
          lane <= last_lane ? '0 : lane + LANE_BITS'(1);
        end
        if (phase == 3'd2) begin
          write_busy <= busy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      write_lag   <= lag[7:0];
      write_first <= pass_first;
      write_dump  <= dump_pass;
    end
  end

  // operands, the lane sums once a lag and a phasor byte every cycle
  logic               sum_clk;
  logic               byte_clk;
  logic               op_valid;
  logic               product_valid;
  logic [2:0]         product_phase;
  logic signed [22:0] op_sum_i;
  logic signed [22:0] op_sum_q;
  logic signed [8:0]  op_cos;
  logic signed [8:0]  op_sin;
  logic [15:0]        cos_value;
  logic [15:0]        sin_value;

  // lane select, kept inside the buffer for lane codes above LANES - 1
  logic signed [22:0] lane_sum_i;
  logic signed [22:0] lane_sum_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane == LANE_BITS'(k)) begin
        lane_sum_i = pass_sum_i[23*k +: 23];
        lane_sum_q = pass_sum_q[23*k +: 23];
      end
    end
  end

  assign cos_value = pass_phasor[32*phase[2:1]+16 +: 16];
  assign sin_value = pass_phasor[32*phase[2:1] +: 16];

  xcorr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  xcorr_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge sum_clk) begin
    op_sum_i <= lane_sum_i;
    op_sum_q <= lane_sum_q;
  end

  // signed high byte, then unsigned low byte
  always_ff @(posedge byte_clk) begin
    op_cos <= phase[0] ? {1'b0, cos_value[7:0]} : {cos_value[15], cos_value[15:8]};
    op_sin <= phase[0] ? {1'b0, sin_value[7:0]} : {sin_value[15], sin_value[15:8]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid      <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      op_valid      <= issue;
      product_valid <= op_valid;
    end
  end

  // products of issue cycle t are summed or rounded in cycle t + 2
  assign product_phase = phase - 3'd2;

  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  xcorr_complex_mult u_mult (
    .clk            (clk),
    .test_mode      (test_mode),
    .product_enable (op_valid),
    .high_enable    (product_valid && !product_phase[0]),
    .round_enable   (product_valid && product_phase[0]),
    .sum_i          (op_sum_i),
    .sum_q          (op_sum_q),
    .cos_byte       (op_cos),
    .sin_byte       (op_sin),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q)
  );

  // read data goes straight into a flop per macro, two cycles after the
  // issue of the high byte
  logic [1:0]       read_capture;
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic        read_clk;
    logic [63:0] data;

    assign read_capture[b] = product_valid && !product_phase[0] && product_phase[2] == 1'(b);
    assign read_data[b]    = data;

    xcorr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_capture[b]),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= acc_dout[b];
    end
  end

  // dump push in even write phases, accumulate in odd ones
  logic        push;
  logic [64:0] push_word;
  logic [63:0] old_word;
  logic [31:0] new_i;
  logic [31:0] new_q;

  assign push      = write_busy && write_dump && !write_phase[0];
  assign push_word = {write_lag == 8'd0 && write_phase[2:1] == 2'd0, read_data[write_phase[2]]};
  assign old_word  = write_first ? 64'd0 : read_data[write_phase[2]];
  assign new_i     = old_word[63:32] + 32'(rotated_i);
  assign new_q     = old_word[31:0] + 32'(rotated_q);

  // a word is read in the cycle after the issue of its high byte and written
  // four cycles later, so acc0 is read in cycles 1 and 3 of a lag and written
  // in 5 and 7, and acc1 is read in 5 and 7 and written in 1 and 3 of the next
  logic [1:0] read_next;
  logic [1:0] write_next;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic        din_clk;
    logic [63:0] din;

    assign read_next[b]  = issue && word_read && !phase[0] && phase[2] == 1'(b);
    assign write_next[b] = write_busy && write_phase[0] && write_phase[2] == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_men[b] <= 1'b0;
        acc_wen[b] <= 1'b0;
        acc_ren[b] <= 1'b0;
      end else begin
        acc_men[b] <= read_next[b] || write_next[b];
        acc_wen[b] <= write_next[b];
        acc_ren[b] <= read_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_next[b]) begin
        acc_addr[b] <= {lag[7:0], phase[1]};
      end else if (write_next[b]) begin
        acc_addr[b] <= {write_lag, write_phase[1]};
      end
    end

    xcorr_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (write_next[b]),
      .test_enable (test_mode),
      .gated_clk   (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din <= {new_i, new_q};
    end

    assign acc_din[b] = din;

    // on the requests rather than the enables, which hold random values
    // until the reset has passed its synchronizer
    one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_next[b] && write_next[b]));
  end

  // dump buffer
  logic [DUMP_BITS-1:0] write_pointer;
  logic [DUMP_BITS-1:0] read_pointer;
  logic [DUMP_BITS:0]   fill;
  logic [DUMP_BITS:0]   reserved;
  logic                 pop;
  logic [64:0]          entry [DUMP_DEPTH];

  function automatic logic [DUMP_BITS-1:0] advance(input logic [DUMP_BITS-1:0] pointer);
    return pointer == DUMP_BITS'(DUMP_DEPTH - 1) ? '0 : pointer + DUMP_BITS'(1);
  endfunction

  // a word leaves only once the next one is in or the write side is idle, so
  // two words share the buffer at every push and a stray entry write shows
  assign pop       = fill != '0 && (!dmp_valid || dmp_ready) && (fill > (DUMP_BITS+1)'(1) || !write_busy);
  assign credit_ok = reserved <= (DUMP_BITS+1)'(DUMP_DEPTH - 4);

  for (genvar e = 0; e < DUMP_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    xcorr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == DUMP_BITS'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      reserved      <= '0;
    end else if (realign) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      reserved      <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      fill     <= fill + (DUMP_BITS+1)'(push) - (DUMP_BITS+1)'(pop);
      reserved <= reserved + (start && dump_pass ? (DUMP_BITS+1)'(4) : '0)
                - (DUMP_BITS+1)'(pop);
    end
  end

  // dump port register
  logic        dump_out_clk;
  logic [64:0] head;

  xcorr_clock_gate u_dump_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gated_clk   (dump_out_clk)
  );

  always_comb begin
    head = entry[0];
    for (int e = 1; e < DUMP_DEPTH; e++) begin
      if (read_pointer == DUMP_BITS'(e)) begin
        head = entry[e];
      end
    end
  end

  always_ff @(posedge dump_out_clk) begin
    dmp_data <= head[63:0];
  end

  // dmp_ready from the port loads this register directly, because a
  // handshake at one word a cycle cannot wait for a registered copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
      dmp_first <= 1'b0;
    end else if (realign) begin
      dmp_valid <= 1'b0;
    end else if (!dmp_valid || dmp_ready) begin
      dmp_valid <= pop;
      if (pop) begin
        dmp_first <= head[64];
      end
    end
  end

endmodule
