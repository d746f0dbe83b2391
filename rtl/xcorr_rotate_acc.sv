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

  // nine words keep the dump at four cycles a lag with the port ready
  localparam int DUMP_DEPTH = 9;
  localparam int DUMP_BITS  = $clog2(DUMP_DEPTH);

  // lag issue, one hypothesis per cycle
  logic [1:0]           slot;
  logic                 group_active;
  logic [LANE_BITS-1:0] lane;
  logic [8:0]           lag;
  logic                 dump_pass;
  logic                 credit_ok;
  logic                 start;
  logic                 issue;
  logic                 last_lane;
  logic [1:0]           hyp;
  logic                 bank;
  logic                 word_read;
  logic                 word_dump;
  logic                 word_dump_first;

  assign lag       = pass_lag0 + 9'(lane);
  assign dump_pass = pass_first & pass_dump;
  assign start     = slot == 2'd0 && pass_valid && (!dump_pass || credit_ok);
  assign issue     = !realign && (slot == 2'd0 ? start : group_active);
  assign last_lane = lane == LANE_BITS'(LANES - 1) || lag[7:0] == 8'd255;
  assign pass_ready = issue && slot == 2'd3 && last_lane;

  // slots 0 to 3 take h0 (acc0), h2 (acc1), h1 (acc0), h3 (acc1)
  assign hyp  = {slot[0], slot[1]};
  assign bank = slot[0];

  assign word_read       = issue && (!pass_first || pass_dump);
  assign word_dump       = issue && dump_pass;
  assign word_dump_first = word_dump && lag[7:0] == 8'd0 && slot == 2'd0;

  // slot runs freely and a lag starts only in slot 0, which keeps the
  // reads and writes of each macro in their own cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= 2'd0;
      group_active <= 1'b0;
      lane         <= '0;
    end else begin
      slot <= slot + 2'd1;
      if (realign) begin
        group_active <= 1'b0;
        lane         <= '0;
      end else begin
        if (slot == 2'd0) begin
          group_active <= start;
        end else if (slot == 2'd3) begin
          group_active <= 1'b0;
        end
        if (issue && slot == 2'd3) begin
          lane <= last_lane ? '0 : lane + LANE_BITS'(1);
        end
      end
    end
  end

  // operand stage
  logic               op_clk;
  logic               op_valid;
  logic               op_bank;
  logic [1:0]         op_slot;
  logic [8:0]         op_addr;
  logic               op_first;
  logic               op_read;
  logic               op_dump;
  logic               op_dump_first;
  logic signed [22:0] op_sum_i;
  logic signed [22:0] op_sum_q;
  logic signed [15:0] op_cos;
  logic signed [15:0] op_sin;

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

  xcorr_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_bank       <= bank;
    op_slot       <= slot;
    op_addr       <= {lag[7:0], slot[1]};
    op_first      <= pass_first;
    op_read       <= word_read;
    op_dump       <= word_dump;
    op_dump_first <= word_dump_first;
    op_sum_i      <= lane_sum_i;
    op_sum_q      <= lane_sum_q;
    op_cos        <= pass_phasor[32*hyp+16 +: 16];
    op_sin        <= pass_phasor[32*hyp +: 16];
  end

  // product and rounding stages
  logic               mul_valid;
  logic               mul_bank;
  logic [1:0]         mul_slot;
  logic [8:0]         mul_addr;
  logic               mul_first;
  logic               mul_read;
  logic               mul_dump;
  logic               mul_dump_first;
  logic               add_valid;
  logic               add_bank;
  logic [1:0]         add_slot;
  logic [8:0]         add_addr;
  logic               add_first;
  logic               add_dump;
  logic               add_dump_first;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  xcorr_complex_mult u_mult (
    .clk            (clk),
    .test_mode      (test_mode),
    .product_enable (op_valid),
    .round_enable   (mul_valid),
    .sum_i          (op_sum_i),
    .sum_q          (op_sum_q),
    .cos_value      (op_cos),
    .sin_value      (op_sin),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      mul_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      op_valid  <= issue;
      mul_valid <= op_valid && !realign;
      add_valid <= mul_valid && !realign;
    end
  end

  always_ff @(posedge clk) begin
    mul_bank       <= op_bank;
    mul_slot       <= op_slot;
    mul_addr       <= op_addr;
    mul_first      <= op_first;
    mul_read       <= op_read;
    mul_dump       <= op_dump;
    mul_dump_first <= op_dump_first;
    add_bank       <= mul_bank;
    add_slot       <= mul_slot;
    add_addr       <= mul_addr;
    add_first      <= mul_first;
    add_dump       <= mul_dump;
    add_dump_first <= mul_dump_first;
  end

  // read data goes straight into a flop per macro
  logic [1:0]       read_capture;
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic        read_clk;
    logic [63:0] data;

    assign read_capture[b] = mul_valid && mul_read && mul_bank == 1'(b);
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

  // accumulate
  logic [63:0] old_word;
  logic [31:0] new_i;
  logic [31:0] new_q;

  assign old_word = add_first ? 64'd0 : read_data[add_bank];
  assign new_i    = old_word[63:32] + 32'(rotated_i);
  assign new_q    = old_word[31:0] + 32'(rotated_q);

  // a word is read one cycle after its issue and written three cycles
  // after its read, so the read and the write of one cycle are on
  // different macros
  logic [1:0] read_next;
  logic [1:0] write_next;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic        din_clk;
    logic [63:0] din;

    assign read_next[b]  = issue && word_read && bank == 1'(b);
    assign write_next[b] = add_valid && !realign && add_bank == 1'(b);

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
        acc_addr[b] <= {lag[7:0], slot[1]};
      end else if (write_next[b]) begin
        acc_addr[b] <= add_addr;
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
  end

  // dump words arrive h0, h2, h1, h3, so h2 waits for h1
  logic        stash_clk;
  logic        stash_load;
  logic [63:0] stash;
  logic [1:0]  push_count;
  logic [64:0] push_first_word;
  logic [64:0] push_second_word;

  assign stash_load = add_valid && add_dump && add_slot == 2'd1;

  xcorr_clock_gate u_stash_gate (
    .clk         (clk),
    .enable      (stash_load),
    .test_enable (test_mode),
    .gated_clk   (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    stash <= read_data[add_bank];
  end

  always_comb begin
    push_count       = 2'd0;
    push_first_word  = {add_dump_first, read_data[add_bank]};
    push_second_word = {1'b0, read_data[add_bank]};
    if (add_valid && add_dump && !realign) begin
      case (add_slot)
        2'd0:    push_count = 2'd1;
        2'd2:    push_count = 2'd1;
        2'd3:    push_count = 2'd2;
        default: push_count = 2'd0;
      endcase
    end
    if (add_slot == 2'd3) begin
      push_first_word = {1'b0, stash};
    end
  end

  // dump buffer
  logic [DUMP_BITS-1:0] write_pointer;
  logic [DUMP_BITS-1:0] write_pointer_next;
  logic [DUMP_BITS-1:0] read_pointer;
  logic [DUMP_BITS:0]   fill;
  logic [DUMP_BITS:0]   reserved;
  logic                 pop;
  logic [64:0]          entry [DUMP_DEPTH];

  function automatic logic [DUMP_BITS-1:0] advance(input logic [DUMP_BITS-1:0] pointer);
    return pointer == DUMP_BITS'(DUMP_DEPTH - 1) ? '0 : pointer + DUMP_BITS'(1);
  endfunction

  assign write_pointer_next = advance(write_pointer);
  assign pop                = fill != '0 && (!dmp_valid || dmp_ready);
  assign credit_ok          = reserved <= (DUMP_BITS+1)'(DUMP_DEPTH - 4);

  for (genvar e = 0; e < DUMP_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        write_first;
    logic        write_second;
    logic [64:0] word;

    assign write_first  = push_count != 2'd0 && write_pointer == DUMP_BITS'(e);
    assign write_second = push_count == 2'd2 && write_pointer_next == DUMP_BITS'(e);

    xcorr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_first ? push_first_word : push_second_word;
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
      if (push_count == 2'd1) begin
        write_pointer <= write_pointer_next;
      end else if (push_count == 2'd2) begin
        write_pointer <= advance(write_pointer_next);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      fill     <= fill + (DUMP_BITS+1)'(push_count) - (DUMP_BITS+1)'(pop);
      reserved <= reserved + (issue && slot == 2'd0 && dump_pass ? (DUMP_BITS+1)'(4) : '0)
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
      dmp_valid <= fill != '0;
      if (pop) begin
        dmp_first <= head[64];
      end
    end
  end

endmodule
