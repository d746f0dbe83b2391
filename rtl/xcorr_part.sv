module xcorr_part #(
  parameter int LANES = 16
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

endmodule
