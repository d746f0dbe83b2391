`timescale 1ns/1ps

module xcorr_latency_tb;

  localparam real PERIOD = 8.51;
  localparam int RESET_CYCLES = 8;
  localparam int MARKS = 40;
  localparam int LIMIT = 5;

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

  // restart inputs of the partitions, by port name so that netlists serve too
  logic [3:0] restart;
  assign restart = {dut.u_part3.restart, dut.u_part2.restart, dut.u_part1.restart, dut.u_part0.restart};

  longint edge_count = 0;
  longint last_mark = -1;
  int latency [4][$];
  int stray = 0;
  bit counting = 0;

  always @(posedge clk) begin
    edge_count++;
    for (int part = 0; part < 4; part++) begin
      if (counting && restart[part] === 1'b1) begin
        if (last_mark < 0) stray++;
        else latency[part].push_back(int'(edge_count - last_mark));
      end
      if (counting && restart[part] === 1'bx) stray++;
    end
    if (time_mark === 1'b1) last_mark = edge_count;
  end

  int marks_sent = 0;

  // samples on two of three cycles, marks far enough apart to pair them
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
    mbist_en = 1'b0;
    #(PERIOD * RESET_CYCLES + PERIOD / 2.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);
    counting = 1;

    while (marks_sent < MARKS) begin
      repeat ($urandom_range(12, 40)) begin
        @(negedge clk);
        time_mark = 1'b0;
        in_valid = $urandom_range(0, 2) != 0;
        in_i = 16'($urandom);
        in_q = 16'($urandom);
      end
      @(negedge clk);
      in_valid = $urandom_range(0, 2) != 0;
      time_mark = 1'b1;
      marks_sent++;
    end
    @(negedge clk);
    time_mark = 1'b0;
    in_valid = 1'b0;
    repeat (20) @(negedge clk);

    begin
      int longest;
      int shortest;
      int counted;
      longest = 0;
      shortest = 1000;
      counted = 0;
      for (int part = 0; part < 4; part++) begin
        for (int index = 0; index < latency[part].size(); index++) begin
          longest = latency[part][index] > longest ? latency[part][index] : longest;
          shortest = latency[part][index] < shortest ? latency[part][index] : shortest;
        end
        counted += latency[part].size();
        $display("u_part%0d: %0d restarts for %0d marks", part, latency[part].size(), marks_sent);
      end
      $display("FIGURE restart_latency_cycles %0d", longest);
      $display("FIGURE restart_latency_spread %0d", longest - shortest);
      if (counted != 4 * marks_sent) $error("%0d restarts seen for %0d marks in four partitions", counted, marks_sent);
      if (stray > 0) $error("%0d restarts unknown or without a mark", stray);
      if (longest > LIMIT) $error("restart latency of %0d cycles, at most %0d allowed", longest, LIMIT);
      if (longest != shortest) $error("restart latency differs between partitions, %0d to %0d cycles", shortest, longest);
    end
    $finish;
  end

endmodule
