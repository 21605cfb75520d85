// Lane buffer with mutant 103's condition checked, written as the top writes it.
module buffer_m103 (
  input  logic clk_core,
  input  logic clk_phy,
  input  logic rst_core_n,
  input  logic rst_phy_n,
  input  logic wr_en,
  input  logic wr_frame_end,
  input  logic stripe_grant,
  input  logic word_take
);

  // RESETS
  // One power-up reset in both domains, as the top applies it. Both inputs
  // stay low until the buffer has been reset on each side, and never fall
  // again. Each side is registered once, as in tpf_lane.
  logic core_rst_q;
  logic phy_rst_q;
  logic core_reset_done = 1'b0;
  logic phy_reset_done = 1'b0;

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

  always @($global_clock) begin
    if (!core_reset_done || !phy_reset_done)
      assume (!rst_core_n && !rst_phy_n);
    if ($past(rst_core_n))
      assume (rst_core_n);
    if ($past(rst_phy_n))
      assume (rst_phy_n);
  end

  // WRITER
  // A transfer at a clk_core edge needs wr_space high five edges before,
  // the loop of the packer and the stripe bus at the top.
  logic       wr_space;
  logic [4:0] space_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_q)
      space_seen <= '0;
    else
      space_seen <= {space_seen[3:0], wr_space};
  end

  always_comb begin
    if (wr_en || wr_frame_end)
      assume (space_seen[4]);
  end

  // READER
  // A grant takes a complete stripe and a take a prefetched word.
  logic stripe_ready;

  always_comb begin
    if (stripe_grant)
      assume (stripe_ready);
  end

  tpf_lane_buffer_m103 u_buffer (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_q),
    .wr_en        (wr_en),
    .wr_data      (64'd0),
    .wr_frame_end (wr_frame_end),
    .wr_desc      (24'd0),
    .wr_space     (wr_space),
    .clk_phy      (clk_phy),
    .phy_rst_n    (phy_rst_q),
    .stripe_ready (stripe_ready),
    .stripe_grant (stripe_grant),
    .stripe_desc  (),
    .stripe_words (),
    .word_take    (word_take),
    .word_data    (),
    .scan_en      (1'b0)
  );

endmodule
