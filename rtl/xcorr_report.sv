module xcorr_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         found,
  input  logic [1:0]   found_carrier,
  input  logic [15:0]  found_number,
  input  logic [3:0]   found_count,
  input  logic [319:0] found_entries,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  output logic [3:0]   list_sent,
  output logic         ev_reported
);

  // one held list per carrier
  logic [319:0] entries [4];
  logic [15:0]  number [4];
  logic [3:0]   count [4];

  for (genvar c = 0; c < 4; c++) begin : g_list
    logic         list_clk;
    logic [319:0] held_entries;
    logic [15:0]  held_number;
    logic [3:0]   held_count;

    xcorr_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (found && found_carrier == 2'(c)),
      .test_enable (test_mode),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      held_entries <= found_entries;
      held_number <= found_number;
      held_count <= found_count;
    end

    assign entries[c] = held_entries;
    assign number[c] = held_number;
    assign count[c] = held_count;
  end

  // lists in search order
  logic [1:0] order [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [2:0] rank;
  logic [1:0] carrier;
  logic [39:0] entry;
  logic       last;
  logic       load;
  logic       popped;

  assign carrier = order[order_head];
  assign entry = entries[carrier][40*rank +: 40];
  assign last = 4'(rank) + 4'd1 == count[carrier];
  assign load = order_count != 3'd0 && (!rpt_valid || rpt_ready);
  assign popped = load && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        order[i] <= 2'd0;
      end
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
      rank <= 3'd0;
    end else begin
      if (found) begin
        order[order_tail] <= found_carrier;
        order_tail <= order_tail + 2'd1;
      end
      if (load) begin
        rank <= last ? 3'd0 : rank + 3'd1;
      end
      if (popped) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(found) - 3'(popped);
    end
  end

  // report word
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (load) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  xcorr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= 64'd0;
    end else begin
      rpt_data <= {carrier, entry, number[carrier], rank, last, 2'b00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_sent <= 4'd0;
      ev_reported <= 1'b0;
    end else begin
      list_sent <= 4'd0;
      ev_reported <= 1'b0;
      if (rpt_valid && rpt_ready && rpt_data[2]) begin
        list_sent[rpt_data[63:62]] <= 1'b1;
        ev_reported <= 1'b1;
      end
    end
  end

endmodule
