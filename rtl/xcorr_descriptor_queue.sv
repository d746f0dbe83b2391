module xcorr_descriptor_queue #(
  parameter int WIDTH = 146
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
  output logic             overflow
);

  localparam int DEPTH = 4;

  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             popped;
  logic             accepted;
  logic [1:0]       write_slot;
  logic [WIDTH-1:0] entry [DEPTH];

  // a flush empties the queue before a push in the same cycle
  assign popped = pop && count != 3'd0 && !flush;
  assign accepted = push && (flush || popped || count != 3'(DEPTH));
  assign overflow = push && !accepted;
  assign write_slot = flush ? 2'd0 : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= accepted ? 2'd1 : 2'd0;
      count <= accepted ? 3'd1 : 3'd0;
    end else begin
      if (popped) begin
        head <= head + 2'd1;
      end
      if (accepted) begin
        tail <= tail + 2'd1;
      end
      count <= count + 3'(accepted) - 3'(popped);
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    xcorr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted && write_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entry[slot] = value;
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[head];

endmodule
