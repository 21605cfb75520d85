// Moves each byte down by its own shift and folds the result onto 64 places.
module tpf_packer_align (
  input  logic [511:0] data,       // unused bytes zero
  input  logic [383:0] shift,      // 6 bits a byte, zero for unused bytes
  output logic [511:0] aligned
);

  // Byte i starts at place 64 + i of a 128-place line and moves down by its
  // shift, the low six bits of (64 + nulls before it - offset). That full
  // shift never falls along the line and never rises by as much as the
  // distance between two used bytes, so shifting by the low bit first never
  // lands two bytes on one place, and each place is the OR of the byte that
  // stays and the byte that arrives. ORing place p with place p + 64 stands
  // for the seventh shift bit and rotates the bytes by the offset.

  logic [7:0] byte_level [7][128];
  logic [5:0] shift_level [7][128];

  always_comb begin
    // START PLACES
    for (int place = 0; place < 128; place++) begin
      byte_level[0][place] = 8'd0;
      shift_level[0][place] = 6'd0;
    end
    for (int index = 0; index < 64; index++) begin
      byte_level[0][64 + index] = data[8*index +: 8];
      shift_level[0][64 + index] = shift[6*index +: 6];
    end

    // LOG SHIFTER
    for (int level = 0; level < 6; level++) begin
      for (int place = 0; place < 128; place++) begin
        byte_level[level+1][place] = shift_level[level][place][level] ? 8'd0 : byte_level[level][place];
        shift_level[level+1][place] = shift_level[level][place][level] ? 6'd0 : shift_level[level][place];
        if (place + (1 << level) < 128) begin
          if (shift_level[level][place + (1 << level)][level]) begin
            byte_level[level+1][place] = byte_level[level+1][place] | byte_level[level][place + (1 << level)];
            shift_level[level+1][place] = shift_level[level+1][place] | shift_level[level][place + (1 << level)];
          end
        end
      end
    end

    // FOLD
    for (int place = 0; place < 64; place++) begin
      aligned[8*place +: 8] = byte_level[6][place] | byte_level[6][place + 64];
    end
  end

endmodule
