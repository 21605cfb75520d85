// Stripe bus with mutant 13's condition checked: lane 3 reports no room only when lane 0 does.
module stripe_m13 (
  input  logic         clk_core,
  input  logic         clk_phy,
  input  logic         rst_core_n,
  input  logic         rst_phy_n,
  input  logic         packer_rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_last,
  input  logic         trace_tvalid,
  input  logic [15:0]  idle_close,
  input  logic         settings_valid,
  input  logic [7:0]   lane_wr_space,
  input  logic         lane0_wr_en,
  input  logic         lane3_wr_en,
  input  logic         wr_frame_end,
  input  logic         stripe_grant,
  input  logic         lane0_take,
  input  logic         lane3_take
);

  // WRITE ORDER AT THE LANES
  // Packer and stripe bus from their reset, with every lane's space flag
  // free, so the order holds for the design and for the mutant alike.
  logic       packer_reset_done = 1'b0;
  logic [7:0] packer_lane_en;
  logic [511:0] packer_data;
  logic       packer_frame_end;
  logic [23:0] packer_desc;
  logic       space_ok;
  logic [7:0] lane_wr_en;
  logic [7:0] lane_wr_frame_end;

  always_ff @(posedge clk_core) begin
    if (!packer_rst_n)
      packer_reset_done <= 1'b1;
  end

  always @($global_clock) begin
    if (!packer_reset_done)
      assume (!packer_rst_n);
  end

  tpf_frame_packer u_packer (
    .clk (clk_core), .rst_n (packer_rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (), .in_data (in_data), .in_keep (in_keep), .in_last (in_last),
    .trace_tvalid (trace_tvalid), .idle_close (idle_close), .settings_valid (settings_valid),
    .space_ok (space_ok), .out_lane_en (packer_lane_en), .out_data (packer_data),
    .out_frame_end (packer_frame_end), .out_desc (packer_desc), .frame_closed ()
  );

  tpf_stripe_bus u_stripe_bus (
    .clk (clk_core), .rst_n (packer_rst_n), .scan_en (1'b0),
    .in_lane_en (packer_lane_en), .in_data (packer_data), .in_frame_end (packer_frame_end),
    .in_desc (packer_desc), .lane_wr_en (lane_wr_en), .lane_wr_data (),
    .lane_wr_frame_end (lane_wr_frame_end), .lane_wr_desc (), .lane_wr_space (lane_wr_space),
    .space_ok (space_ok)
  );

  always_comb begin
    if (packer_reset_done) begin
      assert (!lane_wr_en[3] || lane_wr_en[0]);
      assert (lane_wr_frame_end[3] == lane_wr_frame_end[0]);
    end
  end

  // LANE RESETS
  // One power-up reset in both domains, registered once on each side as in
  // tpf_lane. Lanes 0 and 3 take theirs from the same trunk flops, so they
  // share them here. A later reset returns both lanes to this same state.
  logic core_rst_q;
  logic phy_rst_q;
  logic core_reset_done = 1'b0;
  logic phy_reset_done = 1'b0;
  logic reset_done;

  always_ff @(posedge clk_core) begin
    core_rst_q <= rst_core_n;
    if (!core_rst_q)
      core_reset_done <= 1'b1;
  end

  always_ff @(posedge clk_phy) begin
    phy_rst_q <= rst_phy_n;
    if (!phy_rst_q)
      phy_reset_done <= 1'b1;
  end

  assign reset_done = core_reset_done && phy_reset_done;

  always @($global_clock) begin
    if (!reset_done)
      assume (!rst_core_n && !rst_phy_n);
    if ($past(rst_core_n))
      assume (rst_core_n);
    if ($past(rst_phy_n))
      assume (rst_phy_n);
  end

  // WRITERS
  // The write order proved above. A transfer needs lane 0's wr_space high
  // five edges before, the loop of the packer and the stripe bus. Lane 3's
  // flag is left out, as the mutant leaves it out.
  logic       lane0_space;
  logic       lane3_space;
  logic [4:0] space_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_q)
      space_seen <= '0;
    else
      space_seen <= {space_seen[3:0], lane0_space};
  end

  always_comb begin
    if (lane3_wr_en)
      assume (lane0_wr_en);
    if (lane0_wr_en || wr_frame_end)
      assume (space_seen[4]);
  end

  // READERS
  // Both lanes register the same command, so grants are equal. A lane takes
  // only words it holds. Lane 0 takes a word alone only past lane 3's count
  // of a stripe, and that word was written to lane 0 alone.
  logic [8:0] lane0_stored;
  logic [8:0] lane3_stored;

  always_comb begin
    if (!phy_rst_q)
      assume (!stripe_grant && !lane0_take && !lane3_take);
    if (lane0_take)
      assume (lane0_stored != 9'd0);
    if (lane3_take)
      assume (lane3_stored != 9'd0);
    if (lane0_take && !lane3_take)
      assume (lane0_stored > lane3_stored);
  end

  // LANE BUFFERS
  logic [8:0][8:0] lane0_probe;
  logic [8:0][8:0] lane3_probe;
  logic [4:0]  lane0_desc_count;
  logic [4:0]  lane3_desc_count;
  logic [4:0]  lane0_desc_released;
  logic [4:0]  lane3_desc_released;
  logic [29:0] lane0_send;
  logic [29:0] lane3_send;

  tpf_lane_buffer_m13 u_lane0 (
    .clk_core (clk_core), .core_rst_n (core_rst_q), .wr_en (lane0_wr_en), .wr_data (64'd0),
    .wr_frame_end (wr_frame_end), .wr_desc (24'd0), .wr_space (lane0_space),
    .clk_phy (clk_phy), .phy_rst_n (phy_rst_q), .stripe_ready (), .stripe_grant (stripe_grant),
    .stripe_desc (), .stripe_words (), .word_take (lane0_take), .word_data (), .scan_en (1'b0),
    .probe_take (lane0_probe[0]), .probe_gray (lane0_probe[1]), .probe_capture (lane0_probe[2]),
    .probe_settled (lane0_probe[3]), .probe_seen (lane0_probe[4]), .probe_seen_prev (lane0_probe[5]),
    .probe_released (lane0_probe[6]), .probe_released_less (lane0_probe[7]),
    .probe_count (lane0_probe[8]), .probe_desc_count (lane0_desc_count),
    .probe_desc_released (lane0_desc_released), .probe_send (lane0_send)
  );

  tpf_lane_buffer_m13 u_lane3 (
    .clk_core (clk_core), .core_rst_n (core_rst_q), .wr_en (lane3_wr_en), .wr_data (64'd0),
    .wr_frame_end (wr_frame_end), .wr_desc (24'd0), .wr_space (lane3_space),
    .clk_phy (clk_phy), .phy_rst_n (phy_rst_q), .stripe_ready (), .stripe_grant (stripe_grant),
    .stripe_desc (), .stripe_words (), .word_take (lane3_take), .word_data (), .scan_en (1'b0),
    .probe_take (lane3_probe[0]), .probe_gray (lane3_probe[1]), .probe_capture (lane3_probe[2]),
    .probe_settled (lane3_probe[3]), .probe_seen (lane3_probe[4]), .probe_seen_prev (lane3_probe[5]),
    .probe_released (lane3_probe[6]), .probe_released_less (lane3_probe[7]),
    .probe_count (lane3_probe[8]), .probe_desc_count (lane3_desc_count),
    .probe_desc_released (lane3_desc_released), .probe_send (lane3_send)
  );

  // WORDS OWED TO EACH STAGE
  logic [5:0][8:0] lane0_owed;
  logic [5:0][8:0] lane3_owed;
  logic       lane0_consistent;
  logic       lane3_consistent;
  logic       lane0_core_clear;
  logic       lane3_core_clear;
  logic       lane0_phy_clear;
  logic       lane3_phy_clear;

  stripe_m13_lane u_lane0_count (
    .clk_core (clk_core), .clk_phy (clk_phy), .core_rst_n (core_rst_q), .phy_rst_n (phy_rst_q),
    .checked (reset_done), .write (lane0_wr_en), .take (lane0_take), .probe (lane0_probe),
    .stored (lane0_stored), .owed (lane0_owed), .consistent (lane0_consistent),
    .core_clear (lane0_core_clear), .phy_clear (lane0_phy_clear)
  );

  stripe_m13_lane u_lane3_count (
    .clk_core (clk_core), .clk_phy (clk_phy), .core_rst_n (core_rst_q), .phy_rst_n (phy_rst_q),
    .checked (reset_done), .write (lane3_wr_en), .take (lane3_take), .probe (lane3_probe),
    .stored (lane3_stored), .owed (lane3_owed), .consistent (lane3_consistent),
    .core_clear (lane3_core_clear), .phy_clear (lane3_phy_clear)
  );

  // SPACE ORDER
  // One assertion for the claim and its helper invariants, because the solver proves
  // separate assertions one at a time and none of them is inductive alone.
  logic holds;

  always_comb begin
    holds = lane0_consistent && lane3_consistent;
    if (core_reset_done)
      holds = holds && (lane3_space || !lane0_space);
    if (reset_done) begin
      for (int i = 0; i < 6; i++)
        holds = holds && lane0_owed[i] >= lane3_owed[i];
      holds = holds && lane0_probe[8] >= lane3_probe[8];
      holds = holds && (!lane0_space || lane0_probe[8] <= 9'd248) && lane0_probe[8] <= 9'd254;
      for (int i = 0; i < 5; i++)
        holds = holds && (!space_seen[i] || lane0_probe[8] <= 9'(249 + i));
      holds = holds && lane0_desc_count == lane3_desc_count
        && lane0_desc_released == lane3_desc_released && lane0_send == lane3_send;
    end

    // Reset phases
    if (core_reset_done && !phy_reset_done)
      holds = holds && !core_rst_q;
    if (phy_reset_done && !core_reset_done)
      holds = holds && !phy_rst_q;
    if (core_reset_done && core_rst_q)
      holds = holds && rst_core_n;
    if (phy_reset_done && phy_rst_q)
      holds = holds && rst_phy_n;
    if (core_reset_done && !core_rst_q)
      holds = holds && lane0_core_clear && lane3_core_clear && !lane0_space && !lane3_space
        && space_seen == '0 && lane0_desc_count == '0 && lane3_desc_count == '0
        && lane0_desc_released == '0 && lane3_desc_released == '0
        && lane0_send[19:0] == '0 && lane3_send[19:0] == '0;
    if (phy_reset_done && !phy_rst_q)
      holds = holds && lane0_phy_clear && lane3_phy_clear
        && lane0_send[29:20] == '0 && lane3_send[29:20] == '0;
  end

  always_comb begin
    assert (holds);
  end

endmodule

// Words written to one lane and not yet released, as seen at each stage of
// the read pointer's way back to clk_core.
module stripe_m13_lane (
  input  logic       clk_core,
  input  logic       clk_phy,
  input  logic       core_rst_n,
  input  logic       phy_rst_n,
  input  logic       checked,
  input  logic       write,
  input  logic       take,
  input  logic [8:0][8:0] probe,
  output logic [8:0] stored,
  output logic [5:0][8:0] owed,
  output logic       consistent,
  output logic       core_clear,
  output logic       phy_clear
);

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    from_gray = value;
  endfunction

  logic [8:0] written;
  logic [8:0] taken;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      written <= '0;
    else
      written <= written + {8'd0, write};
  end

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n)
      taken <= '0;
    else
      taken <= taken + {8'd0, take};
  end

  // Probes: take, read_gray, first sync stage, second sync stage, read_seen,
  // read_seen_prev, word_released, word_released_less, word_count
  assign stored  = written - taken;
  assign owed[0] = written - probe[0];
  assign owed[1] = written - from_gray(probe[1]);
  assign owed[2] = written - from_gray(probe[2]);
  assign owed[3] = written - from_gray(probe[3]);
  assign owed[4] = written - probe[4];
  assign owed[5] = written - probe[5];

  assign consistent = !checked || (probe[0] == taken
    && owed[0] <= owed[1] && owed[1] <= owed[2] && owed[2] <= owed[3]
    && owed[3] <= owed[4] && owed[4] <= owed[5] && owed[5] <= probe[8]
    && probe[8] == owed[5] + probe[6] && probe[7] == probe[6] - 9'd1);

  assign core_clear = written == '0 && probe[2] == '0 && probe[3] == '0 && probe[4] == '0
    && probe[5] == '0 && probe[6] == '0 && probe[7] == '1 && probe[8] == '0;
  assign phy_clear = taken == '0 && probe[0] == '0 && probe[1] == '0;

endmodule
