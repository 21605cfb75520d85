// Bonding loop harness that times each stripe from the last lane's flag to its first word.

`timescale 1ns/1ps

module tpf_loop_tb;

  localparam logic [2:0] CMD_PAUSE    = 3'd0;
  localparam logic [2:0] CMD_AM       = 3'd3;
  localparam logic [2:0] CMD_HEADER   = 3'd4;
  localparam logic [2:0] CMD_AM_FIRST = 3'd7;
  localparam logic [1:0] LINK_RUNNING = 2'd2;
  localparam int LOOP_LIMIT = 5;

  // SETTINGS
  int cycles = 200000;     // clk_phy cycles
  int busy_share = 20;     // percent of frames written straight after the one before
  int late_lane = -1;      // lane that takes every transfer late, or none
  int late_edges = 0;      // clk_core edges by which it is late

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.13;
    forever #0.4985 clk_phy = ~clk_phy;
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;
  end

  initial begin
    repeat (20) @(posedge clk_phy);
    rst_phy_n <= 1'b1;
  end

  // LANES AND CONTROLLER
  logic        wr_en;
  logic [63:0] wr_data [8];
  logic        wr_frame_end;
  logic [23:0] wr_desc;
  logic [7:0]  wr_space;
  logic [7:0]  lane_wr_en;
  logic [63:0] lane_wr_data [8];
  logic [7:0]  lane_frame_end;
  logic [23:0] lane_desc [8];
  logic [2:0]  bond_cmd;
  logic [7:0]  stripe_ready;
  logic [7:0]  lane_phy_ready;
  logic [63:0] phy_tx_data [8];
  logic [1:0]  scan_out [8];
  logic [1:0]  link_state;
  logic [7:0]  phy_ready_seen;
  logic        stripe_started;

  logic [7:0]  lane_take;
  logic [7:0]  lane_head_valid;
  logic [63:0] lane_head [8];
  logic [2:0]  lane_command [8];

  for (genvar n = 0; n < 8; n++) begin : g_lane
    tpf_lane u_lane (
      .clk_core          (clk_core),
      .clk_phy           (clk_phy),
      .rst_core_n        (rst_core_n),
      .rst_phy_n         (rst_phy_n),
      .wr_en             (lane_wr_en[n]),
      .wr_data           (lane_wr_data[n]),
      .wr_frame_end      (lane_frame_end[n]),
      .wr_desc           (lane_desc[n]),
      .wr_space          (wr_space[n]),
      .bond_lane_id      (3'(n)),
      .bond_cmd          (bond_cmd),
      .bond_stripe_ready (stripe_ready[n]),
      .bond_phy_ready    (lane_phy_ready[n]),
      .phy_tx_data       (phy_tx_data[n]),
      .phy_ready         (1'b1),
      .scan_en           (1'b0),
      .scan_in           (2'b00),
      .scan_out          (scan_out[n])
    );

    // Probes into the lane's framer and prefetch queue
    assign lane_take[n] = u_lane.u_framer.word_take;
    assign lane_head_valid[n] = u_lane.u_buffer.head_valid;
    assign lane_head[n] = u_lane.u_buffer.head_word;
    assign lane_command[n] = u_lane.command;
  end

  tpf_bond_ctrl u_bond_ctrl (
    .clk            (clk_phy),
    .rst_n          (rst_phy_n),
    .link_enable    (1'b1),
    .settings_valid (1'b1),
    .stripe_ready   (stripe_ready),
    .phy_ready      (lane_phy_ready),
    .cmd            (bond_cmd),
    .link_state     (link_state),
    .phy_ready_seen (phy_ready_seen),
    .stripe_started (stripe_started)
  );

  // WRITER
  // All lanes take one word a transfer, as from the stripe bus, while every wr_space was high
  // at the edge before. Most frames follow an idle gap, so their stripes find the link idle.
  function automatic logic [63:0] word_value(int lane, int frame, int word);
    return {8'(lane), 24'(frame), 32'(word)};
  endfunction

  logic space_seen = 1'b0;
  int   frame = 0;
  int   word = 0;
  int   frame_words = 0;
  int   gap_left = 200;

  always @(posedge clk_core) begin
    wr_en <= 1'b0;
    wr_frame_end <= 1'b0;
    space_seen <= &wr_space;
    if (!rst_core_n) begin
      space_seen <= 1'b0;
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
      if (gap_left == 1) begin
        frame_words <= 1 + $urandom_range(31);
        word <= 0;
      end
    end else if (frame_words > 0 && space_seen) begin
      wr_en <= 1'b1;
      for (int n = 0; n < 8; n++) begin
        wr_data[n] <= word_value(n, frame, word);
      end
      word <= word + 1;
      if (word + 1 == frame_words) begin
        wr_frame_end <= 1'b1;
        wr_desc <= {12'hFFF, 1'b0, 11'(64 * frame_words - 1)};
        frame <= frame + 1;
        frame_words <= 0;
        gap_left <= ($urandom_range(99) < busy_share) ? 1 : 60 + $urandom_range(300);
      end
    end
  end

  // LATE LANE
  // The late lane takes each transfer late_edges clk_core edges after the others, so its
  // stripes complete last. It then sees its space flag late_edges + 2 edges before a
  // transfer, within the 8 that the lane allows.
  logic        late_en [8];
  logic [63:0] late_data [8];
  logic        late_end [8];
  logic [23:0] late_desc [8];

  always @(posedge clk_core) begin
    for (int k = 7; k > 0; k--) begin
      late_en[k] <= late_en[k - 1];
      late_data[k] <= late_data[k - 1];
      late_end[k] <= late_end[k - 1];
      late_desc[k] <= late_desc[k - 1];
    end
    late_en[0] <= rst_core_n && wr_en;
    late_data[0] <= wr_data[late_lane < 0 ? 0 : late_lane];
    late_end[0] <= rst_core_n && wr_frame_end;
    late_desc[0] <= wr_desc;
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (n == late_lane && late_edges > 0) begin
        lane_wr_en[n] = late_en[late_edges - 1];
        lane_wr_data[n] = late_data[late_edges - 1];
        lane_frame_end[n] = late_end[late_edges - 1];
        lane_desc[n] = late_desc[late_edges - 1];
      end else begin
        lane_wr_en[n] = wr_en;
        lane_wr_data[n] = wr_data[n];
        lane_frame_end[n] = wr_frame_end;
        lane_desc[n] = wr_desc;
      end
    end
  end

  // LOOP MEASUREMENT
  // Edges are counted on clk_phy and sampled at the falling edge, so a value seen there was
  // registered at the edge just counted. Loop edge 0 is the edge at which the last lane's
  // bond_stripe_ready rises. The loop ends at the edge at which that lane's framer takes the
  // stripe's first word from the prefetch queue head, which the read register fills. PAUSE
  // and AM slots that the controller sends from the grant decision up to the first DATA are
  // left out, since the specification lets them come between a stripe's blocks.
  int          phy_edge = 0;
  logic [7:0]  ready_prev = '0;
  logic        measuring = 1'b0;
  int          loop_start;
  int          loop_lane;
  int          skipped;
  int          skip_edges [$];
  int          raw_count [int];
  int          loop_count [int];
  int          measured = 0;
  int          busy = 0;
  int          headers = 0;
  int          worst = 0;
  int          failures = 0;
  int          frames_seen [8];
  logic [7:0]  awaiting = '0;

  // Misses are printed and counted, and the run fails at its end with the distribution.
  function automatic void miss(string text);
    failures++;
    if (failures <= 10) begin
      $display("ERROR: %s", text);
    end
  endfunction

  always @(posedge clk_phy) begin
    phy_edge <= phy_edge + 1;
  end

  always @(negedge clk_phy) begin
    if (rst_phy_n) begin
      // Loop start, only on a running and idle link
      if (&stripe_ready && !(&ready_prev)) begin
        if (!measuring && link_state == LINK_RUNNING && u_bond_ctrl.stripe_left == 6'd0) begin
          measuring = 1'b1;
          loop_start = phy_edge;
          skip_edges.delete();
          loop_lane = 0;
          for (int n = 0; n < 8; n++) begin
            if (!ready_prev[n]) begin
              loop_lane = n;
            end
          end
          if (late_lane >= 0 && (loop_lane != late_lane || ready_prev != ~(8'd1 << late_lane))) begin
            miss($sformatf("lanes %b completed a stripe last, where only the late lane %0d should", ~ready_prev, late_lane));
          end
        end else begin
          busy++;
        end
      end
      ready_prev = stripe_ready;

      if (measuring && phy_edge >= loop_start + 2 && lane_take[loop_lane] !== 1'b1
          && (bond_cmd == CMD_PAUSE || bond_cmd == CMD_AM || bond_cmd == CMD_AM_FIRST)) begin
        skip_edges.push_back(phy_edge);
      end

      // First word of every stripe on every lane
      for (int n = 0; n < 8; n++) begin
        if (lane_command[n] == CMD_HEADER) begin
          awaiting[n] = 1'b1;
          if (n == 0) begin
            headers++;
          end
        end else if (awaiting[n] && lane_take[n]) begin
          awaiting[n] = 1'b0;
          if (!lane_head_valid[n] || lane_head[n] !== word_value(n, frames_seen[n], 0)) begin
            miss($sformatf("lane %0d took %h as the first word of frame %0d", n, lane_head[n], frames_seen[n]));
          end
          frames_seen[n]++;
          if (measuring && n == loop_lane) begin
            int raw;
            int loop;
            // Only slots up to the first DATA command delay the take
            raw = phy_edge - loop_start;
            skipped = 0;
            foreach (skip_edges[i]) begin
              if (skip_edges[i] <= phy_edge - 2) begin
                skipped++;
              end
            end
            loop = raw - skipped;
            measuring = 1'b0;
            measured++;
            raw_count[raw]++;
            loop_count[loop]++;
            if (loop > worst) begin
              worst = loop;
            end
            if (loop > LOOP_LIMIT) begin
              miss($sformatf("stripe %0d: %0d loop edges from lane %0d's flag to its first word, %0d PAUSE or AM left out",
                             frames_seen[n] - 1, loop, n, skipped));
            end
          end
        end
      end
    end
  end

  // RUN
  function automatic string histogram(int counts [int]);
    string text = "";
    foreach (counts[edges]) begin
      text = {text, $sformatf(" %0d:%0d", edges, counts[edges])};
    end
    return text;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("busy_share=%d", busy_share));
    void'($value$plusargs("late_lane=%d", late_lane));
    void'($value$plusargs("late_edges=%d", late_edges));
    if (late_lane > 7 || late_edges < 0 || late_edges > 6 || (late_lane >= 0) != (late_edges > 0)) begin
      $error("LOOP FAIL: late lane %0d by %0d edges; a late lane needs 1 to 6 edges", late_lane, late_edges);
      $finish;
    end
    repeat (cycles) @(posedge clk_phy);
    $display("LOOP distribution, loop edges (edges:stripes):%s", histogram(loop_count));
    $display("LOOP distribution, raw edges with PAUSE and AM slots:%s", histogram(raw_count));
    if (failures == 0 && measured > 0) begin
      $display("LOOP PASS: %0d stripes measured on an idle link, worst %0d of %0d loop edges, %0d flags rose on a busy link, %0d stripes sent, %0d frames written%s",
               measured, worst, LOOP_LIMIT, busy, headers, frame,
               late_lane < 0 ? "" : $sformatf(", lane %0d %0d clk_core edges late", late_lane, late_edges));
    end else begin
      $error("LOOP FAIL: %0d failures, %0d stripes measured on an idle link, worst %0d of %0d loop edges, %0d flags rose on a busy link, %0d stripes sent",
             failures, measured, worst, LOOP_LIMIT, busy, headers);
    end
    $finish;
  end

endmodule
