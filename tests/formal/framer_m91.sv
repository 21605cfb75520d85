// Framer of one lane with mutant 91 beside it, driven by the bonding controller.
module framer_m91 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_enable,
  input  logic        settings_valid,
  input  logic [7:0]  stripe_ready,
  input  logic [7:0]  phy_ready,
  input  logic [23:0] stripe_desc,
  input  logic [5:0]  stripe_words,
  input  logic [63:0] word_data
);

  // CONTROLLER
  // One reset input stands for bond_rst_n and lane_phy_rst_n, which the top
  // registers from the same trunk flop on the same clk_phy edge.
  logic [2:0] bond_cmd;

  tpf_bond_ctrl u_bond_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_enable    (link_enable),
    .settings_valid (settings_valid),
    .stripe_ready   (stripe_ready),
    .phy_ready      (phy_ready),
    .cmd            (bond_cmd),
    .link_state     (),
    .phy_ready_seen (),
    .stripe_started ()
  );

  // LANE COMMAND REGISTER
  // phy_rst_q powers up inactive, so the first reset that the framer sees
  // also reaches the controller's own reset flop on the same edge.
  logic       phy_rst_q = 1'b1;
  logic [2:0] command;

  always_ff @(posedge clk) begin
    phy_rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!phy_rst_q)
      command <= '0;
    else
      command <= bond_cmd;
  end

  // FRAMER WITH THE MUTANT BESIDE IT
  tpf_lane_framer_m91 u_framer (
    .clk (clk), .rst_n (phy_rst_q), .command (command),
    .stripe_grant (), .stripe_desc (stripe_desc), .stripe_words (stripe_words),
    .word_take (), .word_data (word_data),
    .block_kind (), .block_fields ()
  );

endmodule
