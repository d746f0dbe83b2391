  // A register write takes effect in the cycle that starts this many clk
  // edges after the axi_clk edge at which the slave takes it. The slave raises
  // its request at the next axi_clk edge, the bridge registers the command one
  // clk edge later and the registers take it at the edge after that.
  localparam int WRITE_TO_EFFECT = 4;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;
  localparam int REPORT_WAIT = 30000;
  localparam int SEARCH_MARGIN = 2000;
  localparam int INTEG_LENGTHS [2] = '{2, 3};

  logic [63:0] timed_write [0:0];

  task automatic run_template_len();
    power_up();
    foreach (INTEG_LENGTHS[length])
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        template_len_variant(INTEG_LENGTHS[length], offset);
  endtask

  task automatic template_len_variant(input int integ_len, input int offset);
    string stream_base;
    string name;
    int boundary;
    int realigns_before;
    longint handshake_edge;
    longint effect_edge;
    longint waited;
    longint reported_edge;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] status;

    stream_base = $sformatf("tests/template_len/integ%0d", integ_len);
    name = $sformatf("template_len integ%0d offset %0d", integ_len, offset);
    load_vectors(stream_base, $sformatf("%0s_offset%0d", stream_base, offset), name);
    timed_write[0] = '1;
    $readmemh({stream_base, ".timed"}, timed_write);
    if (!case_loaded || timed_write[0] == '1) begin
      fail($sformatf("%0s: vector files missing", name));
      return;
    end
    boundary = int'(timed_write[0][63:48]);
    address = timed_write[0][47:32];
    data = timed_write[0][31:0];

    reset_pulse(1, 1);
    wait_out_of_reset();
    report_words.delete();
    report_policy = REPORT_READY;

    // template words keep their values through the resets
    for (int index = 0; index < config_count; index++)
      if (offset == FIRST_OFFSET || case_config[index][47:45] != 3'b010)
        write_ok(case_config[index][47:32], case_config[index][31:0]);

    // one sample a cycle, held at the boundary until the write is timed
    stream_edges = new[stream_length];
    stream_full_rate = 1;
    stream_hold = boundary;
    stream_release_edge = 64'h7fff_ffff_ffff_ffff;
    start_stream();

    // STATUS cleared of the first realignment
    while (stream_next < 64) @(clk_tick);
    write_ok(ADDR_STATUS, 32'hffff_ffff);
    realigns_before = realign_count;
    while (stream_next < boundary) @(clk_tick);

    // Once awready is seen, the slave takes the write at the next axi_clk
    // edge, two clk edges on, so the boundary sample can still be placed
    // four cycles before the write takes effect.
    fork
      write_ok(address, data);
      begin
        while (!s_axi_awready) @(clk_tick);
        handshake_edge = edge_count + 2;
        effect_edge = handshake_edge + WRITE_TO_EFFECT;
        length_change_value = clamp(longint'(data[6:0]), 1, 64);
        length_change_edge = effect_edge;
        stream_release_edge = effect_edge - offset;
      end
    join
    if (access_address_edge != handshake_edge)
      fail($sformatf("%0s: the slave took the write at edge %0d, not %0d", name, access_address_edge, handshake_edge));

    // landing, from the bench's own count and then at the ports
    while (stream_next <= boundary + 40) @(clk_tick);
    stream_hold = -1;
    if (stream_edges[boundary] != stream_release_edge || stream_edges[boundary + 40] != stream_release_edge + 40)
      fail($sformatf("%0s: the samples after the boundary did not transfer one a cycle from edge %0d",
                     name, stream_release_edge));
    check_landing(name, offset, boundary / 8, realigns_before);
    read_ok(ADDR_STATUS, status);
    if (status != {31'h0, realign_count > realigns_before})
      fail($sformatf("%0s: STATUS %08h after the write, the bench counts %0d realignments", name, status,
                     realign_count - realigns_before));
    expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, {name, ": INTEG_COUNT after the write"});
    expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, {name, ": MISSED_MARKS after the write"});

    // the next dumped integration
    finish_stream(longint'(stream_length) * 8 + 10000);
    stream_full_rate = 0;
    waited = 0;
    while (report_words.size() < expected_count && waited < REPORT_WAIT) begin
      @(clk_tick);
      waited++;
    end
    // the window is read while the margin for extra report words runs
    reported_edge = edge_count;
    for (int index = 0; index < 1024; index++)
      if (case_magnitude[index] != 32'hffff_ffff)
        read_ok(magnitude_address(index / 256, index % 256), window[index]);
    compare_window(name);
    if (edge_count < reported_edge + SEARCH_MARGIN)
      wait_cycles(reported_edge + SEARCH_MARGIN - edge_count);
    compare_reports(name);

    read_ok(ADDR_STATUS, status);
    if (status != {25'h0, report_words.size() > 0, 5'h0, realign_count > realigns_before})
      fail($sformatf("%0s: STATUS %08h at the end", name, status));
    expect_read(ADDR_DROPPED_RESULTS, 32'h0, 32'hffff, {name, ": DROPPED_RESULTS"});
    if (time_base_settled()) begin
      expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, {name, ": INTEG_COUNT at the end"});
      expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, {name, ": MISSED_MARKS at the end"});
    end else begin
      note($sformatf("%0s ends on an open time-base decision; INTEG_COUNT and MISSED_MARKS not checked", name));
    end
    for (int carrier = 0; carrier < 4; carrier++)
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'h0001_0000, 32'hffff_0003,
                  $sformatf("%0s: CARRIER_STATUS[%0d], one search and no queue error", name, carrier));
  endtask

  // Slots hold eight samples from the mark on sample 0 to the boundary, and
  // the mark after the boundary opens the next slot.
  task automatic check_landing(input string name, input int offset, input int boundary_slot, input int realigns_before);
    longint boundary_edge;
    longint rejoin_edge;
    boundary_edge = -1;
    rejoin_edge = -1;
    foreach (segments[index]) begin
      if (segments[index].start_slot == boundary_slot) boundary_edge = segments[index].announce_edge;
      if (segments[index].start_slot == boundary_slot + 1 && int'(segments[index].epoch) == epoch)
        rejoin_edge = segments[index].announce_edge;
    end
    if (offset <= 0 && !(boundary_edge < 0 && rejoin_edge >= 0 && realign_count == realigns_before))
      fail($sformatf("%0s: the write should suppress the boundary and rejoin at the mark", name));
    if (offset == 1 && !(boundary_edge >= 0 && rejoin_edge == boundary_edge + 1 && realign_count == realigns_before))
      fail($sformatf("%0s: the boundary and the rejoin should be announced in consecutive cycles", name));
    if (offset >= 2 && !(boundary_edge >= 0 && realign_count == realigns_before + 1))
      fail($sformatf("%0s: the mark should realign", name));
  endtask
