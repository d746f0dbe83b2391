module xcorr_mag_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   write_valid,
  input  logic [31:0]  write_lag,
  input  logic [127:0] write_data,
  output logic [3:0]   write_grant,

  input  logic         search_valid,
  input  logic [1:0]   search_carrier,
  input  logic [7:0]   search_lag,
  output logic         search_grant,
  output logic         search_data_valid,
  output logic [31:0]  search_data,

  input  logic         mag_rd_req,
  input  logic [9:0]   mag_rd_addr,
  output logic         mag_rd_ack,
  output logic [31:0]  mag_rd_data,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [1:0]   mag_bist_fail
);

  // register read request
  logic       register_pending;
  logic [9:0] register_addr;
  logic [1:0] register_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      register_addr <= 10'd0;
    end else begin
      if (mag_rd_req) begin
        register_pending <= 1'b1;
        register_addr <= mag_rd_addr;
      end else if (|register_grant) begin
        register_pending <= 1'b0;
      end
    end
  end

  // memory test bus, one flop from the controller
  logic       test_en;
  logic       test_men;
  logic       test_wen;
  logic       test_ren;
  logic [8:0] test_addr;
  logic       test_data;
  logic       test_cmp;
  logic       test_clear;
  logic       check_cmp;
  logic       check_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_en <= 1'b0;
      test_men <= 1'b0;
      test_wen <= 1'b0;
      test_ren <= 1'b0;
      test_addr <= 9'd0;
      test_data <= 1'b0;
      test_cmp <= 1'b0;
      test_clear <= 1'b0;
      check_cmp <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      test_en <= bist_en;
      test_men <= bist_men;
      test_wen <= bist_wen;
      test_ren <= bist_ren;
      test_addr <= bist_addr;
      test_data <= bist_data;
      test_cmp <= bist_cmp;
      test_clear <= bist_clear;
      check_cmp <= test_cmp;
      check_expect <= test_data;
    end
  end

  logic [1:0]  search_grants;
  logic [1:0]  search_return;
  logic [1:0]  register_return;
  logic [31:0] read_word [2];

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic        write_low;
    logic        write_high;
    logic        search_here;
    logic        register_here;
    logic        blocked;
    logic        grant_low;
    logic        grant_high;
    logic        grant_search;
    logic        grant_register;
    logic        grant_write;
    logic        grant_any;

    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [31:0] din;
    logic [31:0] dout;
    logic        search_issued;
    logic        register_issued;
    logic        search_read;
    logic        register_read;
    logic        address_clk;
    logic        data_clk;
    logic        read_clk;
    logic [31:0] word;

    // dump writes first, register reads second, search reads last
    assign blocked = test_en;
    assign write_low = write_valid[2*s] && !blocked;
    assign write_high = write_valid[2*s+1] && !blocked;
    assign search_here = search_valid && search_carrier[1] == 1'(s) && !blocked;
    assign register_here = register_pending && register_addr[9] == 1'(s) && !blocked;
    assign grant_low = write_low;
    assign grant_high = write_high && !write_low;
    assign grant_search = search_here && !write_low && !write_high && !register_here;
    assign grant_register = register_here && !write_low && !write_high;
    assign grant_write = grant_low || grant_high;
    assign grant_any = grant_write || grant_search || grant_register;

    assign write_grant[2*s] = grant_low;
    assign write_grant[2*s+1] = grant_high;
    assign register_grant[s] = grant_register;
    assign search_grants[s] = grant_search;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        search_issued <= 1'b0;
        register_issued <= 1'b0;
        search_read <= 1'b0;
        register_read <= 1'b0;
        search_return[s] <= 1'b0;
        register_return[s] <= 1'b0;
      end else begin
        men <= grant_any;
        wen <= grant_write;
        ren <= grant_search || grant_register;
        search_issued <= grant_search;
        register_issued <= grant_register;
        search_read <= search_issued;
        register_read <= register_issued;
        search_return[s] <= search_read;
        register_return[s] <= register_read;
      end
    end

    // address on every grant, data on write grants
    xcorr_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (grant_any),
      .test_enable (test_mode),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (grant_low) begin
        addr <= {1'b0, write_lag[16*s +: 8]};
      end else if (grant_high) begin
        addr <= {1'b1, write_lag[16*s+8 +: 8]};
      end else if (grant_search) begin
        addr <= {search_carrier[0], search_lag};
      end else begin
        addr <= register_addr[8:0];
      end
    end

    xcorr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (grant_write),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      din <= grant_low ? write_data[64*s +: 32] : write_data[64*s+32 +: 32];
    end

    xcorr_sram_512x32 u_sram (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .bm        ({32{1'b1}}),
      .dout      (dout),
      .bist_en   (test_en),
      .bist_men  (test_men),
      .bist_wen  (test_wen),
      .bist_ren  (test_ren),
      .bist_addr (test_addr),
      .bist_din  ({32{test_data}}),
      .bist_bm   ({32{1'b1}})
    );

    // read data goes straight into a flop
    xcorr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (search_read || register_read),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= dout;
    end

    assign read_word[s] = word;

    xcorr_bist_check #(
      .WIDTH (32)
    ) u_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (test_clear),
      .cmp        (check_cmp),
      .expect_bit (check_expect),
      .dout       (dout),
      .fail       (mag_bist_fail[s])
    );
  end

  assign search_grant = |search_grants;
  assign search_data_valid = |search_return;
  assign search_data = search_return[1] ? read_word[1] : read_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_rd_ack <= 1'b0;
    end else begin
      mag_rd_ack <= |register_return;
    end
  end

  logic register_clk;

  xcorr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (|register_return),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    mag_rd_data <= register_return[1] ? read_word[1] : read_word[0];
  end

endmodule
