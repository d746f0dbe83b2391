  localparam int TIMED_REPORT_WAIT = 60000;

  logic [63:0] timed_list [0:15];
  logic [15:0] timed_dump_end [0:15];
  logic [31:0] timed_window [0:1023];
  string timed_name;
  string timed_base;
  int timed_count;
  int timed_dumps;
  bit timed_axi_busy;
  bit timed_write_waiting;
  bit timed_stream_done;
  bit timed_windows_done;

  // The window of each dump is read while the stream runs, and a timed write
  // must not wait behind a whole window, so the two share the AXI master one
  // access at a time and the write goes first.
  task automatic timed_lock(input bit write);
    if (write) timed_write_waiting = 1;
    while (timed_axi_busy || (!write && timed_write_waiting)) @(clk_tick);
    timed_axi_busy = 1;
    if (write) timed_write_waiting = 0;
  endtask

  // one sample a cycle, held at the sample of each timed write until it lands
  task automatic timed_case_begin(input string name);
    string base;
    base = {"tests/cases/", name};
    timed_name = name;
    timed_base = base;
    power_up();
    load_vectors(base, base, name);
    foreach (timed_list[index]) timed_list[index] = '1;
    foreach (timed_dump_end[index]) timed_dump_end[index] = '1;
    $readmemh({base, ".timed"}, timed_list);
    $readmemh({base, ".dumps"}, timed_dump_end);
    timed_count = 0;
    while (timed_count < 16 && timed_list[timed_count] != '1) timed_count++;
    timed_dumps = 0;
    while (timed_dumps < 16 && timed_dump_end[timed_dumps] != '1) timed_dumps++;
    if (!case_loaded || timed_count == 0) begin
      fail($sformatf("%0s: vector files missing", name));
      case_loaded = 0;
      return;
    end

    report_words.delete();
    report_policy = REPORT_READY;
    configure_case();
    timed_axi_busy = 0;
    timed_write_waiting = 0;
    timed_stream_done = 0;
    timed_windows_done = 0;

    stream_edges = new[stream_length];
    stream_full_rate = 1;
    stream_hold = int'(timed_list[0][63:48]);
    stream_release_edge = 64'h7fff_ffff_ffff_ffff;
    start_stream();
    fork
      check_timed_windows();
    join_none
  endtask

  // The slave takes the write at the axi_clk edge after awready is seen. The
  // sticky queue bits are read after the write where asked.
  task automatic timed_case_write(input string name, input int index, input bit read_status);
    int sample;
    longint handshake_edge;
    longint effect_edge;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] status;

    sample = int'(timed_list[index][63:48]);
    address = timed_list[index][47:32];
    data = timed_list[index][31:0];
    while (stream_next < sample) @(clk_tick);

    timed_lock(1);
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
    if (read_status) begin
      read_ok(ADDR_STATUS, status);
      if (status[3])
        fail($sformatf("%0s: STATUS %08h shows a descriptor queue error by sample %0d", name, status, sample));
    end
    timed_axi_busy = 0;

    while (stream_next <= sample) @(clk_tick);
    if (stream_edges[sample] < effect_edge)
      fail($sformatf("%0s: sample %0d transferred at edge %0d, before the write took effect at %0d", name, sample,
                     stream_edges[sample], effect_edge));
    stream_hold = index + 1 < timed_count ? int'(timed_list[index + 1][63:48]) : -1;
    stream_release_edge = 64'h7fff_ffff_ffff_ffff;
  endtask

  task automatic timed_case_end(input string name);
    longint waited;
    logic [31:0] status;
    logic [31:0] expected_status;

    finish_stream(longint'(stream_length) * 8 + 10000);
    stream_full_rate = 0;
    if (stall_cycles < stream_length)
      fail($sformatf("%0s: in_ready held off only %0d cycles, so the ring never stayed full", name, stall_cycles));
    note($sformatf("%0s: in_ready held off %0d of the cycles in which a sample was offered", name, stall_cycles));

    // last dump, then the margin for extra words
    waited = 0;
    while (report_words.size() < expected_count && waited < TIMED_REPORT_WAIT) begin
      @(clk_tick);
      waited++;
    end
    timed_stream_done = 1;
    while (!timed_windows_done) @(clk_tick);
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
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), {16'(timed_dumps + 1), 16'h0}, 32'hffff_0003,
                  $sformatf("%0s: CARRIER_STATUS[%0d], %0d searches and no queue error", name, carrier,
                            timed_dumps + 1));
  endtask

  // every dump but the last, read after its report words and before the next
  // dump can start
  task automatic check_timed_windows();
    string name;
    string what;
    int shown;
    logic [31:0] word;
    name = timed_name;
    for (int dump = 0; dump < timed_dumps; dump++) begin
      while (report_words.size() < int'(timed_dump_end[dump]) && !timed_stream_done) @(clk_tick);
      if (report_words.size() < int'(timed_dump_end[dump])) begin
        fail($sformatf("%0s: %0d report words by the end, dump %0d ends at word %0d", name, report_words.size(),
                       dump, timed_dump_end[dump]));
        break;
      end
      what = $sformatf("%0s dump %0d", name, dump);
      foreach (timed_window[index]) timed_window[index] = '1;
      $readmemh($sformatf("%0s_dump%0d.mag", timed_base, dump), timed_window);
      shown = 0;
      for (int index = 0; index < 1024; index++) begin
        if (timed_window[index] == 32'hffff_ffff) continue;
        timed_lock(0);
        read_ok(magnitude_address(index / 256, index % 256), word);
        timed_axi_busy = 0;
        if (word !== timed_window[index]) begin
          if (shown < 8)
            fail($sformatf("case %0s: magnitude of carrier %0d lag %0d is %08h, expected %08h", what, index / 256,
                           index % 256, word, timed_window[index]));
          shown++;
        end
      end
      if (shown > 0) fail($sformatf("case %0s: %0d magnitude words differ", what, shown));
    end
    timed_windows_done = 1;
  endtask

  // writes in pairs, each lowering TEMPLATE_LEN and then restoring it
  task automatic run_queue_depth();
    string name;
    name = "queue_depth";
    timed_case_begin(name);
    if (!case_loaded) return;
    for (int index = 0; index < timed_count; index++)
      timed_case_write(name, index, index % 2 == 1);
    timed_case_end(name);
  endtask
