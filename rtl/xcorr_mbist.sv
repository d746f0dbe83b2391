module xcorr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_n,
  input  logic        test_mode,
  input  logic        mbist_en,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [15:0] part_bist_fail,
  input  logic [1:0]  mag_bist_fail,

  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        busy,
  output logic        finished,
  output logic [17:0] fail_bits
);

  // the slowest fail bit lands about nine cycles after its read command
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    ARM,
    CLEAR,
    RUN,
    LEAVE,
    EXIT,
    DRAIN,
    DONE,
    OFF
  } state_t;

  state_t state;

  logic       enable_sampled;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic [3:0] drain_count;

  // march c- element decode
  logic two_ops;
  logic is_read;
  logic background;
  logic descending;
  logic last_op_here;
  logic last_address;
  logic next_descending;

  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign is_read = element == 3'd5 || (two_ops && !second);
  assign background = two_ops && (second ? element[0] : !element[0]);
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_op_here = !two_ops || second;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  always_ff @(posedge clk)
    enable_sampled <= mbist_en;

  // Every register below holds still once the controller is off, so they run
  // on a clock that stops there. The fail bits settle within the drain.
  logic test_clk;

  xcorr_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (!rst_n || state != OFF),
    .test_enable (test_mode),
    .gated_clk   (test_clk)
  );

  // fail bits
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      fail_bits <= '0;
      mbist_fail <= 1'b0;
    end else begin
      fail_bits <= {mag_bist_fail, part_bist_fail};
      mbist_fail <= |fail_bits;
    end
  end

  // the test runs only when mbist_en is already high as the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_active <= enable_sampled;
    else
      mbist_active <= mbist_active && enable_sampled;
  end

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      state <= ARM;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
      mbist_done <= 1'b0;
      finished <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
      finished <= 1'b0;

      case (state)
        ARM: begin
          if (mbist_active) begin
            bist_clear <= 1'b1;
            state <= CLEAR;
          end else begin
            state <= OFF;
          end
        end

        CLEAR: begin
          element <= '0;
          address <= '0;
          second <= 1'b0;
          if (mbist_active) begin
            bist_en <= 1'b1;
            state <= RUN;
          end else begin
            state <= OFF;
          end
        end

        RUN: begin
          bist_men <= 1'b1;
          bist_wen <= !is_read;
          bist_ren <= is_read;
          bist_cmp <= is_read;
          bist_addr <= address;
          bist_data <= background;
          second <= !last_op_here;
          if (last_op_here && !last_address)
            address <= descending ? address - 9'd1 : address + 9'd1;
          if (last_op_here && last_address) begin
            element <= element + 3'd1;
            address <= next_descending ? 9'd511 : 9'd0;
          end
          if ((last_op_here && last_address && element == 3'd5) || !mbist_active)
            state <= LEAVE;
        end

        LEAVE: begin
          state <= EXIT;
        end

        EXIT: begin
          bist_en <= 1'b0;
          drain_count <= 4'(DRAIN_CYCLES - 1);
          state <= DRAIN;
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == '0) begin
            mbist_done <= mbist_active;
            finished <= mbist_active;
            state <= mbist_active ? DONE : OFF;
          end
        end

        DONE: begin
          if (!enable_sampled) begin
            mbist_done <= 1'b0;
            state <= OFF;
          end
        end

        default: state <= OFF;
      endcase
    end
  end

  assign busy = state != OFF && state != DONE;

  // no macro enable in the cycle before or after bist_en changes
  enable_guard: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_n !== 1'b1)
    bist_en == $past(bist_en) || (!bist_men && !$past(bist_men)));

endmodule
