module xcorr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_n,
  input  logic         test_mode,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [13:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  input  logic [3:0]   cmd_wstrb,
  output logic         cmd_done,
  output logic         cmd_error,
  output logic [31:0]  cmd_rdata,

  output logic         irq,
  output logic         ctrl_enable,
  output logic [6:0]   template_len,
  output logic [14:0]  integ_len,
  output logic [7:0]   threshold,
  output logic [127:0] doppler_step,
  output logic         inval_all,
  output logic [3:0]   inval_carrier,

  output logic [3:0]   part_cfg_req,
  output logic         part_cfg_we,
  output logic [9:0]   part_cfg_addr,
  output logic [31:0]  part_cfg_wdata,
  output logic [3:0]   part_cfg_be,
  input  logic [3:0]   part_cfg_ack,
  input  logic [127:0] part_cfg_rdata,

  output logic         mag_rd_req,
  output logic [9:0]   mag_rd_addr,
  input  logic         mag_rd_ack,
  input  logic [31:0]  mag_rd_data,

  input  logic         ev_realign,
  input  logic         ev_missed_mark,
  input  logic         ev_dropped,
  input  logic         ev_reported,
  input  logic [3:0]   ev_searched,
  input  logic [3:0]   part_overflow,
  input  logic [3:0]   part_order,
  input  logic [15:0]  integ_count,

  input  logic         mbist_busy,
  input  logic         mbist_finished,
  input  logic         mbist_failed,
  input  logic [17:0]  mbist_fail_bits
);

  localparam logic [31:0] BLOCK_ID = 32'h5843_0001;
  localparam logic [31:0] TEMPLATE_MIN = 32'd1;
  localparam logic [31:0] TEMPLATE_MAX = 32'd64;
  localparam logic [31:0] INTEG_MIN = 32'd2;
  localparam logic [31:0] INTEG_MAX = 32'd31250;

  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CTRL = 5'h01;
  localparam logic [4:0] ADDR_TEMPLATE_LEN = 5'h02;
  localparam logic [4:0] ADDR_INTEG_LEN = 5'h03;
  localparam logic [4:0] ADDR_THRESHOLD = 5'h04;
  localparam logic [4:0] ADDR_STATUS = 5'h05;
  localparam logic [4:0] ADDR_MISSED_MARKS = 5'h06;
  localparam logic [4:0] ADDR_DROPPED_RESULTS = 5'h07;
  localparam logic [4:0] ADDR_MBIST_FAIL = 5'h0c;
  localparam logic [4:0] ADDR_INTEG_COUNT = 5'h0d;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int lane = 0; lane < 4; lane++)
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic step);
    saturating_increment = (step && count != 16'hffff) ? count + 16'd1 : count;
  endfunction

  // registered event inputs
  logic        realign_event;
  logic        missed_mark_event;
  logic        dropped_event;
  logic        reported_event;
  logic [3:0]  searched_event;
  logic [3:0]  overflow_event;
  logic [3:0]  order_event;
  logic [15:0] integ_count_sampled;
  logic        event_change;
  logic        count_change;
  logic        event_clk;
  logic        count_clk;

  // clocked for an event and again as it ends, or while in reset
  assign event_change = !rst_n ||
                        |{ev_realign, ev_missed_mark, ev_dropped, ev_reported, ev_searched, part_overflow, part_order} ||
                        |{realign_event, missed_mark_event, dropped_event, reported_event, searched_event,
                          overflow_event, order_event};

  xcorr_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_change),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      realign_event <= 1'b0;
      missed_mark_event <= 1'b0;
      dropped_event <= 1'b0;
      reported_event <= 1'b0;
      searched_event <= '0;
      overflow_event <= '0;
      order_event <= '0;
    end else begin
      realign_event <= ev_realign;
      missed_mark_event <= ev_missed_mark;
      dropped_event <= ev_dropped;
      reported_event <= ev_reported;
      searched_event <= ev_searched;
      overflow_event <= part_overflow;
      order_event <= part_order;
    end
  end

  assign count_change = !rst_n || integ_count != integ_count_sampled;

  xcorr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_change),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    integ_count_sampled <= rst_n ? integ_count : '0;
  end

  // address decode
  logic        is_register;
  logic        is_template;
  logic        is_magnitude;
  logic [4:0]  register_index;
  logic        is_carrier_register;
  logic [1:0]  register_carrier;
  logic        is_nco_freq;
  logic        is_carrier_status;
  logic        is_doppler_step;
  logic        register_mapped;
  logic [1:0]  window_carrier;

  assign is_register = cmd_addr[13:5] == '0;
  assign is_template = cmd_addr[13:11] == 3'b010;
  assign is_magnitude = cmd_addr[13:10] == 4'b1000;
  assign register_index = cmd_addr[4:0];
  assign is_carrier_register = register_index[4] && !register_index[1];
  assign register_carrier = register_index[3:2];
  assign is_nco_freq = is_carrier_register && !register_index[0];
  assign is_carrier_status = is_carrier_register && register_index[0];
  assign is_doppler_step = register_index[4:2] == 3'b010;
  assign register_mapped = !register_index[4] ? (register_index <= ADDR_INTEG_COUNT) : !register_index[1];
  assign window_carrier = is_template ? cmd_addr[10:9] : register_carrier;

  // register state
  logic [1:0]   ctrl;
  logic [6:0]   status;
  logic [15:0]  missed_marks;
  logic [15:0]  dropped_results;
  logic [1:0]   carrier_flags [4];
  logic [15:0]  searched_results [4];

  assign ctrl_enable = ctrl[0];

  // write data of a register access
  logic        register_write;
  logic [31:0] ctrl_word;
  logic [31:0] template_word;
  logic [31:0] integ_word;
  logic [31:0] threshold_word;
  logic [31:0] clear_mask;
  logic [31:0] doppler_word;
  logic [6:0]  template_clamped;
  logic [14:0] integ_clamped;

  assign register_write = cmd_valid && cmd_write && is_register && register_mapped;
  assign ctrl_word = merge_bytes({30'b0, ctrl}, cmd_wdata, cmd_wstrb);
  assign template_word = merge_bytes({25'b0, template_len}, cmd_wdata, cmd_wstrb);
  assign integ_word = merge_bytes({17'b0, integ_len}, cmd_wdata, cmd_wstrb);
  assign threshold_word = merge_bytes({24'b0, threshold}, cmd_wdata, cmd_wstrb);
  assign clear_mask = merge_bytes('0, cmd_wdata, cmd_wstrb);
  assign doppler_word = merge_bytes(doppler_step[32*cmd_addr[1:0] +: 32], cmd_wdata, cmd_wstrb);

  always_comb begin
    template_clamped = template_word[6:0];
    if (template_word[6:0] < TEMPLATE_MIN[6:0])
      template_clamped = TEMPLATE_MIN[6:0];
    if (template_word[6:0] > TEMPLATE_MAX[6:0])
      template_clamped = TEMPLATE_MAX[6:0];
  end

  always_comb begin
    integ_clamped = integ_word[14:0];
    if (integ_word[14:0] < INTEG_MIN[14:0])
      integ_clamped = INTEG_MIN[14:0];
    if (integ_word[14:0] > INTEG_MAX[14:0])
      integ_clamped = INTEG_MAX[14:0];
  end

  // next ctrl and status, also for irq
  logic [1:0] ctrl_next;
  logic [6:0] status_set;
  logic [6:0] status_next;

  assign status_set = {
    reported_event,
    mbist_finished && mbist_failed,
    mbist_finished,
    |{overflow_event, order_event},
    dropped_event,
    missed_mark_event,
    realign_event
  };

  always_comb begin
    ctrl_next = ctrl;
    status_next = status;
    if (register_write && register_index == ADDR_CTRL)
      ctrl_next = ctrl_word[1:0];
    if (register_write && register_index == ADDR_STATUS)
      status_next = status & ~clear_mask[6:0];
    status_next = status_next | status_set;
  end

  // settings, written only by the host
  logic setting_clk;

  xcorr_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (!rst_n || register_write),
    .test_enable (test_mode),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      template_len <= 7'd64;
      integ_len <= 15'd2;
      threshold <= 8'h40;
    end else begin
      ctrl <= ctrl_next;
      if (register_index == ADDR_TEMPLATE_LEN)
        template_len <= template_clamped;
      if (register_index == ADDR_INTEG_LEN)
        integ_len <= integ_clamped;
      if (register_index == ADDR_THRESHOLD)
        threshold <= threshold_word[7:0];
    end
  end

  // doppler steps, one gate per word
  for (genvar word = 0; word < 4; word++) begin : g_doppler_word
    logic doppler_write;
    logic doppler_clk;

    assign doppler_write = register_write && is_doppler_step && cmd_addr[1:0] == 2'(word);

    xcorr_clock_gate u_doppler_gate (
      .clk         (clk),
      .enable      (!rst_n || doppler_write),
      .test_enable (test_mode),
      .gated_clk   (doppler_clk)
    );

    always_ff @(posedge doppler_clk) begin
      doppler_step[32*word +: 32] <= rst_n ? doppler_word : '0;
    end
  end

  // status, interrupt and event counters
  logic status_clk;

  xcorr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (!rst_n || register_write || |status_set),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
      missed_marks <= '0;
      dropped_results <= '0;
    end else begin
      status <= status_next;
      irq <= ctrl_next[1] && |status_next;
      missed_marks <= saturating_increment(missed_marks, missed_mark_event);
      dropped_results <= saturating_increment(dropped_results, dropped_event);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inval_all <= 1'b0;
    else
      inval_all <= register_write && (register_index == ADDR_CTRL || register_index == ADDR_TEMPLATE_LEN ||
                                      register_index == ADDR_INTEG_LEN || is_doppler_step);
  end

  // carrier status
  logic carrier_clk;

  xcorr_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (!rst_n || register_write || |{searched_event, overflow_event, order_event}),
    .test_enable (test_mode),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (!rst_n) begin
        carrier_flags[carrier] <= '0;
        searched_results[carrier] <= '0;
      end else begin
        if (register_write && is_carrier_status && register_carrier == 2'(carrier))
          carrier_flags[carrier] <= (carrier_flags[carrier] & ~clear_mask[1:0]) |
                                    {order_event[carrier], overflow_event[carrier]};
        else
          carrier_flags[carrier] <= carrier_flags[carrier] | {order_event[carrier], overflow_event[carrier]};
        searched_results[carrier] <= saturating_increment(searched_results[carrier], searched_event[carrier]);
      end
    end
  end

  // read data of a register access
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (register_index)
      ADDR_ID: register_rdata = BLOCK_ID;
      ADDR_CTRL: register_rdata[1:0] = ctrl;
      ADDR_TEMPLATE_LEN: register_rdata[6:0] = template_len;
      ADDR_INTEG_LEN: register_rdata[14:0] = integ_len;
      ADDR_THRESHOLD: register_rdata[7:0] = threshold;
      ADDR_STATUS: register_rdata[6:0] = status;
      ADDR_MISSED_MARKS: register_rdata[15:0] = missed_marks;
      ADDR_DROPPED_RESULTS: register_rdata[15:0] = dropped_results;
      ADDR_MBIST_FAIL: register_rdata[17:0] = mbist_fail_bits;
      ADDR_INTEG_COUNT: register_rdata[15:0] = integ_count_sampled;
      default: begin
        if (is_doppler_step)
          register_rdata = doppler_step[32*cmd_addr[1:0] +: 32];
        if (is_carrier_status)
          register_rdata = {searched_results[register_carrier], 14'b0, carrier_flags[register_carrier]};
      end
    endcase
  end

  // window accesses to the partitions and the magnitude store
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    CONFIG_WAIT,
    MAGNITUDE_WAIT
  } state_t;

  state_t      state;
  logic        window_write;
  logic        window_template;
  logic        window_magnitude;
  logic [1:0]  carrier;
  logic        start;
  logic        local_done;
  logic [31:0] carrier_rdata;

  assign carrier_rdata = part_cfg_rdata[32*carrier +: 32];

  // register accesses and writes to the read-only magnitudes finish at once
  assign local_done = cmd_valid && !(is_template || (is_register && is_nco_freq) ||
                                     (is_magnitude && !cmd_write));

  // a window access waits while the memory test drives the macros
  assign start = (state == HOLD) && !mbist_busy;

  // command copies, also cleared in reset
  logic command_clk;

  xcorr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (!rst_n || cmd_valid),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    window_write <= cmd_write;
    window_template <= is_template;
    window_magnitude <= is_magnitude;
    carrier <= window_carrier;
    part_cfg_wdata <= cmd_wdata;
  end

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      part_cfg_we <= 1'b0;
      part_cfg_addr <= '0;
      part_cfg_be <= '0;
      mag_rd_addr <= '0;
    end else begin
      part_cfg_we <= cmd_write;
      part_cfg_addr <= is_template ? {1'b1, cmd_addr[8:0]} : 10'd0;
      part_cfg_be <= cmd_wstrb;
      mag_rd_addr <= cmd_addr[9:0];
    end
  end

  // completion of an access
  logic config_done;
  logic magnitude_done;
  logic finish;
  logic response_clk;

  assign config_done = state == CONFIG_WAIT && part_cfg_ack[carrier];
  assign magnitude_done = state == MAGNITUDE_WAIT && mag_rd_ack;
  assign finish = local_done || config_done || magnitude_done;

  xcorr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || finish),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      cmd_error <= 1'b0;
      cmd_rdata <= '0;
    end else if (magnitude_done) begin
      cmd_error <= 1'b0;
      cmd_rdata <= mag_rd_data;
    end else if (config_done) begin
      cmd_error <= 1'b0;
      cmd_rdata <= window_template ? {16'b0, carrier_rdata[15:0]} : carrier_rdata;
    end else begin
      cmd_error <= !((is_register && register_mapped) || is_magnitude);
      cmd_rdata <= is_register ? register_rdata : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_done <= 1'b0;
      part_cfg_req <= '0;
      mag_rd_req <= 1'b0;
      inval_carrier <= '0;
    end else begin
      cmd_done <= finish;
      part_cfg_req <= '0;
      mag_rd_req <= 1'b0;
      inval_carrier <= '0;

      if (!local_done && cmd_valid)
        state <= HOLD;

      // the write lands at an unknown cycle between request and ack, so the
      // carrier is invalidated at both ends
      if (start && !window_magnitude) begin
        part_cfg_req[carrier] <= 1'b1;
        inval_carrier[carrier] <= window_write;
        state <= CONFIG_WAIT;
      end
      if (start && window_magnitude) begin
        mag_rd_req <= 1'b1;
        state <= MAGNITUDE_WAIT;
      end

      if (config_done) begin
        inval_carrier[carrier] <= window_write;
        state <= IDLE;
      end
      if (magnitude_done)
        state <= IDLE;
    end
  end

  window_request_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1)
    ({part_cfg_req, mag_rd_req} & ({part_cfg_req, mag_rd_req} - 5'd1)) == 5'd0);

  command_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1)
    !cmd_valid || state == IDLE);

endmodule
