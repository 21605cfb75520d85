// Top level of the Bobbin-TPF trace port formatter.
module bobbin_tpf #(
  parameter int INPUT_DEPTH = 1
) (
  input          clk_core,
  input          clk_phy,
  input          clk_reg,
  input          rst_core_n,
  input          rst_phy_n,
  input          rst_reg_n,
  input          trace_tvalid,
  output         trace_tready,
  input  [511:0] trace_tdata,
  input  [63:0]  trace_tkeep,
  input          trace_tlast,
  output [511:0] phy_tx_data,
  input  [7:0]   phy_ready,
  input          reg_req,
  input          reg_write,
  input  [3:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          scan_en,
  input  [22:0]  scan_in,
  output [22:0]  scan_out
);

  // RESET SYNCHRONISERS
  logic data_rst_async_n;
  logic core_rst_sync_n;
  logic phy_rst_sync_n;
  logic reg_rst_n;

  // Either port reset clears the whole data path in both domains
  assign data_rst_async_n = rst_core_n & rst_phy_n;

  tpf_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (data_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  tpf_reset_sync u_phy_reset_sync (
    .clk         (clk_phy),
    .rst_async_n (data_rst_async_n),
    .rst_sync_n  (phy_rst_sync_n)
  );

  tpf_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_n)
  );

  // RESET DISTRIBUTION
  // Every data-path block gets its reset through a trunk flop and a leaf flop of its own, so
  // all eight lanes and the controller leave reset on the same clk_phy edge. Synthesis must
  // keep the leaf flops apart, because each one is placed beside the block that it drives.
  logic       core_rst_trunk_n;
  logic [7:0] lane_core_rst_n;
  logic       input_rst_n;
  logic       packer_rst_n;
  logic       stripe_rst_n;
  logic       regs_core_rst_n;
  logic       input_start;         // every lane has reported space
  logic       space_ok;

  // The input buffer leaves reset only after the lanes first report space,
  // so trace_tready cannot rise while a lane is still in reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_trunk_n) begin
      input_start <= 1'b0;
    end else if (space_ok) begin
      input_start <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_rst_trunk_n <= core_rst_sync_n;
    lane_core_rst_n <= {8{core_rst_trunk_n}};
    input_rst_n <= core_rst_trunk_n & input_start;
    packer_rst_n <= core_rst_trunk_n;
    stripe_rst_n <= core_rst_trunk_n;
    regs_core_rst_n <= core_rst_trunk_n;
  end

  logic       phy_rst_trunk_n;
  logic [7:0] lane_phy_rst_n;
  logic       bond_rst_n;
  logic       regs_phy_rst_n;

  always_ff @(posedge clk_phy) begin
    phy_rst_trunk_n <= phy_rst_sync_n;
    lane_phy_rst_n <= {8{phy_rst_trunk_n}};
    bond_rst_n <= phy_rst_trunk_n;
    regs_phy_rst_n <= phy_rst_trunk_n;
  end

  // INPUT BUFFER AND PACKER
  logic         buffer_valid;
  logic         buffer_ready;
  logic [511:0] buffer_data;
  logic [63:0]  buffer_keep;
  logic         buffer_last;
  logic [15:0]  idle_close;
  logic         idle_close_valid;
  logic [7:0]   packer_lane_en;
  logic [511:0] packer_data;
  logic         packer_frame_end;
  logic [23:0]  packer_desc;
  logic         frame_closed;

  tpf_input_buffer #(
    .DEPTH (INPUT_DEPTH)
  ) u_input_buffer (
    .clk          (clk_core),
    .rst_n        (input_rst_n),
    .scan_en      (scan_en),
    .trace_tvalid (trace_tvalid),
    .trace_tready (trace_tready),
    .trace_tdata  (trace_tdata),
    .trace_tkeep  (trace_tkeep),
    .trace_tlast  (trace_tlast),
    .out_valid    (buffer_valid),
    .out_ready    (buffer_ready),
    .out_data     (buffer_data),
    .out_keep     (buffer_keep),
    .out_last     (buffer_last)
  );

  tpf_frame_packer u_packer (
    .clk            (clk_core),
    .rst_n          (packer_rst_n),
    .scan_en        (scan_en),
    .in_valid       (buffer_valid),
    .in_ready       (buffer_ready),
    .in_data        (buffer_data),
    .in_keep        (buffer_keep),
    .in_last        (buffer_last),
    .trace_tvalid   (trace_tvalid),
    .idle_close     (idle_close),
    .settings_valid (idle_close_valid),
    .space_ok       (space_ok),
    .out_lane_en    (packer_lane_en),
    .out_data       (packer_data),
    .out_frame_end  (packer_frame_end),
    .out_desc       (packer_desc),
    .frame_closed   (frame_closed)
  );

  // STRIPE BUS
  logic [7:0]   lane_wr_en;
  logic [511:0] lane_wr_data;
  logic [7:0]   lane_wr_frame_end;
  logic [191:0] lane_wr_desc;
  logic [7:0]   lane_wr_space;

  tpf_stripe_bus u_stripe_bus (
    .clk               (clk_core),
    .rst_n             (stripe_rst_n),
    .scan_en           (scan_en),
    .in_lane_en        (packer_lane_en),
    .in_data           (packer_data),
    .in_frame_end      (packer_frame_end),
    .in_desc           (packer_desc),
    .lane_wr_en        (lane_wr_en),
    .lane_wr_data      (lane_wr_data),
    .lane_wr_frame_end (lane_wr_frame_end),
    .lane_wr_desc      (lane_wr_desc),
    .lane_wr_space     (lane_wr_space),
    .space_ok          (space_ok)
  );

  // BONDING CONTROLLER
  logic       link_enable;
  logic       link_enable_valid;
  logic [7:0] stripe_ready;
  logic [7:0] lane_phy_ready;
  logic [2:0] bond_cmd;
  logic [1:0] link_state;
  logic [7:0] phy_ready_seen;
  logic       stripe_started;

  tpf_bond_ctrl u_bond_ctrl (
    .clk            (clk_phy),
    .rst_n          (bond_rst_n),
    .link_enable    (link_enable),
    .settings_valid (link_enable_valid),
    .stripe_ready   (stripe_ready),
    .phy_ready      (lane_phy_ready),
    .cmd            (bond_cmd),
    .link_state     (link_state),
    .phy_ready_seen (phy_ready_seen),
    .stripe_started (stripe_started)
  );

  // REGISTERS
  tpf_regs u_regs (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (regs_core_rst_n),
    .idle_close        (idle_close),
    .idle_close_valid  (idle_close_valid),
    .frame_closed      (frame_closed),
    .clk_phy           (clk_phy),
    .phy_rst_n         (regs_phy_rst_n),
    .link_enable       (link_enable),
    .link_enable_valid (link_enable_valid),
    .link_state        (link_state),
    .phy_ready_seen    (phy_ready_seen),
    .stripe_started    (stripe_started)
  );

  // LANES
  tpf_lane u_lane0 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[0]),
    .rst_phy_n         (lane_phy_rst_n[0]),
    .wr_en             (lane_wr_en[0]),
    .wr_data           (lane_wr_data[63:0]),
    .wr_frame_end      (lane_wr_frame_end[0]),
    .wr_desc           (lane_wr_desc[23:0]),
    .wr_space          (lane_wr_space[0]),
    .bond_lane_id      (3'd0),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[0]),
    .bond_phy_ready    (lane_phy_ready[0]),
    .phy_tx_data       (phy_tx_data[63:0]),
    .phy_ready         (phy_ready[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  tpf_lane u_lane1 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[1]),
    .rst_phy_n         (lane_phy_rst_n[1]),
    .wr_en             (lane_wr_en[1]),
    .wr_data           (lane_wr_data[127:64]),
    .wr_frame_end      (lane_wr_frame_end[1]),
    .wr_desc           (lane_wr_desc[47:24]),
    .wr_space          (lane_wr_space[1]),
    .bond_lane_id      (3'd1),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[1]),
    .bond_phy_ready    (lane_phy_ready[1]),
    .phy_tx_data       (phy_tx_data[127:64]),
    .phy_ready         (phy_ready[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  tpf_lane u_lane2 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[2]),
    .rst_phy_n         (lane_phy_rst_n[2]),
    .wr_en             (lane_wr_en[2]),
    .wr_data           (lane_wr_data[191:128]),
    .wr_frame_end      (lane_wr_frame_end[2]),
    .wr_desc           (lane_wr_desc[71:48]),
    .wr_space          (lane_wr_space[2]),
    .bond_lane_id      (3'd2),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[2]),
    .bond_phy_ready    (lane_phy_ready[2]),
    .phy_tx_data       (phy_tx_data[191:128]),
    .phy_ready         (phy_ready[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  tpf_lane u_lane3 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[3]),
    .rst_phy_n         (lane_phy_rst_n[3]),
    .wr_en             (lane_wr_en[3]),
    .wr_data           (lane_wr_data[255:192]),
    .wr_frame_end      (lane_wr_frame_end[3]),
    .wr_desc           (lane_wr_desc[95:72]),
    .wr_space          (lane_wr_space[3]),
    .bond_lane_id      (3'd3),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[3]),
    .bond_phy_ready    (lane_phy_ready[3]),
    .phy_tx_data       (phy_tx_data[255:192]),
    .phy_ready         (phy_ready[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  tpf_lane u_lane4 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[4]),
    .rst_phy_n         (lane_phy_rst_n[4]),
    .wr_en             (lane_wr_en[4]),
    .wr_data           (lane_wr_data[319:256]),
    .wr_frame_end      (lane_wr_frame_end[4]),
    .wr_desc           (lane_wr_desc[119:96]),
    .wr_space          (lane_wr_space[4]),
    .bond_lane_id      (3'd4),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[4]),
    .bond_phy_ready    (lane_phy_ready[4]),
    .phy_tx_data       (phy_tx_data[319:256]),
    .phy_ready         (phy_ready[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  tpf_lane u_lane5 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[5]),
    .rst_phy_n         (lane_phy_rst_n[5]),
    .wr_en             (lane_wr_en[5]),
    .wr_data           (lane_wr_data[383:320]),
    .wr_frame_end      (lane_wr_frame_end[5]),
    .wr_desc           (lane_wr_desc[143:120]),
    .wr_space          (lane_wr_space[5]),
    .bond_lane_id      (3'd5),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[5]),
    .bond_phy_ready    (lane_phy_ready[5]),
    .phy_tx_data       (phy_tx_data[383:320]),
    .phy_ready         (phy_ready[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  tpf_lane u_lane6 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[6]),
    .rst_phy_n         (lane_phy_rst_n[6]),
    .wr_en             (lane_wr_en[6]),
    .wr_data           (lane_wr_data[447:384]),
    .wr_frame_end      (lane_wr_frame_end[6]),
    .wr_desc           (lane_wr_desc[167:144]),
    .wr_space          (lane_wr_space[6]),
    .bond_lane_id      (3'd6),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[6]),
    .bond_phy_ready    (lane_phy_ready[6]),
    .phy_tx_data       (phy_tx_data[447:384]),
    .phy_ready         (phy_ready[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  tpf_lane u_lane7 (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (lane_core_rst_n[7]),
    .rst_phy_n         (lane_phy_rst_n[7]),
    .wr_en             (lane_wr_en[7]),
    .wr_data           (lane_wr_data[511:448]),
    .wr_frame_end      (lane_wr_frame_end[7]),
    .wr_desc           (lane_wr_desc[191:168]),
    .wr_space          (lane_wr_space[7]),
    .bond_lane_id      (3'd7),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (stripe_ready[7]),
    .bond_phy_ready    (lane_phy_ready[7]),
    .phy_tx_data       (phy_tx_data[511:448]),
    .phy_ready         (phy_ready[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );

  // Top-level chains are stitched in the layout
  assign scan_out[22:16] = 7'b0000000;

endmodule
