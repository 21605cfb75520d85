// Lane bonding controller that sends one command a cycle to all lanes.
module tpf_bond_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_enable,
  input  logic       settings_valid,
  input  logic [7:0] stripe_ready,
  input  logic [7:0] phy_ready,
  output logic [2:0] cmd,
  output logic [1:0] link_state,
  output logic [7:0] phy_ready_seen,
  output logic       stripe_started
);

  localparam logic [2:0] CMD_PAUSE    = 3'd0;
  localparam logic [2:0] CMD_IDLE     = 3'd1;
  localparam logic [2:0] CMD_TRAIN    = 3'd2;
  localparam logic [2:0] CMD_AM       = 3'd3;
  localparam logic [2:0] CMD_HEADER   = 3'd4;
  localparam logic [2:0] CMD_DATA     = 3'd5;
  localparam logic [2:0] CMD_TRAILER  = 3'd6;
  localparam logic [2:0] CMD_AM_FIRST = 3'd7;

  localparam logic [1:0] LINK_DOWN     = 2'd0;
  localparam logic [1:0] LINK_TRAINING = 2'd1;
  localparam logic [1:0] LINK_RUNNING  = 2'd2;

  localparam logic [5:0] PAUSE_SLOT   = 6'd32;
  localparam logic [6:0] TRAIN_BLOCKS = 7'd64;
  localparam logic [5:0] STRIPE_REST  = 6'd33;  // 32 DATA and the TRAILER

  // INPUT REGISTERS
  logic       rst_q;
  logic [7:0] stripe_ready_q;
  logic [7:0] phy_ready_q;
  logic       link_enable_q;
  logic       settings_valid_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stripe_ready_q <= '0;
      phy_ready_q <= '0;
      link_enable_q <= 1'b0;
      settings_valid_q <= 1'b0;
    end else begin
      stripe_ready_q <= stripe_ready;
      phy_ready_q <= phy_ready;
      link_enable_q <= link_enable;
      settings_valid_q <= settings_valid;
    end
  end

  assign phy_ready_seen = phy_ready_q;

  // STATE
  logic [5:0]  slot;          // 0 to 31 block slots, 32 PAUSE
  logic [1:0]  state;
  logic [6:0]  train_left;
  logic        markers;       // AM_FIRST sent since the link left down
  logic [12:0] since_marker;  // blocks since the last AM, that AM counted
  logic [5:0]  stripe_left;

  logic        link_up;
  logic        all_ready;
  logic        marker_due;

  assign link_up = link_enable_q & (&phy_ready_q);
  assign all_ready = &stripe_ready_q;
  assign marker_due = markers & since_marker[12];

  // DECISION
  logic [2:0]  next_cmd;
  logic [1:0]  next_state;
  logic [6:0]  next_train_left;
  logic        next_markers;
  logic [5:0]  next_stripe_left;
  logic [12:0] next_since_marker;
  logic [5:0]  next_slot;

  always_comb begin
    next_cmd = CMD_IDLE;
    next_state = state;
    next_train_left = train_left;
    next_markers = markers;
    next_stripe_left = stripe_left;

    if (slot == PAUSE_SLOT) begin
      next_cmd = CMD_PAUSE;
    end else if (marker_due) begin
      next_cmd = CMD_AM;
    end else if (state == LINK_DOWN) begin
      if (link_up && settings_valid_q) begin
        next_state = LINK_TRAINING;
        next_train_left = TRAIN_BLOCKS;
      end
    end else if (state == LINK_TRAINING) begin
      if (!link_up) begin
        next_state = LINK_DOWN;
        next_markers = 1'b0;
      end else if (train_left != 7'd0) begin
        next_cmd = CMD_TRAIN;
        next_train_left = train_left - 7'd1;
      end else if (!markers) begin
        next_cmd = CMD_AM_FIRST;
        next_markers = 1'b1;
      end else begin
        next_state = LINK_RUNNING;
      end
    end else if (stripe_left != 6'd0) begin
      next_cmd = (stripe_left == 6'd1) ? CMD_TRAILER : CMD_DATA;
      next_stripe_left = stripe_left - 6'd1;
    end else if (!link_up) begin
      next_state = LINK_DOWN;
      next_markers = 1'b0;
    end else if (all_ready) begin
      next_cmd = CMD_HEADER;
      next_stripe_left = STRIPE_REST;
    end
  end

  // Marker distance counts every block slot, so it reaches 4,096 exactly at the next AM.
  always_comb begin
    next_since_marker = since_marker;
    if (next_cmd == CMD_AM || next_cmd == CMD_AM_FIRST) begin
      next_since_marker = 13'd1;
    end else if (next_cmd != CMD_PAUSE && markers) begin
      next_since_marker = since_marker + 13'd1;
    end
  end

  assign next_slot = (slot == PAUSE_SLOT) ? 6'd0 : slot + 6'd1;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot <= '0;
      state <= LINK_DOWN;
      train_left <= '0;
      markers <= 1'b0;
      since_marker <= '0;
      stripe_left <= '0;
      cmd <= CMD_PAUSE;
      stripe_started <= 1'b0;
    end else begin
      slot <= next_slot;
      state <= next_state;
      train_left <= next_train_left;
      markers <= next_markers;
      since_marker <= next_since_marker;
      stripe_left <= next_stripe_left;
      cmd <= next_cmd;
      stripe_started <= (next_cmd == CMD_HEADER);
    end
  end

  assign link_state = state;

endmodule
