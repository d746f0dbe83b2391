`timescale 1ns/1ps

module xcorr_bist_monitor #(
  parameter int    WIDTH        = 32,
  parameter int    ADDRESS_BITS = 9,
  parameter string LABEL        = "macro"
) (
  input  logic                    clk,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic [WIDTH-1:0]        bist_din,
  input  logic [WIDTH-1:0]        bist_bm,
  input  logic [WIDTH-1:0]        dout,
  input  logic                    report,
  output logic                    ran,
  output logic                    clean
);

  localparam int WORDS = 2 ** ADDRESS_BITS;
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS = 5;

  logic [WIDTH-1:0] shadow [WORDS];
  int writes_at [WORDS];
  int reads_at [WORDS];
  int writes = 0;
  int reads = 0;
  int mismatches = 0;
  int partial_masks = 0;
  bit pending = 0;
  logic [WIDTH-1:0] expected;
  logic [ADDRESS_BITS-1:0] pending_address;

  initial begin
    foreach (shadow[index]) shadow[index] = 'x;
    foreach (writes_at[index]) writes_at[index] = 0;
    foreach (reads_at[index]) reads_at[index] = 0;
  end

  // The macro takes its inputs at the rising edge, so they are sampled here at
  // the falling edge before it, and its read data at the falling edge after.
  always @(negedge clk) begin
    if (pending && !$isunknown(expected) && dout !== expected) begin
      mismatches++;
      if (mismatches <= 4)
        $display("mismatch: %0s address %0d read %h, written %h", LABEL, pending_address, dout, expected);
    end
    pending = 0;

    if (bist_en === 1'b1 && bist_men === 1'b1) begin
      if (bist_wen === 1'b1) begin
        writes++;
        writes_at[bist_addr]++;
        if (bist_bm !== '1) partial_masks++;
        shadow[bist_addr] = (shadow[bist_addr] & ~bist_bm) | (bist_din & bist_bm);
      end
      if (bist_ren === 1'b1) begin
        reads++;
        reads_at[bist_addr]++;
        pending = 1;
        pending_address = bist_addr;
        expected = shadow[bist_addr];
      end
    end
  end

  always @(posedge report) begin
    int short_words;
    short_words = 0;
    foreach (writes_at[index])
      if (writes_at[index] < MARCH_WRITES || reads_at[index] < MARCH_READS) short_words++;
    ran = short_words == 0 && partial_masks == 0;
    clean = ran && mismatches == 0;
    $display("macro %0s: %0d writes, %0d reads, %0d words short of the march, %0d partial masks, %0d mismatches",
             LABEL, writes, reads, short_words, partial_masks, mismatches);
  end

endmodule
