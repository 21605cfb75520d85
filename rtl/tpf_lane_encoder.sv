// 64b/66b block encoder for the lane's data and control blocks.
module tpf_lane_encoder (
  input  logic [2:0]  kind,
  input  logic [63:0] fields,
  input  logic [2:0]  lane_id,
  output logic [63:0] payload,
  output logic [1:0]  sync,
  output logic        valid,
  output logic        scramble,
  output logic        marker
);

  localparam logic [2:0] KIND_PAUSE    = 3'd0;
  localparam logic [2:0] KIND_IDLE     = 3'd1;
  localparam logic [2:0] KIND_TRAIN    = 3'd2;
  localparam logic [2:0] KIND_AM       = 3'd3;
  localparam logic [2:0] KIND_HEADER   = 3'd4;
  localparam logic [2:0] KIND_DATA     = 3'd5;
  localparam logic [2:0] KIND_TRAILER  = 3'd6;
  localparam logic [2:0] KIND_AM_FIRST = 3'd7;

  localparam logic [7:0] TYPE_IDLE    = 8'h1E;
  localparam logic [7:0] TYPE_HEADER  = 8'h78;
  localparam logic [7:0] TYPE_TRAILER = 8'h87;
  localparam logic [7:0] TYPE_TRAIN   = 8'h2D;
  localparam logic [7:0] TYPE_AM      = 8'h4B;

  localparam logic [47:0] TRAIN_PATTERN = 48'h5555_5555_5555;
  localparam logic [39:0] AM_PATTERN    = 40'hC3_A596_F00F;

  // BIP-8 field of a marker is filled in later
  always_comb begin
    case (kind)
      KIND_IDLE:     payload = {56'd0, TYPE_IDLE};
      KIND_TRAIN:    payload = {TRAIN_PATTERN, 5'd0, lane_id, TYPE_TRAIN};
      KIND_AM:       payload = {AM_PATTERN, 8'd0, 4'd0, 1'b0, lane_id, TYPE_AM};
      KIND_HEADER:   payload = {fields[63:11], lane_id, TYPE_HEADER};
      KIND_DATA:     payload = fields;
      KIND_TRAILER:  payload = {fields[63:8], TYPE_TRAILER};
      KIND_AM_FIRST: payload = {AM_PATTERN, 8'd0, 4'd0, 1'b1, lane_id, TYPE_AM};
      default:       payload = 64'd0;
    endcase
  end

  assign sync     = (kind == KIND_DATA) ? 2'b10 : 2'b01;
  assign valid    = kind != KIND_PAUSE;
  assign scramble = kind == KIND_IDLE || kind == KIND_HEADER || kind == KIND_DATA || kind == KIND_TRAILER;
  assign marker   = kind == KIND_AM || kind == KIND_AM_FIRST;

endmodule
