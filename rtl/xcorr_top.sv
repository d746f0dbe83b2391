module xcorr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  input  logic         time_mark,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int DESCRIPTOR_WIDTH = 159;

  logic core_rst_n;

  // control and registers
  logic         ctrl_enable;
  logic [6:0]   template_len;
  logic [14:0]  integ_len;
  logic [7:0]   threshold;
  logic [127:0] doppler_step;
  logic         inval_all;
  logic [3:0]   inval_carrier;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_be;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic         mag_rd_req;
  logic [9:0]   mag_rd_addr;
  logic         mag_rd_ack;
  logic [31:0]  mag_rd_data;
  logic         ev_realign;
  logic         ev_missed_mark;
  logic         ev_dropped;
  logic         ev_reported;
  logic [3:0]   ev_searched;
  logic [3:0]   part_overflow;
  logic [3:0]   part_order;
  logic [15:0]  integ_count;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_data;
  logic         bist_cmp;
  logic         bist_clear;
  logic [15:0]  part_bist_fail;
  logic [1:0]   mag_bist_fail;
  logic         mbist_active;

  xcorr_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .core_rst_n      (core_rst_n),
    .axi_clk_out     (axi_clk_out),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .ctrl_enable     (ctrl_enable),
    .template_len    (template_len),
    .integ_len       (integ_len),
    .threshold       (threshold),
    .doppler_step    (doppler_step),
    .inval_all       (inval_all),
    .inval_carrier   (inval_carrier),
    .part_cfg_req    (cfg_req),
    .part_cfg_we     (cfg_we),
    .part_cfg_addr   (cfg_addr),
    .part_cfg_wdata  (cfg_wdata),
    .part_cfg_be     (cfg_be),
    .part_cfg_ack    (cfg_ack),
    .part_cfg_rdata  (cfg_rdata),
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
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .part_bist_fail  (part_bist_fail),
    .mag_bist_fail   (mag_bist_fail),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ingress port flops
  logic [3:0]  room;
  logic        accept;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        mark;

  xcorr_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .mbist_active (mbist_active),
    .room         (room),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_i         (in_i),
    .in_q         (in_q),
    .time_mark    (time_mark),
    .accept       (accept),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .mark         (mark)
  );

  // time base stage
  logic         base_smp_valid;
  logic [15:0]  base_smp_i;
  logic [15:0]  base_smp_q;
  logic         base_restart;
  logic         base_realign;
  logic         announce;
  logic         first;
  logic         integ_live;
  logic         base_dop_valid;
  logic [8:0]   base_dop_start;
  logic [5:0]   base_dop_tseg;
  logic [14:0]  base_dop_iseg;
  logic         base_dop_first;
  logic [3:0]   base_dop_dump;
  logic [127:0] base_dop_phasor;
  logic [3:0]   dump_push;
  logic [15:0]  dump_number;

  xcorr_time_base u_time_base (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .mbist_active   (mbist_active),
    .ctrl_enable    (ctrl_enable),
    .template_len   (template_len),
    .integ_len      (integ_len),
    .inval_all      (inval_all),
    .inval_carrier  (inval_carrier),
    .accept         (accept),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .mark           (mark),
    .smp_valid      (base_smp_valid),
    .smp_i          (base_smp_i),
    .smp_q          (base_smp_q),
    .restart        (base_restart),
    .realign        (base_realign),
    .announce       (announce),
    .first          (first),
    .dop_valid      (base_dop_valid),
    .dop_start      (base_dop_start),
    .dop_tseg       (base_dop_tseg),
    .dop_iseg       (base_dop_iseg),
    .dop_first      (base_dop_first),
    .dop_dump       (base_dop_dump),
    .dump_push      (dump_push),
    .dump_number    (dump_number),
    .integ_count    (integ_count),
    .ev_realign     (ev_realign),
    .ev_missed_mark (ev_missed_mark),
    .integ_live     (integ_live)
  );

  xcorr_doppler u_doppler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .check_n      (rst_n),
    .test_mode    (test_mode),
    .doppler_step (doppler_step),
    .announce     (announce),
    .first        (first),
    .integ_live   (integ_live),
    .phasor       (base_dop_phasor)
  );

  // mid-die relay
  logic                        relay_smp_valid;
  logic [15:0]                 relay_smp_i;
  logic [15:0]                 relay_smp_q;
  logic                        relay_restart;
  logic                        relay_realign;
  logic                        relay_dop_valid;
  logic [DESCRIPTOR_WIDTH-1:0] relay_descriptor;
  logic [3:0]                  relay_dop_dump;

  xcorr_relay #(
    .DESCRIPTOR_WIDTH (DESCRIPTOR_WIDTH)
  ) u_relay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .smp_valid_in  (base_smp_valid),
    .smp_i_in      (base_smp_i),
    .smp_q_in      (base_smp_q),
    .restart_in    (base_restart),
    .realign_in    (base_realign),
    .dop_valid_in  (base_dop_valid),
    .descriptor_in ({base_dop_start, base_dop_tseg, base_dop_iseg, base_dop_first, base_dop_phasor}),
    .dop_dump_in   (base_dop_dump),
    .smp_valid     (relay_smp_valid),
    .smp_i         (relay_smp_i),
    .smp_q         (relay_smp_q),
    .restart       (relay_restart),
    .realign       (relay_realign),
    .dop_valid     (relay_dop_valid),
    .descriptor    (relay_descriptor),
    .dop_dump      (relay_dop_dump)
  );

  // partition ports
  logic [3:0]                  part_smp_valid;
  logic [15:0]                 part_smp_i [4];
  logic [15:0]                 part_smp_q [4];
  logic [3:0]                  part_smp_ready;
  logic [3:0]                  part_restart;
  logic [3:0]                  part_realign;
  logic [3:0]                  part_dop_valid;
  logic [DESCRIPTOR_WIDTH-1:0] part_descriptor [4];
  logic [3:0]                  part_dop_dump;
  logic [3:0]                  part_cfg_req;
  logic [3:0]                  part_cfg_we;
  logic [9:0]                  part_cfg_addr [4];
  logic [31:0]                 part_cfg_wdata [4];
  logic [3:0]                  part_cfg_be [4];
  logic [3:0]                  part_cfg_ack;
  logic [31:0]                 part_cfg_rdata [4];
  logic [3:0]                  part_dmp_valid;
  logic [3:0]                  part_dmp_ready;
  logic [63:0]                 part_dmp_data [4];
  logic [3:0]                  part_dmp_first;
  logic [3:0]                  part_bist_en;
  logic [3:0]                  part_bist_men;
  logic [3:0]                  part_bist_wen;
  logic [3:0]                  part_bist_ren;
  logic [8:0]                  part_bist_addr [4];
  logic [3:0]                  part_bist_data;
  logic [3:0]                  part_bist_cmp;
  logic [3:0]                  part_bist_clear;
  logic [3:0]                  part_fail [4];
  logic [3:0]                  part_sts_overflow;
  logic [3:0]                  part_sts_order;
  logic [7:0]                  part_scan_out [4];

  // the layout stitches each partition chain behind the top's own segment and
  // a lockup latch, so the RTL leaves the partitions' scan inputs undefined
  logic [7:0]                  part_scan_in;

  assign part_scan_in = 'x;

  logic [3:0]  dmp_valid;
  logic [63:0] dmp_data [4];
  logic [3:0]  dmp_first;

  for (genvar c = 0; c < 4; c++) begin : g_port
    xcorr_part_port #(
      .DESCRIPTOR_WIDTH (DESCRIPTOR_WIDTH)
    ) u_port (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .smp_valid_in      (relay_smp_valid),
      .smp_i_in          (relay_smp_i),
      .smp_q_in          (relay_smp_q),
      .restart_in        (relay_restart),
      .realign_in        (relay_realign),
      .dop_valid_in      (relay_dop_valid),
      .descriptor_in     (relay_descriptor),
      .dop_dump_in       (relay_dop_dump[c]),
      .cfg_req_in        (cfg_req[c]),
      .cfg_we_in         (cfg_we),
      .cfg_addr_in       (cfg_addr),
      .cfg_wdata_in      (cfg_wdata),
      .cfg_be_in         (cfg_be),
      .bist_en_in        (bist_en),
      .bist_men_in       (bist_men),
      .bist_wen_in       (bist_wen),
      .bist_ren_in       (bist_ren),
      .bist_addr_in      (bist_addr),
      .bist_data_in      (bist_data),
      .bist_cmp_in       (bist_cmp),
      .bist_clear_in     (bist_clear),
      .room              (room[c]),
      .cfg_ack           (cfg_ack[c]),
      .cfg_rdata         (cfg_rdata[32*c +: 32]),
      .dmp_valid         (dmp_valid[c]),
      .dmp_data          (dmp_data[c]),
      .dmp_first         (dmp_first[c]),
      .bist_fail         (part_bist_fail[4*c +: 4]),
      .overflow          (part_overflow[c]),
      .order             (part_order[c]),
      .part_smp_valid    (part_smp_valid[c]),
      .part_smp_i        (part_smp_i[c]),
      .part_smp_q        (part_smp_q[c]),
      .part_smp_ready    (part_smp_ready[c]),
      .part_restart      (part_restart[c]),
      .part_realign      (part_realign[c]),
      .part_dop_valid    (part_dop_valid[c]),
      .part_descriptor   (part_descriptor[c]),
      .part_dop_dump     (part_dop_dump[c]),
      .part_cfg_req      (part_cfg_req[c]),
      .part_cfg_we       (part_cfg_we[c]),
      .part_cfg_addr     (part_cfg_addr[c]),
      .part_cfg_wdata    (part_cfg_wdata[c]),
      .part_cfg_be       (part_cfg_be[c]),
      .part_cfg_ack      (part_cfg_ack[c]),
      .part_cfg_rdata    (part_cfg_rdata[c]),
      .part_dmp_valid    (part_dmp_valid[c]),
      .part_dmp_ready    (part_dmp_ready[c]),
      .part_dmp_data     (part_dmp_data[c]),
      .part_dmp_first    (part_dmp_first[c]),
      .part_bist_en      (part_bist_en[c]),
      .part_bist_men     (part_bist_men[c]),
      .part_bist_wen     (part_bist_wen[c]),
      .part_bist_ren     (part_bist_ren[c]),
      .part_bist_addr    (part_bist_addr[c]),
      .part_bist_data    (part_bist_data[c]),
      .part_bist_cmp     (part_bist_cmp[c]),
      .part_bist_clear   (part_bist_clear[c]),
      .part_bist_fail    (part_fail[c]),
      .part_sts_overflow (part_sts_overflow[c]),
      .part_sts_order    (part_sts_order[c])
    );
  end

  // partitions, one per carrier
  xcorr_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part_scan_in),
    .scan_out     (part_scan_out[0]),
    .smp_valid    (part_smp_valid[0]),
    .smp_i        (part_smp_i[0]),
    .smp_q        (part_smp_q[0]),
    .smp_ready    (part_smp_ready[0]),
    .restart      (part_restart[0]),
    .realign      (part_realign[0]),
    .dop_valid    (part_dop_valid[0]),
    .dop_start    (part_descriptor[0][158:150]),
    .dop_tseg     (part_descriptor[0][149:144]),
    .dop_iseg     (part_descriptor[0][143:129]),
    .dop_first    (part_descriptor[0][128]),
    .dop_dump     (part_dop_dump[0]),
    .dop_phasor   (part_descriptor[0][127:0]),
    .cfg_req      (part_cfg_req[0]),
    .cfg_we       (part_cfg_we[0]),
    .cfg_addr     (part_cfg_addr[0]),
    .cfg_wdata    (part_cfg_wdata[0]),
    .cfg_be       (part_cfg_be[0]),
    .cfg_ack      (part_cfg_ack[0]),
    .cfg_rdata    (part_cfg_rdata[0]),
    .dmp_valid    (part_dmp_valid[0]),
    .dmp_ready    (part_dmp_ready[0]),
    .dmp_data     (part_dmp_data[0]),
    .dmp_first    (part_dmp_first[0]),
    .bist_en      (part_bist_en[0]),
    .bist_men     (part_bist_men[0]),
    .bist_wen     (part_bist_wen[0]),
    .bist_ren     (part_bist_ren[0]),
    .bist_addr    (part_bist_addr[0]),
    .bist_data    (part_bist_data[0]),
    .bist_cmp     (part_bist_cmp[0]),
    .bist_clear   (part_bist_clear[0]),
    .bist_fail    (part_fail[0]),
    .sts_overflow (part_sts_overflow[0]),
    .sts_order    (part_sts_order[0])
  );

  xcorr_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part_scan_in),
    .scan_out     (part_scan_out[1]),
    .smp_valid    (part_smp_valid[1]),
    .smp_i        (part_smp_i[1]),
    .smp_q        (part_smp_q[1]),
    .smp_ready    (part_smp_ready[1]),
    .restart      (part_restart[1]),
    .realign      (part_realign[1]),
    .dop_valid    (part_dop_valid[1]),
    .dop_start    (part_descriptor[1][158:150]),
    .dop_tseg     (part_descriptor[1][149:144]),
    .dop_iseg     (part_descriptor[1][143:129]),
    .dop_first    (part_descriptor[1][128]),
    .dop_dump     (part_dop_dump[1]),
    .dop_phasor   (part_descriptor[1][127:0]),
    .cfg_req      (part_cfg_req[1]),
    .cfg_we       (part_cfg_we[1]),
    .cfg_addr     (part_cfg_addr[1]),
    .cfg_wdata    (part_cfg_wdata[1]),
    .cfg_be       (part_cfg_be[1]),
    .cfg_ack      (part_cfg_ack[1]),
    .cfg_rdata    (part_cfg_rdata[1]),
    .dmp_valid    (part_dmp_valid[1]),
    .dmp_ready    (part_dmp_ready[1]),
    .dmp_data     (part_dmp_data[1]),
    .dmp_first    (part_dmp_first[1]),
    .bist_en      (part_bist_en[1]),
    .bist_men     (part_bist_men[1]),
    .bist_wen     (part_bist_wen[1]),
    .bist_ren     (part_bist_ren[1]),
    .bist_addr    (part_bist_addr[1]),
    .bist_data    (part_bist_data[1]),
    .bist_cmp     (part_bist_cmp[1]),
    .bist_clear   (part_bist_clear[1]),
    .bist_fail    (part_fail[1]),
    .sts_overflow (part_sts_overflow[1]),
    .sts_order    (part_sts_order[1])
  );

  xcorr_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part_scan_in),
    .scan_out     (part_scan_out[2]),
    .smp_valid    (part_smp_valid[2]),
    .smp_i        (part_smp_i[2]),
    .smp_q        (part_smp_q[2]),
    .smp_ready    (part_smp_ready[2]),
    .restart      (part_restart[2]),
    .realign      (part_realign[2]),
    .dop_valid    (part_dop_valid[2]),
    .dop_start    (part_descriptor[2][158:150]),
    .dop_tseg     (part_descriptor[2][149:144]),
    .dop_iseg     (part_descriptor[2][143:129]),
    .dop_first    (part_descriptor[2][128]),
    .dop_dump     (part_dop_dump[2]),
    .dop_phasor   (part_descriptor[2][127:0]),
    .cfg_req      (part_cfg_req[2]),
    .cfg_we       (part_cfg_we[2]),
    .cfg_addr     (part_cfg_addr[2]),
    .cfg_wdata    (part_cfg_wdata[2]),
    .cfg_be       (part_cfg_be[2]),
    .cfg_ack      (part_cfg_ack[2]),
    .cfg_rdata    (part_cfg_rdata[2]),
    .dmp_valid    (part_dmp_valid[2]),
    .dmp_ready    (part_dmp_ready[2]),
    .dmp_data     (part_dmp_data[2]),
    .dmp_first    (part_dmp_first[2]),
    .bist_en      (part_bist_en[2]),
    .bist_men     (part_bist_men[2]),
    .bist_wen     (part_bist_wen[2]),
    .bist_ren     (part_bist_ren[2]),
    .bist_addr    (part_bist_addr[2]),
    .bist_data    (part_bist_data[2]),
    .bist_cmp     (part_bist_cmp[2]),
    .bist_clear   (part_bist_clear[2]),
    .bist_fail    (part_fail[2]),
    .sts_overflow (part_sts_overflow[2]),
    .sts_order    (part_sts_order[2])
  );

  xcorr_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part_scan_in),
    .scan_out     (part_scan_out[3]),
    .smp_valid    (part_smp_valid[3]),
    .smp_i        (part_smp_i[3]),
    .smp_q        (part_smp_q[3]),
    .smp_ready    (part_smp_ready[3]),
    .restart      (part_restart[3]),
    .realign      (part_realign[3]),
    .dop_valid    (part_dop_valid[3]),
    .dop_start    (part_descriptor[3][158:150]),
    .dop_tseg     (part_descriptor[3][149:144]),
    .dop_iseg     (part_descriptor[3][143:129]),
    .dop_first    (part_descriptor[3][128]),
    .dop_dump     (part_dop_dump[3]),
    .dop_phasor   (part_descriptor[3][127:0]),
    .cfg_req      (part_cfg_req[3]),
    .cfg_we       (part_cfg_we[3]),
    .cfg_addr     (part_cfg_addr[3]),
    .cfg_wdata    (part_cfg_wdata[3]),
    .cfg_be       (part_cfg_be[3]),
    .cfg_ack      (part_cfg_ack[3]),
    .cfg_rdata    (part_cfg_rdata[3]),
    .dmp_valid    (part_dmp_valid[3]),
    .dmp_ready    (part_dmp_ready[3]),
    .dmp_data     (part_dmp_data[3]),
    .dmp_first    (part_dmp_first[3]),
    .bist_en      (part_bist_en[3]),
    .bist_men     (part_bist_men[3]),
    .bist_wen     (part_bist_wen[3]),
    .bist_ren     (part_bist_ren[3]),
    .bist_addr    (part_bist_addr[3]),
    .bist_data    (part_bist_data[3]),
    .bist_cmp     (part_bist_cmp[3]),
    .bist_clear   (part_bist_clear[3]),
    .bist_fail    (part_fail[3]),
    .sts_overflow (part_sts_overflow[3]),
    .sts_order    (part_sts_order[3])
  );

  // magnitude units
  logic [3:0]   write_valid;
  logic [31:0]  write_lag;
  logic [127:0] write_data;
  logic [3:0]   write_grant;
  logic [3:0]   dump_done;
  logic [151:0] dump_floor;
  logic [63:0]  done_number;

  for (genvar c = 0; c < 4; c++) begin : g_magnitude
    xcorr_magnitude u_magnitude (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .check_n     (rst_n),
      .test_mode   (test_mode),
      .realign     (base_realign),
      .invalidate  (inval_all || inval_carrier[c]),
      .push        (dump_push[c]),
      .push_number (dump_number),
      .dmp_valid   (dmp_valid[c]),
      .dmp_first   (dmp_first[c]),
      .dmp_data    (dmp_data[c]),
      .write_valid (write_valid[c]),
      .write_lag   (write_lag[8*c +: 8]),
      .write_data  (write_data[32*c +: 32]),
      .write_grant (write_grant[c]),
      .done        (dump_done[c]),
      .done_floor  (dump_floor[38*c +: 38]),
      .done_number (done_number[16*c +: 16])
    );
  end

  // magnitude store
  logic        search_valid;
  logic [1:0]  search_carrier;
  logic [7:0]  search_lag;
  logic        search_grant;
  logic        search_data_valid;
  logic [31:0] search_data;

  xcorr_mag_store u_mag_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .write_valid       (write_valid),
    .write_lag         (write_lag),
    .write_data        (write_data),
    .write_grant       (write_grant),
    .search_valid      (search_valid),
    .search_carrier    (search_carrier),
    .search_lag        (search_lag),
    .search_grant      (search_grant),
    .search_data_valid (search_data_valid),
    .search_data       (search_data),
    .mag_rd_req        (mag_rd_req),
    .mag_rd_addr       (mag_rd_addr),
    .mag_rd_ack        (mag_rd_ack),
    .mag_rd_data       (mag_rd_data),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .mag_bist_fail     (mag_bist_fail)
  );

  // peak search and report
  logic [3:0]   list_sent;
  logic         found;
  logic [1:0]   found_carrier;
  logic [15:0]  found_number;
  logic [3:0]   found_count;
  logic [319:0] found_entries;

  xcorr_peak_search u_peak_search (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .threshold         (threshold),
    .dump_done         (dump_done),
    .dump_floor        (dump_floor),
    .dump_number       (done_number),
    .list_sent         (list_sent),
    .search_valid      (search_valid),
    .search_carrier    (search_carrier),
    .search_lag        (search_lag),
    .search_grant      (search_grant),
    .search_data_valid (search_data_valid),
    .search_data       (search_data),
    .found             (found),
    .found_carrier     (found_carrier),
    .found_number      (found_number),
    .found_count       (found_count),
    .found_entries     (found_entries),
    .ev_searched       (ev_searched),
    .ev_dropped        (ev_dropped)
  );

  xcorr_report u_report (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .found         (found),
    .found_carrier (found_carrier),
    .found_number  (found_number),
    .found_count   (found_count),
    .found_entries (found_entries),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .list_sent     (list_sent),
    .ev_reported   (ev_reported)
  );

  assign scan_out = 8'b0;

  // every partition sees a mark exactly four edges after the port
  for (genvar c = 0; c < 4; c++) begin : g_latency
    restart_latency: assert property (
      @(posedge clk) disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
        !($past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4) && !$past(mbist_active, 4)) ||
        part_restart[c] == $past(time_mark, 4)
    );
  end

  partitions_in_step: assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1 || rst_n !== 1'b1)
      part_restart == {4{part_restart[0]}} && part_realign == {4{part_realign[0]}} && part_smp_valid == {4{part_smp_valid[0]}}
  );

endmodule
