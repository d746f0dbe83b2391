  // configuration writes that the validity rule counts
  typedef struct packed {
    logic [63:0] address_edge;
    logic [63:0] response_edge;
    logic [3:0]  carriers;
  } write_event_t;

  write_event_t write_events[$];
  logic [15:0] template_value [4][512];

  task automatic counted_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] carriers);
    write_event_t event_record;
    write_ok(address, data);
    event_record.address_edge = access_address_edge;
    event_record.response_edge = access_response_edge;
    event_record.carriers = carriers;
    write_events.push_back(event_record);
  endtask

  task automatic write_template(input int carrier, input int word, input logic [15:0] value);
    write_ok(template_address(carrier, word), {16'h0, value});
    template_value[carrier][word] = value;
  endtask

  task automatic read_latency(input logic [15:0] address, output longint cycles, output logic [31:0] data);
    read_ok(address, data);
    cycles = access_response_edge - access_address_edge;
  endtask

  task automatic write_strobed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int response;
    reg_write(address, data, strobe, response);
    if (response != OKAY)
      fail($sformatf("write of %08h to %04h with strobes %04b answered %0d", data, address, strobe, response));
  endtask

  task automatic check_unmapped(input logic [15:0] address);
    int response;
    logic [31:0] data;
    reg_write(address, 32'h5555_aaaa, 4'hf, response);
    if (response != SLVERR) fail($sformatf("write to unmapped %04h answered %0d", address, response));
    reg_read(address, data, response);
    if (response != SLVERR) fail($sformatf("read of unmapped %04h answered %0d", address, response));
  endtask

  task automatic check_read_only(input logic [15:0] address, input logic [31:0] mask, input string what);
    logic [31:0] original;
    logic [31:0] updated;
    int response;
    read_ok(address, original);
    reg_write(address, ~original, 4'hf, response);
    if (response != OKAY) fail($sformatf("write to read-only %0s answered %0d", what, response));
    read_ok(address, updated);
    if ((updated & mask) !== (original & mask)) fail($sformatf("write changed read-only %0s", what));
  endtask

  task automatic check_clamp(input logic [15:0] address, input logic [31:0] written, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    write_ok(address, written);
    expect_read(address, expected, mask, $sformatf("%0s written with %0d", what, written));
  endtask

  task automatic same_edge(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask,
                           input string what);
    int write_response;
    int read_response;
    logic [31:0] read_data;
    axi_access(1, address, data, 4'hf, 1, address, write_response, read_response, read_data);
    if (write_response != OKAY) fail($sformatf("%0s: write at the same edge as a read answered %0d", what, write_response));
    if (read_response != OKAY) fail($sformatf("%0s: read at the same edge as a write answered %0d", what, read_response));
    if ((read_data & mask) !== (data & mask))
      fail($sformatf("%0s: read at the same edge as the write returned %08h, not the new %08h", what, read_data, data));
    if (write_response == OKAY) note_write(address, data, 4'hf);
  endtask

  // registers, strobes, clamps and address decoding at rest
  task automatic axi_at_rest(output longint template_idle, output longint magnitude_idle);
    logic [31:0] value;
    logic [31:0] written;
    longint cycles;
    logic [15:0] unmapped [13] = '{16'h0038, 16'h003c, 16'h0048, 16'h004c, 16'h0078, 16'h0080, 16'h00fc,
                                   16'h0100, 16'h3ffc, 16'h6000, 16'h7ffc, 16'h9000, 16'hfffc};

    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    expect_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL after reset");
    expect_read(ADDR_TEMPLATE_LEN, 32'd64, 32'h7f, "TEMPLATE_LEN after reset");
    expect_read(ADDR_INTEG_LEN, 32'd2, 32'h7fff, "INTEG_LEN after reset");
    expect_read(ADDR_THRESHOLD, 32'h40, 32'hff, "THRESHOLD after reset");
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
    expect_read(ADDR_MISSED_MARKS, 32'h0, 32'hffff, "MISSED_MARKS after reset");
    expect_read(ADDR_DROPPED_RESULTS, 32'h0, 32'hffff, "DROPPED_RESULTS after reset");
    expect_read(ADDR_MBIST_FAIL, 32'h0, 32'h3_ffff, "MBIST_FAIL after reset");
    expect_read(ADDR_INTEG_COUNT, 32'h0, 32'hffff, "INTEG_COUNT after reset");
    for (int hypothesis = 0; hypothesis < 4; hypothesis++)
      expect_read(ADDR_DOPPLER_STEP + 16'(4 * hypothesis), 32'h0, 32'hffff_ffff, "DOPPLER_STEP after reset");
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_read(carrier_address(ADDR_NCO_FREQ, carrier), 32'h0, 32'hffff_ffff, "NCO_FREQ after reset");
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'h0, 32'hffff_0003, "CARRIER_STATUS after reset");
    end

    check_read_only(ADDR_ID, 32'hffff_ffff, "ID");
    check_read_only(ADDR_MISSED_MARKS, 32'hffff, "MISSED_MARKS");
    check_read_only(ADDR_DROPPED_RESULTS, 32'hffff, "DROPPED_RESULTS");
    check_read_only(ADDR_MBIST_FAIL, 32'h3_ffff, "MBIST_FAIL");
    check_read_only(ADDR_INTEG_COUNT, 32'hffff, "INTEG_COUNT");
    check_read_only(magnitude_address(2, 77), 32'hffff_ffff, "magnitude word");

    write_ok(ADDR_THRESHOLD, 32'h0000_0033);
    foreach (unmapped[index]) check_unmapped(unmapped[index]);
    expect_read(ADDR_THRESHOLD, 32'h33, 32'hff, "THRESHOLD after unmapped writes");
    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after unmapped writes");

    expect_read(16'h0001, ID_VALUE, 32'hffff_ffff, "ID at byte address 1");
    expect_read(16'h0003, ID_VALUE, 32'hffff_ffff, "ID at byte address 3");
    write_ok(16'h0012, 32'h0000_005a);
    expect_read(ADDR_THRESHOLD, 32'h5a, 32'hff, "THRESHOLD written at byte address 0x12");

    for (int hypothesis = 0; hypothesis < 4; hypothesis++) begin
      written = $urandom;
      write_ok(ADDR_DOPPLER_STEP + 16'(4 * hypothesis), written);
      expect_read(ADDR_DOPPLER_STEP + 16'(4 * hypothesis), written, 32'hffff_ffff, "DOPPLER_STEP");
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      written = $urandom;
      write_ok(carrier_address(ADDR_NCO_FREQ, carrier), written);
      expect_read(carrier_address(ADDR_NCO_FREQ, carrier), written, 32'hffff_ffff, "NCO_FREQ");
    end
    write_ok(ADDR_THRESHOLD, 32'hffff_ffa5);
    expect_read(ADDR_THRESHOLD, 32'ha5, 32'hff, "THRESHOLD");

    // byte strobes
    write_ok(ADDR_DOPPLER_STEP + 16'h4, 32'hffff_ffff);
    write_strobed(ADDR_DOPPLER_STEP + 16'h4, 32'h1234_5678, 4'b0101);
    expect_read(ADDR_DOPPLER_STEP + 16'h4, 32'hff34_ff78, 32'hffff_ffff, "DOPPLER_STEP[1] with strobes 0101");
    write_strobed(ADDR_DOPPLER_STEP + 16'h4, 32'haabb_ccdd, 4'b1010);
    expect_read(ADDR_DOPPLER_STEP + 16'h4, 32'haa34_cc78, 32'hffff_ffff, "DOPPLER_STEP[1] with strobes 1010");
    write_strobed(ADDR_DOPPLER_STEP + 16'h4, 32'h0000_0000, 4'b0000);
    expect_read(ADDR_DOPPLER_STEP + 16'h4, 32'haa34_cc78, 32'hffff_ffff, "DOPPLER_STEP[1] with no strobe");
    write_ok(carrier_address(ADDR_NCO_FREQ, 2), 32'h0);
    write_strobed(carrier_address(ADDR_NCO_FREQ, 2), 32'hdead_beef, 4'b0110);
    expect_read(carrier_address(ADDR_NCO_FREQ, 2), 32'h00ad_be00, 32'hffff_ffff, "NCO_FREQ[2] with strobes 0110");
    write_template(3, 7, 16'hffff);
    write_strobed(template_address(3, 7), 32'h0000_1234, 4'b0010);
    expect_read(template_address(3, 7), 32'h12ff, 32'hffff, "template word with strobes 0010");
    write_strobed(template_address(3, 7), 32'h0000_00ab, 4'b0001);
    expect_read(template_address(3, 7), 32'h12ab, 32'hffff, "template word with strobes 0001");
    write_strobed(template_address(3, 7), 32'hffff_ffff, 4'b1100);
    expect_read(template_address(3, 7), 32'h12ab, 32'hffff, "template word with strobes 1100");
    template_value[3][7] = 16'h12ab;

    // clamping
    check_clamp(ADDR_TEMPLATE_LEN, 0, 1, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 1, 1, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 37, 37, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 64, 64, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 65, 64, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 127, 64, 32'h7f, "TEMPLATE_LEN");
    check_clamp(ADDR_INTEG_LEN, 0, 2, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 1, 2, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 3, 3, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 1000, 1000, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 31250, 31250, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 31251, 31250, 32'h7fff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 32767, 31250, 32'h7fff, "INTEG_LEN");

    // only the length field is clamped, with the other bits and strobes ignored
    check_clamp(ADDR_TEMPLATE_LEN, 32'h0000_0085, 5, 32'hffff_ffff, "TEMPLATE_LEN");
    write_strobed(ADDR_TEMPLATE_LEN, 32'h0000_ff00, 4'b0010);
    expect_read(ADDR_TEMPLATE_LEN, 5, 32'hffff_ffff, "TEMPLATE_LEN holding 5, written with 0000ff00 and strobes 0010");
    check_clamp(ADDR_TEMPLATE_LEN, 32'h0000_0100, 1, 32'hffff_ffff, "TEMPLATE_LEN");
    check_clamp(ADDR_TEMPLATE_LEN, 32'hffff_ff80, 1, 32'hffff_ffff, "TEMPLATE_LEN");
    check_clamp(ADDR_INTEG_LEN, 32'h0000_8007, 7, 32'hffff_ffff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 32'h0001_0000, 2, 32'hffff_ffff, "INTEG_LEN");
    check_clamp(ADDR_INTEG_LEN, 32'hffff_0003, 3, 32'hffff_ffff, "INTEG_LEN");
    write_ok(ADDR_INTEG_LEN, 7);
    write_strobed(ADDR_INTEG_LEN, 32'h00ff_0000, 4'b0100);
    expect_read(ADDR_INTEG_LEN, 7, 32'hffff_ffff, "INTEG_LEN holding 7, written with 00ff0000 and strobes 0100");

    // a read and a write of one address at the same edge
    same_edge(ADDR_THRESHOLD, 32'h0000_0077, 32'hff, "THRESHOLD");
    same_edge(ADDR_DOPPLER_STEP + 16'hc, $urandom, 32'hffff_ffff, "DOPPLER_STEP[3]");
    same_edge(carrier_address(ADDR_NCO_FREQ, 1), $urandom, 32'hffff_ffff, "NCO_FREQ[1]");
    written = {16'h0, 16'($urandom)};
    same_edge(template_address(2, 100), written, 32'hffff, "template word 100 of carrier 2");
    template_value[2][100] = written[15:0];

    // template words and their decoding
    for (int carrier = 0; carrier < 4; carrier++) begin
      write_template(carrier, 0, 16'($urandom));
      write_template(carrier, 1, 16'($urandom));
      write_template(carrier, 255, 16'($urandom));
      write_template(carrier, 256, 16'($urandom));
      write_template(carrier, 511, 16'($urandom));
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_read(template_address(carrier, 0), {16'h0, template_value[carrier][0]}, 32'hffff, "template word 0");
      expect_read(template_address(carrier, 1), {16'h0, template_value[carrier][1]}, 32'hffff, "template word 1");
      expect_read(template_address(carrier, 255), {16'h0, template_value[carrier][255]}, 32'hffff, "template word 255");
      expect_read(template_address(carrier, 256), {16'h0, template_value[carrier][256]}, 32'hffff, "template word 256");
      expect_read(template_address(carrier, 511), {16'h0, template_value[carrier][511]}, 32'hffff, "template word 511");
    end

    // sticky registers at rest
    write_ok(ADDR_STATUS, 32'hffff_ffff);
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after writing ones at rest");
    for (int carrier = 0; carrier < 4; carrier++) begin
      write_ok(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'hffff_ffff);
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'h0, 32'hffff_0003, "CARRIER_STATUS after ones");
    end
    write_ok(ADDR_CTRL, 32'h2);
    wait_cycles(8);
    if (irq) fail("irq high with STATUS clear");

    ready_percent = 100;
    template_idle = 0;
    magnitude_idle = 0;
    for (int trial = 0; trial < 4; trial++) begin
      read_latency(template_address(trial, 1), cycles, value);
      if (cycles > template_idle) template_idle = cycles;
      read_latency(magnitude_address(trial, 3), cycles, value);
      if (cycles > magnitude_idle) magnitude_idle = cycles;
    end
    $display("idle read latency: template %0d cycles, magnitude %0d cycles", template_idle, magnitude_idle);
  endtask

  task automatic run_axi();
    longint template_idle;
    longint magnitude_idle;
    longint cycles;
    logic [31:0] value;
    logic [31:0] original;
    logic [15:0] polled_address [16];
    logic [31:0] polled_value [16];
    longint polled_change_edge [16];
    bit polled_seen [16];
    int poll;
    bit first_write_done;
    bit second_write_done;
    int first_write_sample;
    int second_write_sample;
    list_t lists[$];
    int expected_lists;
    bit expect_list [int];
    int list_count [4];
    int previous_key;
    logic [31:0] status;
    logic [31:0] searched_before [4];

    power_up();
    ready_percent = 60;
    axi_at_rest(template_idle, magnitude_idle);

    // correlation with template, Doppler and magnitude traffic
    write_events.delete();
    write_ok(ADDR_TEMPLATE_LEN, 1);
    write_ok(ADDR_INTEG_LEN, 2);
    write_ok(ADDR_THRESHOLD, 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      write_ok(carrier_address(ADDR_NCO_FREQ, carrier), $urandom);
      for (int word = 0; word < 8; word++) write_template(carrier, word, 16'($urandom));
    end
    for (int hypothesis = 0; hypothesis < 4; hypothesis++)
      write_ok(ADDR_DOPPLER_STEP + 16'(4 * hypothesis), $urandom);
    write_ok(ADDR_STATUS, 32'hffff_ffff);
    write_ok(ADDR_CTRL, 32'h3);
    wait_cycles(8);
    if (irq) fail("irq high before the first mark");

    stream_length = 8 * (256 * 8 + SEGMENT_READY_SLOTS + 8);
    stream_data = new[stream_length];
    foreach (stream_data[index]) stream_data[index] = {index == 0, 32'($urandom)};
    first_write_sample = 8 * (256 * 3 + 40);
    second_write_sample = 8 * (256 * 6 + 40);
    for (int index = 0; index < 16; index++) begin
      polled_address[index] = magnitude_address(index / 4, (index % 4 == 0) ? 0 : (index % 4 == 1) ? 1 : (index % 4 == 2) ? 128 : 255);
      polled_seen[index] = 0;
    end
    report_words.delete();
    report_policy = REPORT_READY;
    first_write_done = 0;
    second_write_done = 0;
    poll = 0;
    start_stream();
    while (stream_next < stream_length) begin
      if (!first_write_done && stream_next >= first_write_sample) begin
        expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "INTEG_COUNT before the template write");
        counted_write(template_address(1, 3), {16'h0, template_value[1][3]}, 4'b0010);
        expect_read(template_address(1, 3), {16'h0, template_value[1][3]}, 32'hffff, "template word written while the lanes run");
        template_value[1][300] = 16'($urandom);
        counted_write(template_address(1, 300), {16'h0, template_value[1][300]}, 4'b0010);
        expect_read(template_address(1, 300), {16'h0, template_value[1][300]}, 32'hffff, "template word written while the lanes run");
        expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "INTEG_COUNT after the template write");
        first_write_done = 1;
      end else if (!second_write_done && stream_next >= second_write_sample) begin
        expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "INTEG_COUNT before the Doppler write");
        counted_write(ADDR_DOPPLER_STEP + 16'h8, $urandom, 4'b1111);
        expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "INTEG_COUNT after the Doppler write");
        second_write_done = 1;
      end else if (poll % 5 == 4) begin
        read_latency(template_address(poll % 2 == 0 ? 0 : 2, poll % 2 == 0 ? 5 : 0), cycles, value);
        if (value[15:0] !== template_value[poll % 2 == 0 ? 0 : 2][poll % 2 == 0 ? 5 : 0])
          fail($sformatf("template word read while the lanes run returned %04h", value[15:0]));
        if (cycles > template_idle + 17 + 2)
          fail($sformatf("template read waited %0d cycles, idle %0d", cycles, template_idle));
        poll++;
      end else begin
        int index;
        index = (poll / 5 * 4 + poll % 5) % 16;
        read_latency(polled_address[index], cycles, value);
        if (cycles > magnitude_idle + 64 + 2)
          fail($sformatf("magnitude read waited %0d cycles, idle %0d", cycles, magnitude_idle));
        if (polled_seen[index] && value != polled_value[index]) begin
          if (edge_count - polled_change_edge[index] < 3000)
            fail($sformatf("magnitude word %04h changed twice within %0d cycles", polled_address[index],
                           edge_count - polled_change_edge[index]));
          polled_change_edge[index] = edge_count;
        end
        if (!polled_seen[index]) polled_change_edge[index] = 0;
        polled_seen[index] = 1;
        polled_value[index] = value;
        poll++;
      end
    end
    stream_on = 0;
    if (stall_cycles != 0) fail($sformatf("axi: in_ready held off %0d samples", stall_cycles));
    if (!irq) fail("irq low after the realignment set STATUS");

    // the lists that the validity rule leaves
    expected_lists = 0;
    foreach (segments[index]) begin
      int integration;
      longint ready_edge;
      longint announce_edge;
      if (!segments[index].first || segments[index].integration == 0) continue;
      if (int'(segments[index].start_slot) + SEGMENT_READY_SLOTS > slot_count) continue;
      integration = segments[index].integration - 1;
      ready_edge = slot_close_edge[segments[index].start_slot + SEGMENT_READY_SLOTS - 1];
      announce_edge = 0;
      foreach (segments[other])
        if (segments[other].first && segments[other].integration == integration) announce_edge = segments[other].announce_edge;
      for (int carrier = 0; carrier < 4; carrier++) begin
        bit valid;
        valid = 1;
        foreach (write_events[event_index]) begin
          if (!write_events[event_index].carriers[carrier]) continue;
          if (announce_edge > write_events[event_index].response_edge + 8) continue;
          if (announce_edge + 8 >= write_events[event_index].address_edge)
            fail("axi: a configuration write fell on a segment announcement");
          if (ready_edge > write_events[event_index].response_edge) valid = 0;
          else if (ready_edge + 3000 >= write_events[event_index].address_edge)
            fail("axi: a configuration write fell near the start of a dump");
        end
        expect_list[4 * integration + carrier] = valid;
        if (valid) expected_lists++;
      end
    end
    if (expected_lists == 0) fail("axi: the run leaves no result to report");
    $display("axi: %0d of %0d finished integrations and carriers left to report by the validity rule", expected_lists,
             expect_list.size());

    begin
      longint waited;
      waited = 0;
      while (report_words.size() < 8 * expected_lists && waited < 200000) begin
        @(clk_tick);
        waited++;
      end
    end
    wait_cycles(REPORT_MARGIN);

    split_lists("axi", report_words, lists);
    for (int carrier = 0; carrier < 4; carrier++) list_count[carrier] = 0;
    previous_key = -1;
    foreach (lists[index]) begin
      int key;
      key = 4 * int'(lists[index].integration) + int'(lists[index].carrier);
      if (key <= previous_key) fail("axi: lists out of integration and carrier order");
      previous_key = key;
      if (lists[index].length != 8)
        fail($sformatf("axi: list of carrier %0d has %0d entries at threshold 0", lists[index].carrier, lists[index].length));
      if (!expect_list.exists(key) || !expect_list[key])
        fail($sformatf("axi: integration %0d of carrier %0d reported, but a configuration write touched it or it never ended",
                       lists[index].integration, lists[index].carrier));
      list_count[lists[index].carrier]++;
    end
    foreach (expect_list[key]) begin
      bit found;
      found = 0;
      foreach (lists[index])
        if (4 * int'(lists[index].integration) + int'(lists[index].carrier) == key) found = 1;
      if (expect_list[key] && !found)
        fail($sformatf("axi: integration %0d of carrier %0d not reported", key / 4, key % 4));
    end

    read_window();
    check_last_lists("axi", report_words, 8'h0, 1, 4'h0);

    read_ok(ADDR_STATUS, status);
    if (status != 32'h0000_0043) fail($sformatf("axi: STATUS %08h after the run, expected 00000043", status));
    expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, "axi: MISSED_MARKS");
    expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "axi: INTEG_COUNT");
    expect_read(ADDR_DROPPED_RESULTS, 32'h0, 32'hffff, "axi: DROPPED_RESULTS");
    for (int carrier = 0; carrier < 4; carrier++)
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), {16'(list_count[carrier]), 16'h0}, 32'hffff_0003,
                  "axi: CARRIER_STATUS searched count");

    // write one to clear
    wait_cycles(8);
    if (!irq) fail("irq low with STATUS set and IRQ_ENABLE set");
    write_ok(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'h43, 32'hffff_ffff, "STATUS after writing zero");
    write_ok(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h42, 32'hffff_ffff, "STATUS after clearing bit 0");
    write_ok(ADDR_STATUS, 32'h40);
    expect_read(ADDR_STATUS, 32'h02, 32'hffff_ffff, "STATUS after clearing bit 6");
    wait_cycles(4);
    if (!irq) fail("irq low with STATUS bit 1 set");
    write_ok(ADDR_STATUS, 32'h2);
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after clearing bit 1");
    wait_cycles(4);
    if (irq) fail("irq high after STATUS was cleared");

    // clearing ENABLE stops the time base, and setting it waits for a mark
    report_words.delete();
    read_ok(ADDR_INTEG_COUNT, original);
    read_ok(ADDR_MISSED_MARKS, value);
    write_ok(ADDR_CTRL, 32'h2);
    stream_length = 2048;
    stream_data = new[stream_length];
    foreach (stream_data[index]) stream_data[index] = {1'b0, 32'($urandom)};
    start_stream();
    finish_stream(20000);
    write_ok(ADDR_CTRL, 32'h3);
    start_stream();
    finish_stream(20000);
    expect_read(ADDR_INTEG_COUNT, original, 32'hffff, "INTEG_COUNT while no mark came after enable");
    expect_read(ADDR_MISSED_MARKS, value, 32'hffff, "MISSED_MARKS while no mark came after enable");
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS while no mark came after enable");
    write_ok(ADDR_THRESHOLD, 32'hff);
    for (int carrier = 0; carrier < 4; carrier++)
      read_ok(carrier_address(ADDR_CARRIER_STATUS, carrier), searched_before[carrier]);

    // the mark comes in a cycle with no transfer, so it marks the next sample
    stream_length = 800;
    stream_data = new[stream_length];
    foreach (stream_data[index]) stream_data[index] = {1'b0, 32'($urandom)};
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    wait_cycles(2);
    start_stream();
    finish_stream(20000);
    wait_cycles(100);
    expect_read(ADDR_STATUS, 32'h1, 32'hffff_ffff, "STATUS after the first mark that follows enable");
    expect_read(ADDR_INTEG_COUNT, 32'h0, 32'hffff, "INTEG_COUNT after the realignment");
    if (report_words.size() != 0) fail("axi: reports after the configuration write that ended the run");

    // one integration searched at a threshold that no lag reaches
    stream_length = 8 * (2 * 128 + SEGMENT_READY_SLOTS + 8) - 800;
    stream_data = new[stream_length];
    foreach (stream_data[index]) stream_data[index] = {(index + 800) % 1024 == 0, 32'($urandom)};
    start_stream();
    finish_stream(40000);
    wait_cycles(6000);
    if (report_words.size() != 0) fail("axi: a search with no peak above the threshold sent a report");
    read_window();
    for (int carrier = 0; carrier < 4; carrier++) begin
      logic [63:0] expected[$];
      search_peaks(carrier, 16'h0, 8'hff, expected);
      if (expected.size() != 0) fail($sformatf("axi: carrier %0d has a lag above 16 times the mean", carrier));
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), searched_before[carrier] + 32'h0001_0000,
                  32'hffff_0003, "axi: CARRIER_STATUS after a search with no peak");
    end
    expect_read(ADDR_STATUS, 32'h1, 32'hffff_ffff, "STATUS after a search with no peak");
    expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'hffff, "axi: INTEG_COUNT after a search with no peak");
  endtask
