`timescale 1ns/1ps

module xcorr_fourstate_tb;

  localparam real PERIOD = 8.51;
  localparam int RESET_CYCLES = 8;
  localparam int SAMPLES = 400;
  localparam int MARKED_SAMPLE = 40;
  localparam int CORE_RESET_SAMPLE = 250;
  localparam int AXI_LIMIT = 400;
  localparam int MBIST_LIMIT = 10 * 512 + 400;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_TEMPLATE_LEN = 16'h0008;
  localparam logic [15:0] ADDR_STATUS       = 16'h0014;
  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0030;
  localparam logic [15:0] ADDR_TEMPLATE     = 16'h4000;

  localparam int OUTPUTS = 15;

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

  xcorr_top dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // reset tracking
  longint edge_count = 0;
  int core_low_edges = 0;
  int both_low_edges = 0;
  bit core_entered = 0;
  bit core_armed = 0;
  bit clock_armed = 0;

  // in_ready and rpt_valid must be known from the fourth edge after rst_n falls,
  // the other outputs one edge later and axi_clk_out once the divider has stopped
  always @(posedge clk) begin
    edge_count++;
    core_low_edges = rst_n === 1'b0 ? core_low_edges + 1 : 0;
    both_low_edges = (rst_n === 1'b0 && s_axi_aresetn === 1'b0) ? both_low_edges + 1 : 0;
    if (core_low_edges >= 4) core_entered = 1;
    if (core_low_edges >= 5) core_armed = 1;
    if (both_low_edges >= 7) clock_armed = 1;
  end

  // unknown outputs
  string output_name [OUTPUTS] = '{"in_ready", "rpt_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                   "s_axi_arready", "s_axi_rvalid", "irq", "mbist_done", "mbist_fail",
                                   "axi_clk_out", "rpt_data", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp"};
  int unknown_samples [OUTPUTS];
  longint first_unknown_edge [OUTPUTS];
  realtime first_unknown_time [OUTPUTS];
  longint sample_count = 0;

  function automatic void note_unknown(input int index, input bit unknown);
    if (!unknown) return;
    if (unknown_samples[index] == 0) begin
      first_unknown_edge[index] = edge_count;
      first_unknown_time[index] = $realtime;
      $display("unknown: %0s after edge %0d (%0t)", output_name[index], edge_count, $realtime);
    end
    unknown_samples[index]++;
  endfunction

  task automatic sample_outputs();
    sample_count++;
    if (core_entered) begin
      note_unknown(0, $isunknown(in_ready));
      note_unknown(1, $isunknown(rpt_valid));
    end
    if (core_armed) begin
      note_unknown(2, $isunknown(s_axi_awready));
      note_unknown(3, $isunknown(s_axi_wready));
      note_unknown(4, $isunknown(s_axi_bvalid));
      note_unknown(5, $isunknown(s_axi_arready));
      note_unknown(6, $isunknown(s_axi_rvalid));
      note_unknown(7, $isunknown(irq));
      note_unknown(8, $isunknown(mbist_done));
      note_unknown(9, $isunknown(mbist_fail));
      note_unknown(11, rpt_valid === 1'b1 && $isunknown(rpt_data));
      note_unknown(12, s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
      note_unknown(13, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
      note_unknown(14, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
    end
    if (clock_armed) note_unknown(10, $isunknown(axi_clk_out));
  endtask

  // sampled in the middle of each phase of clk, so that the gated clock is
  // seen both while clk is high and after the outputs have settled
  always @(posedge clk) begin
    #(PERIOD / 4.0);
    sample_outputs();
  end

  always @(negedge clk) begin
    #(PERIOD / 4.0);
    sample_outputs();
  end

  // traffic and port values, driven and taken at the falling edge of clk
  logic in_ready_seen;
  logic awready_seen;
  logic arready_seen;
  logic bvalid_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] bresp_seen;
  logic [1:0] rresp_seen;
  bit streaming = 0;
  int sent = 0;

  always @(negedge clk) begin
    if (in_valid && in_ready_seen === 1'b1) sent++;
    time_mark = 1'b0;
    if (!in_valid || in_ready_seen === 1'b1) begin
      in_valid = streaming && sent < SAMPLES && $urandom_range(0, 2) == 0;
      in_i = 16'($urandom);
      in_q = 16'($urandom);
      time_mark = in_valid && sent == MARKED_SAMPLE;
    end
    rpt_ready = 1'($urandom);
    scan_in = 8'($urandom);

    in_ready_seen = in_ready;
    awready_seen = s_axi_awready;
    arready_seen = s_axi_arready;
    bvalid_seen = s_axi_bvalid;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    bresp_seen = s_axi_bresp;
    rresp_seen = s_axi_rresp;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI master on the forwarded clock
  task automatic axi_edge();
    @(posedge axi_clk_out);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      axi_edge();
      if (++waited > AXI_LIMIT) summary($sformatf("write to %04h not accepted", address));
    end while (awready_seen !== 1'b1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (bvalid_seen !== 1'b1) begin
      axi_edge();
      if (++waited > AXI_LIMIT) summary($sformatf("write to %04h not answered", address));
    end
    s_axi_bready = 1'b0;
    if (bresp_seen !== 2'b00) $display("note: write to %04h answered %b", address, bresp_seen);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      axi_edge();
      if (++waited > AXI_LIMIT) summary($sformatf("read of %04h not accepted", address));
    end while (arready_seen !== 1'b1);
    s_axi_arvalid = 1'b0;
    while (rvalid_seen !== 1'b1) begin
      axi_edge();
      if (++waited > AXI_LIMIT) summary($sformatf("read of %04h not answered", address));
    end
    s_axi_rready = 1'b0;
    data = rdata_seen;
    if (rresp_seen !== 2'b00) $display("note: read of %04h answered %b", address, rresp_seen);
  endtask

  // resets start half a period after an edge
  task automatic core_reset();
    @(posedge clk);
    #(PERIOD / 2.0);
    rst_n = 1'b0;
    #(PERIOD * RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // an unfinished run gives a figure only when it has already found an unknown output
  task automatic summary(input string stopped = "");
    int unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) begin
        unknown_outputs++;
        $display("unknown output %0s: %0d of %0d samples, first after edge %0d (%0t)", output_name[index],
                 unknown_samples[index], sample_count, first_unknown_edge[index], first_unknown_time[index]);
      end
    end
    $display("%0d samples accepted, %0d output samples taken", sent, sample_count);
    if (stopped == "" || unknown_outputs > 0)
      $display("FIGURE fourstate_unknown_outputs %0d", unknown_outputs);
    if (stopped != "") $fatal(1, "four-state run stopped after %0d edges: %0s", edge_count, stopped);
    if (unknown_outputs > 0) $fatal(1, "%0d control outputs unknown after reset", unknown_outputs);
    $display("four-state run finished after %0d edges", edge_count);
    $finish;
  endtask

  logic [31:0] value;

  initial begin
    foreach (unknown_samples[index]) unknown_samples[index] = 0;

    // both resets at their minimum length
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_i = 16'h0;
    in_q = 16'h0;
    time_mark = 1'b0;
    rpt_ready = 1'b0;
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
    #(PERIOD * RESET_CYCLES + PERIOD / 2.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(8);

    // registers
    axi_read(ADDR_ID, value);
    $display("ID %08h", value);
    axi_write(ADDR_TEMPLATE_LEN, 32'd1);
    axi_write(ADDR_TEMPLATE, 32'h0000_a5c3);
    axi_read(ADDR_TEMPLATE_LEN, value);
    axi_read(ADDR_TEMPLATE, value);
    axi_write(ADDR_CTRL, 32'h3);

    // ingress with one mark, and a core reset in mid-traffic
    streaming = 1;
    wait (sent >= CORE_RESET_SAMPLE);
    core_reset();
    wait_cycles(8);
    axi_read(ADDR_STATUS, value);
    axi_write(ADDR_CTRL, 32'h3);
    wait (sent >= SAMPLES);
    streaming = 0;
    axi_read(ADDR_STATUS, value);

    // memory test started by a reset release
    mbist_en = 1'b1;
    core_reset();
    begin
      int waited;
      waited = 0;
      while (mbist_done !== 1'b1) begin
        @(negedge clk);
        if (++waited > MBIST_LIMIT) summary($sformatf("memory test not done after %0d cycles", waited));
      end
      $display("memory test done after %0d cycles, fail %b", waited, mbist_fail);
    end
    axi_read(ADDR_MBIST_FAIL, value);
    mbist_en = 1'b0;
    wait_cycles(8);
    axi_read(ADDR_STATUS, value);
    wait_cycles(8);

    summary();
  end

  initial begin
    #(PERIOD * 40000);
    summary("time limit");
  end

endmodule
