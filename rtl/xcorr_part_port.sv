module xcorr_part_port #(
  parameter int DESCRIPTOR_WIDTH = 159
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        smp_valid_in,
  input  logic [15:0]                 smp_i_in,
  input  logic [15:0]                 smp_q_in,
  input  logic                        restart_in,
  input  logic                        realign_in,
  input  logic                        dop_valid_in,
  input  logic [DESCRIPTOR_WIDTH-1:0] descriptor_in,
  input  logic                        dop_dump_in,
  input  logic                        cfg_req_in,
  input  logic                        cfg_we_in,
  input  logic [9:0]                  cfg_addr_in,
  input  logic [31:0]                 cfg_wdata_in,
  input  logic [3:0]                  cfg_be_in,
  input  logic                        bist_en_in,
  input  logic                        bist_men_in,
  input  logic                        bist_wen_in,
  input  logic                        bist_ren_in,
  input  logic [8:0]                  bist_addr_in,
  input  logic                        bist_data_in,
  input  logic                        bist_cmp_in,
  input  logic                        bist_clear_in,

  output logic                        room,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,
  output logic                        dmp_valid,
  output logic [63:0]                 dmp_data,
  output logic                        dmp_first,
  output logic [3:0]                  bist_fail,
  output logic                        overflow,
  output logic                        order,

  output logic                        part_smp_valid,
  output logic [15:0]                 part_smp_i,
  output logic [15:0]                 part_smp_q,
  input  logic                        part_smp_ready,
  output logic                        part_restart,
  output logic                        part_realign,
  output logic                        part_dop_valid,
  output logic [DESCRIPTOR_WIDTH-1:0] part_descriptor,
  output logic                        part_dop_dump,
  output logic                        part_cfg_req,
  output logic                        part_cfg_we,
  output logic [9:0]                  part_cfg_addr,
  output logic [31:0]                 part_cfg_wdata,
  output logic [3:0]                  part_cfg_be,
  input  logic                        part_cfg_ack,
  input  logic [31:0]                 part_cfg_rdata,
  input  logic                        part_dmp_valid,
  output logic                        part_dmp_ready,
  input  logic [63:0]                 part_dmp_data,
  input  logic                        part_dmp_first,
  output logic                        part_bist_en,
  output logic                        part_bist_men,
  output logic                        part_bist_wen,
  output logic                        part_bist_ren,
  output logic [8:0]                  part_bist_addr,
  output logic                        part_bist_data,
  output logic                        part_bist_cmp,
  output logic                        part_bist_clear,
  input  logic [3:0]                  part_bist_fail,
  input  logic                        part_sts_overflow,
  input  logic                        part_sts_order
);

  // towards the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_smp_valid <= 1'b0;
      part_restart <= 1'b0;
      part_realign <= 1'b0;
      part_dop_valid <= 1'b0;
      part_cfg_req <= 1'b0;
      part_dmp_ready <= 1'b0;
      part_bist_clear <= 1'b0;
    end else begin
      part_smp_valid <= smp_valid_in;
      part_restart <= restart_in;
      part_realign <= realign_in;
      part_dop_valid <= dop_valid_in;
      part_cfg_req <= cfg_req_in;
      part_dmp_ready <= 1'b1;
      part_bist_clear <= bist_clear_in;
    end
  end

  // samples, used by the partition only with smp_valid
  logic sample_clk;

  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid_in),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    part_smp_i <= smp_i_in;
    part_smp_q <= smp_q_in;
  end

  // configuration request, taken by the partition only with cfg_req
  logic request_clk;

  xcorr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req_in),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n)
      part_cfg_we <= 1'b0;
    else
      part_cfg_we <= cfg_we_in;
  end

  always_ff @(posedge request_clk) begin
    part_cfg_addr <= cfg_addr_in;
    part_cfg_wdata <= cfg_wdata_in;
    part_cfg_be <= cfg_be_in;
  end

  // memory test commands, which change only while bist_en is high
  logic test_clk;

  xcorr_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (bist_en_in || part_bist_en),
    .test_enable (test_mode),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_bist_en <= 1'b0;
      part_bist_men <= 1'b0;
      part_bist_wen <= 1'b0;
      part_bist_ren <= 1'b0;
      part_bist_addr <= 9'd0;
      part_bist_data <= 1'b0;
      part_bist_cmp <= 1'b0;
    end else begin
      part_bist_en <= bist_en_in;
      part_bist_men <= bist_men_in;
      part_bist_wen <= bist_wen_in;
      part_bist_ren <= bist_ren_in;
      part_bist_addr <= bist_addr_in;
      part_bist_data <= bist_data_in;
      part_bist_cmp <= bist_cmp_in;
    end
  end

  logic descriptor_clk;

  xcorr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (dop_valid_in),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    part_descriptor <= descriptor_in;
    part_dop_dump <= dop_dump_in;
  end

  // from the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
      cfg_ack <= 1'b0;
      dmp_valid <= 1'b0;
      dmp_first <= 1'b0;
      bist_fail <= 4'd0;
      overflow <= 1'b0;
      order <= 1'b0;
    end else begin
      room <= part_smp_ready;
      cfg_ack <= part_cfg_ack;
      dmp_valid <= part_dmp_valid;
      dmp_first <= part_dmp_first;
      bist_fail <= part_bist_fail;
      overflow <= part_sts_overflow;
      order <= part_sts_order;
    end
  end

  // read data, used only with cfg_ack
  logic ack_clk;

  xcorr_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (part_cfg_ack),
    .test_enable (test_mode),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    cfg_rdata <= part_cfg_rdata;
  end

  // dump words, used only with dmp_valid
  logic dump_clk;

  xcorr_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (part_dmp_valid),
    .test_enable (test_mode),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dmp_data <= part_dmp_data;
  end

endmodule
