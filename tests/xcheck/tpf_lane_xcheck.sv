// Four-state check that the lane's control outputs are known after reset.

`timescale 1ns/1ps

module tpf_lane_xcheck;

  // VIEW UNDER TEST
`ifdef XCHECK_NETLIST
  localparam string VIEW = "netlist";
`else
  localparam string VIEW = "RTL";
`endif

  // SETTINGS
  int cycles = 4000;       // clk_phy cycles after the power-up reset
  int settle = 0;          // cycles after the power-up reset before the outputs are checked
  int reset_cycle = 1200;  // clk_phy cycle of the reset in traffic

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // The PHY clock drifts against the core clock, as it does in the system.
  initial begin
    #0.21;
    forever #0.497 clk_phy = ~clk_phy;
  end

  // PORTS
  logic        rst_core_n;
  logic        rst_phy_n;
  logic        wr_en;
  logic [63:0] wr_data;
  logic        wr_frame_end;
  logic [23:0] wr_desc;
  logic        wr_space;
  logic [2:0]  bond_cmd;
  logic        bond_stripe_ready;
  logic        bond_phy_ready;
  logic [63:0] phy_tx_data;
  logic        phy_ready;
  logic [1:0]  scan_out;
  logic [1:0]  link_state;
  logic [7:0]  phy_ready_seen;
  logic        stripe_started;

  tpf_lane dut (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (rst_core_n),
    .rst_phy_n         (rst_phy_n),
    .wr_en             (wr_en),
    .wr_data           (wr_data),
    .wr_frame_end      (wr_frame_end),
    .wr_desc           (wr_desc),
    .wr_space          (wr_space),
    .bond_lane_id      (3'd5),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (bond_stripe_ready),
    .bond_phy_ready    (bond_phy_ready),
    .phy_tx_data       (phy_tx_data),
    .phy_ready         (phy_ready),
    .scan_en           (1'b0),
    .scan_in           (2'bxx),
    .scan_out          (scan_out)
  );

  // The top's controller drives the commands, as if all eight lanes were this one.
  tpf_bond_ctrl u_bond_ctrl (
    .clk            (clk_phy),
    .rst_n          (rst_phy_n),
    .link_enable    (1'b1),
    .settings_valid (1'b1),
    .stripe_ready   ({8{bond_stripe_ready}}),
    .phy_ready      ({8{bond_phy_ready}}),
    .cmd            (bond_cmd),
    .link_state     (link_state),
    .phy_ready_seen (phy_ready_seen),
    .stripe_started (stripe_started)
  );

  // RESETS
  // Every register and input starts unknown. The power-up reset is held for 16 cycles of each
  // clock. The reset in traffic is the partition's minimum of 9 cycles of each clock, with both
  // resets asserted together and released on unrelated edges, as the top level drives them.
  // Both start and end just after a clock edge, since the lane's resets are synchronous.
  localparam int POWERUP_CYCLES = 16;
  localparam int RESET_CYCLES = 9;

  logic core_running = 1'b0;
  logic phy_running = 1'b0;
  logic reset_started = 1'b0;
  logic reset_done = 1'b0;

  task automatic hold_core_reset(int length);
    repeat (length) @(posedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
  endtask

  task automatic hold_phy_reset(int length);
    repeat (length) @(posedge clk_phy);
    #0.05;
    rst_phy_n = 1'b1;
  endtask

  initial begin
    rst_core_n = 1'bx;
    rst_phy_n = 1'bx;
    phy_ready = 1'bx;
    wr_en = 1'bx;
    wr_frame_end = 1'bx;
    #2.0;
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    fork
      begin
        hold_core_reset(POWERUP_CYCLES);
        core_running = 1'b1;
      end
      begin
        hold_phy_reset(POWERUP_CYCLES);
        phy_ready = 1'b1;
        phy_running = 1'b1;
      end
    join

    repeat (reset_cycle) @(posedge clk_phy);
    #0.05;
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    reset_started = 1'b1;
    fork
      hold_core_reset(RESET_CYCLES);
      hold_phy_reset(RESET_CYCLES);
    join
    reset_done = 1'b1;
  end

  // WRITER
  // One frame of 1 to 32 words after an idle gap, written only while wr_space was high at
  // the edge before. Data and descriptors are unknown whenever they are not qualified.
  logic       space_seen;
  int         frame_left;
  int         gap_left;
  int         frame_number;
  int         frames_written;

  always @(posedge clk_core) begin
    if (!core_running) begin
      space_seen <= 1'b0;
      frame_left <= 0;
      gap_left <= 20;
      frame_number <= 0;
      frames_written <= 0;
      wr_data <= 'x;
      wr_desc <= 'x;
    end else begin
      space_seen <= wr_space;
      wr_en <= 1'b0;
      wr_frame_end <= 1'b0;
      wr_data <= 'x;
      wr_desc <= 'x;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
        if (gap_left == 1) begin
          frame_left <= 1 + $urandom_range(31);
        end
      end else if (frame_left > 0 && space_seen && $urandom_range(3) != 0) begin
        wr_en <= 1'b1;
        wr_data <= {frame_number[15:0], 16'hA5C3, 24'd0, frame_left[7:0]};
        frame_left <= frame_left - 1;
        if (frame_left == 1) begin
          wr_frame_end <= 1'b1;
          wr_desc <= {12'hFFF, 1'b0, 11'd511};
          frame_number <= frame_number + 1;
          frames_written <= frames_written + 1;
          gap_left <= $urandom_range(400);
        end
      end
    end
  end

  // PHY STATUS
  // One drop of phy_ready takes the link down and through training again.
  int phy_cycle = 0;
  int headers = 0;

  always @(posedge clk_phy) begin
    if (phy_running) begin
      phy_cycle <= phy_cycle + 1;
      phy_ready <= !(phy_cycle >= cycles / 2 && phy_cycle < cycles / 2 + 40);
      if (bond_cmd == 3'd4) begin
        headers <= headers + 1;
      end
    end
  end

  // CHECKS
  int samples = 0;
  int unknown = 0;

  int  unknown_count[string];
  real unknown_first[string];
  real unknown_last[string];

  task automatic report_unknown(string name);
    unknown++;
    if (unknown <= 10) begin
      $error("%s is unknown at %0t", name, $realtime);
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
  endtask

  // Every output that was unknown, once each, before the result line
  task automatic list_unknown();
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s: %0d samples from %0t to %0t", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
  endtask

  int core_cycle = 0;

  always @(negedge clk_core) begin
    if (core_running) begin
      core_cycle++;
      if (core_cycle > settle) begin
        samples++;
        if ($isunknown(wr_space)) begin
          report_unknown("wr_space");
        end
      end
    end
  end

  always @(negedge clk_phy) begin
    if (phy_running && phy_cycle >= settle) begin
      samples++;
      if ($isunknown(bond_stripe_ready)) begin
        report_unknown("bond_stripe_ready");
      end
      if ($isunknown(bond_phy_ready)) begin
        report_unknown("bond_phy_ready");
      end
      if ($isunknown(phy_tx_data)) begin
        report_unknown("phy_tx_data");
      end
    end
  end

  // TRAFFIC AROUND THE RESET
  int frames_before;
  int headers_before;
  int frames_at_release;
  int headers_at_release;
  int samples_at_release;

  initial begin
    wait (reset_started);
    frames_before = frames_written;
    headers_before = headers;
    wait (reset_done);
    frames_at_release = frames_written;
    headers_at_release = headers;
    samples_at_release = samples;
  end

  // START STATE
  // A simulator that starts registers at 0 would pass every check, so the start is checked.
  logic started_unknown;

  initial begin
    #0.1;
    started_unknown = $isunknown(wr_space) && $isunknown(phy_tx_data);
  end

  // RUN
  initial begin
    string figures;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    wait (phy_running);
    repeat (cycles) @(posedge clk_phy);
    #0.1;
    list_unknown();
    if (!reset_done) begin
      $error("XCHECK FAIL tpf_lane %s: the reset at cycle %0d did not end within %0d cycles",
             VIEW, reset_cycle, cycles);
      $finish;
    end
    figures = $sformatf("%0d samples, %0d after the reset, frames %0d then %0d, stripes %0d then %0d",
                        samples, samples - samples_at_release, frames_before,
                        frames_written - frames_at_release, headers_before, headers - headers_at_release);
    if (unknown == 0 && started_unknown && samples > samples_at_release
        && frames_before > 0 && headers_before > 0
        && frames_written > frames_at_release && headers > headers_at_release) begin
      $display("XCHECK PASS tpf_lane %s, reset at cycle %0d: 0 unknown in %s", VIEW, reset_cycle, figures);
    end else begin
      $error("XCHECK FAIL tpf_lane %s, reset at cycle %0d: %0d unknown in %s, start %s",
             VIEW, reset_cycle, unknown, figures, started_unknown ? "unknown" : "known");
    end
    $finish;
  end

endmodule
