module xcorr_tb;

  // register map
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CTRL            = 16'h0004;
  localparam logic [15:0] ADDR_TEMPLATE_LEN    = 16'h0008;
  localparam logic [15:0] ADDR_INTEG_LEN       = 16'h000c;
  localparam logic [15:0] ADDR_THRESHOLD       = 16'h0010;
  localparam logic [15:0] ADDR_STATUS          = 16'h0014;
  localparam logic [15:0] ADDR_MISSED_MARKS    = 16'h0018;
  localparam logic [15:0] ADDR_DROPPED_RESULTS = 16'h001c;
  localparam logic [15:0] ADDR_DOPPLER_STEP    = 16'h0020;
  localparam logic [15:0] ADDR_MBIST_FAIL      = 16'h0030;
  localparam logic [15:0] ADDR_INTEG_COUNT     = 16'h0034;
  localparam logic [15:0] ADDR_NCO_FREQ        = 16'h0040;
  localparam logic [15:0] ADDR_CARRIER_STATUS  = 16'h0044;
  localparam logic [15:0] ADDR_TEMPLATE        = 16'h4000;
  localparam logic [15:0] ADDR_MAGNITUDE       = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5843_0001;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 6;
  localparam int REPORT_MARGIN = 20000;
  localparam int SEGMENT_READY_SLOTS = 383;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  // known peaks of the tag case
  localparam int TAG_LAG [4] = '{17, 100, 201, 250};
  localparam int TAG_BIN [4] = '{1, 3, 0, 2};

  typedef struct packed {
    logic [31:0] start_slot;
    logic [31:0] integration;
    logic        first;
    logic [31:0] epoch;
    logic [63:0] announce_edge;
  } segment_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         in_valid;
  logic         in_ready;
  logic [15:0]  in_i;
  logic [15:0]  in_q;
  logic         time_mark;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         axi_clk_out;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  xcorr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_i          (in_i),
    .in_q          (in_q),
    .time_mark     (time_mark),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // run state
  string test_name;
  real period_ns;
  int error_count;
  longint edge_count;

  event clk_tick;
  event axi_tick;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("BENCH FAIL: %0s (edge %0d, %0.1f ns)", message, edge_count, $realtime);
    else if (error_count == 61)
      $display("BENCH FAIL: further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("note: %0s", message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %0s", error_count, test_name);
    $finish;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench copy of the reset synchronizers
  logic [3:0] core_sync = 4'b1111;
  logic [3:0] axi_sync = 4'b1111;
  bit core_in_reset;
  bit axi_in_reset;
  bit core_reset_acted;
  bit settling_reset;
  bit axi_reset_acted;
  longint core_reset_enter_edge;
  longint core_reset_exit_edge;
  longint axi_reset_enter_edge;
  longint axi_reset_exit_edge;

  // axi_clk_out phase
  bit axi_high;
  bit axi_high_previous;
  bit test_mode_previous;
  int both_reset_edges;
  int edges_after_both;

  initial begin
    edge_count = 0;
    core_in_reset = 0;
    axi_in_reset = 0;
    core_reset_acted = 0;
    axi_reset_acted = 0;
    axi_high = 0;
    axi_high_previous = 0;
    test_mode_previous = 0;
    both_reset_edges = 0;
    edges_after_both = 100;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    core_sync = {core_sync[2:0], rst_n};
    axi_sync = {axi_sync[2:0], s_axi_aresetn};
    if (!core_sync[3] && !core_in_reset) core_reset_enter_edge = edge_count;
    if (core_sync[3] && core_in_reset) core_reset_exit_edge = edge_count;
    if (!axi_sync[3] && !axi_in_reset) axi_reset_enter_edge = edge_count;
    if (axi_sync[3] && axi_in_reset) axi_reset_exit_edge = edge_count;
    core_in_reset = !core_sync[3];
    axi_in_reset = !axi_sync[3];
    if (core_in_reset && edge_count >= core_reset_enter_edge + 2 && core_reset_enter_edge >= 3) core_reset_acted = 1;
    if (axi_in_reset && edge_count >= axi_reset_enter_edge + 2 && axi_reset_enter_edge >= 3) axi_reset_acted = 1;
    check_axi_clock_edge(core_in_reset && axi_in_reset);
  end

  // sample the forwarded clock in the middle of the high phase of clk
  task automatic check_axi_clock_edge(input bit both_in_reset);
    #(period_ns / 4.0);
    axi_high = axi_clk_out;
    if (both_in_reset) begin
      if (edges_after_both >= 0) both_reset_edges = 0;
      else both_reset_edges++;
      edges_after_both = -1;
    end else if (edges_after_both < 0) begin
      edges_after_both = 0;
    end else begin
      edges_after_both++;
    end
    if (test_mode) begin
      if (!axi_high) fail("axi_clk_out low in the high phase of clk in test mode");
    end else if (edge_count > 6 && !test_mode_previous) begin
      if (both_in_reset && both_reset_edges >= 3) begin
        if (axi_high) fail("axi_clk_out high while both domains are in reset");
      end else if (!both_in_reset && edges_after_both >= 0 && edges_after_both < 2) begin
        if (axi_high) fail($sformatf("axi_clk_out high at edge %0d after both resets ended", edges_after_both));
      end else if (!both_in_reset && edges_after_both == 2) begin
        if (!axi_high) fail("axi_clk_out did not rise at the second clk edge after both resets ended");
      end else if (axi_high == axi_high_previous) begin
        fail($sformatf("axi_clk_out did not alternate (%0d twice)", axi_high));
      end
    end
    axi_high_previous = axi_high;
    test_mode_previous = test_mode;
  endtask

  // shadows of the configuration
  bit enable_shadow;
  bit irq_enable_shadow;
  int template_length;
  int integration_length;
  logic [7:0] threshold_shadow;
  longint irq_enable_edge;
  bit irq_settling;
  bit status_nonzero_known;

  function automatic void clear_shadows();
    enable_shadow = 0;
    irq_enable_shadow = 0;
    template_length = 64;
    integration_length = 2;
    threshold_shadow = 8'h40;
    status_nonzero_known = 0;
  endfunction

  function automatic int clamp(input longint value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  // time base as the bench counts it
  int slot_count;
  int slot_fill;
  bit pending_mark;
  bit aligned;
  int template_start;
  int template_end;
  int integration_number;
  int segments_in_integration;
  int epoch;
  int realign_count;
  int missed_count;
  segment_t segments[$];
  int epoch_start_slot[$];
  longint slot_close_edge[int];

  // a TEMPLATE_LEN write as the time base takes it, from its first cycle
  longint length_change_edge;
  int length_change_value;

  function automatic void clear_time_base();
    slot_count = 0;
    slot_fill = 0;
    pending_mark = 0;
    aligned = 0;
    template_start = 0;
    template_end = 0;
    integration_number = 0;
    segments_in_integration = 0;
    epoch = -1;
    realign_count = 0;
    missed_count = 0;
    segments.delete();
    epoch_start_slot.delete();
    slot_close_edge.delete();
    length_change_edge = 0;
  endfunction

  function automatic void announce(input int start_slot);
    segment_t segment;
    if (segments_in_integration == integration_length) begin
      integration_number++;
      segments_in_integration = 0;
    end
    segment.start_slot = start_slot;
    segment.integration = integration_number;
    segment.first = (segments_in_integration == 0);
    segment.epoch = epoch;
    segment.announce_edge = edge_count;
    segments.push_back(segment);
    segments_in_integration++;
  endfunction

  function automatic void open_slot(input int slot, input bit mark);
    if (!enable_shadow) return;
    if (mark) begin
      if (!aligned || slot < template_end - 16 || slot > template_end + 16) begin
        realign_count++;
        aligned = 1;
        epoch++;
        epoch_start_slot.push_back(slot);
        integration_number = 0;
        segments_in_integration = 0;
      end
      template_start = slot;
      template_end = slot + 128 * template_length;
      announce(slot);
    end else if (aligned) begin
      // a write that lowers TEMPLATE_LEN can leave T + 16 behind the slot
      if (slot >= template_end + 16) begin
        missed_count++;
        template_start = slot - 16;
        template_end = template_start + 128 * template_length;
        announce(template_start);
      end else if (slot > template_start && slot < template_end && (slot - template_start) % 128 == 0) begin
        announce(slot);
      end
    end
  endfunction

  function automatic void accept_sample(input bit mark);
    if (mark && slot_fill > 0) begin
      slot_close_edge[slot_count] = edge_count;
      slot_count++;
      slot_fill = 0;
    end
    if (slot_fill == 0) open_slot(slot_count, mark);
    slot_fill++;
    if (slot_fill == 8) begin
      slot_close_edge[slot_count] = edge_count;
      slot_count++;
      slot_fill = 0;
    end
  endfunction

  // the end of a stream can fall on a slot where the decision is still open
  function automatic bit time_base_settled();
    int position;
    int next_segment;
    position = slot_count;
    if (!aligned) return 1;
    next_segment = template_start + 128 * ((slot_count - template_start) / 128 + 1);
    if (next_segment < template_end && next_segment - position <= 1 && next_segment - position >= -1) return 0;
    if (template_end + 16 - position <= 1 && template_end + 16 - position >= -1) return 0;
    return 1;
  endfunction

  // integrations whose dump the stream completes, -1 where a realignment makes it uncertain
  function automatic int count_dumps();
    int total;
    int limit;
    int ready;
    total = 0;
    foreach (segments[index]) begin
      if (segments[index].first && segments[index].integration > 0) begin
        ready = int'(segments[index].start_slot) + SEGMENT_READY_SLOTS;
        if (int'(segments[index].epoch) == epoch) begin
          if (ready <= slot_count) total++;
        end else begin
          limit = epoch_start_slot[segments[index].epoch + 1];
          if (ready + 120 <= limit) total++;
          else if (ready + 40 < limit) return -1;
        end
      end
    end
    return total;
  endfunction

  // ingress
  logic [32:0] stream_data[];
  int stream_length;
  int stream_next;
  bit stream_on;
  longint stream_cycle;
  longint stream_first_edge;
  longint stream_last_edge;
  int stall_cycles;
  bit in_ready_seen;
  bit mark_alone;
  bit flood;
  bit stream_full_rate;
  int stream_hold;
  longint stream_release_edge;
  longint stream_edges[];

  function automatic void watch_ingress();
    bit mark;
    if (length_change_edge > 0 && edge_count >= length_change_edge) begin
      template_length = length_change_value;
      template_end = template_start + 128 * template_length;
      length_change_edge = 0;
    end
    if (in_valid && in_ready_seen && !core_in_reset && core_reset_acted) begin
      mark = time_mark || pending_mark;
      pending_mark = 0;
      if (stream_on && stream_next < stream_length) begin
        if (stream_next == 0) stream_first_edge = edge_count;
        stream_last_edge = edge_count;
        if (stream_next < stream_edges.size()) stream_edges[stream_next] = edge_count;
        stream_next++;
      end
      accept_sample(mark);
    end else if (time_mark && !core_in_reset && edge_count > core_reset_exit_edge && !mbist_en && core_reset_acted) begin
      pending_mark = 1;
    end
    in_ready_seen = in_ready;
  endfunction

  function automatic void drive_ingress();
    logic [32:0] word;
    in_valid = 1'b0;
    time_mark = mark_alone;
    in_i = 16'($urandom);
    in_q = 16'($urandom);
    if (flood && !stream_on) in_valid = 1'b1;
    if (stream_on) begin
      if (stream_next < stream_length && (stream_full_rate || stream_cycle >= (longint'(stream_next) * 235) / 64)
          && !(stream_next == stream_hold && edge_count + 1 < stream_release_edge)) begin
        word = stream_data[stream_next];
        in_valid = 1'b1;
        in_i = word[31:16];
        in_q = word[15:0];
        time_mark = mark_alone || (word[32] && in_ready);
        if (!in_ready) stall_cycles++;
      end
      stream_cycle++;
    end
  endfunction

  task automatic start_stream();
    stream_next = 0;
    stream_cycle = 0;
    stall_cycles = 0;
    stream_first_edge = 0;
    stream_last_edge = 0;
    @(clk_tick);
    stream_on = 1;
  endtask

  task automatic finish_stream(input longint limit_cycles);
    longint waited;
    waited = 0;
    while (stream_next < stream_length && waited < limit_cycles) begin
      @(clk_tick);
      waited++;
    end
    if (stream_next < stream_length)
      fail($sformatf("stream stalled at sample %0d of %0d", stream_next, stream_length));
    stream_on = 0;
  endtask

  // report stream
  logic [63:0] report_words[$];
  bit rpt_valid_seen;
  logic [63:0] rpt_data_seen;
  bit rpt_ready_driven;
  int report_policy;

  localparam int REPORT_READY = 0;
  localparam int REPORT_HOLD = 1;
  localparam int REPORT_RANDOM = 2;

  function automatic void watch_report();
    if (core_reset_acted) begin
      if (rpt_valid_seen && rpt_ready_driven) begin
        report_words.push_back(rpt_data_seen);
        if (rpt_data_seen[1:0] != 2'b00)
          fail($sformatf("report word %016h has bits 1:0 set", rpt_data_seen));
      end else if (rpt_valid_seen && !core_in_reset) begin
        if (!rpt_valid)
          fail("rpt_valid fell before its word was taken");
        else if (rpt_data !== rpt_data_seen)
          fail($sformatf("rpt_data changed from %016h to %016h while held", rpt_data_seen, rpt_data));
      end
    end
    rpt_valid_seen = rpt_valid;
    rpt_data_seen = rpt_data;
  endfunction

  function automatic void drive_report_ready();
    case (report_policy)
      REPORT_HOLD: rpt_ready = 1'b0;
      REPORT_RANDOM: rpt_ready = ($urandom % 4) != 0;
      default: rpt_ready = 1'b1;
    endcase
    rpt_ready_driven = rpt_ready;
  endfunction

  // core outputs in reset, irq and memory test
  function automatic void watch_core();
    if (core_in_reset) begin
      clear_shadows();
      clear_time_base();
    end
    if (!core_reset_acted) return;
    if (core_in_reset) begin
      if (in_ready) fail("in_ready high while the core is in reset");
      if (rpt_valid) fail("rpt_valid high while the core is in reset");
    end else begin
      if (mbist_en && in_ready && edge_count > core_reset_exit_edge + 2)
        fail("in_ready high while mbist_en is high");
      if (!irq_settling && !irq_enable_shadow && edge_count > irq_enable_edge + 4 && edge_count > core_reset_exit_edge + 2 && irq)
        fail("irq high while CTRL.IRQ_ENABLE is clear");
      if (!irq_settling && irq_enable_shadow && status_nonzero_known && edge_count > irq_enable_edge + 4 && !irq)
        fail("irq low while CTRL.IRQ_ENABLE is set and STATUS is not zero");
    end
  endfunction

  // AXI monitor, holding what the next axi_clk edge samples
  bit awready_seen;
  bit wready_seen;
  bit arready_seen;
  bit bvalid_seen;
  bit rvalid_seen;
  logic [1:0] bresp_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;
  bit core_reset_at_sample;
  bit axi_reset_at_sample;

  bit tick_aw;
  bit tick_ar;
  bit tick_b;
  bit tick_r;
  logic [1:0] tick_bresp;
  logic [1:0] tick_rresp;
  logic [31:0] tick_rdata;

  bit write_outstanding;
  bit read_outstanding;
  bit write_answered;
  bit read_answered;
  longint write_accept_edge;
  longint read_accept_edge;
  bit b_hold;
  bit r_hold;
  logic [1:0] b_hold_resp;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;
  int axi_reset_epoch;

  function automatic void record_axi_outputs();
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    arready_seen = s_axi_arready;
    bvalid_seen = s_axi_bvalid;
    rvalid_seen = s_axi_rvalid;
    bresp_seen = s_axi_bresp;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;
    core_reset_at_sample = core_in_reset;
    axi_reset_at_sample = axi_in_reset;
  endfunction

  function automatic void watch_axi_edge();
    bit judge;
    bit master_reset;
    tick_aw = s_axi_awvalid && awready_seen;
    tick_ar = s_axi_arvalid && arready_seen;
    tick_b = bvalid_seen && s_axi_bready;
    tick_r = rvalid_seen && s_axi_rready;
    tick_bresp = bresp_seen;
    tick_rresp = rresp_seen;
    tick_rdata = rdata_seen;
    judge = core_reset_acted && axi_reset_acted;
    master_reset = !s_axi_aresetn;
    if (judge && axi_reset_at_sample
        && (awready_seen || wready_seen || arready_seen || bvalid_seen || rvalid_seen))
      fail("AXI slave output high while the AXI domain is in reset");
    if (judge && core_reset_at_sample && (awready_seen || wready_seen || arready_seen))
      fail("AXI ready high while the core is in reset");
    if (judge && !master_reset && !axi_reset_at_sample) begin
      if (awready_seen != wready_seen)
        fail("s_axi_awready and s_axi_wready differ");
      if (awready_seen && !(s_axi_awvalid && s_axi_wvalid))
        fail("s_axi_awready high without both write channels valid");
      if (b_hold && !(bvalid_seen && bresp_seen == b_hold_resp))
        fail("write response changed before it was taken");
      if (r_hold && !(rvalid_seen && rresp_seen == r_hold_resp && rdata_seen == r_hold_data))
        fail("read response changed before it was taken");
      if (bvalid_seen && !write_outstanding)
        fail("write response without an outstanding write");
      if (rvalid_seen && !read_outstanding)
        fail("read response without an outstanding read");
      if (tick_aw && read_outstanding && !read_answered && read_accept_edge < edge_count)
        fail("write accepted while a read is outstanding");
      if (tick_ar && write_outstanding && !write_answered && write_accept_edge < edge_count)
        fail("read accepted while a write is outstanding");
    end
    if (tick_aw) begin
      write_outstanding = 1;
      write_answered = 0;
      write_accept_edge = edge_count;
    end
    if (tick_ar) begin
      read_outstanding = 1;
      read_answered = 0;
      read_accept_edge = edge_count;
    end
    if (bvalid_seen) write_answered = 1;
    if (rvalid_seen) read_answered = 1;
    if (tick_b) write_outstanding = 0;
    if (tick_r) read_outstanding = 0;
    b_hold = bvalid_seen && !s_axi_bready && !axi_reset_at_sample;
    b_hold_resp = bresp_seen;
    r_hold = rvalid_seen && !s_axi_rready && !axi_reset_at_sample;
    r_hold_resp = rresp_seen;
    r_hold_data = rdata_seen;
  endfunction

  always @(negedge clk) begin
    watch_core();
    watch_ingress();
    watch_report();
    if (axi_high) watch_axi_edge();
    else record_axi_outputs();
    drive_ingress();
    drive_report_ready();
    scan_in = 8'($urandom);
    -> clk_tick;
    if (axi_high) -> axi_tick;
  end

  // AXI master
  int ready_percent;
  longint access_address_edge;
  longint access_response_edge;
  longint access_start_edge;

  task automatic axi_access(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                            output int write_response, output int read_response, output logic [31:0] read_data);
    int epoch_at_start;
    bit aw_wait;
    bit ar_wait;
    bit b_wait;
    bit r_wait;
    int ticks;
    write_response = ABORTED;
    read_response = ABORTED;
    read_data = 32'h0;
    @(axi_tick);
    while (!s_axi_aresetn) @(axi_tick);
    epoch_at_start = axi_reset_epoch;
    access_start_edge = edge_count;
    aw_wait = do_write;
    ar_wait = do_read;
    b_wait = 0;
    r_wait = 0;
    s_axi_awvalid = do_write;
    s_axi_wvalid = do_write;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_arvalid = do_read;
    s_axi_araddr = read_address;
    s_axi_bready = do_write && (($urandom % 100) < ready_percent);
    s_axi_rready = do_read && (($urandom % 100) < ready_percent);
    ticks = 0;
    while (aw_wait || ar_wait || b_wait || r_wait) begin
      @(axi_tick);
      if (axi_reset_epoch != epoch_at_start) return;
      if (aw_wait && tick_aw) begin
        aw_wait = 0;
        b_wait = 1;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_awaddr = 16'($urandom);
        s_axi_wdata = $urandom;
        access_address_edge = edge_count;
      end
      if (ar_wait && tick_ar) begin
        ar_wait = 0;
        r_wait = 1;
        s_axi_arvalid = 0;
        s_axi_araddr = 16'($urandom);
        access_address_edge = edge_count;
      end
      if (b_wait && tick_b) begin
        b_wait = 0;
        write_response = int'(tick_bresp);
        access_response_edge = edge_count;
      end
      if (r_wait && tick_r) begin
        r_wait = 0;
        read_response = int'(tick_rresp);
        read_data = tick_rdata;
        access_response_edge = edge_count;
      end
      s_axi_bready = (aw_wait || b_wait) && (($urandom % 100) < ready_percent);
      s_axi_rready = (ar_wait || r_wait) && (($urandom % 100) < ready_percent);
      ticks++;
      if (ticks > 4000) begin
        fail($sformatf("AXI access to %04h/%04h not answered", write_address, read_address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        if (aw_wait || b_wait) write_response = TIMED_OUT;
        if (ar_wait || r_wait) read_response = TIMED_OUT;
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    int unused_response;
    logic [31:0] unused_data;
    if ({address[15:2], 2'b00} == ADDR_STATUS || {address[15:2], 2'b00} == ADDR_CTRL) irq_settling = 1;
    if ({address[15:2], 2'b00} == ADDR_STATUS) status_nonzero_known = 0;
    axi_access(1, address, data, strobe, 0, 16'h0, response, unused_response, unused_data);
    if (response == OKAY) note_write(address, data, strobe);
    irq_enable_edge = edge_count;
    irq_settling = 0;
  endtask

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    if (word_address == ADDR_CTRL && strobe[0]) begin
      if (data[0] && !enable_shadow) aligned = 0;
      enable_shadow = data[0];
      irq_enable_shadow = data[1];
    end
    if (word_address == ADDR_TEMPLATE_LEN && strobe[0])
      template_length = clamp(longint'(data[6:0]), 1, 64);
    if (word_address == ADDR_INTEG_LEN && strobe[1:0] == 2'b11)
      integration_length = clamp(longint'(data[14:0]), 2, 31250);
    if (word_address == ADDR_THRESHOLD && strobe[0])
      threshold_shadow = data[7:0];
    if (word_address == ADDR_STATUS)
      status_nonzero_known = 0;
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int unused_response;
    axi_access(0, 16'h0, 32'h0, 4'h0, 1, address, unused_response, response, data);
    if (response == OKAY && {address[15:2], 2'b00} == ADDR_STATUS && data != 0)
      status_nonzero_known = 1;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    int response;
    reg_write(address, data, 4'hf, response);
    if (response != OKAY)
      fail($sformatf("write of %08h to %04h answered %0d", data, address, response));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    int response;
    reg_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %04h answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%0s: read %08h at %04h, expected %08h (mask %08h)", what, data, address, expected, mask));
  endtask

  function automatic logic [15:0] template_address(input int carrier, input int word);
    return ADDR_TEMPLATE + 16'(carrier * 16'h0800) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] magnitude_address(input int carrier, input int lag);
    return ADDR_MAGNITUDE + 16'(carrier * 16'h0400) + 16'(lag * 4);
  endfunction

  function automatic logic [15:0] carrier_address(input logic [15:0] base, input int carrier);
    return base + 16'(carrier * 16'h0010);
  endfunction

  // resets
  task automatic reset_pulse(input bit core, input bit axi);
    @(clk_tick);
    #(period_ns * (0.05 + 0.40 * real'($urandom % 1000) / 1000.0));
    if (axi) begin
      s_axi_aresetn = 1'b0;
      axi_reset_epoch++;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      write_outstanding = 0;
      read_outstanding = 0;
      b_hold = 0;
      r_hold = 0;
    end
    if (core) rst_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    if (core) rst_n = 1'b1;
    if (axi) s_axi_aresetn = 1'b1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(clk_tick);
  endtask

  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    while ((core_in_reset || axi_in_reset || !core_reset_acted || !axi_reset_acted) && waited < 100) begin
      @(clk_tick);
      waited++;
    end
  endtask

  // first access after a reset, offered before the slave can take it
  task automatic first_read_after_reset(input logic [15:0] address, output logic [31:0] data, input string what);
    int response;
    longint exit_edge;
    reg_read(address, data, response);
    exit_edge = core_reset_exit_edge > axi_reset_exit_edge ? core_reset_exit_edge : axi_reset_exit_edge;
    if (response != OKAY)
      fail($sformatf("%0s: first read after reset answered %0d", what, response));
    if (access_address_edge > exit_edge + 64)
      fail($sformatf("%0s: first access after reset taken %0d cycles after the reset ended", what,
                     access_address_edge - exit_edge));
  endtask

  task automatic access_after_reset(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    first_read_after_reset(address, data, what);
    if (data !== expected)
      fail($sformatf("%0s: first read after reset returned %08h, expected %08h", what, data, expected));
  endtask

  task automatic check_in_ready_returns(input string what);
    int waited;
    waited = 0;
    while (!in_ready && waited < 16) begin
      @(clk_tick);
      waited++;
    end
    if (!in_ready) fail($sformatf("%0s: in_ready still low 16 cycles after the core left reset", what));
  endtask

  // Both resets from time zero for exactly RESET_CYCLES rising edges, high for
  // SETTLE_EDGES edges, then low again and released at a random point after
  // exactly RESET_CYCLES rising edges. A simulated flip-flop takes its
  // asynchronous reset when the reset falls, or at a clock edge while it is low:
  // a register behind a shut clock gate keeps its random power-up value when its
  // reset synchronizer's output starts low, which the first reset cannot lower.
  // The second reset lowers it from the ones that the settling edges shifted in.
  task automatic power_up();
    settling_reset = 1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #(period_ns * SETTLE_EDGES);
    settling_reset = 0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(period_ns * (RESET_CYCLES - 0.4) + period_ns * 0.8 * real'($urandom % 1000) / 1000.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(4);
  endtask

  // model cases
  logic [47:0] case_config [0:16383];
  logic [35:0] case_samples [0:131071];
  logic [63:0] case_reports [0:16383];
  logic [31:0] case_magnitude [0:1023];
  int config_count;
  int sample_count;
  int expected_count;
  bit case_loaded;

  task automatic load_case(input string name);
    load_vectors({"tests/cases/", name}, {"tests/cases/", name}, name);
  endtask

  task automatic load_vectors(input string stream_base, input string result_base, input string name);
    int checked_words;
    case_loaded = 0;
    foreach (case_config[index]) case_config[index] = '1;
    foreach (case_samples[index]) case_samples[index] = '1;
    foreach (case_reports[index]) case_reports[index] = '1;
    foreach (case_magnitude[index]) case_magnitude[index] = '1;
    $readmemh({stream_base, ".cfg"}, case_config);
    $readmemh({stream_base, ".smp"}, case_samples);
    $readmemh({result_base, ".exp"}, case_reports);
    $readmemh({result_base, ".mag"}, case_magnitude);
    config_count = 0;
    while (config_count < 16384 && case_config[config_count][47:32] != 16'hffff) config_count++;
    sample_count = 0;
    while (sample_count < 131072 && case_samples[sample_count][35:32] != 4'hf) sample_count++;
    expected_count = 0;
    while (expected_count < 16384 && case_reports[expected_count] != '1) expected_count++;
    checked_words = 0;
    foreach (case_magnitude[index]) if (case_magnitude[index] != 32'hffff_ffff) checked_words++;
    if (config_count == 0 || sample_count == 0 || expected_count == 0 || checked_words == 0) begin
      fail($sformatf("vector files of case %0s are missing or empty", name));
      return;
    end
    stream_data = new[sample_count];
    foreach (stream_data[index]) stream_data[index] = case_samples[index][32:0];
    stream_length = sample_count;
    case_loaded = 1;
    $display("case %0s: %0d writes, %0d samples, %0d report words", name, config_count, sample_count, expected_count);
  endtask

  task automatic configure_case();
    for (int index = 0; index < config_count; index++)
      write_ok(case_config[index][47:32], case_config[index][31:0]);
  endtask

  task automatic wait_reports(input int count, input longint limit_cycles);
    longint waited;
    waited = 0;
    while (report_words.size() < count && waited < limit_cycles) begin
      @(clk_tick);
      waited++;
    end
    if (report_words.size() < count)
      fail($sformatf("%0d report words arrived, %0d expected", report_words.size(), count));
    wait_cycles(REPORT_MARGIN);
  endtask

  task automatic compare_reports(input string name);
    int shown;
    shown = 0;
    if (report_words.size() != expected_count)
      fail($sformatf("case %0s: %0d report words, %0d expected", name, report_words.size(), expected_count));
    for (int index = 0; index < report_words.size() && index < expected_count; index++) begin
      if (report_words[index] !== case_reports[index]) begin
        if (shown < 8)
          fail($sformatf("case %0s: report word %0d is %016h, expected %016h", name, index, report_words[index],
                         case_reports[index]));
        shown++;
      end
    end
    if (shown > 0) fail($sformatf("case %0s: %0d report words differ", name, shown));
  endtask

  logic [31:0] window [0:1023];

  task automatic read_window();
    for (int carrier = 0; carrier < 4; carrier++)
      for (int lag = 0; lag < 256; lag++)
        read_ok(magnitude_address(carrier, lag), window[256 * carrier + lag]);
  endtask

  function automatic logic [3:0] unchecked_carriers();
    logic [3:0] carriers;
    carriers = 4'h0;
    for (int index = 0; index < 1024; index++)
      if (case_magnitude[index] == 32'hffff_ffff) carriers[index / 256] = 1'b1;
    return carriers;
  endfunction

  task automatic compare_window(input string name);
    int shown;
    shown = 0;
    for (int index = 0; index < 1024; index++) begin
      if (case_magnitude[index] != 32'hffff_ffff && window[index] !== case_magnitude[index]) begin
        if (shown < 8)
          fail($sformatf("case %0s: magnitude of carrier %0d lag %0d is %08h, expected %08h", name, index / 256,
                         index % 256, window[index], case_magnitude[index]));
        shown++;
      end
    end
    if (shown > 0) fail($sformatf("case %0s: %0d magnitude words differ", name, shown));
  endtask

  // peak search on a magnitude window, as the report should give it
  function automatic void search_peaks(input int carrier, input logic [15:0] integration, input logic [7:0] threshold,
                                       ref logic [63:0] list[$]);
    logic [29:0] magnitude [256];
    bit taken [256];
    longint unsigned floor_sum;
    longint unsigned limit;
    int best;
    list.delete();
    floor_sum = 0;
    for (int lag = 0; lag < 256; lag++) begin
      magnitude[lag] = window[256 * carrier + lag][29:0];
      floor_sum += magnitude[lag];
      taken[lag] = 0;
    end
    limit = (floor_sum * threshold) >> 12;
    for (int rank = 0; rank < 8; rank++) begin
      best = -1;
      for (int lag = 0; lag < 256; lag++) begin
        if (taken[lag] || longint'(magnitude[lag]) <= limit) continue;
        if (lag > 0 && magnitude[lag] <= magnitude[lag - 1]) continue;
        if (lag < 255 && magnitude[lag] < magnitude[lag + 1]) continue;
        if (best < 0 || magnitude[lag] > magnitude[best]) best = lag;
      end
      if (best < 0) break;
      taken[best] = 1;
      list.push_back({2'(carrier), 8'(best), window[256 * carrier + best][31:30], magnitude[best], integration,
                      3'(rank), 1'b0, 2'b00});
    end
    if (list.size() > 0) list[list.size() - 1][2] = 1'b1;
  endfunction

  // report words split into lists
  typedef struct packed {
    logic [31:0] first_word;
    logic [31:0] length;
    logic [1:0]  carrier;
    logic [15:0] integration;
  } list_t;

  function automatic void split_lists(input string what, ref logic [63:0] words[$], ref list_t lists[$]);
    list_t list;
    int index;
    lists.delete();
    index = 0;
    while (index < words.size()) begin
      list.first_word = index;
      list.carrier = words[index][63:62];
      list.integration = words[index][21:6];
      list.length = 0;
      while (index < words.size()) begin
        if (words[index][63:62] != list.carrier || words[index][21:6] != list.integration)
          fail($sformatf("%0s: word %0d breaks into the list of carrier %0d", what, index, list.carrier));
        if (words[index][5:3] != 3'(list.length))
          fail($sformatf("%0s: word %0d has rank %0d, expected %0d", what, index, words[index][5:3], list.length));
        if (list.length > 0 && words[index][51:22] > words[index - 1][51:22])
          fail($sformatf("%0s: word %0d is stronger than the entry above it", what, index));
        if (list.length > 0 && words[index][51:22] == words[index - 1][51:22]
            && words[index][61:54] < words[index - 1][61:54])
          fail($sformatf("%0s: equal entries out of lag order at word %0d", what, index));
        list.length++;
        index++;
        if (words[index - 1][2]) break;
        if (list.length == 8) begin
          fail($sformatf("%0s: list at word %0d has no last entry", what, list.first_word));
          break;
        end
      end
      lists.push_back(list);
    end
  endfunction

  // last list of each carrier against the bench's own search of the final window
  task automatic check_last_lists(input string what, ref logic [63:0] words[$], input logic [7:0] threshold,
                                  input bit every_carrier, input logic [3:0] skip);
    list_t lists[$];
    logic [63:0] expected[$];
    int last_index;
    split_lists(what, words, lists);
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (skip[carrier]) continue;
      last_index = -1;
      foreach (lists[index]) if (lists[index].carrier == carrier) last_index = index;
      if (last_index < 0) begin
        if (every_carrier) fail($sformatf("%0s: no list of carrier %0d", what, carrier));
        continue;
      end
      search_peaks(carrier, lists[last_index].integration, threshold, expected);
      if (expected.size() == 0) continue;
      if (expected.size() != lists[last_index].length)
        fail($sformatf("%0s: last list of carrier %0d has %0d entries, the window gives %0d", what, carrier,
                       lists[last_index].length, expected.size()));
      for (int entry = 0; entry < expected.size() && entry < lists[last_index].length; entry++)
        if (words[lists[last_index].first_word + entry] !== expected[entry])
          fail($sformatf("%0s: carrier %0d entry %0d is %016h, the window gives %016h", what, carrier, entry,
                         words[lists[last_index].first_word + entry], expected[entry]));
    end
  endtask

  task automatic check_case_registers(input string name, input int dumps);
    logic [31:0] status;
    logic [31:0] carrier_status;
    read_ok(ADDR_STATUS, status);
    if (status[0] != (realign_count > 0)) fail($sformatf("case %0s: STATUS %08h, realignment bit wrong", name, status));
    if (status[2]) fail($sformatf("case %0s: STATUS %08h reports a dropped result", name, status));
    if (status[3]) fail($sformatf("case %0s: STATUS %08h reports a descriptor queue error", name, status));
    if (status[5]) fail($sformatf("case %0s: STATUS %08h reports a memory test failure", name, status));
    if (status[4]) fail($sformatf("case %0s: STATUS %08h reports a memory test", name, status));
    if (status[6] != (report_words.size() > 0)) fail($sformatf("case %0s: STATUS %08h, reported bit wrong", name, status));
    if (status[31:7] != 0) fail($sformatf("case %0s: STATUS %08h has undefined bits set", name, status));
    expect_read(ADDR_DROPPED_RESULTS, 32'h0, 32'h0000_ffff, {"DROPPED_RESULTS after ", name});
    if (time_base_settled()) begin
      if (status[1] != (missed_count > 0)) fail($sformatf("case %0s: STATUS %08h, missed mark bit wrong", name, status));
      expect_read(ADDR_MISSED_MARKS, 32'(missed_count > 65535 ? 65535 : missed_count), 32'h0000_ffff,
                  {"MISSED_MARKS after ", name});
      expect_read(ADDR_INTEG_COUNT, 32'(integration_number), 32'h0000_ffff, {"INTEG_COUNT after ", name});
    end else begin
      note($sformatf("case %0s ends on an open time-base decision; MISSED_MARKS and INTEG_COUNT not checked", name));
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_ok(carrier_address(ADDR_CARRIER_STATUS, carrier), carrier_status);
      if (carrier_status[1:0] != 0)
        fail($sformatf("case %0s: CARRIER_STATUS[%0d] is %08h", name, carrier, carrier_status));
      if (dumps >= 0 && carrier_status[31:16] != 16'(dumps))
        fail($sformatf("case %0s: carrier %0d searched %0d results, the time base gives %0d", name, carrier,
                       carrier_status[31:16], dumps));
    end
  endtask

  task automatic case_begin(input string name);
    load_case(name);
    if (!case_loaded) return;
    report_words.delete();
    report_policy = REPORT_READY;
    configure_case();
    start_stream();
  endtask

  task automatic case_end(input string name);
    if (!case_loaded) return;
    finish_stream(longint'(sample_count) * 8 + 10000);
    if (stall_cycles != 0)
      fail($sformatf("case %0s: in_ready held off %0d offered samples at 32 MS/s", name, stall_cycles));
    wait_reports(expected_count, 400000);
    compare_reports(name);
    read_window();
    compare_window(name);
    check_last_lists({"case ", name}, report_words, threshold_shadow, 0, unchecked_carriers());
    check_case_registers(name, count_dumps());
  endtask

  task automatic run_case(input string name);
    case_begin(name);
    case_end(name);
  endtask

  function automatic real edge_time_ns(input longint edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  // runs
  task automatic run_workload();
    real window_us;
    longint correlate_edge;
    power_up();
    run_case("workload");
    if (stream_last_edge > stream_first_edge) begin
      window_us = real'(stream_last_edge - stream_first_edge) * period_ns / 1000.0;
      $display("FIGURE ingress_msps %0.3f", real'(stream_length - 1) / window_us);
    end else begin
      fail("no streaming window to measure");
    end

    // power window, from the sample that lets the first segment start to the last sample
    correlate_edge = 0;
    if (segments.size() > 0 && slot_close_edge.exists(segments[0].start_slot + SEGMENT_READY_SLOTS - 1))
      correlate_edge = slot_close_edge[segments[0].start_slot + SEGMENT_READY_SLOTS - 1];
    if (correlate_edge == 0 || correlate_edge >= stream_last_edge) begin
      fail("workload: the stream ends before the first segment can start");
    end else begin
      $display("FIGURE stream_start_ns %0.1f", edge_time_ns(correlate_edge));
      $display("FIGURE stream_end_ns %0.1f", edge_time_ns(stream_last_edge));
    end
  endtask

  task automatic run_tag();
    list_t lists[$];
    bit seen [4];
    power_up();
    run_case("tag");
    split_lists("tag", report_words, lists);
    for (int carrier = 0; carrier < 4; carrier++) seen[carrier] = 0;
    foreach (lists[index]) begin
      if (report_words[lists[index].first_word][61:54] != 8'(TAG_LAG[lists[index].carrier])
          || report_words[lists[index].first_word][53:52] != 2'(TAG_BIN[lists[index].carrier]))
        fail($sformatf("tag: carrier %0d integration %0d peaks at lag %0d bin %0d, the tag is at lag %0d bin %0d",
                       lists[index].carrier, lists[index].integration, report_words[lists[index].first_word][61:54],
                       report_words[lists[index].first_word][53:52], TAG_LAG[lists[index].carrier],
                       TAG_BIN[lists[index].carrier]));
      seen[lists[index].carrier] = 1;
    end
    for (int carrier = 0; carrier < 4; carrier++)
      if (!seen[carrier]) fail($sformatf("tag: carrier %0d reported nothing", carrier));
  endtask

  task automatic run_marks();
    power_up();
    run_case("marks");
    if (missed_count == 0) fail("marks: the case has no missing mark");
    if (realign_count < 2) fail("marks: the case has no realignment after the first mark");
  endtask

  task automatic run_longint();
    power_up();
    run_case("longint");
  endtask

  task automatic run_decimator_range();
    power_up();
    run_case("decimator_range");
    if (realign_count != 1) fail("decimator_range: a mark after the first realigned");
    if (missed_count != 0) fail("decimator_range: the case has a missing mark");
  endtask

  // report back-pressure across several integrations
  task automatic run_backpressure();
    list_t expected_lists[$];
    list_t lists[$];
    logic [63:0] all_expected[$];
    int first_list [4];
    int searched [4];
    int dumps;
    int dropped;
    logic [31:0] value;
    power_up();
    load_case("workload");
    if (!case_loaded) return;
    report_words.delete();
    configure_case();
    report_policy = REPORT_HOLD;
    start_stream();
    finish_stream(longint'(sample_count) * 8 + 10000);
    wait_cycles(60000);
    if (stall_cycles != 0) fail($sformatf("backpressure: in_ready held off %0d samples", stall_cycles));
    if (!rpt_valid) fail("backpressure: no list waits on the report stream");
    if (epoch != 0) fail("backpressure: the case realigns, so the expected drops are not derived");
    dumps = count_dumps();

    foreach (case_reports[index]) if (index < expected_count) all_expected.push_back(case_reports[index]);
    split_lists("workload vectors", all_expected, expected_lists);
    for (int carrier = 0; carrier < 4; carrier++) first_list[carrier] = -1;
    foreach (expected_lists[index])
      if (first_list[expected_lists[index].carrier] < 0) first_list[expected_lists[index].carrier] = index;
    dropped = 0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      searched[carrier] = first_list[carrier] < 0 ? dumps : int'(expected_lists[first_list[carrier]].integration) + 1;
      dropped += dumps - searched[carrier];
    end
    if (dropped == 0) fail("backpressure: the hold covers no later result");

    report_policy = REPORT_READY;
    wait_cycles(2000);
    split_lists("backpressure", report_words, lists);
    if (lists.size() > 0 && expected_lists.size() > 0 && lists[0].carrier != expected_lists[0].carrier)
      fail("backpressure: the first list out is not the one held on the port");
    for (int carrier = 0; carrier < 4; carrier++) begin
      int count;
      count = 0;
      foreach (lists[index]) begin
        if (lists[index].carrier != carrier) continue;
        count++;
        if (first_list[carrier] < 0) continue;
        if (lists[index].length != expected_lists[first_list[carrier]].length)
          fail($sformatf("backpressure: held list of carrier %0d has %0d entries, expected %0d", carrier,
                         lists[index].length, expected_lists[first_list[carrier]].length));
        for (int entry = 0; entry < lists[index].length && entry < expected_lists[first_list[carrier]].length; entry++)
          if (report_words[lists[index].first_word + entry] !== all_expected[expected_lists[first_list[carrier]].first_word + entry])
            fail($sformatf("backpressure: carrier %0d entry %0d is %016h, expected %016h", carrier, entry,
                           report_words[lists[index].first_word + entry],
                           all_expected[expected_lists[first_list[carrier]].first_word + entry]));
      end
      if (count != (first_list[carrier] < 0 ? 0 : 1))
        fail($sformatf("backpressure: carrier %0d sent %0d lists after the release", carrier, count));
    end

    read_window();
    compare_window("workload under back-pressure");
    read_ok(ADDR_DROPPED_RESULTS, value);
    if (value[15:0] != 16'(dropped))
      fail($sformatf("backpressure: DROPPED_RESULTS is %0d, expected %0d", value[15:0], dropped));
    read_ok(ADDR_STATUS, value);
    if (!value[2]) fail("backpressure: STATUS does not show the dropped results");
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_ok(carrier_address(ADDR_CARRIER_STATUS, carrier), value);
      if (value[31:16] != 16'(searched[carrier]))
        fail($sformatf("backpressure: carrier %0d searched %0d results, expected %0d", carrier, value[31:16],
                       searched[carrier]));
    end
  endtask

  // A mark early in the window starts the next template 112 to 116 slots after
  // the first, so its segment is ready before the ring guard trips while the
  // first is still correlated. It must wait, and the guard must count from the
  // busy segment.
  task automatic run_segment_wait();
    int start_slot;
    int rejoin_slot;
    int held_slot;
    longint limit_edge;
    longint held_edge;
    logic [31:0] expected;
    power_up();
    write_ok(ADDR_TEMPLATE_LEN, 32'd1);
    write_ok(ADDR_STATUS, 32'hffff_ffff);
    write_ok(ADDR_CTRL, 32'h1);

    // realign, then rejoin early in the window
    flood = 1;
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    wait_cycles(4);
    if (realign_count != 1) begin
      fail("segment_wait: the first mark did not realign");
      flood = 0;
      return;
    end
    start_slot = epoch_start_slot[epoch];
    while (slot_count < start_slot + 113) @(clk_tick);
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    wait_cycles(4);
    rejoin_slot = template_start;
    if (realign_count != 1 || rejoin_slot - start_slot < 112 || rejoin_slot - start_slot > 116) begin
      fail($sformatf("segment_wait: the second mark started a template %0d slots after the first, not a rejoin at 112 to 116",
                     rejoin_slot - start_slot));
      flood = 0;
      return;
    end

    // the guard counts from the first segment
    held_slot = -1;
    limit_edge = edge_count + 8 * 700;
    while (held_slot < 0 && edge_count < limit_edge) begin
      @(clk_tick);
      if (!in_ready && !core_in_reset) held_slot = slot_count;
    end
    flood = 0;
    if (held_slot < 0) begin
      fail($sformatf("segment_wait: in_ready stayed high over %0d slots after the first segment start",
                     slot_count - start_slot));
      return;
    end
    if (held_slot - start_slot < 496 || held_slot - start_slot > 512)
      fail($sformatf("segment_wait: in_ready fell %0d slots after the first start, expected 496 to 512 (next segment ready at %0d)",
                     held_slot - start_slot, rejoin_slot - start_slot + SEGMENT_READY_SLOTS));

    // held until the first segment ends and the waiting one starts
    held_edge = edge_count;
    while (!in_ready && edge_count < held_edge + 5000) @(clk_tick);
    if (!in_ready)
      fail("segment_wait: in_ready still low 5,000 cycles after the ring guard");
    else if (edge_count - held_edge < 1000)
      fail($sformatf("segment_wait: in_ready rose %0d cycles after the ring guard, before the first segment can end",
                     edge_count - held_edge));
    note($sformatf("segment_wait: rejoin at slot %0d, in_ready fell at slot %0d and rose after %0d cycles",
                   rejoin_slot - start_slot, held_slot - start_slot, edge_count - held_edge));

    // no descriptor lost or out of order
    wait_cycles(100);
    expected = {30'h0, missed_count > 0, 1'b1};
    expect_read(ADDR_STATUS, expected, 32'hffff_ffff, "segment_wait: STATUS");
    expect_read(ADDR_MISSED_MARKS, 32'(missed_count), 32'hffff, "segment_wait: MISSED_MARKS");
    for (int carrier = 0; carrier < 4; carrier++)
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'h0, 32'h0000_0003,
                  "segment_wait: CARRIER_STATUS queue bits");
    if (!in_ready) fail("segment_wait: in_ready low again with no sample offered");

    // The ring still holds the first segment, 504 slots or more behind the
    // write pointer, and the second segment is being correlated. A
    // realignment empties the queue and stops that segment, so nothing is
    // left for the ring guard to count from: with no sample offered,
    // in_ready must stay high. The enable is cleared and set first, so that
    // the mark realigns wherever it falls in the template.
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_CTRL, 32'h1);
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;
    held_edge = edge_count;
    while (in_ready && edge_count < held_edge + 4000) @(clk_tick);
    if (!in_ready)
      fail($sformatf("segment_wait: in_ready fell %0d cycles after a realignment with no sample offered",
                     edge_count - held_edge));
    for (int carrier = 0; carrier < 4; carrier++)
      expect_read(carrier_address(ADDR_CARRIER_STATUS, carrier), 32'h0, 32'h0000_0003,
                  "segment_wait: CARRIER_STATUS queue bits after the realignment");
  endtask

  `include "xcorr_tb_axi.svh"
  `include "xcorr_tb_reset.svh"
  `include "xcorr_tb_template_len.svh"
  `include "xcorr_tb_queue_depth.svh"
  `include "xcorr_tb_ring_wrap.svh"

  // memory test, then normal traffic
  task automatic run_mbist();
    logic [31:0] value;
    int response;
    longint start_edge;
    longint done_edge;
    longint read_edge;
    mbist_en = 1'b1;
    power_up();
    start_edge = core_reset_exit_edge;
    mark_alone = 1;
    wait_cycles(1);
    mark_alone = 0;

    // a magnitude read offered while the test runs waits for its end
    fork
      begin
        while (!mbist_done && edge_count < start_edge + 10 * 512 + 200) @(clk_tick);
        done_edge = edge_count;
      end
      begin
        wait_cycles(1000);
        reg_read(magnitude_address(3, 200), value, response);
        read_edge = access_response_edge;
      end
    join
    if (response != OKAY) begin
      fail($sformatf("magnitude read during the memory test answered %0d", response));
    end else if (read_edge < done_edge || read_edge > done_edge + 32) begin
      fail($sformatf("magnitude read during the memory test answered %0d cycles after mbist_done rose",
                     read_edge - done_edge));
    end
    if (!mbist_done) begin
      fail("mbist_done did not rise");
    end else if (done_edge < start_edge + 10 * 512) begin
      fail($sformatf("mbist_done rose %0d cycles after reset, before March C- can finish", done_edge - start_edge));
    end
    $display("memory test took %0d cycles", done_edge - start_edge);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(clk_tick);
      if (!mbist_done) fail("mbist_done fell while mbist_en is high");
      if (mbist_fail) fail("mbist_fail is high");
    end
    read_ok(ADDR_MBIST_FAIL, value);
    if (value != 0) fail($sformatf("MBIST_FAIL is %08h", value));
    read_ok(ADDR_STATUS, value);
    if (!value[4]) fail($sformatf("STATUS %08h does not show the memory test done", value));
    if (value[5]) fail($sformatf("STATUS %08h shows a memory test failure", value));
    if (in_ready) fail("in_ready high during the memory test");

    @(clk_tick);
    mbist_en = 1'b0;
    wait_cycles(8);
    if (mbist_done) fail("mbist_done still high 8 cycles after mbist_en fell");
    check_in_ready_returns("after the memory test");
    write_ok(ADDR_STATUS, 32'h0000_0010);
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after clearing the memory test bit");

    // tests cut short around the end of the core reset and in mid-test
    for (int delay = 0; delay < 7; delay++) abort_mbist(delay);
    for (int carrier = 0; carrier < 4; carrier++) begin
      write_template(carrier, 0, 16'h5a5a);
      write_template(carrier, 511, 16'h5a5a);
    end
    abort_mbist(1500);
    check_march_progress();
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after memory tests cut short");
    run_case("longint");
  endtask

  // 1,500 cycles in, the up (r0, w1) element has passed word 0 but not word 511
  task automatic check_march_progress();
    logic [31:0] value;
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_ok(template_address(carrier, 0), value);
      if (value[15:0] !== 16'hffff)
        fail($sformatf("template word 0 of carrier %0d is %04h after the cut test, expected ffff", carrier, value[15:0]));
      read_ok(template_address(carrier, 511), value);
      if (value[15:0] !== 16'h0000)
        fail($sformatf("template word 511 of carrier %0d is %04h after the cut test, expected 0000", carrier,
                       value[15:0]));
    end
  endtask

  task automatic abort_mbist(input int delay);
    string what;
    longint fall_edge;
    what = $sformatf("memory test cut %0d cycles after rst_n rose", delay);
    fork
      reset_pulse(1, 0);
      begin
        wait_cycles(4);
        mbist_en = 1'b1;
      end
    join
    wait_cycles(delay);
    mbist_en = 1'b0;
    fall_edge = edge_count;
    check_in_ready_returns(what);
    while (edge_count < fall_edge + 8) @(clk_tick);
    for (int cycle = 0; cycle < 200; cycle++) begin
      if (mbist_done) fail({what, ": mbist_done high after mbist_en fell"});
      @(clk_tick);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "tag": run_tag();
      "marks": run_marks();
      "longint": run_longint();
      "decimator_range": run_decimator_range();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      "mbist": run_mbist();
      "mark_reset": run_mark_reset();
      "segment_wait": run_segment_wait();
      "template_len": run_template_len();
      "queue_depth": run_queue_depth();
      "ring_wrap": run_ring_wrap();
      default: fail($sformatf("unknown test %0s", name));
    endcase
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 5000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    error_count = 0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_i = 16'h0;
    in_q = 16'h0;
    time_mark = 1'b0;
    rpt_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    mbist_en = 1'b0;
    stream_on = 0;
    stream_length = 0;
    stream_next = 0;
    mark_alone = 0;
    flood = 0;
    stream_full_rate = 0;
    stream_hold = -1;
    stream_release_edge = 0;
    in_ready_seen = 0;
    rpt_valid_seen = 0;
    rpt_data_seen = 64'h0;
    rpt_ready_driven = 1;
    report_policy = REPORT_READY;
    ready_percent = 100;
    axi_reset_epoch = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    write_answered = 0;
    read_answered = 0;
    write_accept_edge = 0;
    read_accept_edge = 0;
    b_hold = 0;
    r_hold = 0;
    irq_enable_edge = 0;
    irq_settling = 0;
    core_reset_enter_edge = 0;
    core_reset_exit_edge = 0;
    axi_reset_enter_edge = 0;
    axi_reset_exit_edge = 0;
    clear_shadows();
    clear_time_base();
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    begin
      string names[$];
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          names.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
      end

      // every run starts with both resets, so only the drive is restored between runs
      foreach (names[index]) begin
        if (index > 0) begin
          stream_on = 0;
          flood = 0;
          mark_alone = 0;
          report_policy = REPORT_READY;
          ready_percent = 100;
          wait_cycles(1);
        end
        run_test(names[index]);
      end
    end
    finish_run();
  end

endmodule
