module xcorr_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_n,
  input  logic        test_mode,
  input  logic        core_warn_n,
  input  logic        axi_rst_n,
  input  logic        axi_warn_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        busy,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [3:0]  cmd_wstrb,
  input  logic        cmd_done,
  input  logic        cmd_error,
  input  logic [31:0] cmd_rdata
);

  logic take;

  // a request is not taken while either domain is about to be cleared
  assign take = req && !busy && core_warn_n && axi_rst_n && axi_warn_n;

  // own copy of the request
  logic request_clk;

  xcorr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cmd_write <= req_write;
    cmd_addr <= req_addr;
    cmd_wdata <= req_wdata;
    cmd_wstrb <= req_wstrb;
  end

  // response held for the slave
  logic response_clk;

  xcorr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || cmd_done),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      rdata <= '0;
    end else begin
      error <= cmd_error;
      rdata <= cmd_rdata;
    end
  end

  // four-phase handshake with the slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (take)
        busy <= 1'b1;
      if (cmd_done)
        ack <= 1'b1;
      if (ack && !req) begin
        ack <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  command_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1)
    !cmd_done || (busy && !ack));

endmodule
