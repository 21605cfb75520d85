`timescale 1ns / 1ps

module tb_counter_wrap;

  localparam logic [3:0] ADDR_FRAME_COUNT  = 4'h3;
  localparam logic [3:0] ADDR_STRIPE_COUNT = 4'h4;
  localparam int SETTLE_CYCLES = 14;    // clk_reg cycles for a snapshot to follow its counter

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #(0.137);
    forever #(0.5) clk_core = ~clk_core;
  end

  initial begin
    #(0.411);
    forever #(0.507) clk_phy = ~clk_phy;
  end

  initial begin
    #(3.3);
    forever #(5.0) clk_reg = ~clk_reg;
  end

  // RESETS
  logic rst_data_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_rst_n;
  logic phy_rst_n;
  logic reg_rst_n;

  tpf_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_data_n),
    .rst_sync_n  (core_rst_n)
  );

  tpf_reset_sync u_phy_reset_sync (
    .clk         (clk_phy),
    .rst_async_n (rst_data_n),
    .rst_sync_n  (phy_rst_n)
  );

  tpf_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] idle_close;
  logic        idle_close_valid;
  logic        frame_closed = 1'b0;
  logic        link_enable;
  logic        link_enable_valid;
  logic        stripe_started = 1'b0;

  tpf_regs dut (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .idle_close        (idle_close),
    .idle_close_valid  (idle_close_valid),
    .frame_closed      (frame_closed),
    .clk_phy           (clk_phy),
    .phy_rst_n         (phy_rst_n),
    .link_enable       (link_enable),
    .link_enable_valid (link_enable_valid),
    .link_state        (2'd0),
    .phy_ready_seen    (8'd0),
    .stripe_started    (stripe_started)
  );

  // ERRORS
  int errors = 0;
  int reads_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // REGISTER READ
  // Inputs change on falling edges, and the request completes at the rising edge after reg_ack is seen high.
  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 40);
    value = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("read of address %0h not acknowledged", address));
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // COUNTER ACCESS
  task automatic preset(input bit stripe, input logic [31:0] value);
    if (stripe) begin
      @(negedge clk_phy);
      dut.u_stripe_counter.count_q = value;
    end else begin
      @(negedge clk_core);
      dut.u_frame_counter.count_q = value;
    end
  endtask

  // Events on consecutive cycles of the counter's own clock
  task automatic events(input bit stripe, input int count);
    if (stripe) begin
      @(negedge clk_phy);
      stripe_started = 1'b1;
      repeat (count) @(negedge clk_phy);
      stripe_started = 1'b0;
    end else begin
      @(negedge clk_core);
      frame_closed = 1'b1;
      repeat (count) @(negedge clk_core);
      frame_closed = 1'b0;
    end
  endtask

  task automatic expect_count(input bit stripe, input logic [31:0] expected, input string step);
    logic [31:0] value;
    string name;
    name = "FRAME_COUNT";
    if (stripe) begin
      name = "STRIPE_COUNT";
    end
    repeat (SETTLE_CYCLES) @(negedge clk_reg);
    read_register(stripe ? ADDR_STRIPE_COUNT : ADDR_FRAME_COUNT, value);
    reads_checked++;
    if (value !== expected) begin
      fail($sformatf("%s %s read %h, expected %h", name, step, value, expected));
    end
  endtask

  // WRAP SEQUENCES
  // Single events and short bursts from just below bit 16, bit 31 and the top of the range.
  logic [31:0] presets [4] = '{32'h0000_FFFE, 32'h7FFF_FFFE, 32'hFFFF_FFFC, 32'hFFFF_FFFE};
  int steps [4][5] = '{'{1, 1, 1, 1, 2}, '{1, 1, 1, 1, 2}, '{1, 1, 1, 1, 2}, '{5, 0, 0, 0, 0}};

  task automatic run_counter(input bit stripe);
    logic [31:0] expected;
    for (int p = 0; p < 4; p++) begin
      preset(stripe, presets[p]);
      expected = presets[p];
      expect_count(stripe, expected, "after the preset");
      for (int s = 0; s < 5; s++) begin
        if (steps[p][s] == 0) begin
          continue;
        end
        events(stripe, steps[p][s]);
        expected = expected + 32'(steps[p][s]);
        expect_count(stripe, expected, $sformatf("after %0d more from %h", steps[p][s], presets[p]));
      end
    end
  endtask

  initial begin
    #(40.0);
    rst_reg_n = 1'b1;
    #(20.0);
    rst_data_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_reg);

    run_counter(1'b0);
    run_counter(1'b1);

    // A data-path reset after the wrap clears both
    rst_data_n = 1'b0;
    #(20.0);
    rst_data_n = 1'b1;
    expect_count(1'b0, '0, "after a data-path reset");
    expect_count(1'b1, '0, "after a data-path reset");

    $display("%0d register reads checked", reads_checked);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog");
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
