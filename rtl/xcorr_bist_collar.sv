module xcorr_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  output logic        macro_bist_en,
  output logic        macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [8:0]  macro_bist_addr,
  output logic [15:0] tpl_bist_din,
  output logic [31:0] ring_bist_din,
  output logic [63:0] acc_bist_din,

  input  logic [31:0] ring_dout,
  input  logic [15:0] tpl_dout,
  input  logic [63:0] acc0_dout,
  input  logic [63:0] acc1_dout
);

  logic compare;
  logic expect_bit;
  logic compared;
  logic check_clk;

  assign macro_bist_en   = bist_en;
  assign macro_bist_men  = bist_men;
  assign macro_bist_wen  = bist_wen;
  assign macro_bist_ren  = bist_ren;
  assign macro_bist_addr = bist_addr;
  assign ring_bist_din   = {32{bist_data}};
  assign tpl_bist_din    = {16{bist_data}};
  assign acc_bist_din    = {64{bist_data}};

  // The compare path and the checkers run while the test drives the macros,
  // for the two cycles of a compare in flight and on a clear. compared follows
  // each checker's own compare flag, which outlasts bist_en on the last read.
  xcorr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (bist_en || compare || compared || bist_clear),
    .test_enable (test_mode),
    .gated_clk   (check_clk)
  );

  // align the compare with read data, one cycle after the read command
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare    <= 1'b0;
      expect_bit <= 1'b0;
      compared   <= 1'b0;
    end else begin
      compare    <= bist_en && bist_men && bist_ren && bist_cmp;
      expect_bit <= bist_data;
      compared   <= compare;
    end
  end

  xcorr_bist_check #(.WIDTH(32)) u_ring_check (
    .clk        (check_clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .cmp        (compare),
    .expect_bit (expect_bit),
    .dout       (ring_dout),
    .fail       (bist_fail[0])
  );

  xcorr_bist_check #(.WIDTH(16)) u_tpl_check (
    .clk        (check_clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .cmp        (compare),
    .expect_bit (expect_bit),
    .dout       (tpl_dout),
    .fail       (bist_fail[1])
  );

  xcorr_bist_check #(.WIDTH(64)) u_acc0_check (
    .clk        (check_clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .cmp        (compare),
    .expect_bit (expect_bit),
    .dout       (acc0_dout),
    .fail       (bist_fail[2])
  );

  xcorr_bist_check #(.WIDTH(64)) u_acc1_check (
    .clk        (check_clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .cmp        (compare),
    .expect_bit (expect_bit),
    .dout       (acc1_dout),
    .fail       (bist_fail[3])
  );

endmodule
