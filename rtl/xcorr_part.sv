module xcorr_part #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         smp_valid,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,
  output logic         smp_ready,
  input  logic         restart,
  input  logic         realign,

  input  logic         dop_valid,
  input  logic [8:0]   dop_start,
  input  logic [5:0]   dop_tseg,
  input  logic [14:0]  dop_iseg,
  input  logic         dop_first,
  input  logic         dop_dump,
  input  logic [127:0] dop_phasor,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_be,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         dmp_valid,
  input  logic         dmp_ready,
  output logic [63:0]  dmp_data,
  output logic         dmp_first,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  output logic         sts_overflow,
  output logic         sts_order
);

  // input registers
  logic         smp_valid_q;
  logic [15:0]  smp_i_q;
  logic [15:0]  smp_q_q;
  logic         restart_q;
  logic         realign_q;
  logic         dop_valid_q;
  logic [8:0]   dop_start_q;
  logic [5:0]   dop_tseg_q;
  logic [14:0]  dop_iseg_q;
  logic         dop_first_q;
  logic         dop_dump_q;
  logic [127:0] dop_phasor_q;
  logic         cfg_req_q;
  logic         cfg_we_q;
  logic [9:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [3:0]   cfg_be_q;
  logic         bist_en_q;
  logic         bist_men_q;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [8:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_cmp_q;
  logic         bist_clear_q;
  logic         sample_clk;
  logic         descriptor_clk;
  logic         request_clk;
  logic         test_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q  <= 1'b0;
      restart_q    <= 1'b0;
      realign_q    <= 1'b0;
      dop_valid_q  <= 1'b0;
      cfg_req_q    <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      smp_valid_q  <= smp_valid;
      restart_q    <= restart;
      realign_q    <= realign;
      dop_valid_q  <= dop_valid;
      cfg_req_q    <= cfg_req;
      bist_clear_q <= bist_clear;
    end
  end

  // memory test commands, taken only while bist_en is high
  xcorr_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (bist_en || bist_en_q),
    .test_enable (test_mode),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_cmp_q <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_cmp_q <= bist_cmp;
    end
  end

  always_ff @(posedge test_clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
  end

  xcorr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (dop_valid),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    dop_start_q  <= dop_start;
    dop_tseg_q   <= dop_tseg;
    dop_iseg_q   <= dop_iseg;
    dop_first_q  <= dop_first;
    dop_dump_q   <= dop_dump;
    dop_phasor_q <= dop_phasor;
  end

  xcorr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_we_q    <= cfg_we;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_be_q    <= cfg_be;
  end

  // configuration
  logic [31:0] nco_freq;
  logic        tpl_req;
  logic        tpl_we;
  logic [8:0]  tpl_addr;
  logic [15:0] tpl_wdata;
  logic [15:0] tpl_bm;
  logic        tpl_ack;
  logic [15:0] tpl_rdata;

  xcorr_part_cfg u_cfg (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cfg_req   (cfg_req_q),
    .cfg_we    (cfg_we_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_wdata (cfg_wdata_q),
    .cfg_be    (cfg_be_q),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .nco_freq  (nco_freq),
    .tpl_req   (tpl_req),
    .tpl_we    (tpl_we),
    .tpl_addr  (tpl_addr),
    .tpl_wdata (tpl_wdata),
    .tpl_bm    (tpl_bm),
    .tpl_ack   (tpl_ack),
    .tpl_rdata (tpl_rdata)
  );

  // front end and lag lanes
  logic                   ring_men;
  logic                   ring_wen;
  logic                   ring_ren;
  logic [8:0]             ring_addr;
  logic [31:0]            ring_din;
  logic [31:0]            ring_dout;
  logic                   tpl_men;
  logic                   tpl_wen;
  logic                   tpl_ren;
  logic [8:0]             tpl_mem_addr;
  logic [15:0]            tpl_din;
  logic [15:0]            tpl_mem_bm;
  logic [15:0]            tpl_dout;
  logic                   smp_room;
  logic                   overflow;
  logic                   order;
  logic                   pass_valid;
  logic                   pass_ready;
  logic [8:0]             pass_lag0;
  logic [LANES*23-1:0]    pass_sum_i;
  logic [LANES*23-1:0]    pass_sum_q;
  logic                   pass_first;
  logic                   pass_dump;
  logic [127:0]           pass_phasor;
  logic                   pass_seg_first;
  logic                   pass_seg_last;

  xcorr_correlator #(.LANES(LANES)) u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .smp_valid      (smp_valid_q),
    .smp_i          (smp_i_q),
    .smp_q          (smp_q_q),
    .restart        (restart_q),
    .realign        (realign_q),
    .dop_valid      (dop_valid_q),
    .dop_start      (dop_start_q),
    .dop_tseg       (dop_tseg_q),
    .dop_iseg       (dop_iseg_q),
    .dop_first      (dop_first_q),
    .dop_dump       (dop_dump_q),
    .dop_phasor     (dop_phasor_q),
    .nco_freq       (nco_freq),
    .tpl_req        (tpl_req),
    .tpl_we         (tpl_we),
    .tpl_addr       (tpl_addr),
    .tpl_wdata      (tpl_wdata),
    .tpl_bm         (tpl_bm),
    .tpl_ack        (tpl_ack),
    .tpl_rdata      (tpl_rdata),
    .ring_men       (ring_men),
    .ring_wen       (ring_wen),
    .ring_ren       (ring_ren),
    .ring_addr      (ring_addr),
    .ring_din       (ring_din),
    .ring_dout      (ring_dout),
    .tpl_men        (tpl_men),
    .tpl_wen        (tpl_wen),
    .tpl_ren        (tpl_ren),
    .tpl_mem_addr   (tpl_mem_addr),
    .tpl_din        (tpl_din),
    .tpl_mem_bm     (tpl_mem_bm),
    .tpl_dout       (tpl_dout),
    .smp_room       (smp_room),
    .sts_overflow   (overflow),
    .sts_order      (order),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_lag0      (pass_lag0),
    .pass_sum_i     (pass_sum_i),
    .pass_sum_q     (pass_sum_q),
    .pass_first     (pass_first),
    .pass_dump      (pass_dump),
    .pass_phasor    (pass_phasor),
    .pass_seg_first (pass_seg_first),
    .pass_seg_last  (pass_seg_last)
  );

  // rotate and accumulate
  logic [1:0]       acc_men;
  logic [1:0]       acc_wen;
  logic [1:0]       acc_ren;
  logic [1:0][8:0]  acc_addr;
  logic [1:0][63:0] acc_din;
  logic [1:0][63:0] acc_dout;

  xcorr_rotate_acc #(.LANES(LANES)) u_rotate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .realign        (realign_q),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_lag0      (pass_lag0),
    .pass_sum_i     (pass_sum_i),
    .pass_sum_q     (pass_sum_q),
    .pass_first     (pass_first),
    .pass_dump      (pass_dump),
    .pass_phasor    (pass_phasor),
    .pass_seg_first (pass_seg_first),
    .acc_men        (acc_men),
    .acc_wen        (acc_wen),
    .acc_ren        (acc_ren),
    .acc_addr       (acc_addr),
    .acc_din        (acc_din),
    .acc_dout       (acc_dout),
    .dmp_valid      (dmp_valid),
    .dmp_ready      (dmp_ready),
    .dmp_data       (dmp_data),
    .dmp_first      (dmp_first)
  );

  // memory test
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [8:0]  macro_bist_addr;
  logic [15:0] tpl_bist_din;
  logic [31:0] ring_bist_din;
  logic [63:0] acc_bist_din;

  xcorr_bist_collar u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_en         (bist_en_q),
    .bist_men        (bist_men_q),
    .bist_wen        (bist_wen_q),
    .bist_ren        (bist_ren_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_cmp        (bist_cmp_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .tpl_bist_din    (tpl_bist_din),
    .ring_bist_din   (ring_bist_din),
    .acc_bist_din    (acc_bist_din),
    .ring_dout       (ring_dout),
    .tpl_dout        (tpl_dout),
    .acc0_dout       (acc_dout[0]),
    .acc1_dout       (acc_dout[1])
  );

  // functional enables stay low while the memory test owns the macros and
  // for one cycle after it lets go
  logic bist_en_before;
  logic functional_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_before <= 1'b0;
    end else begin
      bist_en_before <= bist_en_q;
    end
  end

  assign functional_idle = bist_en_q || bist_en_before;

  // macros
  xcorr_sram_512x32 u_ring (
    .clk       (clk),
    .men       (ring_men && !functional_idle),
    .wen       (ring_wen),
    .ren       (ring_ren),
    .addr      (ring_addr),
    .din       (ring_din),
    .bm        ({32{1'b1}}),
    .dout      (ring_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (ring_bist_din),
    .bist_bm   ({32{1'b1}})
  );

  xcorr_sram_512x16 u_template (
    .clk       (clk),
    .men       (tpl_men && !functional_idle),
    .wen       (tpl_wen),
    .ren       (tpl_ren),
    .addr      (tpl_mem_addr),
    .din       (tpl_din),
    .bm        (tpl_mem_bm),
    .dout      (tpl_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (tpl_bist_din),
    .bist_bm   ({16{1'b1}})
  );

  for (genvar b = 0; b < 2; b++) begin : g_acc
    xcorr_sram_512x64 u_acc (
      .clk       (clk),
      .men       (acc_men[b] && !functional_idle),
      .wen       (acc_wen[b]),
      .ren       (acc_ren[b]),
      .addr      (acc_addr[b]),
      .din       (acc_din[b]),
      .bm        ({64{1'b1}}),
      .dout      (acc_dout[b]),
      .bist_en   (macro_bist_en),
      .bist_men  (macro_bist_men),
      .bist_wen  (macro_bist_wen),
      .bist_ren  (macro_bist_ren),
      .bist_addr (macro_bist_addr),
      .bist_din  (acc_bist_din),
      .bist_bm   ({64{1'b1}})
    );
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready    <= 1'b0;
      sts_overflow <= 1'b0;
      sts_order    <= 1'b0;
    end else begin
      smp_ready    <= smp_room;
      sts_overflow <= overflow;
      sts_order    <= order;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
