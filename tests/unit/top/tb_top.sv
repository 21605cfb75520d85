`timescale 1ns / 1ps

module tb_top;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial forever #0.5 clk_core = ~clk_core;

  initial begin
    #0.29;
    forever #0.5015 clk_phy = ~clk_phy;
  end

  initial begin
    #1.7;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // DEVICE UNDER TEST
  logic         trace_tvalid = 1'b0;
  logic         trace_tready;
  logic [511:0] trace_tdata = '0;
  logic [63:0]  trace_tkeep = '0;
  logic         trace_tlast = 1'b0;
  logic [511:0] phy_tx_data;
  logic [7:0]   phy_ready = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  bobbin_tpf dut (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_phy_n    (rst_phy_n),
    .rst_reg_n    (rst_reg_n),
    .trace_tvalid (trace_tvalid),
    .trace_tready (trace_tready),
    .trace_tdata  (trace_tdata),
    .trace_tkeep  (trace_tkeep),
    .trace_tlast  (trace_tlast),
    .phy_tx_data  (phy_tx_data),
    .phy_ready    (phy_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // CONTINUOUS CHECKS
  int core_reset_cycles = 0;
  int phy_reset_cycles = 0;
  int reg_reset_cycles = 0;
  bit phy_active = 1'b0;
  bit leaves_reset = 1'b0;

  always @(posedge clk_core) begin
    core_reset_cycles = (rst_core_n && rst_phy_n) ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 6 && trace_tready)
      fail("trace_tready high in a data-path reset");
    if (scan_out !== 23'd0)
      fail("scan_out not tied low");
  end

  // Reset leaves of every lane and of the controller switch on the same edge
  always @(posedge clk_phy) begin
    logic [8:0] leaves;
    leaves = {dut.u_bond_ctrl.rst_n, dut.u_lane7.rst_phy_n, dut.u_lane6.rst_phy_n,
              dut.u_lane5.rst_phy_n, dut.u_lane4.rst_phy_n, dut.u_lane3.rst_phy_n,
              dut.u_lane2.rst_phy_n, dut.u_lane1.rst_phy_n, dut.u_lane0.rst_phy_n};
    // Judged only once the reset has reached every leaf
    if (leaves === 9'h000)
      leaves_reset = 1'b1;
    if (leaves_reset && leaves !== 9'h000 && leaves !== 9'h1FF)
      fail($sformatf("clk_phy reset leaves differ: %09b", leaves));
    phy_reset_cycles = (rst_core_n && rst_phy_n) ? 0 : phy_reset_cycles + 1;
    if (phy_reset_cycles > 16 && phy_tx_data !== '0)
      fail("phy_tx_data not zero in a data-path reset");
    if (phy_tx_data !== '0 && phy_reset_cycles == 0)
      phy_active = 1'b1;
  end

  always @(posedge clk_reg) begin
    reg_reset_cycles = rst_reg_n ? 0 : reg_reset_cycles + 1;
    if (reg_reset_cycles > 3 && reg_ack)
      fail("reg_ack high in a register reset");
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && cycles < 40) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %0h", address));
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("register %0h read %08h, expected %08h", address, value, expected));
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
    if (value !== 32'd0)
      fail($sformatf("write to %0h returned rdata %08h", address, value));
  endtask

  // Poll a register until a masked value shows up
  task automatic wait_register(input logic [3:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input int polls, input string what);
    logic [31:0] value;
    for (int k = 0; k < polls; k++) begin
      reg_access(1'b0, address, '0, value);
      if ((value & mask) == expected) begin
        $display("%0.1f ns: %s", $realtime, what);
        return;
      end
    end
    fail($sformatf("%s not seen, register %0h reads %08h", what, address, value));
  endtask

  // TRACE INPUT
  task automatic send_beats(input int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk_core);
      trace_tvalid = 1'b1;
      for (int word = 0; word < 16; word++)
        trace_tdata[32*word +: 32] = $urandom;
      trace_tkeep = '1;
      trace_tlast = (sent == count - 1);
      if (trace_tready)
        sent++;
    end
    @(negedge clk_core);
    trace_tvalid = 1'b0;
    trace_tlast = 1'b0;
  endtask

  // MAIN SEQUENCE
  initial begin
    #100.0;
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_reg_n = 1'b1;
    #50.0;

    // Registers after reset
    expect_read(4'h0, 32'h1);
    expect_read(4'h1, 32'h80);
    expect_read(4'h3, 32'h0);
    expect_read(4'h4, 32'h0);
    expect_read(4'h9, 32'h0);

    // Link up
    phy_ready = 8'hFF;
    wait_register(4'h2, 32'h3, 32'h2, 200, "link running");
    expect_read(4'h2, 32'h0000_FF02);

    // One full frame, then a short one closed by the idle timeout
    send_beats(32);
    wait_register(4'h3, 32'hFFFF_FFFF, 32'd1, 100, "first frame closed");
    wait_register(4'h4, 32'hFFFF_FFFF, 32'd1, 100, "first stripe started");
    send_beats(3);
    wait_register(4'h3, 32'hFFFF_FFFF, 32'd2, 100, "early close");
    wait_register(4'h4, 32'hFFFF_FFFF, 32'd2, 100, "second stripe started");
    if (!phy_active)
      fail("phy_tx_data stayed zero with the link running");

    // Link disabled and enabled again
    write_register(4'h0, 32'h0);
    wait_register(4'h2, 32'h3, 32'h0, 100, "link down after LINK_ENABLE 0");
    write_register(4'h0, 32'h1);
    wait_register(4'h2, 32'h3, 32'h2, 200, "link running again");

    // Register reset alone keeps traffic going
    write_register(4'h1, 32'd500);
    #10.0;
    rst_reg_n = 1'b0;
    #100.0;
    rst_reg_n = 1'b1;
    expect_read(4'h1, 32'h80);
    expect_read(4'h3, 32'd2);
    send_beats(32);
    wait_register(4'h3, 32'hFFFF_FFFF, 32'd3, 100, "frame after a register reset");

    // Data-path reset by rst_phy_n alone clears the counters and retrains the link
    #5.0;
    rst_phy_n = 1'b0;
    #20.0;
    rst_phy_n = 1'b1;
    wait_register(4'h3, 32'hFFFF_FFFF, 32'd0, 20, "FRAME_COUNT cleared");
    wait_register(4'h4, 32'hFFFF_FFFF, 32'd0, 20, "STRIPE_COUNT cleared");
    wait_register(4'h2, 32'h3, 32'h2, 200, "link running after a data-path reset");
    send_beats(32);
    wait_register(4'h4, 32'hFFFF_FFFF, 32'd1, 100, "stripe after a data-path reset");

    if (errors == 0)
      $display("TEST PASS tb_top");
    else
      $display("TEST FAIL tb_top with %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e5);
    $display("TEST FAIL tb_top watchdog");
    $finish;
  end

endmodule
