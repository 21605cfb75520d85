// Packs kept trace bytes into 64-byte stripe words and 2,048-byte frames.
module tpf_frame_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_last,
  input  logic         trace_tvalid,
  input  logic [15:0]  idle_close,
  input  logic         settings_valid,
  input  logic         space_ok,
  output logic [7:0]   out_lane_en,
  output logic [511:0] out_data,
  output logic         out_frame_end,
  output logic [23:0]  out_desc,
  output logic         frame_closed
);

  localparam int BEAT_WIDTH = 577;
  localparam logic [11:0] NO_LAST = 12'hFFF;

  // The whole pipeline moves only at edges where space_ok is high
  logic advance;

  assign advance = space_ok;

  // IDLE CLOSE
  logic [15:0] idle_count;
  logic [15:0] idle_close_m1;
  logic        fired;
  logic        armed;
  logic        arm;
  logic        cut;

  assign arm = settings_valid & ~trace_tvalid & ~fired & (idle_count >= idle_close_m1);

  // Beats that transferred before the idle period are all inside the packer
  // once in_valid is low, because the input buffer holds back later beats
  // until it has drained.
  assign cut = armed & ~in_valid;

  always_ff @(posedge clk) begin
    idle_close_m1 <= (idle_close == 16'd0) ? 16'd0 : idle_close - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      fired <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (trace_tvalid) begin
        idle_count <= '0;
      end else if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
      fired <= ~trace_tvalid & (fired | arm);
      armed <= (armed & ~cut) | arm;
    end
  end

  // SKID ENTRY
  // in_ready is a flop, so a beat taken in a stalled cycle waits here. No
  // beat is taken while a close waits, so the skid beat is always older
  // than the close and two closes never merge into one.
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  skid_load;
  logic                  skid_clk;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  token_pending;
  logic                  token_pending_next;
  logic                  accept;
  logic                  take_skid;
  logic                  take_token;
  logic                  take_input;
  logic                  load_a;

  assign accept = in_valid & in_ready;
  assign take_skid = skid_valid;
  assign take_token = ~skid_valid & (token_pending | cut);
  assign take_input = ~skid_valid & ~take_token & accept;
  assign load_a = advance & (take_skid | take_token | take_input);
  assign skid_load = accept & ~advance;
  assign skid_valid_next = skid_load | (skid_valid & ~advance);
  assign token_pending_next = (token_pending | cut) & ~(advance & take_token);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      token_pending <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      token_pending <= token_pending_next;
      in_ready <= ~skid_valid_next & ~token_pending_next;
    end
  end

  tpf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_last, in_keep, in_data};
  end

  // STAGE A: COMPACT EACH GROUP
  logic [BEAT_WIDTH-1:0] source_beat;
  logic [63:0]           source_keep;
  logic [511:0]          source_data;
  logic [511:0]          group_data;
  logic [31:0]           group_nulls;
  logic                  a_clk;
  logic                  a_beat;
  logic                  a_token;
  logic                  a_last;
  logic [511:0]          a_data;
  logic [31:0]           a_nulls;

  assign source_beat = take_skid ? skid_beat : {in_last, in_keep, in_data};

  // A close token passes the stages as a beat without bytes
  assign source_keep = source_beat[575:512] & {64{~take_token}};

  for (genvar index = 0; index < 64; index++) begin : g_mask
    assign source_data[8*index +: 8] = source_beat[8*index +: 8] & {8{source_keep[index]}};
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    tpf_packer_group_compress u_group_compress (
      .data        (source_data[64*group +: 64]),
      .keep        (source_keep[8*group +: 8]),
      .packed_data (group_data[64*group +: 64]),
      .nulls       (group_nulls[4*group +: 4])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_beat <= 1'b0;
      a_token <= 1'b0;
    end else if (advance) begin
      a_beat <= take_skid | take_input;
      a_token <= take_token;
    end
  end

  tpf_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_last <= source_beat[576] & ~take_token;
    a_data <= group_data;
    a_nulls <= group_nulls;
  end

  // STAGE B: ALIGN TO THE OPEN WORD AND COUNT THE FRAME
  logic [3:0]    nulls [8];
  logic [4:0]    pair_01;
  logic [4:0]    pair_23;
  logic [4:0]    pair_45;
  logic [4:0]    pair_67;
  logic [5:0]    quad_03;
  logic [5:0]    quad_47;
  logic [5:0]    group_base [8];
  logic [6:0]    null_total;
  logic [63:0]   byte_used;
  logic [6:0]    count;
  logic [10:0]   frame_length;      // bytes in the open frame
  logic [11:0]   last_end;          // last_end of the open frame
  logic [5:0]    offset;
  logic [5:0]    group_shift [8];
  logic [383:0]  byte_shift;
  logic [511:0]  aligned;
  logic [11:0]   total;
  logic          word_full;
  logic          frame_full;
  logic          has_bytes;
  logic          frame_open;
  logic          exact_end;
  logic [7:0]    partial_lanes;
  logic          load_b;
  logic          b_clk;
  logic          b_valid;
  logic          b_transfer;
  logic          b_flush;
  logic [5:0]    b_offset;
  logic [7:0]    b_lane_en;
  logic          b_frame_end;
  logic [23:0]   b_desc;
  logic [511:0]  b_data;

  // Group offsets and count
  for (genvar group = 0; group < 8; group++) begin : g_nulls
    assign nulls[group] = a_nulls[4*group +: 4];
  end

  assign pair_01 = {1'd0, nulls[0]} + {1'd0, nulls[1]};
  assign pair_23 = {1'd0, nulls[2]} + {1'd0, nulls[3]};
  assign pair_45 = {1'd0, nulls[4]} + {1'd0, nulls[5]};
  assign pair_67 = {1'd0, nulls[6]} + {1'd0, nulls[7]};
  assign quad_03 = {1'd0, pair_01} + {1'd0, pair_23};
  assign quad_47 = {1'd0, pair_45} + {1'd0, pair_67};

  assign group_base[0] = 6'd0;
  assign group_base[1] = {2'd0, nulls[0]};
  assign group_base[2] = {1'd0, pair_01};
  assign group_base[3] = pair_01 + {1'd0, nulls[2]};
  assign group_base[4] = quad_03;
  assign group_base[5] = quad_03 + {2'd0, nulls[4]};
  assign group_base[6] = quad_03 + {1'd0, pair_45};
  assign group_base[7] = quad_03 + {1'd0, pair_45} + {2'd0, nulls[6]};
  assign null_total = {1'd0, quad_03} + {1'd0, quad_47};
  assign count = 7'd64 - null_total;

  // Byte j of a compacted group is used when j is below the kept count
  for (genvar group = 0; group < 8; group++) begin : g_used
    for (genvar index = 0; index < 8; index++) begin : g_byte
      assign byte_used[8*group + index] = nulls[group] < 4'(8 - index);
    end
  end

  assign offset = frame_length[5:0];

  // Shift of group g: null bytes before it, less the open word's offset
  for (genvar group = 0; group < 8; group++) begin : g_shift
    assign group_shift[group] = group_base[group] - offset;
  end

  for (genvar group = 0; group < 8; group++) begin : g_byte_shift
    for (genvar index = 0; index < 8; index++) begin : g_byte
      assign byte_shift[6*(8*group + index) +: 6] = group_shift[group] & {6{byte_used[8*group + index]}};
    end
  end

  tpf_packer_align u_align (
    .data    (a_data),
    .shift   (byte_shift),
    .aligned (aligned)
  );

  assign total = {1'b0, frame_length} + {5'd0, count};
  assign word_full = ({1'b0, offset} + count) > 7'd63;
  assign frame_full = total[11];
  assign has_bytes = count != 7'd0;
  assign frame_open = frame_length != 11'd0;
  assign exact_end = total == 12'd2048;

  // A close sends lane n only if the open word holds its first byte
  for (genvar lane = 0; lane < 8; lane++) begin : g_partial
    assign partial_lanes[lane] = offset > 6'(8 * lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_length <= '0;
      last_end <= NO_LAST;
    end else if (advance && a_beat) begin
      frame_length <= total[10:0];
      if (a_last && !has_bytes) begin
        last_end <= {1'b0, frame_length};
      end else if (a_last && !frame_full) begin
        last_end <= total;
      end else if (a_last && !exact_end) begin
        last_end <= {1'b0, total[10:0]};
      end else if (frame_full) begin
        last_end <= NO_LAST;
      end
    end else if (advance && a_token && frame_open) begin
      frame_length <= '0;
      last_end <= NO_LAST;
    end
  end

  assign load_b = advance & (a_beat | a_token);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_transfer <= 1'b0;
    end else if (advance) begin
      b_valid <= a_beat | (a_token & frame_open);
      b_transfer <= (a_beat & word_full) | (a_token & frame_open);
    end
  end

  tpf_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= aligned;
    b_offset <= offset;
    if (a_token) begin
      b_flush <= 1'b1;
      b_lane_en <= partial_lanes;
      b_frame_end <= 1'b1;
      b_desc <= {last_end, 1'b1, frame_length - 11'd1};
    end else begin
      b_flush <= word_full;
      b_lane_en <= 8'hFF;
      b_frame_end <= frame_full;
      b_desc <= {(a_last & has_bytes & exact_end) ? 12'd2048 : last_end, 1'b0, 11'd2047};
    end
  end

  // STAGE C: MERGE WITH THE OPEN WORD
  logic [511:0] residue;           // bytes of the open word, zero above the offset
  logic [511:0] merged;
  logic [511:0] carried;
  logic [63:0]  below_offset;
  logic         load_residue;
  logic         load_out;
  logic         residue_clk;
  logic         out_clk;

  for (genvar place = 0; place < 64; place++) begin : g_merge
    assign below_offset[place] = {1'b0, b_offset} > 7'(place);
    assign merged[8*place +: 8] = below_offset[place] ? residue[8*place +: 8] : b_data[8*place +: 8];
    assign carried[8*place +: 8] = below_offset[place] ? b_data[8*place +: 8] : 8'd0;
  end

  assign load_residue = advance & b_valid;
  assign load_out = advance & b_transfer;

  tpf_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (load_residue),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= b_flush ? carried : merged;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_lane_en <= '0;
      out_frame_end <= 1'b0;
    end else begin
      out_lane_en <= b_lane_en & {8{load_out}};
      out_frame_end <= b_frame_end & load_out;
    end
  end

  tpf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
    out_desc <= b_desc;
  end

  assign frame_closed = out_frame_end;

endmodule
