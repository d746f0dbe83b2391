module xcorr_descriptor_queue #(
  parameter int WIDTH = 146,
  parameter int KEY = 10,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] entry_valid,
  output logic [KEY-1:0]   entry_key [DEPTH],
  output logic             overflow
);

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX:0]   count;
  logic             popped;
  logic             accepted;
  logic [INDEX-1:0] write_slot;
  logic [WIDTH-1:0] entry [DEPTH];

  // a flush empties the queue before a push in the same cycle
  assign popped = pop && count != '0 && !flush;
  assign accepted = push && (flush || popped || count != (INDEX+1)'(DEPTH));
  assign overflow = push && !accepted;
  assign write_slot = flush ? '0 : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= INDEX'(accepted);
      count <= (INDEX+1)'(accepted);
    end else begin
      if (popped) begin
        head <= head + 1'b1;
      end
      if (accepted) begin
        tail <= tail + 1'b1;
      end
      count <= count + (INDEX+1)'(accepted) - (INDEX+1)'(popped);
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    xcorr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted && write_slot == INDEX'(slot)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entry[slot] = value;
    assign entry_key[slot] = value[WIDTH-1 -: KEY];
    assign entry_valid[slot] = {1'b0, INDEX'(INDEX'(slot) - head)} < count;
  end

  assign head_valid = count != '0;
  assign head_data = entry[head];

endmodule
