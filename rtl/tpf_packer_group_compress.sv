// Moves the kept bytes of one 8-byte group down to its low end.
module tpf_packer_group_compress (
  input  logic [63:0] data,      // null bytes already zero
  input  logic [7:0]  keep,
  output logic [63:0] packed_data,
  output logic [3:0]  nulls
);

  logic [7:0] byte_level [4][8];
  logic [2:0] shift_level [4][8];
  logic [2:0] nulls_before;

  assign nulls = {3'd0, ~keep[0]} + {3'd0, ~keep[1]} + {3'd0, ~keep[2]} + {3'd0, ~keep[3]}
               + {3'd0, ~keep[4]} + {3'd0, ~keep[5]} + {3'd0, ~keep[6]} + {3'd0, ~keep[7]};

  always_comb begin
    // SHIFT PER BYTE
    nulls_before = '0;
    for (int index = 0; index < 8; index++) begin
      byte_level[0][index] = data[8*index +: 8];
      shift_level[0][index] = keep[index] ? nulls_before : 3'd0;
      nulls_before = nulls_before + {2'd0, ~keep[index]};
    end

    // LOG SHIFTER
    // Shifting by the low bit first never lands two bytes on one place, so
    // each place is the OR of the byte that stays and the byte that arrives.
    for (int level = 0; level < 3; level++) begin
      for (int index = 0; index < 8; index++) begin
        byte_level[level+1][index] = shift_level[level][index][level] ? 8'd0 : byte_level[level][index];
        shift_level[level+1][index] = shift_level[level][index][level] ? 3'd0 : shift_level[level][index];
        if (index + (1 << level) < 8) begin
          if (shift_level[level][index + (1 << level)][level]) begin
            byte_level[level+1][index] = byte_level[level+1][index] | byte_level[level][index + (1 << level)];
            shift_level[level+1][index] = shift_level[level+1][index] | shift_level[level][index + (1 << level)];
          end
        end
      end
    end

    for (int index = 0; index < 8; index++) begin
      packed_data[8*index +: 8] = byte_level[3][index];
    end
  end

endmodule
