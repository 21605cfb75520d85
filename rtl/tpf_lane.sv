// Lane partition that buffers, frames, encodes and serialises one PHY lane.
module tpf_lane (
  input  logic        clk_core,
  input  logic        clk_phy,
  input  logic        rst_core_n,
  input  logic        rst_phy_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_frame_end,
  input  logic [23:0] wr_desc,
  output logic        wr_space,
  input  logic [2:0]  bond_lane_id,
  input  logic [2:0]  bond_cmd,
  output logic        bond_stripe_ready,
  output logic        bond_phy_ready,
  output logic [63:0] phy_tx_data,
  input  logic        phy_ready,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // RESETS
  logic core_rst_q;
  logic phy_rst_q;

  always_ff @(posedge clk_core) begin
    core_rst_q <= rst_core_n;
  end

  always_ff @(posedge clk_phy) begin
    phy_rst_q <= rst_phy_n;
  end

  // BONDING PORTS
  logic [2:0] command;

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_q) begin
      command        <= '0;
      bond_phy_ready <= 1'b0;
    end else begin
      command        <= bond_cmd;
      bond_phy_ready <= phy_ready;
    end
  end

  // BUFFER
  logic        stripe_grant;
  logic [23:0] stripe_desc;
  logic [5:0]  stripe_words;
  logic        word_take;
  logic [63:0] word_data;

  tpf_lane_buffer u_buffer (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_q),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .wr_frame_end (wr_frame_end),
    .wr_desc      (wr_desc),
    .wr_space     (wr_space),
    .clk_phy      (clk_phy),
    .phy_rst_n    (phy_rst_q),
    .stripe_ready (bond_stripe_ready),
    .stripe_grant (stripe_grant),
    .stripe_desc  (stripe_desc),
    .stripe_words (stripe_words),
    .word_take    (word_take),
    .word_data    (word_data),
    .scan_en      (scan_en)
  );

  // FRAMER
  logic [2:0]  block_kind;
  logic [63:0] block_fields;

  tpf_lane_framer u_framer (
    .clk          (clk_phy),
    .rst_n        (phy_rst_q),
    .command      (command),
    .stripe_grant (stripe_grant),
    .stripe_desc  (stripe_desc),
    .stripe_words (stripe_words),
    .word_take    (word_take),
    .word_data    (word_data),
    .block_kind   (block_kind),
    .block_fields (block_fields)
  );

  // ENCODER AND SCRAMBLER
  logic [63:0] plain_payload;
  logic [1:0]  plain_sync;
  logic        plain_valid;
  logic        plain_scramble;
  logic        plain_marker;
  logic [63:0] sent_payload;
  logic [1:0]  sent_sync;
  logic        sent_valid;
  logic        sent_marker;

  tpf_lane_encoder u_encoder (
    .kind     (block_kind),
    .fields   (block_fields),
    .lane_id  (bond_lane_id),
    .payload  (plain_payload),
    .sync     (plain_sync),
    .valid    (plain_valid),
    .scramble (plain_scramble),
    .marker   (plain_marker)
  );

  tpf_lane_scrambler u_scrambler (
    .clk         (clk_phy),
    .rst_n       (phy_rst_q),
    .in_payload  (plain_payload),
    .in_sync     (plain_sync),
    .in_valid    (plain_valid),
    .in_scramble (plain_scramble),
    .in_marker   (plain_marker),
    .out_payload (sent_payload),
    .out_sync    (sent_sync),
    .out_valid   (sent_valid),
    .out_marker  (sent_marker)
  );

  // MARKER AND GEARBOX
  logic [65:0] block;
  logic        block_valid;

  tpf_lane_marker u_marker (
    .clk        (clk_phy),
    .rst_n      (phy_rst_q),
    .in_payload (sent_payload),
    .in_sync    (sent_sync),
    .in_valid   (sent_valid),
    .in_marker  (sent_marker),
    .out_block  (block),
    .out_valid  (block_valid)
  );

  tpf_lane_gearbox u_gearbox (
    .clk      (clk_phy),
    .rst_n    (phy_rst_q),
    .in_block (block),
    .in_valid (block_valid),
    .phy_word (phy_tx_data)
  );

endmodule
