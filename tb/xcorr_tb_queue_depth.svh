  localparam string QUEUE_BASE = "tests/cases/queue_depth";
  localparam int QUEUE_REPORT_WAIT = 60000;

  logic [63:0] queue_write [0:15];
  logic [15:0] queue_dump_end [0:15];
  logic [31:0] queue_window [0:1023];
  bit queue_axi_busy;
  bit queue_write_waiting;
  bit queue_stream_done;
  bit queue_windows_done;

  // The window of each dump is read while the stream runs, and a timed write
  // must not wait behind a whole window, so the two share the AXI master one
  // access at a time and the write goes first.
  task automatic queue_lock(input bit write);
    if (write) queue_write_waiting = 1;
    while (queue_axi_busy || (!write && queue_write_waiting)) @(clk_tick);
    queue_axi_busy = 1;
    if (write) queue_write_waiting = 0;
  endtask

  task automatic run_queue_depth();
    string name;
    int write_count;
    int dump_count;
    int sample;
    longint handshake_edge;
    longint effect_edge;
    longint waited;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected_status;

    name = "queue_depth";
    power_up();
    load_vectors(QUEUE_BASE, QUEUE_BASE, name);
    foreach (queue_write[index]) queue_write[index] = '1;
    foreach (queue_dump_end[index]) queue_dump_end[index] = '1;
    $readmemh({QUEUE_BASE, ".timed"}, queue_write);
    $readmemh({QUEUE_BASE, ".dumps"}, queue_dump_end);
    write_count = 0;
    while (write_count < 16 && queue_write[write_count] != '1) write_count++;
    dump_count = 0;
    while (dump_count < 16 && queue_dump_end[dump_count] != '1) dump_count++;
    if (!case_loaded || write_count == 0) begin
      fail($sformatf("%0s: vector files missing", name));
      return;
    end

    report_words.delete();
    report_policy = REPORT_READY;
    configure_case();
    queue_axi_busy = 0;
    queue_write_waiting = 0;
    queue_stream_done = 0;
    queue_windows_done = 0;

    // one sample a cycle, held after each announcement until its write lands
    stream_edges = new[stream_length];
    stream_full_rate = 1;
    stream_hold = int'(queue_write[0][63:48]);
    stream_release_edge = 64'h7fff_ffff_ffff_ffff;
    start_stream();
    fork
      check_queue_windows(name, dump_count);
    join_none

    for (int index = 0; index < write_count; index++) begin
      sample = int'(queue_write[index][63:48]);
      address = queue_write[index][47:32];
      data = queue_write[index][31:0];
      while (stream_next < sample) @(clk_tick);

      // the slave takes the write at the axi_clk edge after awready is seen
      queue_lock(1);
      fork
        write_ok(address, data);
        begin
          while (!s_axi_awready) @(clk_tick);
          handshake_edge = edge_count + 2;
          effect_edge = handshake_edge + WRITE_TO_EFFECT;
          length_change_value = clamp(longint'(data[6:0]), 1, 64);
          length_change_edge = effect_edge;
          stream_release_edge = effect_edge;
        end
      join
      if (access_address_edge != handshake_edge)
        fail($sformatf("%0s: the slave took the write at edge %0d, not %0d", name, access_address_edge, handshake_edge));

      // sticky queue bits, read as each episode ends with the restoring write
      if (index % 2 == 1) begin
        read_ok(ADDR_STATUS, status);
        if (status[3])
          fail($sformatf("%0s: STATUS %08h shows a descriptor queue error by sample %0d", name, status, sample));
      end
      queue_axi_busy = 0;

      while (stream_next <= sample) @(clk_tick);
      if (stream_edges[sample] < effect_edge)
        fail($sformatf("%0s: sample %0d transferred at edge %0d, before the write took effect at %0d", name, sample,
                       stream_edges[sample], effect_edge));
      stream_hold = index + 1 < write_count ? int'(queue_write[index + 1][63:48]) : -1;
      stream_release_edge = 64'h7fff_ffff_ffff_ffff;
    end

    finish_stream(longint'(stream_length) * 8 + 10000);
    stream_full_rate = 0;
    if (stall_cycles < stream_length)
      fail($sformatf("%0s: in_ready held off only %0d cycles, so the ring never stayed full", name, stall_cycles));
    note($sformatf("%0s: in_ready held off %0d of the cycles in which a sample was offered", name, stall_cycles));

    // last dump, then the margin for extra words
    waited = 0;
    while (report_words.size() < expected_count && waited < QUEUE_REPORT_WAIT) begin
      @(clk_tick);
      waited++;
    end
    queue_stream_done = 1;
    while (!queue_windows_done) @(clk_tick);
    wait_cycles(2000);
    compare_reports(name);
    for (int index = 0; index < 1024; index++)
      if (case_magnitude[index] != 32'hffff_ffff)
        read_ok(magnitude_address(index / 256, index % 256), window[index]);
    compare_window(name);

    // no descriptor lost, every dump searched
    read_ok(ADDR_STATUS, status);
    expected_status = {25'h0, report_words.size() > 0, 4'h0, missed_count > 0, realign_count > 0};
    if (status[3])
      fail($sformatf("%0s: STATUS %08h shows a descriptor queue error", name, status));
    else if (status != expected_status)
      fail($sformatf("%0s: STATUS %08h at the end, expected %08h", name, status, expected_status));
    expect_read(ADDR_DROPPED_RESULTS, 32'h0, 32'hffff, {name, ": DROPPED_RESULTS"});
    if (time_base_settled()) begin
      expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, {name, ": INTEG_COUNT at the end"});
      expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, {name, ": MISSED_MARKS at the end"});
    end else begin
      note($sformatf("%0s ends on an open time-base decision; INTEG_COUNT and MISSED_MARKS not checked", name));
    end
    for (int carrier = 0; carrier < 4; carrier++)
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), {16'(dump_count + 1), 16'h0}, 32'hffff_0003,
                  $sformatf("%0s: CARRIER_STATUS[%0d], %0d searches and no queue error", name, carrier,
                            dump_count + 1));
  endtask

  // every dump but the last, read after its report words and before the next
  // dump can start
  task automatic check_queue_windows(input string name, input int count);
    string what;
    int shown;
    logic [31:0] word;
    for (int dump = 0; dump < count; dump++) begin
      while (report_words.size() < int'(queue_dump_end[dump]) && !queue_stream_done) @(clk_tick);
      if (report_words.size() < int'(queue_dump_end[dump])) begin
        fail($sformatf("%0s: %0d report words by the end, dump %0d ends at word %0d", name, report_words.size(),
                       dump, queue_dump_end[dump]));
        break;
      end
      what = $sformatf("%0s dump %0d", name, dump);
      foreach (queue_window[index]) queue_window[index] = '1;
      $readmemh($sformatf("%0s_dump%0d.mag", QUEUE_BASE, dump), queue_window);
      shown = 0;
      for (int index = 0; index < 1024; index++) begin
        if (queue_window[index] == 32'hffff_ffff) continue;
        queue_lock(0);
        read_ok(magnitude_address(index / 256, index % 256), word);
        queue_axi_busy = 0;
        if (word !== queue_window[index]) begin
          if (shown < 8)
            fail($sformatf("case %0s: magnitude of carrier %0d lag %0d is %08h, expected %08h", what, index / 256,
                           index % 256, word, queue_window[index]));
          shown++;
        end
      end
      if (shown > 0) fail($sformatf("case %0s: %0d magnitude words differ", what, shown));
    end
    queue_windows_done = 1;
  endtask
