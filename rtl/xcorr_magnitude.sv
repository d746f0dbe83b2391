module xcorr_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_n,
  input  logic        test_mode,

  input  logic        realign,
  input  logic        invalidate,
  input  logic        push,
  input  logic [15:0] push_number,

  input  logic        dmp_valid,
  input  logic        dmp_first,
  input  logic [63:0] dmp_data,

  output logic        write_valid,
  output logic [7:0]  write_lag,
  output logic [31:0] write_data,
  input  logic        write_grant,

  output logic        done,
  output logic [37:0] done_floor,
  output logic [15:0] done_number
);

  // words still in flight from a partition after a realignment are ignored for this long
  localparam int GUARD_CYCLES = 31;

  localparam logic [29:0] M_LIMIT = 30'h3FFF_FFFF;

  logic [4:0]  guard;
  logic        taking;
  logic [9:0]  index;
  logic [15:0] number;

  // dumps announced and not yet started
  logic [15:0] queue_number [4];
  logic [3:0]  queue_ok;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        head_ok;

  logic        word;
  logic        start;
  logic        accept;

  assign word = dmp_valid && guard == 5'd0;
  assign start = word && dmp_first;
  assign accept = start ? head_ok : word && taking;
  assign queue_push = push && queue_count != 3'd4;
  assign queue_pop = start && queue_count != 3'd0;
  assign head_ok = queue_count != 3'd0 && queue_ok[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ok <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else if (realign) begin
      queue_ok <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (invalidate) begin
        queue_ok <= 4'd0;
      end
      if (queue_push) begin
        queue_ok[queue_tail] <= !invalidate;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic        entry_clk;
    logic [15:0] entry_number;

    xcorr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_number <= push_number;
    end

    assign queue_number[e] = entry_number;
  end

  // dump framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 5'd0;
      taking <= 1'b0;
      index <= 10'd0;
    end else if (realign) begin
      guard <= 5'(GUARD_CYCLES);
      taking <= 1'b0;
    end else begin
      if (guard != 5'd0) begin
        guard <= guard - 5'd1;
      end
      if (start) begin
        taking <= head_ok;
        index <= 10'd1;
      end else if (word && taking) begin
        index <= index + 10'd1;
        if (index == 10'd1023) begin
          taking <= 1'b0;
        end
      end
    end
  end

  // number of the dump in progress
  logic number_clk;

  xcorr_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= 16'd0;
    end else begin
      number <= queue_number[queue_head];
    end
  end

  // absolute values
  logic        abs_clk;
  logic        abs_valid;
  logic [9:0]  abs_index;
  logic [31:0] abs_i;
  logic [31:0] abs_q;
  logic [31:0] data_i;
  logic [31:0] data_q;

  assign data_i = dmp_data[63:32];
  assign data_q = dmp_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= !realign && accept;
    end
  end

  xcorr_clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (abs_clk)
  );

  always_ff @(posedge abs_clk) begin
    abs_index <= start ? 10'd0 : index;
    abs_i <= data_i[31] ? -data_i : data_i;
    abs_q <= data_q[31] ? -data_q : data_q;
  end

  // larger and minor_half the smaller
  logic        order_clk;
  logic        order_valid;
  logic [9:0]  order_index;
  logic [31:0] major;
  logic [30:0] minor_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= abs_valid && !realign;
    end
  end

  xcorr_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (abs_valid),
    .test_enable (test_mode),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_index <= abs_index;
    major <= (abs_i >= abs_q) ? abs_i : abs_q;
    minor_half <= (abs_i >= abs_q) ? abs_q[31:1] : abs_i[31:1];
  end

  // saturated magnitude
  logic        m_clk;
  logic        m_valid;
  logic [9:0]  m_index;
  logic [29:0] m_value;
  logic [32:0] sum;

  assign sum = {1'b0, major} + {2'b0, minor_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= order_valid && !realign;
    end
  end

  xcorr_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (order_valid),
    .test_enable (test_mode),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_index <= order_index;
    m_value <= (sum[32:30] != 3'd0) ? M_LIMIT : sum[29:0];
  end

  // best hypothesis of each lag
  logic [29:0] best_value;
  logic [1:0]  best_bin;
  logic        lag_clk;
  logic        take_new;
  logic        lag_valid;
  logic [7:0]  lag;
  logic [29:0] lag_value;
  logic [1:0]  lag_bin;

  // lowest hypothesis wins a tie
  assign take_new = m_index[1:0] == 2'd0 || m_value > best_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= m_valid && m_index[1:0] == 2'd3 && !realign;
    end
  end

  xcorr_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (test_mode),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    if (take_new) begin
      best_value <= m_value;
      best_bin <= m_index[1:0];
    end
    lag <= m_index[9:2];
    lag_value <= take_new ? m_value : best_value;
    lag_bin <= take_new ? m_index[1:0] : best_bin;
  end

  // magnitude write and noise floor
  logic [37:0] floor;
  logic        finish;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      if (lag_valid) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
      finish <= lag_valid && lag == 8'd255 && !realign;
      done <= finish && !realign;
    end
  end

  xcorr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lag_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_lag <= lag;
    write_data <= {lag_bin, lag_value};
    floor <= (lag == 8'd0) ? 38'(lag_value) : floor + 38'(lag_value);
  end

  assign done_floor = floor;
  assign done_number = number;

  // a lag result comes at most every fourth cycle and a write waits at most one
  write_buffer_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1) !lag_valid || !write_valid || write_grant);

endmodule
