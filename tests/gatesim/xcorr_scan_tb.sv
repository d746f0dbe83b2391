`timescale 1ns/1ps

module xcorr_scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARKER = 5;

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

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int marker_seen [CHAINS];
  int longest = 0;

  // 0011 repeated through the whole chain, then a single one in zeros
  function automatic bit pattern(input int chain, input int index);
    if (index < length[chain]) return index % 4 >= 2;
    return index == length[chain] + MARKER;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end

    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    time_mark = 1'b0;
    rpt_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    mbist_en = 1'b0;
    scan_in = '0;

    // shift mode, with the resets held inactive so that no flop is cleared
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // scan_out shows the last flop of each chain at each falling edge, and the
    // next bit goes in at the same time
    for (int index = 0; index < 2 * longest + 2 * MARKER; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        from = index - length[chain];
        if (from >= 0 && from < length[chain] + 2 * MARKER) begin
          logic expected;
          expected = pattern(chain, from) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d out as %b, shifted in as %b", chain, from, scan_out[chain], expected);
          end
          if (from >= length[chain] && scan_out[chain] === !invert[chain] && marker_seen[chain] < 0)
            marker_seen[chain] = index - MARKER - length[chain];
        end
        scan_in[chain] = pattern(chain, index);
      end
    end

    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, single one out after %0d shifts, %0d mismatches",
                 chain, length[chain], marker_seen[chain], mismatches[chain]);
        if (mismatches[chain] == 0 && marker_seen[chain] == length[chain]) passed++;
        else $error("chain %0d does not shift", chain);
      end
      $display("FIGURE scan_chains_passed %0d", passed);
    end
    $finish;
  end

endmodule
