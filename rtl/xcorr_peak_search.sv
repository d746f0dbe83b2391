module xcorr_peak_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   threshold,

  input  logic [3:0]   dump_done,
  input  logic [151:0] dump_floor,
  input  logic [63:0]  dump_number,
  input  logic [3:0]   list_sent,

  output logic         search_valid,
  output logic [1:0]   search_carrier,
  output logic [7:0]   search_lag,
  input  logic         search_grant,
  input  logic         search_data_valid,
  input  logic [31:0]  search_data,

  output logic         found,
  output logic [1:0]   found_carrier,
  output logic [15:0]  found_number,
  output logic [3:0]   found_count,
  output logic [319:0] found_entries,

  output logic [3:0]   ev_searched,
  output logic         ev_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    PRODUCT,
    SCAN,
    FINISH,
    HAND
  } state_t;

  state_t state;

  // carriers with a result in search or a list not fully sent
  logic [3:0]  busy;
  logic [3:0]  accepted;
  logic [3:0]  dropped;
  logic [3:0]  drop_pending;
  logic [37:0] floor_hold [4];
  logic [15:0] number_hold [4];

  assign accepted = dump_done & ~busy;
  assign dropped = dump_done & busy;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic        hold_clk;
    logic [37:0] held_floor;
    logic [15:0] held_number;

    xcorr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (accepted[c]),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_floor <= dump_floor[38*c +: 38];
      held_number <= dump_number[16*c +: 16];
    end

    assign floor_hold[c] = held_floor;
    assign number_hold[c] = held_number;
  end

  // drops are counted one a cycle
  logic [3:0] drop_lowest;

  assign drop_lowest = drop_pending & (~drop_pending + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 4'd0;
      ev_dropped <= 1'b0;
    end else begin
      drop_pending <= (drop_pending & ~drop_lowest) | dropped;
      ev_dropped <= |drop_pending;
    end
  end

  // searches in the order the dumps ended, lowest carrier first within a cycle
  logic [3:0] group [4];
  logic [1:0] group_head;
  logic [1:0] group_tail;
  logic [2:0] group_count;
  logic [3:0] head_lowest;
  logic [3:0] head_rest;
  logic       take;
  logic       pushed;
  logic       popped;

  assign head_lowest = group[group_head] & (~group[group_head] + 4'd1);
  assign head_rest = group[group_head] & ~head_lowest;
  assign take = state == IDLE && group_count != 3'd0;
  assign pushed = accepted != 4'd0;
  assign popped = take && head_rest == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group[g] <= 4'd0;
      end
      group_head <= 2'd0;
      group_tail <= 2'd0;
      group_count <= 3'd0;
    end else begin
      if (take) begin
        group[group_head] <= head_rest;
      end
      if (pushed) begin
        group[group_tail] <= accepted;
        group_tail <= group_tail + 2'd1;
      end
      if (popped) begin
        group_head <= group_head + 2'd1;
      end
      group_count <= group_count + 3'(pushed) - 3'(popped);
    end
  end

  logic [1:0] carrier_next;

  always_comb begin
    carrier_next = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (head_lowest[c]) begin
        carrier_next = 2'(c);
      end
    end
  end

  // threshold product, one bit a cycle
  logic [7:0]  multiplier;
  logic [2:0]  step;
  logic [45:0] product;
  logic [37:0] floor;
  logic [33:0] limit;

  assign limit = product[45:12];

  // scan
  logic [8:0]  issue_lag;
  logic [8:0]  return_lag;
  logic [29:0] previous;
  logic [29:0] current;
  logic [1:0]  current_bin;
  logic [7:0]  current_lag;
  logic [29:0] next_value;
  logic        rises;
  logic        candidate_valid;
  logic [39:0] candidate;

  assign search_valid = state == SCAN && !issue_lag[8];
  assign search_lag = issue_lag[7:0];
  assign next_value = search_data[29:0];
  assign rises = {4'd0, current} > limit && (current_lag == 8'd0 || current > previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 4'd0;
      search_carrier <= 2'd0;
      step <= 3'd0;
      issue_lag <= 9'd0;
      return_lag <= 9'd0;
      candidate_valid <= 1'b0;
      ev_searched <= 4'd0;
    end else begin
      busy <= (busy | accepted) & ~list_sent;
      candidate_valid <= 1'b0;
      ev_searched <= 4'd0;
      case (state)
        IDLE: begin
          if (take) begin
            search_carrier <= carrier_next;
            step <= 3'd0;
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            issue_lag <= 9'd0;
            return_lag <= 9'd0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (search_grant) begin
            issue_lag <= issue_lag + 9'd1;
          end
          if (search_data_valid) begin
            return_lag <= return_lag + 9'd1;
            candidate_valid <= return_lag != 9'd0 && rises && current >= next_value;
          end else if (return_lag[8]) begin
            candidate_valid <= rises;
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= HAND;
        end
        default: begin
          ev_searched[search_carrier] <= 1'b1;
          if (found_count == 4'd0) begin
            busy[search_carrier] <= 1'b0;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // search datapath clocks
  logic operand_clk;
  logic product_clk;
  logic sample_clk;
  logic candidate_clk;

  xcorr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplier <= threshold;
    floor <= floor_hold[carrier_next];
  end

  xcorr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (take || state == PRODUCT),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (take) begin
      product <= 46'd0;
    end else begin
      product <= {product[44:0], 1'b0} + (multiplier[3'd7 - step] ? 46'(floor) : 46'd0);
    end
  end

  // read data returns only in SCAN
  xcorr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (search_data_valid),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    previous <= current;
    current <= next_value;
    current_bin <= search_data[31:30];
    current_lag <= return_lag[7:0];
  end

  xcorr_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (state == SCAN),
    .test_enable (test_mode),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= {current_lag, current_bin, current};
  end

  // list of the eight strongest, ties in lag order
  logic [39:0] entry [8];
  logic [7:0]  above;
  logic        list_clk;

  for (genvar i = 0; i < 8; i++) begin : g_above
    assign above[i] = 4'(i) < found_count && entry[i][29:0] >= candidate[29:0];
  end

  xcorr_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (!above[0]) begin
      entry[0] <= candidate;
    end
  end

  for (genvar i = 1; i < 8; i++) begin : g_entry
    always_ff @(posedge list_clk) begin
      if (!above[i]) begin
        entry[i] <= above[i-1] ? candidate : entry[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_count <= 4'd0;
    end else if (take) begin
      found_count <= 4'd0;
    end else if (candidate_valid && !above[7]) begin
      found_count <= found_count + 4'(found_count != 4'd8);
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      found_entries[40*i +: 40] = entry[i];
    end
  end

  assign found = state == HAND && found_count != 4'd0;
  assign found_carrier = search_carrier;
  assign found_number = number_hold[search_carrier];

endmodule
