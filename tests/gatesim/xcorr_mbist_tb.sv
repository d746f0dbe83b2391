`timescale 1ns/1ps

module xcorr_mbist_tb;

  localparam real PERIOD = 8.51;
  localparam int RESET_CYCLES = 8;
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int DONE_LIMIT = MARCH_CYCLES + 200;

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

  logic report = 1'b0;

  `include "monitors.svh"

  int cycles = 0;
  int passed = 0;
  int ran = 0;

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    time_mark = 1'b0;
    rpt_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // the test starts from a reset release with mbist_en already high
    mbist_en = 1'b1;
    #(PERIOD * RESET_CYCLES + PERIOD / 2.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    while (mbist_done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);

    report = 1'b1;
    #1;
    for (int index = 0; index < MACRO_COUNT; index++) begin
      ran += macro_ran[index] === 1'b1;
      passed += macro_clean[index] === 1'b1;
    end

    $display("mbist_done %b after %0d cycles, mbist_fail %b", mbist_done, cycles, mbist_fail);
    $display("%0d of %0d macros ran the whole march", ran, MACRO_COUNT);
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("FIGURE mbist_macros_passed %0d", passed);
    if (mbist_done !== 1'b1) $error("mbist_done not high %0d cycles after the reset", DONE_LIMIT);
    if (mbist_fail !== 1'b0) $error("mbist_fail is %b", mbist_fail);
    if (ran != MACRO_COUNT) $error("%0d macros did not run the whole march", MACRO_COUNT - ran);
    if (passed != MACRO_COUNT) $error("%0d macros read back other data than was written", MACRO_COUNT - passed);
    $finish;
  end

endmodule
