module xcorr_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        check_n,
  input  logic        test_mode,
  input  logic        axi_warn_n,
  input  logic        core_rst_n,
  input  logic        core_warn_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        bridge_busy,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    POST,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  logic write_ready;
  logic read_ready;
  logic write_taken;
  logic read_taken;
  logic core_ready;
  logic accept_ok;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;

  assign core_ready = core_rst_n && core_warn_n;
  assign accept_ok = core_warn_n && axi_warn_n;

  // The readies come straight from flops on axi_clk. A ready is raised only
  // where the core reset warning was high at that axi_clk edge, and the warning
  // leads the core reset by a whole axi_clk cycle, so the master takes a raised
  // ready no later than the edge at which the core enters reset.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // transfers as the master sees them
  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = s_axi_arready && s_axi_arvalid;

  // end of an access
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b1;
    finish_data = '0;
    if (state == POST && !core_ready)
      finish = 1'b1;
    if (state == WAIT) begin
      if (bridge_ack) begin
        finish = 1'b1;
        finish_error = bridge_error;
        finish_data = bridge_rdata;
      end else if (!core_ready) begin
        finish = 1'b1;
      end
    end
  end

  // payload, the address also for a read
  logic write_accept;
  logic read_accept;
  logic address_clk;
  logic data_clk;

  assign write_accept = state == WRITE_ACCEPT && write_taken;
  assign read_accept = state == READ_ACCEPT && read_taken;

  xcorr_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (write_accept || read_accept),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_write <= write_accept;
    req_addr <= write_accept ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  end

  xcorr_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (write_accept),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_wdata <= s_axi_wdata;
    req_wstrb <= s_axi_wstrb;
  end

  // read response data
  logic read_finish;
  logic read_data_clk;

  assign read_finish = finish && !req_write;

  xcorr_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_finish),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_rresp <= finish_error ? SLVERR : OKAY;
      s_axi_rdata <= finish_data;
    end
  end

  // channel control
  // cleared asynchronously, because after power-up axi_clk can stop before it
  // gives an edge with axi_rst_n low
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_ok && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (accept_ok && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        // nothing transfers where the master is in reset and dropped valid, or
        // where the core reset warning cut the ready
        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          state <= write_taken ? POST : IDLE;
        end

        READ_ACCEPT: begin
          read_ready <= 1'b0;
          state <= read_taken ? POST : IDLE;
        end

        POST: begin
          if (core_ready && axi_warn_n && !bridge_busy) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (finish)
            req <= 1'b0;
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (finish && req_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= finish_error ? SLVERR : OKAY;
        state <= WRITE_RESPONSE;
      end
      if (read_finish) begin
        s_axi_rvalid <= 1'b1;
        state <= READ_RESPONSE;
      end
    end
  end

  // protocol rules
  write_ready_pair: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || check_n !== 1'b1)
    s_axi_awready == s_axi_wready);

  write_response_held: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || check_n !== 1'b1)
    !$past(axi_rst_n && s_axi_bvalid && !s_axi_bready) ||
    (s_axi_bvalid && s_axi_bresp == $past(s_axi_bresp)));

  read_response_held: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || check_n !== 1'b1)
    !$past(axi_rst_n && s_axi_rvalid && !s_axi_rready) ||
    (s_axi_rvalid && s_axi_rresp == $past(s_axi_rresp) && s_axi_rdata == $past(s_axi_rdata)));

  one_access: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || check_n !== 1'b1)
    !(s_axi_bvalid && s_axi_rvalid) && !(s_axi_awready && s_axi_arready));

  request_held: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || check_n !== 1'b1)
    !$past(axi_rst_n && req && !finish) ||
    (req && req_addr == $past(req_addr) && req_write == $past(req_write) &&
     (!req_write || (req_wdata == $past(req_wdata) && req_wstrb == $past(req_wstrb)))));

endmodule
