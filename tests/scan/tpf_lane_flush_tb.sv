// Scan flush bench of the lane partition's gate netlist in shift mode.

`timescale 1ns/1ps

module tpf_lane_flush_tb;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic done;
  logic passed;

  // SHIFT CLOCK
  // Both domains shift at 100 MHz on one clock.
  always #5 clk = ~clk;

  tpf_lane u_lane (
    .clk_core          (clk),
    .clk_phy           (clk),
    .rst_core_n        (1'b1),
    .rst_phy_n         (1'b1),
    .wr_en             (1'b0),
    .wr_data           (64'd0),
    .wr_frame_end      (1'b0),
    .wr_desc           (24'd0),
    .wr_space          (),
    .bond_lane_id      (3'd0),
    .bond_cmd          (3'd0),
    .bond_stripe_ready (),
    .bond_phy_ready    (),
    .phy_tx_data       (),
    .phy_ready         (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_flush_driver #(
    .CHAINS (2)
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
      $display("FLUSH PASS: tpf_lane, 2 chains");
      $finish;
    end else begin
      $fatal(1, "FLUSH FAIL: tpf_lane");
    end
  end

endmodule
