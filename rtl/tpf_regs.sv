// Control and status registers on the clk_reg request/acknowledge port.
module tpf_regs (
  input         clk_reg,
  input         rst_reg_n,
  input         reg_req,
  input         reg_write,
  input  [3:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         clk_core,
  input         core_rst_n,
  output [15:0] idle_close,
  output        idle_close_valid,
  input         frame_closed,
  input         clk_phy,
  input         phy_rst_n,
  output        link_enable,
  output        link_enable_valid,
  input  [1:0]  link_state,
  input  [7:0]  phy_ready_seen,
  input         stripe_started
);

  localparam logic [3:0] ADDR_CONTROL = 4'h0;
  localparam logic [3:0] ADDR_IDLE_CLOSE = 4'h1;
  localparam logic [3:0] ADDR_LINK_STATUS = 4'h2;
  localparam logic [3:0] ADDR_FRAME_COUNT = 4'h3;
  localparam logic [3:0] ADDR_STRIPE_COUNT = 4'h4;

  localparam logic [15:0] IDLE_CLOSE_RESET = 16'h0080;
  localparam logic [15:0] IDLE_CLOSE_MIN = 16'd128;

  logic        link_enable_q;
  logic [15:0] idle_close_q;
  logic [15:0] idle_close_write;

  logic [41:0] phy_status;
  logic [41:0] phy_status_copy;
  logic        phy_status_valid;
  logic [31:0] frame_count;
  logic [31:0] frame_count_copy;
  logic        frame_count_valid;
  logic [31:0] stripe_count;

  // REGISTER PORT
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        read_ready;
  logic [31:0] read_value;
  logic        serve;
  logic        write_done;

  // Status reads wait for a valid snapshot after a register reset
  always_comb begin
    case (reg_addr)
      ADDR_LINK_STATUS: read_ready = phy_status_valid;
      ADDR_FRAME_COUNT: read_ready = frame_count_valid;
      ADDR_STRIPE_COUNT: read_ready = phy_status_valid;
      default: read_ready = 1'b1;
    endcase
  end

  // Read mux
  always_comb begin
    case (reg_addr)
      ADDR_CONTROL: read_value = {31'd0, link_enable_q};
      ADDR_IDLE_CLOSE: read_value = {16'd0, idle_close_q};
      ADDR_LINK_STATUS: read_value = {16'd0, phy_status_copy[9:2], 6'd0, phy_status_copy[1:0]};
      ADDR_FRAME_COUNT: read_value = frame_count_copy;
      ADDR_STRIPE_COUNT: read_value = phy_status_copy[41:10];
      default: read_value = '0;
    endcase
  end

  assign serve = reg_req && !ack_q && (reg_write || read_ready);
  assign write_done = reg_req && ack_q && reg_write;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= serve;
      rdata_q <= (serve && !reg_write) ? read_value : '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // SETTINGS
  assign idle_close_write = (reg_wdata[15:0] < IDLE_CLOSE_MIN) ? IDLE_CLOSE_MIN : reg_wdata[15:0];

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      link_enable_q <= 1'b1;
      idle_close_q <= IDLE_CLOSE_RESET;
    end else if (write_done) begin
      if (reg_addr == ADDR_CONTROL)
        link_enable_q <= reg_wdata[0];
      if (reg_addr == ADDR_IDLE_CLOSE)
        idle_close_q <= idle_close_write;
    end
  end

  tpf_regs_crossing #(
    .WIDTH (16)
  ) u_idle_close_crossing (
    .src_clk   (clk_reg),
    .src_rst_n (rst_reg_n),
    .src_data  (idle_close_q),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_data  (idle_close),
    .dst_valid (idle_close_valid)
  );

  tpf_regs_crossing #(
    .WIDTH (1)
  ) u_link_enable_crossing (
    .src_clk   (clk_reg),
    .src_rst_n (rst_reg_n),
    .src_data  (link_enable_q),
    .dst_clk   (clk_phy),
    .dst_rst_n (phy_rst_n),
    .dst_data  (link_enable),
    .dst_valid (link_enable_valid)
  );

  // STATUS HANDSHAKE RESETS
  // The status handshakes restart only with the register reset, taken into their source
  // domains. A data-path reset clears the counters but does not stop the snapshots, so a
  // read never waits out a data-path reset for a fresh value.
  logic core_handshake_rst_n;
  logic phy_handshake_rst_n;

  tpf_reset_sync u_core_handshake_reset (
    .clk         (clk_core),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (core_handshake_rst_n)
  );

  tpf_reset_sync u_phy_handshake_reset (
    .clk         (clk_phy),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (phy_handshake_rst_n)
  );

  // CORE STATUS
  tpf_regs_counter u_frame_counter (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .pulse (frame_closed),
    .count (frame_count)
  );

  tpf_regs_crossing #(
    .WIDTH (32)
  ) u_frame_count_crossing (
    .src_clk   (clk_core),
    .src_rst_n (core_handshake_rst_n),
    .src_data  (frame_count),
    .dst_clk   (clk_reg),
    .dst_rst_n (rst_reg_n),
    .dst_data  (frame_count_copy),
    .dst_valid (frame_count_valid)
  );

  // PHY STATUS
  tpf_regs_counter u_stripe_counter (
    .clk   (clk_phy),
    .rst_n (phy_rst_n),
    .pulse (stripe_started),
    .count (stripe_count)
  );

  assign phy_status = {stripe_count, phy_ready_seen, link_state};

  tpf_regs_crossing #(
    .WIDTH (42)
  ) u_phy_status_crossing (
    .src_clk   (clk_phy),
    .src_rst_n (phy_handshake_rst_n),
    .src_data  (phy_status),
    .dst_clk   (clk_reg),
    .dst_rst_n (rst_reg_n),
    .dst_data  (phy_status_copy),
    .dst_valid (phy_status_valid)
  );

endmodule
