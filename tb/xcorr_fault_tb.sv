`timescale 1ns/1ps

// Fault sites are bound to the macro models by type and named by their own
// instance path, because the netlist that mutants run on is flat and has no
// module path to reach them by.
module xcorr_fault_tb_site;

  int index;
  bit stuck;
  bit value;

  // counted after the bench clears the counts at time zero
  initial begin
    index = -1;
    #1;
    index = xcorr_fault_tb.macro_bit($sformatf("%m"));
    if (index >= 0)
      xcorr_fault_tb.located[index]++;
    else
      xcorr_fault_tb.unplaced++;
  end

  always @* begin
    stuck = 1'b0;
    value = 1'b0;
    if (index >= 0) begin
      stuck = xcorr_fault_tb.stuck_high[index] || xcorr_fault_tb.stuck_low[index];
      value = xcorr_fault_tb.stuck_high[index];
    end
  end

endmodule

module xcorr_fault_tb_sram16;

  xcorr_fault_tb_site u_site ();

  initial
    forever begin
      @(u_site.stuck);
      if (u_site.stuck)
        force RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[11] = u_site.value;
      else
        release RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[11];
    end

endmodule

module xcorr_fault_tb_sram32;

  xcorr_fault_tb_site u_site ();

  initial
    forever begin
      @(u_site.stuck);
      if (u_site.stuck)
        force RM_IHPSG13_1P_512x32_c2_bm_bist.A_DOUT[29] = u_site.value;
      else
        release RM_IHPSG13_1P_512x32_c2_bm_bist.A_DOUT[29];
    end

endmodule

module xcorr_fault_tb_sram64;

  xcorr_fault_tb_site u_site ();

  initial
    forever begin
      @(u_site.stuck);
      if (u_site.stuck)
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[37] = u_site.value;
      else
        release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[37];
    end

endmodule

module xcorr_fault_tb;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0014;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0030;

  localparam logic [31:0] ID_VALUE = 32'h5843_0001;
  localparam int RESET_CYCLES = 8;
  localparam int SYNC_EDGES = 4;
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int MARCH_MARGIN = 200;
  localparam int MACROS = 18;
  localparam int AXI_LIMIT = 2000;

  localparam int STATUS_TEST_DONE = 4;
  localparam int STATUS_TEST_FAILED = 5;

  // MBIST_FAIL bits
  localparam int RING = 0;
  localparam int TEMPLATE = 1;
  localparam int ACC0 = 2;
  localparam int ACC1 = 3;
  localparam int MAGNITUDE = 16;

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

  // faults
  logic [MACROS-1:0] stuck_high;
  logic [MACROS-1:0] stuck_low;
  int located [MACROS];
  int unplaced;

  bind RM_IHPSG13_1P_512x16_c2_bm_bist xcorr_fault_tb_sram16 u_fault ();
  bind RM_IHPSG13_1P_512x32_c2_bm_bist xcorr_fault_tb_sram32 u_fault ();
  bind RM_IHPSG13_1P_512x64_c2_bm_bist xcorr_fault_tb_sram64 u_fault ();

  function automatic int find(input string text, input string word);
    for (int position = 0; position + word.len() <= text.len(); position++)
      if (text.substr(position, position + word.len() - 1) == word) return position;
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string word);
    int position;
    position = find(text, word);
    if (position < 0 || position + word.len() >= text.len()) return -1;
    position += word.len();
    if (text[position] < "0" || text[position] > "3") return -1;
    return text[position] - "0";
  endfunction

  function automatic int macro_bit(input string path);
    int carrier;
    int sram;
    if (find(path, "u_mag_store") >= 0) begin
      sram = digit_after(path, "g_sram[");
      return (sram == 0 || sram == 1) ? MAGNITUDE + sram : -1;
    end
    carrier = digit_after(path, "u_part");
    if (carrier < 0) return -1;
    if (find(path, "u_ring") >= 0) return 4 * carrier + RING;
    if (find(path, "u_template") >= 0) return 4 * carrier + TEMPLATE;
    if (find(path, "g_acc[0]") >= 0) return 4 * carrier + ACC0;
    if (find(path, "g_acc[1]") >= 0) return 4 * carrier + ACC1;
    return -1;
  endfunction

  // run state
  string test_name;
  real period_ns;
  int error_count;
  longint edge_count;
  longint release_edge;

  event clk_tick;
  event axi_drive;
  event axi_sample;
  bit axi_phase;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL: %0s (edge %0d, %0.1f ns)", message, edge_count, $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %0s", error_count, test_name);
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  initial begin
    clk = 1'b0;
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The AXI master changes its inputs at the falling edge of clk that ends a
  // high phase of axi_clk_out, and reads the slave at the falling edge just
  // before the next rising one.
  always @(posedge clk) edge_count = edge_count + 1;

  always @(posedge axi_clk_out) axi_phase = 1;

  always @(negedge clk) begin
    -> clk_tick;
    if (axi_phase) begin
      axi_phase = 0;
      -> axi_drive;
    end else begin
      -> axi_sample;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_tick);
  endtask

  // AXI master
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit taken;
    bit answered;
    int waited;
    @(axi_drive);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    taken = 0;
    answered = 0;
    waited = 0;
    while (!answered && waited < AXI_LIMIT) begin
      @(axi_sample);
      if (taken && s_axi_bvalid) begin
        answered = 1;
        if (s_axi_bresp != 2'b00)
          fail($sformatf("write of %08h to %04h answered %0d", data, address, s_axi_bresp));
      end
      if (!taken && s_axi_awready && s_axi_wready) taken = 1;
      @(axi_drive);
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!answered) fail($sformatf("write to %04h not answered", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    bit taken;
    bit answered;
    int waited;
    data = 32'hx;
    @(axi_drive);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    taken = 0;
    answered = 0;
    waited = 0;
    while (!answered && waited < AXI_LIMIT) begin
      @(axi_sample);
      if (taken && s_axi_rvalid) begin
        answered = 1;
        data = s_axi_rdata;
        if (s_axi_rresp != 2'b00)
          fail($sformatf("read of %04h answered %0d", address, s_axi_rresp));
      end
      if (!taken && s_axi_arready) taken = 1;
      @(axi_drive);
      if (taken) s_axi_arvalid = 1'b0;
      waited++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered) fail($sformatf("read of %04h not answered", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%0s: read %08h, expected %08h (mask %08h)", what, data, expected, mask));
  endtask

  // resets
  task automatic release_resets();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    release_edge = edge_count;
  endtask

  // both resets from time zero for exactly RESET_CYCLES rising edges
  task automatic power_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(period_ns * (RESET_CYCLES - 0.4) + period_ns * 0.8 * real'($urandom % 1000) / 1000.0);
    release_resets();
  endtask

  // rst_n alone, with mbist_en raised while the core is in reset
  task automatic test_reset();
    @(clk_tick);
    #(period_ns * (0.05 + 0.40 * real'($urandom % 1000) / 1000.0));
    rst_n = 1'b0;
    #(period_ns * 4);
    mbist_en = 1'b1;
    #(period_ns * (RESET_CYCLES - 4));
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  // The core leaves reset at the fourth edge after rst_n rises, so its flops
  // act on the inputs of the fifth.
  task automatic wait_reset_end();
    while (edge_count < release_edge + SYNC_EDGES) @(clk_tick);
  endtask

  task automatic check_in_ready_returns(input string what);
    int waited;
    waited = 0;
    while (!in_ready && waited < 16) begin
      @(clk_tick);
      waited++;
    end
    if (!in_ready) fail($sformatf("%0s: in_ready still low 16 cycles later", what));
  endtask

  // memory test
  task automatic check_sites();
    wait_cycles(1);
    if (unplaced != 0) fail($sformatf("%0d SRAM macros have no MBIST_FAIL bit", unplaced));
    for (int index = 0; index < MACROS; index++)
      if (located[index] != 1)
        fail($sformatf("MBIST_FAIL bit %0d belongs to %0d macros, not one", index, located[index]));
  endtask

  task automatic await_test(input logic [MACROS-1:0] expected, input string what);
    longint start_edge;
    longint done_edge;
    logic [31:0] value;
    start_edge = release_edge + SYNC_EDGES;
    while (!mbist_done && edge_count < start_edge + MARCH_CYCLES + MARCH_MARGIN) begin
      @(clk_tick);
      if (in_ready && edge_count > start_edge + 2) fail({what, ": in_ready high while the memory test runs"});
    end
    done_edge = edge_count;
    if (!mbist_done) begin
      fail({what, ": mbist_done did not rise"});
      return;
    end
    $display("%0s: mbist_done %0d cycles after the reset, mbist_fail %b", what, done_edge - start_edge, mbist_fail);
    if (done_edge < start_edge + MARCH_CYCLES)
      fail($sformatf("%0s: mbist_done rose %0d cycles after the reset, before March C- can end", what,
                     done_edge - start_edge));
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (!mbist_done) fail({what, ": mbist_done fell while mbist_en is high"});
      if (mbist_fail !== (expected != 0)) begin
        fail($sformatf("%0s: mbist_fail is %b with faults %05h", what, mbist_fail, expected));
        break;
      end
      @(clk_tick);
    end
    expect_read(ADDR_MBIST_FAIL, 32'(expected), 32'h3_ffff, {what, ": MBIST_FAIL"});
    value = 32'h0;
    value[STATUS_TEST_DONE] = 1'b1;
    value[STATUS_TEST_FAILED] = expected != 0;
    expect_read(ADDR_STATUS, value, 32'hffff_ffff, {what, ": STATUS"});
  endtask

  task automatic end_test(input logic [MACROS-1:0] expected, input string what);
    @(clk_tick);
    mbist_en = 1'b0;
    wait_cycles(8);
    if (mbist_done) fail({what, ": mbist_done still high 8 cycles after mbist_en fell"});
    check_in_ready_returns({what, ", mbist_en low"});
    expect_read(ADDR_MBIST_FAIL, 32'(expected), 32'h3_ffff, {what, ": MBIST_FAIL after mbist_en fell"});
  endtask

  task automatic clear_faults();
    stuck_high = '0;
    stuck_low = '0;
  endtask

  task automatic run_mbist_fault();
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] every;

    // template of carrier 2 stuck at one
    clear_faults();
    stuck_high[4 * 2 + TEMPLATE] = 1'b1;
    mbist_en = 1'b1;
    power_up();
    check_sites();
    await_test(stuck_high, "template of carrier 2 stuck at one");
    if (irq) fail("irq high while CTRL.IRQ_ENABLE is clear");
    axi_write(ADDR_CTRL, 32'h2);
    wait_cycles(8);
    if (!irq) fail("irq low with CTRL.IRQ_ENABLE set after a failed memory test");
    end_test(stuck_high, "template of carrier 2 stuck at one");
    axi_write(ADDR_STATUS, 32'h0000_0030);
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after clearing the memory test bits");
    wait_cycles(8);
    if (irq) fail("irq high after STATUS was cleared");
    expect_read(ADDR_MBIST_FAIL, 32'(stuck_high), 32'h3_ffff, "MBIST_FAIL after STATUS was cleared");

    // no fault, from rst_n alone
    clear_faults();
    test_reset();
    wait_reset_end();
    expect_read(ADDR_MBIST_FAIL, 32'h0, 32'h3_ffff, "MBIST_FAIL early in the test after the core reset");
    expect_read(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS early in the test after the core reset");
    await_test('0, "no fault after a failed test");
    end_test('0, "no fault after a failed test");

    // accumulator and magnitude faults
    clear_faults();
    stuck_low[4 * 0 + ACC1] = 1'b1;
    stuck_low[MAGNITUDE + 1] = 1'b1;
    stuck_high[MAGNITUDE + 0] = 1'b1;
    expected = stuck_low | stuck_high;
    test_reset();
    await_test(expected, "accumulator and magnitude faults");
    end_test(expected, "accumulator and magnitude faults");
    clear_faults();

    // A fault that lasts 60 cycles of the up (r0, w1) element must still show
    // after the four elements that follow it.
    expected = '0;
    expected[4 * 3 + RING] = 1'b1;
    test_reset();
    wait_reset_end();
    wait_cycles(700);
    stuck_high = expected;
    wait_cycles(60);
    clear_faults();
    await_test(expected, "ring of carrier 3 failing for 60 cycles");
    end_test(expected, "ring of carrier 3 failing for 60 cycles");

    // every macro
    every = '1;
    stuck_low = every;
    test_reset();
    await_test(every, "every macro stuck at zero");
    end_test(every, "every macro stuck at zero");
    clear_faults();

    test_reset();
    await_test('0, "no fault after every macro failed");
    end_test('0, "no fault after every macro failed");
    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after the memory tests");
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    error_count = 0;
    edge_count = 0;
    release_edge = 0;
    axi_phase = 0;
    unplaced = 0;
    foreach (located[index]) located[index] = 0;
    stuck_high = '0;
    stuck_low = '0;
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
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "mbist_fault";
    if (test_name == "mbist_fault")
      run_mbist_fault();
    else
      fail($sformatf("unknown test %0s", test_name));
    finish_run();
  end

endmodule
