  localparam int RING_WRAP_VARIANTS = 2;

  task automatic run_ring_wrap();
    for (int variant = 0; variant < RING_WRAP_VARIANTS; variant++)
      ring_wrap_variant(variant);
  endtask

  // TEMPLATE_LEN is lowered just after the boundary of template segment 3 is
  // announced, so T + 16 has passed. The template wraps at the next slot with
  // its start 16 slots back, before the boundary that still waits in the
  // descriptor queue, and the ring must keep that start until it is read.
  task automatic ring_wrap_variant(input int variant);
    string name;
    int wrap_slot;
    int wrap_index;
    logic [31:0] status;

    name = $sformatf("ring_wrap%0d", variant);
    timed_case_begin(name);
    if (!case_loaded) return;
    wrap_slot = int'(timed_list[0][63:48]) / 8 + 1;
    timed_case_write(name, 0, 0);

    // the wrap as the bench counts it, then at the ports
    while (slot_count <= wrap_slot) @(clk_tick);
    wrap_index = -1;
    foreach (segments[index])
      if (int'(segments[index].start_slot) == wrap_slot - 16
          && segments[index].announce_edge > slot_close_edge[wrap_slot - 1]
          && segments[index].announce_edge <= slot_close_edge[wrap_slot])
        wrap_index = index;
    if (wrap_index < 0 || !segments[wrap_index].first || missed_count != 1 || realign_count != 1)
      fail($sformatf("%0s: no wrap at slot %0d with start %0d opening an integration", name, wrap_slot,
                     wrap_slot - 16));
    timed_lock(1);
    read_ok(ADDR_STATUS, status);
    if (status != 32'h3)
      fail($sformatf("%0s: STATUS %08h after the wrap, expected 00000003", name, status));
    expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, {name, ": MISSED_MARKS after the wrap"});
    expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, {name, ": INTEG_COUNT after the wrap"});
    timed_axi_busy = 0;

    timed_case_end(name);
  endtask
