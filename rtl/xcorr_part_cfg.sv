module xcorr_part_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_be,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [31:0] nco_freq,

  output logic        tpl_req,
  output logic        tpl_we,
  output logic [8:0]  tpl_addr,
  output logic [15:0] tpl_wdata,
  output logic [15:0] tpl_bm,
  input  logic        tpl_ack,
  input  logic [15:0] tpl_rdata
);

  logic nco_select;
  logic template_select;
  logic template_pending;
  logic nco_write;
  logic template_request;
  logic ack_next;
  logic nco_clk;
  logic template_clk;
  logic read_clk;

  assign nco_select       = cfg_addr == 10'h000;
  assign template_select  = cfg_addr[9];
  assign nco_write        = cfg_req && cfg_we && nco_select;
  assign template_request = cfg_req && template_select;
  assign ack_next         = (cfg_req && !template_select) || (template_pending && tpl_ack);

  // carrier phase step
  xcorr_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (nco_write),
    .test_enable (test_mode),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= 32'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (cfg_be[i]) begin
          nco_freq[8*i +: 8] <= cfg_wdata[8*i +: 8];
        end
      end
    end
  end

  // template window, one request handed to the correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_req          <= 1'b0;
      template_pending <= 1'b0;
    end else begin
      tpl_req <= template_request;
      if (template_request) begin
        template_pending <= 1'b1;
      end else if (tpl_ack) begin
        template_pending <= 1'b0;
      end
    end
  end

  xcorr_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (template_request),
    .test_enable (test_mode),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    tpl_we    <= cfg_we;
    tpl_addr  <= cfg_addr[8:0];
    tpl_wdata <= cfg_wdata[15:0];
    tpl_bm    <= {{8{cfg_be[1]}}, {8{cfg_be[0]}}};
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_next;
    end
  end

  // read data is nonzero only while cfg_ack is high, so it is clocked for a
  // completion and once more to return to zero
  xcorr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ack_next || cfg_ack),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (cfg_req && nco_select && !cfg_we) begin
      cfg_rdata <= nco_freq;
    end else if (template_pending && tpl_ack) begin
      cfg_rdata <= {16'd0, tpl_rdata};
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
