`timescale 1ns / 1ps

module tb_stripe_bus;

  localparam int LANE_WORDS = 256;
  localparam int LOOP = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic [7:0]   in_lane_en = '0;
  logic [511:0] in_data = '0;
  logic         in_frame_end = 1'b0;
  logic [23:0]  in_desc = '0;
  logic [7:0]   lane_wr_en;
  logic [511:0] lane_wr_data;
  logic [7:0]   lane_wr_frame_end;
  logic [191:0] lane_wr_desc;
  logic [7:0]   lane_wr_space = '0;
  logic         space_ok;

  tpf_stripe_bus dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_lane_en        (in_lane_en),
    .in_data           (in_data),
    .in_frame_end      (in_frame_end),
    .in_desc           (in_desc),
    .lane_wr_en        (lane_wr_en),
    .lane_wr_data      (lane_wr_data),
    .lane_wr_frame_end (lane_wr_frame_end),
    .lane_wr_desc      (lane_wr_desc),
    .lane_wr_space     (lane_wr_space),
    .space_ok          (space_ok)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  // TEST CONTROLS
  int  edge_count = 0;
  bit  reset_seen = 1'b0;
  bit  write_always = 1'b0;   // packer model writes whenever space_ok allows
  bit  forced_space = 1'b0;   // lane space flags come from force_value, not from fill
  logic [7:0] force_value = 8'hFF;
  int  drain_percent = 60;

  // EXPECTED OUTPUTS
  logic [7:0]   expect_en = '0;
  logic [7:0]   expect_frame_end = '0;
  logic [511:0] expect_data;
  logic [191:0] expect_desc;
  logic [7:0]   expect_band = '0;
  logic         expect_ok = 1'b0;
  bit           data_known [8];
  bit           desc_known [8];

  // Space flags after each edge, by edge number
  logic [7:0] space_after [int];

  // LANE MODELS
  int  fill [8];
  int  transfers = 0;
  int  late_transfers = 0;
  int  frame_ends = 0;
  int  max_fill = 0;

  // Each edge: check the outputs of the previous edge, then model this edge
  always @(posedge clk) begin
    logic [7:0] space_next;

    // Outputs produced by the previous edge, once a reset has acted
    if (reset_seen) begin
      if (lane_wr_en !== expect_en)
        fail($sformatf("lane_wr_en %02h, expected %02h", lane_wr_en, expect_en));
      if (lane_wr_frame_end !== expect_frame_end)
        fail($sformatf("lane_wr_frame_end %02h, expected %02h", lane_wr_frame_end, expect_frame_end));
      if (space_ok !== expect_ok)
        fail($sformatf("space_ok %b, expected %b", space_ok, expect_ok));
      for (int n = 0; n < 8; n++) begin
        if (data_known[n] && lane_wr_data[64*n +: 64] !== expect_data[64*n +: 64])
          fail($sformatf("lane %0d data %016h, expected %016h", n, lane_wr_data[64*n +: 64],
                         expect_data[64*n +: 64]));
        if (desc_known[n] && lane_wr_desc[24*n +: 24] !== expect_desc[24*n +: 24])
          fail($sformatf("lane %0d descriptor %06h, expected %06h", n, lane_wr_desc[24*n +: 24],
                         expect_desc[24*n +: 24]));
      end
    end

    edge_count++;

    // Lane input registers take this edge's transfer
    for (int n = 0; n < 8 && reset_seen; n++) begin
      if (lane_wr_en[n] || lane_wr_frame_end[n]) begin
        if (!space_after.exists(edge_count - LOOP) || !space_after[edge_count - LOOP][n])
          fail($sformatf("lane %0d transfer without space %0d edges before", n, LOOP));
        if (space_after.exists(edge_count - LOOP + 1) && !space_after[edge_count - LOOP + 1][n])
          late_transfers++;
      end
      if (lane_wr_en[n]) begin
        transfers++;
        fill[n]++;
      end
      if (lane_wr_frame_end[n])
        frame_ends++;
      if (fill[n] > LANE_WORDS)
        fail($sformatf("lane %0d overfilled to %0d words", n, fill[n]));
      if (fill[n] > max_fill)
        max_fill = fill[n];
      if (fill[n] > 0 && $urandom_range(0, 99) < drain_percent)
        fill[n]--;
    end

    // Lane space flops: at least 8 free words
    for (int n = 0; n < 8; n++)
      space_next[n] = forced_space ? force_value[n] : (LANE_WORDS - fill[n] >= 8);
    if (!rst_n)
      space_next = '0;
    space_after[edge_count] = space_next;
    if (space_after.exists(edge_count - 64))
      space_after.delete(edge_count - 64);
    lane_wr_space <= space_next;

    // Model of the bus for this edge
    if (!rst_n) begin
      expect_en = '0;
      expect_frame_end = '0;
      expect_band = '0;
      expect_ok = 1'b0;
    end else begin
      expect_en = in_lane_en;
      expect_frame_end = {8{in_frame_end}};
      expect_ok = &expect_band;
      expect_band = lane_wr_space;
    end
    for (int n = 0; n < 8; n++) begin
      if (in_lane_en[n] || scan_en) begin
        expect_data[64*n +: 64] = in_data[64*n +: 64];
        data_known[n] = 1'b1;
      end
      if (in_frame_end || scan_en) begin
        expect_desc[24*n +: 24] = in_desc;
        desc_known[n] = 1'b1;
      end
    end

    if (!rst_n)
      reset_seen = 1'b1;

    // Packer output register: loads only while space_ok was high before the edge
    in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_desc <= 24'($urandom);
    if (rst_n && space_ok && !scan_en && write_always) begin
      in_lane_en <= 8'hFF;
      in_frame_end <= ($urandom_range(0, 31) == 0);
    end else if (rst_n && space_ok && !scan_en && $urandom_range(0, 9) != 0) begin
      case ($urandom_range(0, 7))
        0: begin
          // Last transfer of a short frame
          in_lane_en <= 8'((1 << $urandom_range(0, 8)) - 1);
          in_frame_end <= 1'b1;
        end
        1: begin
          in_lane_en <= 8'hFF;
          in_frame_end <= 1'b1;
        end
        default: begin
          in_lane_en <= 8'hFF;
          in_frame_end <= 1'b0;
        end
      endcase
    end else begin
      in_lane_en <= '0;
      in_frame_end <= 1'b0;
    end
  end

  // LOOP LATENCY, MEASURED
  // With the writer sending on every allowed edge, a space flag that falls after edge e
  // stops the lane's transfers from edge e + d, and one that rises restarts them at e + d.
  task automatic measure_loop(input int lane, output int fall_delay, output int rise_delay);
    int fall_edge;
    int rise_edge;
    forced_space = 1'b1;
    write_always = 1'b1;
    force_value = 8'hFF;
    repeat (20) @(posedge clk);
    #0.1;
    force_value = ~(8'd1 << lane);
    fall_edge = edge_count + 1;
    rise_edge = -1;
    fall_delay = -1;
    rise_delay = -1;
    for (int k = 1; k <= 30; k++) begin
      @(posedge clk);
      #0.1;
      // The band output now is what the lane takes at the next edge
      if (fall_delay < 0 && !lane_wr_en[lane])
        fall_delay = edge_count + 1 - fall_edge;
      if (rise_edge > 0 && rise_delay < 0 && lane_wr_en[lane])
        rise_delay = edge_count + 1 - rise_edge;
      if (k == 10) begin
        force_value = 8'hFF;
        rise_edge = edge_count + 1;
      end
    end
    forced_space = 1'b0;
    write_always = 1'b0;
  endtask

  // MAIN SEQUENCE
  initial begin
    int fall_delay;
    int rise_delay;
    // Controls change on the falling edge, away from the sampling edge
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic against lanes that drain slowly, then quickly
    drain_percent = 40;
    repeat (20000) @(posedge clk);
    drain_percent = 95;
    repeat (5000) @(posedge clk);

    // Step response of the loop on every lane
    for (int lane = 0; lane < 8; lane++) begin
      measure_loop(lane, fall_delay, rise_delay);
      $display("lane %0d: transfers stop %0d and restart %0d edges after its space flag changes",
               lane, fall_delay, rise_delay);
      if (fall_delay != LOOP || rise_delay != LOOP)
        fail($sformatf("lane %0d loop latency %0d / %0d, expected %0d", lane, fall_delay,
                       rise_delay, LOOP));
    end

    // Reset in mid-traffic
    drain_percent = 50;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) @(negedge clk);

    // Scan shift loads every gated register
    scan_en = 1'b1;
    repeat (50) @(negedge clk);
    scan_en = 1'b0;
    repeat (500) @(negedge clk);

    $display("transfers %0d, frame ends %0d, transfers on the last allowed edges %0d, highest fill %0d",
             transfers, frame_ends, late_transfers, max_fill);
    if (late_transfers < 10)
      fail("too few transfers on the last edges that the loop allows");
    if (max_fill < LANE_WORDS - 8)
      fail("the lanes never came near full");
    if (errors == 0)
      $display("TEST PASS tb_stripe_bus");
    else
      $display("TEST FAIL tb_stripe_bus with %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("TEST FAIL tb_stripe_bus watchdog");
    $finish;
  end

endmodule
