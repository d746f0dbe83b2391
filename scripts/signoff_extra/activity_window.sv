module xcorr_activity_window;

  string file = "";
  longint from_edge;
  longint to_edge;
  real from_ns;
  longint edges;
  longint samples;
  longint samples_at_start;

  initial edges = 0;
  always @(posedge `ACTIVITY_BENCH.clk) edges++;

  // Samples are counted a nanosecond after the falling edge, where both
  // in_valid and in_ready are settled for the rising edge that follows.
  initial samples = 0;
  always @(negedge `ACTIVITY_BENCH.clk) begin
    #1ns;
    if (`ACTIVITY_BENCH.dut.in_valid === 1'b1 && `ACTIVITY_BENCH.dut.in_ready === 1'b1) samples++;
  end

  initial begin
    if (!$value$plusargs("activity_from_edge=%d", from_edge)) $fatal(1, "activity window: no +activity_from_edge");
    wait (edges == from_edge);
    from_ns = $realtime / 1.0ns;
    samples_at_start = samples;

    // nets of both levels, not the insides of the cells
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, `ACTIVITY_BENCH.dut);
      $dumpvars(1, `ACTIVITY_BENCH.dut.u_part0);
      if (!$test$plusargs("activity_first_part")) begin
        $dumpvars(1, `ACTIVITY_BENCH.dut.u_part1);
        $dumpvars(1, `ACTIVITY_BENCH.dut.u_part2);
        $dumpvars(1, `ACTIVITY_BENCH.dut.u_part3);
      end
    end

    // a fixed end, or the end of the memory test
    if ($value$plusargs("activity_to_edge=%d", to_edge))
      wait (edges == to_edge);
    else
      @(posedge `ACTIVITY_BENCH.dut.mbist_done);
    if (file != "") begin
      $dumpoff;
      $dumpflush;
    end
    $display("FIGURE activity_from_ns %0.1f", from_ns);
    $display("FIGURE activity_to_ns %0.1f", $realtime / 1.0ns);
    $display("FIGURE activity_samples_at_start %0d", samples_at_start);
    $display("FIGURE activity_samples_at_end %0d", samples);
    if ($test$plusargs("activity_finish")) $finish;
  end

endmodule
