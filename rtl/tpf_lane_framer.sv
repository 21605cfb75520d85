// Stripe framer that turns bonding commands into block fields with the CRC.
module tpf_lane_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  command,        // registered bond_cmd
  output logic        stripe_grant,
  input  logic [23:0] stripe_desc,
  input  logic [5:0]  stripe_words,
  output logic        word_take,
  input  logic [63:0] word_data,
  output logic [2:0]  block_kind,
  output logic [63:0] block_fields
);

  localparam logic [2:0] CMD_HEADER  = 3'd4;
  localparam logic [2:0] CMD_DATA    = 3'd5;
  localparam logic [2:0] CMD_TRAILER = 3'd6;

  assign stripe_grant = command == CMD_HEADER;

  // DECODE
  logic [2:0]  kind_decode;
  logic [23:0] desc_decode;
  logic [5:0]  words_decode;
  logic [5:0]  data_index;
  logic [15:0] sequence_next;
  logic [15:0] sequence_decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_decode     <= '0;
      word_take       <= 1'b0;
      data_index      <= '0;
      sequence_next   <= '0;
      sequence_decode <= '0;
      words_decode    <= '0;
    end else begin
      kind_decode <= command;
      word_take   <= command == CMD_DATA && data_index < words_decode;
      if (command == CMD_HEADER) begin
        data_index      <= '0;
        words_decode    <= stripe_words;
        sequence_decode <= sequence_next;
        sequence_next   <= sequence_next + 16'd1;
      end else if (command == CMD_DATA) begin
        data_index <= data_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command == CMD_HEADER) begin
      desc_decode <= stripe_desc;
    end
  end

  // FIELDS
  logic [2:0]  kind_fields;
  logic [63:0] fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_fields <= '0;
      fields      <= '0;
    end else begin
      kind_fields <= kind_decode;
      case (kind_decode)
        CMD_HEADER:  fields <= {32'd0, sequence_decode, 16'd0};
        CMD_DATA:    fields <= word_take ? word_data : 64'd0;
        CMD_TRAILER: fields <= {32'd0, desc_decode, 8'd0};
        default:     fields <= 64'd0;
      endcase
    end
  end

  // CRC
  // The trailer takes the CRC one stage after the fields, so a DATA block
  // directly before it is already included.
  logic [31:0] crc;
  logic [31:0] crc_step;

  tpf_lane_crc u_crc (
    .crc_in  (crc),
    .data    (fields),
    .crc_out (crc_step)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (kind_fields == CMD_HEADER) begin
      crc <= '1;
    end else if (kind_fields == CMD_DATA) begin
      crc <= crc_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_kind   <= '0;
      block_fields <= '0;
    end else begin
      block_kind <= kind_fields;
      if (kind_fields == CMD_TRAILER) begin
        block_fields <= {~crc, fields[31:0]};
      end else begin
        block_fields <= fields;
      end
    end
  end

endmodule
