  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_TEMPLATE = 2;

  longint reset_fall_edge;
  int access_response;
  logic [31:0] access_data;
  longint access_accept_edge;
  longint access_answer_edge;

  task automatic timed_reset(input bit core, input bit axi, input int delay_cycles);
    wait_cycles(delay_cycles);
    reset_fall_edge = edge_count + 1;
    reset_pulse(core, axi);
  endtask

  task automatic mark_during_reset();
    wait_cycles(8);
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
  endtask

  task automatic sweep_access(input int kind, input logic [31:0] data);
    int unused_response;
    logic [31:0] unused_data;
    access_accept_edge = 0;
    access_answer_edge = 0;
    access_address_edge = 0;
    access_response_edge = 0;
    case (kind)
      ACCESS_WRITE: axi_access(1, ADDR_THRESHOLD, data, 4'hf, 0, 16'h0, access_response, unused_response, unused_data);
      ACCESS_READ: axi_access(0, 16'h0, 32'h0, 4'h0, 1, ADDR_THRESHOLD, unused_response, access_response, access_data);
      default: axi_access(0, 16'h0, 32'h0, 4'h0, 1, template_address(0, 0), unused_response, access_response, access_data);
    endcase
    access_accept_edge = access_address_edge;
    access_answer_edge = access_response_edge;
  endtask

  // outcome of an access that a core reset alone met
  task automatic judge_core_reset(input string what, input int kind, input logic [31:0] original);
    longint enter_edge;
    longint exit_edge;
    enter_edge = core_reset_enter_edge;
    exit_edge = core_reset_exit_edge;
    if (access_response == TIMED_OUT || access_response == ABORTED) begin
      fail($sformatf("%0s: access not answered", what));
      return;
    end
    if (access_accept_edge > enter_edge && access_accept_edge <= exit_edge)
      fail($sformatf("%0s: access taken at edge %0d while the core is in reset (%0d to %0d)", what,
                     access_accept_edge, enter_edge, exit_edge));
    if (access_accept_edge > exit_edge) begin
      if (access_response != OKAY)
        fail($sformatf("%0s: access taken after the reset answered %0d", what, access_response));
      else if (kind == ACCESS_READ && access_data[7:0] !== 8'h40)
        fail($sformatf("%0s: THRESHOLD read after the reset returned %08h", what, access_data));
    end else begin
      if (access_answer_edge < reset_fall_edge && access_response != OKAY)
        fail($sformatf("%0s: access finished before the reset answered %0d", what, access_response));
      if (access_answer_edge > enter_edge + 4 && access_response != SLVERR)
        fail($sformatf("%0s: access cut by the core reset answered %0d at edge %0d (reset from %0d)", what,
                       access_response, access_answer_edge, enter_edge));
      if (access_answer_edge > exit_edge + 8)
        fail($sformatf("%0s: access cut by the core reset answered only at edge %0d", what, access_answer_edge));
    end
    if (access_response == OKAY && kind != ACCESS_WRITE && access_accept_edge <= enter_edge
        && access_data !== original)
      fail($sformatf("%0s: read returned %08h, expected %08h", what, access_data, original));
  endtask

  // a mark held through the core reset, up to the edge that ends it, must not mark the first sample after it
  task automatic mark_across_reset();
    logic [31:0] status;
    mark_alone = 1;
    fork
      reset_pulse(1, 0);
      begin
        wait_cycles(2);
        while (!(core_in_reset && core_sync[2])) @(clk_tick);
        mark_alone = 0;
      end
    join
    check_in_ready_returns("mark across the core reset");
    write_ok(ADDR_CTRL, 32'h1);
    flood = 1;
    wait_cycles(40);
    flood = 0;
    wait_cycles(8);
    read_ok(ADDR_STATUS, status);
    if (status[0]) fail($sformatf("STATUS %08h: a mark held into the core reset realigned after it", status));
  endtask

  // A mark without a transfer realigns at once, so the new segment can reach the
  // partitions before the part-filled slot ahead of it is decimated. Its start
  // slot is then one ahead of the ring's write pointer, which must not hold off
  // ingress.
  task automatic mark_ahead_of_ring();
    flood = 1;
    wait_cycles(3);
    flood = 0;
    wait_cycles(8);
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    for (int cycle = 1; cycle <= 100; cycle++) begin
      @(clk_tick);
      if (!in_ready) begin
        fail($sformatf("in_ready low %0d cycles after a mark in a part-filled slot, with the ring almost empty", cycle));
        break;
      end
    end

    // the marked sample and a few more
    flood = 1;
    wait_cycles(8);
    flood = 0;
    wait_cycles(8);
  endtask

  // samples offered in every cycle fill the ring, which must hold off ingress before it wraps
  task automatic ring_guard();
    int start_slot;
    int held_slot;
    longint limit_edge;
    flood = 1;
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    wait_cycles(4);
    if (realign_count == 0) begin
      fail("ring guard: the mark did not realign");
      flood = 0;
      return;
    end
    start_slot = epoch_start_slot[epoch];
    held_slot = -1;
    limit_edge = edge_count + 8 * 560;
    while (held_slot < 0 && edge_count < limit_edge) begin
      @(clk_tick);
      if (!in_ready && !core_in_reset) held_slot = slot_count;
    end
    flood = 0;
    if (held_slot < 0)
      fail($sformatf("ring guard: in_ready stayed high over %0d slots after the segment start", slot_count - start_slot));
    else if (held_slot - start_slot < 496 || held_slot - start_slot > 512)
      fail($sformatf("ring guard: in_ready fell %0d slots after the segment start, expected 496 to 512",
                     held_slot - start_slot));
    note($sformatf("ring guard: in_ready fell %0d slots after the segment start", held_slot - start_slot));
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] template_word;
    power_up();
    check_in_ready_returns("both resets at power-up");

    // each reset alone at rest
    write_ok(ADDR_THRESHOLD, 32'h0000_005a);
    write_ok(ADDR_TEMPLATE_LEN, 32'd5);
    reset_pulse(1, 0);
    access_after_reset(ADDR_THRESHOLD, 32'h40, "core reset alone at rest");
    check_in_ready_returns("core reset alone at rest");
    expect_read(ADDR_TEMPLATE_LEN, 32'd64, 32'h7f, "TEMPLATE_LEN after the core reset");
    write_ok(ADDR_THRESHOLD, 32'h0000_005b);
    reset_pulse(0, 1);
    access_after_reset(ADDR_THRESHOLD, 32'h5b, "AXI reset alone at rest");
    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after the AXI reset");
    expect_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL after the AXI reset");
    write_ok(ADDR_THRESHOLD, 32'h0000_0040);

    // mid-traffic and mid-access
    case_begin("tag");
    if (!case_loaded) return;
    report_policy = REPORT_RANDOM;
    while (report_words.size() < 4 && stream_next < stream_length) @(clk_tick);
    if (report_words.size() < 4) fail("reset_core: no report traffic before the reset");
    report_policy = REPORT_HOLD;
    wait_cycles(20);
    if (!rpt_valid) note("reset_core: no report word waits when the reset comes");
    fork
      sweep_access(ACCESS_WRITE, 32'h0000_0021);
      timed_reset(1, 0, 3);
      mark_during_reset();
    join
    first_read_after_reset(ADDR_THRESHOLD, value, "core reset in mid-traffic");
    judge_core_reset("core reset during a write", ACCESS_WRITE, 32'h0);
    if (value !== ((access_accept_edge > core_reset_exit_edge && access_response == OKAY) ? 32'h21 : 32'h40))
      fail($sformatf("core reset in mid-traffic: THRESHOLD reads %08h", value));
    stream_on = 0;
    report_policy = REPORT_READY;
    check_in_ready_returns("core reset in mid-traffic");
    expect_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL after the core reset in mid-traffic");
    expect_read(ADDR_INTEG_COUNT, 32'h0, 32'hffff, "INTEG_COUNT after the core reset in mid-traffic");
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after the core reset in mid-traffic");

    mark_across_reset();
    mark_ahead_of_ring();
    ring_guard();

    // in a template read through the partition
    read_ok(template_address(2, 1), template_word);
    fork
      sweep_access(ACCESS_TEMPLATE, 32'h0);
      timed_reset(1, 0, 4);
    join
    access_after_reset(template_address(2, 1), template_word, "core reset during a template read");
    judge_core_reset("core reset during a template read", ACCESS_TEMPLATE, template_word);

    // first results after the reset
    run_case("tag");
  endtask

  task automatic run_reset_axi();
    logic [31:0] value;
    int offset;
    power_up();

    // each reset alone at rest
    write_ok(ADDR_INTEG_LEN, 32'd7);
    reset_pulse(0, 1);
    access_after_reset(ADDR_INTEG_LEN, 32'd7, "AXI reset alone at rest");
    reset_pulse(1, 0);
    access_after_reset(ADDR_INTEG_LEN, 32'd2, "core reset alone at rest");
    check_in_ready_returns("core reset alone at rest");

    // AXI resets while the core correlates: the results must not change
    case_begin("longint");
    if (!case_loaded) return;
    offset = 0;
    while (stream_next + 2000 < stream_length) begin
      wait_cycles(500);
      fork
        sweep_access(offset % 2 == 0 ? ACCESS_READ : ACCESS_TEMPLATE, 32'h0);
        timed_reset(0, 1, offset % 16);
      join
      if (access_response != ABORTED && access_response != OKAY)
        fail($sformatf("AXI reset during a read: finished read answered %0d", access_response));
      access_after_reset(ADDR_THRESHOLD, {24'h0, threshold_shadow}, "AXI reset in mid-traffic");
      expect_read(ADDR_TEMPLATE_LEN, 32'(template_length), 32'h7f, "TEMPLATE_LEN kept through the AXI reset");
      expect_read(ADDR_INTEG_LEN, 32'(integration_length), 32'h7fff, "INTEG_LEN kept through the AXI reset");
      expect_read(ADDR_CTRL, {30'h0, irq_enable_shadow, enable_shadow}, 32'h3, "CTRL kept through the AXI reset");
      offset++;
    end
    case_end("longint");

    // a write that the AXI reset cuts
    write_ok(ADDR_THRESHOLD, 32'h11);
    fork
      sweep_access(ACCESS_WRITE, 32'h22);
      timed_reset(0, 1, 3);
    join
    read_ok(ADDR_THRESHOLD, value);
    if (access_response == OKAY && value[7:0] != 8'h22)
      fail($sformatf("AXI reset after a finished write: THRESHOLD is %02h", value[7:0]));
    if (value[7:0] != 8'h11 && value[7:0] != 8'h22)
      fail($sformatf("AXI reset during a write: THRESHOLD is %02h, neither old nor new", value[7:0]));
  endtask

  task automatic run_reset_both();
    power_up();
    access_after_reset(ADDR_ID, ID_VALUE, "both resets at power-up");
    write_ok(ADDR_THRESHOLD, 32'h0000_0021);
    reset_pulse(1, 1);
    access_after_reset(ADDR_THRESHOLD, 32'h40, "both resets at rest");

    case_begin("marks");
    if (!case_loaded) return;
    while (stream_next < stream_length / 2) @(clk_tick);
    report_policy = REPORT_RANDOM;
    fork
      sweep_access(ACCESS_WRITE, 32'h0000_0021);
      timed_reset(1, 1, 3);
      mark_during_reset();
    join
    if (access_response != ABORTED && access_response != OKAY)
      fail($sformatf("both resets during a write: the write answered %0d", access_response));
    stream_on = 0;
    report_policy = REPORT_READY;
    access_after_reset(ADDR_THRESHOLD, 32'h40, "both resets in mid-traffic");
    check_in_ready_returns("both resets in mid-traffic");
    expect_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL after both resets");
    expect_read(ADDR_TEMPLATE_LEN, 32'd64, 32'h7f, "TEMPLATE_LEN after both resets");
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after both resets");
    run_case("marks");
    check_test_mode();
  endtask

  // in test mode rst_n reaches both domains without a synchronizer and axi_clk_out is clk
  task automatic check_test_mode();
    wait_cycles(4);
    core_reset_acted = 0;
    axi_reset_acted = 0;
    test_mode = 1'b1;
    wait_cycles(4);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(clk_tick);
      #(period_ns * 0.1);
      if (axi_clk_out) fail("axi_clk_out high in the low phase of clk in test mode");
    end
    if (!in_ready) fail("test mode: in_ready low before the reset");

    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(clk_tick);
    if (in_ready) fail("test mode: in_ready high one edge after rst_n fell");
    if (rpt_valid) fail("test mode: rpt_valid high one edge after rst_n fell");
    wait_cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    check_in_ready_returns("test mode");

    // leave test mode through both resets
    test_mode = 1'b0;
    reset_pulse(1, 1);
    access_after_reset(ADDR_ID, ID_VALUE, "both resets after test mode");
    check_in_ready_returns("both resets after test mode");
  endtask

  // every clk cycle of an access, for each reset alone and both together
  task automatic run_reset_sweep();
    longint length [3];
    logic [31:0] template_word;
    logic [31:0] value;
    int iterations;
    string what;
    power_up();
    ready_percent = 100;
    template_word = {16'h0, 16'($urandom)};
    write_ok(template_address(0, 0), template_word);
    write_ok(ADDR_THRESHOLD, 32'h11);
    for (int kind = 0; kind < 3; kind++) begin
      @(axi_tick);
      sweep_access(kind, 32'h11);
      length[kind] = access_response_edge - access_start_edge + 4;
      $display("access %0d takes %0d clk cycles", kind, length[kind] - 4);
    end

    iterations = 0;
    for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int delay = 0; delay <= length[kind]; delay++) begin
          bit core;
          bit axi;
          logic [31:0] expected;
          core = reset_kind != 1;
          axi = reset_kind != 0;
          what = $sformatf("%0s reset %0d cycles into a %0s", reset_kind == 0 ? "core" : reset_kind == 1 ? "AXI" : "core and AXI",
                           delay, kind == ACCESS_WRITE ? "write" : kind == ACCESS_READ ? "read" : "template read");
          write_ok(ADDR_THRESHOLD, 32'h11);
          @(axi_tick);
          fork
            sweep_access(kind, 32'h22);
            timed_reset(core, axi, delay);
          join
          first_read_after_reset(ADDR_THRESHOLD, value, what);
          if (reset_kind == 0) begin
            judge_core_reset(what, kind, kind == ACCESS_TEMPLATE ? template_word : 32'h11);
            expected = (kind == ACCESS_WRITE && access_response == OKAY && access_accept_edge > core_reset_exit_edge)
                       ? 32'h22 : 32'h40;
          end else begin
            if (access_response != ABORTED && access_response != OKAY)
              fail($sformatf("%0s: finished access answered %0d", what, access_response));
            if (access_response == OKAY && kind != ACCESS_WRITE
                && access_data !== (kind == ACCESS_TEMPLATE ? template_word
                                    : (core && access_accept_edge > core_reset_exit_edge) ? 32'h40 : 32'h11))
              fail($sformatf("%0s: finished read returned %08h", what, access_data));
            if (kind == ACCESS_WRITE && access_response == OKAY && (!core || access_accept_edge > core_reset_exit_edge))
              expected = 32'h22;
            else
              expected = core ? 32'h40 : 32'h11;
          end
          if (reset_kind == 1 && kind == ACCESS_WRITE && access_response == ABORTED) begin
            if (value[7:0] != 8'h11 && value[7:0] != 8'h22)
              fail($sformatf("%0s: THRESHOLD reads %08h, neither old nor new", what, value));
          end else if (value !== expected) begin
            fail($sformatf("%0s: THRESHOLD reads %08h, expected %08h", what, value, expected));
          end
          if (kind == ACCESS_TEMPLATE)
            expect_read(template_address(0, 0), template_word, 32'hffff, {what, ": template word"});
          iterations++;
        end
      end
    end
    $display("%0d resets swept", iterations);
  endtask

  // one-cycle mark, then a pause without transfers
  task automatic pulse_mark();
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    wait_cycles(4);
  endtask

  // 64 samples after the marks, then STATUS must show the realignment
  task automatic expect_realign(input string what);
    logic [31:0] status;
    flood = 1;
    wait_cycles(64);
    flood = 0;
    wait_cycles(16);
    read_ok(ADDR_STATUS, status);
    if (!status[0]) fail($sformatf("%0s: STATUS %08h", what, status));
  endtask

  // time_mark stays high up to the edge at which the core leaves reset
  task automatic hold_mark_through_reset(input string what);
    mark_alone = 1;
    while (!(core_in_reset && core_sync[2]) || settling_reset) @(clk_tick);
    mark_alone = 0;
    @(clk_tick);
    if (in_ready) fail({what, ": in_ready high at the edge that ends the core reset"});
  endtask

  // the held mark must be ignored, so the first mark after ENABLE is set realigns
  task automatic mark_after_reset(input string what);
    check_in_ready_returns(what);
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, {what, ": STATUS after the reset"});
    write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(4);
    pulse_mark();
    expect_realign({what, ": the first mark after ENABLE did not realign"});
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_mark_reset();
    fork
      power_up();
      hold_mark_through_reset("mark held through the power-up reset");
    join
    mark_after_reset("mark held through the power-up reset");

    mark_alone = 1;
    wait_cycles(2);
    fork
      reset_pulse(1, 0);
      hold_mark_through_reset("mark held through a core reset");
    join
    mark_after_reset("mark held through a core reset");

    // A mark taken while ENABLE is low and a second one after ENABLE is set,
    // with no sample between them, mark the same sample. The second is still
    // the first mark after enable and must realign.
    reset_pulse(1, 0);
    wait_out_of_reset();
    check_in_ready_returns("core reset before the pending mark");
    wait_cycles(20);
    pulse_mark();
    write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(4);
    pulse_mark();
    expect_realign("a mark after ENABLE on a sample marked while disabled did not realign");
  endtask
