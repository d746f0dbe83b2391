module xcorr_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         test_mode,
  input  logic         mbist_en,

  output logic         core_rst_n,
  output logic         axi_clk_out,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  output logic         ctrl_enable,
  output logic [6:0]   template_len,
  output logic [14:0]  integ_len,
  output logic [7:0]   threshold,
  output logic [127:0] doppler_step,
  output logic         inval_all,
  output logic [3:0]   inval_carrier,

  output logic [3:0]   part_cfg_req,
  output logic         part_cfg_we,
  output logic [9:0]   part_cfg_addr,
  output logic [31:0]  part_cfg_wdata,
  output logic [3:0]   part_cfg_be,
  input  logic [3:0]   part_cfg_ack,
  input  logic [127:0] part_cfg_rdata,

  output logic         mag_rd_req,
  output logic [9:0]   mag_rd_addr,
  input  logic         mag_rd_ack,
  input  logic [31:0]  mag_rd_data,

  input  logic         ev_realign,
  input  logic         ev_missed_mark,
  input  logic         ev_dropped,
  input  logic         ev_reported,
  input  logic [3:0]   ev_searched,
  input  logic [3:0]   part_overflow,
  input  logic [3:0]   part_order,
  input  logic [15:0]  integ_count,

  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_cmp,
  output logic         bist_clear,
  input  logic [15:0]  part_bist_fail,
  input  logic [1:0]   mag_bist_fail,

  output logic         mbist_active,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // resets and clock
  logic core_warn_n;
  logic axi_reset_in_n;
  logic axi_rst_n;
  logic axi_warn_n;
  logic axi_clk;

  // in test mode rst_n also drives the slave reset
  xcorr_reset_bypass u_axi_reset_select (
    .test_mode    (test_mode),
    .functional_n (s_axi_aresetn),
    .test_n       (rst_n),
    .reset_n      (axi_reset_in_n)
  );

  xcorr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .warn_n      (core_warn_n),
    .reset_out_n (core_rst_n)
  );

  xcorr_reset_sync u_axi_reset (
    .clk         (clk),
    .reset_in_n  (axi_reset_in_n),
    .test_mode   (test_mode),
    .warn_n      (axi_warn_n),
    .reset_out_n (axi_rst_n)
  );

  xcorr_clock_div u_clock_div (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // slave and bridge
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        bridge_busy;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  // check_n is the raw reset port: the assertions read it, because the
  // synchronized reset can read released before its synchronizer fills
  xcorr_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .check_n       (s_axi_aresetn),
    .test_mode     (test_mode),
    .axi_warn_n    (axi_warn_n),
    .core_rst_n    (core_rst_n),
    .core_warn_n   (core_warn_n),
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
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .bridge_busy   (bridge_busy),
    .bridge_ack    (bridge_ack),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  logic        cmd_valid;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;

  xcorr_bridge u_bridge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .check_n     (rst_n),
    .test_mode   (test_mode),
    .core_warn_n (core_warn_n),
    .axi_rst_n   (axi_rst_n),
    .axi_warn_n  (axi_warn_n),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .busy        (bridge_busy),
    .ack         (bridge_ack),
    .error       (bridge_error),
    .rdata       (bridge_rdata),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_wstrb   (cmd_wstrb),
    .cmd_done    (cmd_done),
    .cmd_error   (cmd_error),
    .cmd_rdata   (cmd_rdata)
  );

  // registers and memory test
  logic        mbist_busy;
  logic        mbist_finished;
  logic [17:0] mbist_fail_bits;

  xcorr_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .check_n         (rst_n),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_wstrb       (cmd_wstrb),
    .cmd_done        (cmd_done),
    .cmd_error       (cmd_error),
    .cmd_rdata       (cmd_rdata),
    .irq             (irq),
    .ctrl_enable     (ctrl_enable),
    .template_len    (template_len),
    .integ_len       (integ_len),
    .threshold       (threshold),
    .doppler_step    (doppler_step),
    .inval_all       (inval_all),
    .inval_carrier   (inval_carrier),
    .part_cfg_req    (part_cfg_req),
    .part_cfg_we     (part_cfg_we),
    .part_cfg_addr   (part_cfg_addr),
    .part_cfg_wdata  (part_cfg_wdata),
    .part_cfg_be     (part_cfg_be),
    .part_cfg_ack    (part_cfg_ack),
    .part_cfg_rdata  (part_cfg_rdata),
    .mag_rd_req      (mag_rd_req),
    .mag_rd_addr     (mag_rd_addr),
    .mag_rd_ack      (mag_rd_ack),
    .mag_rd_data     (mag_rd_data),
    .ev_realign      (ev_realign),
    .ev_missed_mark  (ev_missed_mark),
    .ev_dropped      (ev_dropped),
    .ev_reported     (ev_reported),
    .ev_searched     (ev_searched),
    .part_overflow   (part_overflow),
    .part_order      (part_order),
    .integ_count     (integ_count),
    .mbist_busy      (mbist_busy),
    .mbist_finished  (mbist_finished),
    .mbist_failed    (mbist_fail),
    .mbist_fail_bits (mbist_fail_bits)
  );

  xcorr_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_n        (rst_n),
    .test_mode      (test_mode),
    .mbist_en       (mbist_en),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .part_bist_fail (part_bist_fail),
    .mag_bist_fail  (mag_bist_fail),
    .mbist_active   (mbist_active),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .busy           (mbist_busy),
    .finished       (mbist_finished),
    .fail_bits      (mbist_fail_bits)
  );

endmodule
