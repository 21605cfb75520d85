// Scan flush bench of the top level's gate netlist with its lanes in shift mode.

`timescale 1ns/1ps

module bobbin_tpf_flush_tb;

  logic clk = 1'b0;
  logic [22:0] scan_in;
  logic [22:0] scan_out;
  logic done;
  logic passed;

  // SHIFT CLOCK
  // All three domains shift at 100 MHz on one clock.
  always #5 clk = ~clk;

  bobbin_tpf u_top (
    .clk_core     (clk),
    .clk_phy      (clk),
    .clk_reg      (clk),
    .rst_core_n   (1'b1),
    .rst_phy_n    (1'b1),
    .rst_reg_n    (1'b1),
    .trace_tvalid (1'b0),
    .trace_tready (),
    .trace_tdata  (512'd0),
    .trace_tkeep  (64'd0),
    .trace_tlast  (1'b0),
    .phy_tx_data  (),
    .phy_ready    (8'd0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (4'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush_driver #(
    .CHAINS (23)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
  );

  // VERDICT
  // done starts from a random value, so only its rising edge counts. $finish lets the block
  // run on to the end of the time step, so the failure stays in the else branch.
  initial begin
    @(posedge done);
    if (passed) begin
      $display("FLUSH PASS: bobbin_tpf, 23 chains");
      $finish;
    end else begin
      $fatal(1, "FLUSH FAIL: bobbin_tpf");
    end
  end

endmodule
