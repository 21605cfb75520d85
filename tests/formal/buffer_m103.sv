// Lane buffer with mutant 103's condition checked, written as the top writes it.
module buffer_m103 (
  input  logic clk_core,
  input  logic clk_phy,
  input  logic rst_core_n,
  input  logic rst_phy_n,
  input  logic wr_en,
  input  logic wr_frame_end,
  input  logic stripe_grant,
  input  logic word_take
);

  function automatic logic [8:0] from_gray9(input logic [8:0] gray);
    for (int i = 8; i >= 0; i--)
      from_gray9[i] = ^(gray >> i);
  endfunction

  function automatic logic [4:0] from_gray5(input logic [4:0] gray);
    for (int i = 4; i >= 0; i--)
      from_gray5[i] = ^(gray >> i);
  endfunction

  // RESETS
  // One power-up reset in both domains, as the top applies it. Both inputs
  // stay low until the buffer has been reset on each side, and never fall
  // again. Each side is registered once, as in tpf_lane.
  logic core_rst_q;
  logic phy_rst_q;
  logic core_reset_done = 1'b0;
  logic phy_reset_done = 1'b0;
  logic reset_done;

  always_ff @(posedge clk_core) begin
    core_rst_q <= rst_core_n;
    if (!core_rst_q)
      core_reset_done <= 1'b1;
  end

  always_ff @(posedge clk_phy) begin
    phy_rst_q <= rst_phy_n;
    if (!phy_rst_q)
      phy_reset_done <= 1'b1;
  end

  assign reset_done = core_reset_done && phy_reset_done;

  always @($global_clock) begin
    if (!reset_done)
      assume (!rst_core_n && !rst_phy_n);
    if ($past(rst_core_n))
      assume (rst_core_n);
    if ($past(rst_phy_n))
      assume (rst_phy_n);
    if (reset_done && core_rst_q)
      assume (rst_core_n);
    if (reset_done && phy_rst_q)
      assume (rst_phy_n);
  end

  // WRITER
  // The writer's own count of what the lane stores: words (put), frames
  // closed (pushes) and, for each descriptor slot, the word pointer at the
  // start and at the end of its frame. A transfer while the lane's clk_core
  // side is in reset is lost and not counted.
  logic [8:0] put;
  logic [5:0] frame_count;
  logic [4:0] pushes;
  logic [8:0] last_end;
  (* mem2reg *) logic [8:0] slot_start [16];
  (* mem2reg *) logic [8:0] slot_end [16];

  always_ff @(posedge clk_core) begin
    if (!core_rst_q) begin
      put         <= '0;
      frame_count <= '0;
      pushes      <= '0;
      last_end    <= '0;
    end else begin
      put <= put + {8'd0, wr_en};
      if (wr_frame_end) begin
        frame_count               <= '0;
        pushes                    <= pushes + 5'd1;
        last_end                  <= put + {8'd0, wr_en};
        slot_start[pushes[3:0]]   <= last_end;
        slot_end[pushes[3:0]]     <= put + {8'd0, wr_en};
      end else begin
        frame_count <= frame_count + {5'd0, wr_en};
      end
    end
  end

  // A lane stores at most 32 words of a frame
  always_comb begin
    if (wr_en)
      assume (frame_count < 6'd32);
  end

  // READER
  // The framer takes the words of granted stripes only, and grants only a
  // complete stripe. granted_end is the word pointer at the end of the last
  // granted stripe.
  logic [8:0] take;
  logic [4:0] grants;
  logic [8:0] granted_end;

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_q) begin
      take        <= '0;
      grants      <= '0;
      granted_end <= '0;
    end else begin
      take <= take + {8'd0, word_take};
      if (stripe_grant) begin
        grants      <= grants + 5'd1;
        granted_end <= slot_end[grants[3:0]];
      end
    end
  end

  logic stripe_ready;

  always_comb begin
    if (stripe_grant)
      assume (stripe_ready);
    if (phy_rst_q && word_take)
      assume (take != granted_end);
  end

  // STORAGE LIMITS
  // The lane is defined while it holds at most 256 words and 16 descriptors,
  // whatever wr_space shows, so these limits stand in for the wr_space rule.
  // take counts a word two clk_phy edges after its DATA command reaches the
  // lane, and two more words may be counted as held here.
  always @($global_clock) begin
    if (reset_done) begin
      assume (put - take <= 9'd258);
      assume (pushes - grants <= 5'd16);
    end
  end

  tpf_lane_buffer_m103 u_buffer (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_q),
    .wr_en        (wr_en),
    .wr_data      (64'd0),
    .wr_frame_end (wr_frame_end),
    .wr_desc      (24'd0),
    .wr_space     (),
    .clk_phy      (clk_phy),
    .phy_rst_n    (phy_rst_q),
    .stripe_ready (stripe_ready),
    .stripe_grant (stripe_grant),
    .stripe_desc  (),
    .stripe_words (),
    .word_take    (word_take),
    .word_data    (),
    .scan_en      (1'b0)
  );

  // PROBES
  // Driven by the proof script from the flattened buffer, since the reader
  // takes no hierarchical names.
  logic        in_en;
  logic        in_end;
  logic [8:0]  write_ptr;
  logic [5:0]  frame_words;
  logic [8:0]  write_gray;
  logic [8:0]  write_capture;
  logic [8:0]  write_settled;
  logic [8:0]  write_seen;
  logic [4:0]  desc_ptr;
  logic [4:0]  desc_gray;
  logic [4:0]  desc_capture;
  logic [4:0]  desc_settled;
  logic [4:0]  desc_written;
  logic [4:0]  send_ptr;
  logic [4:0]  check_ptr;
  logic [8:0]  check_start;
  logic        check_visible;
  logic [5:0]  check_words;
  logic        check_hold;
  logic [4:0]  pending;
  logic [8:0]  take_ptr;
  logic [95:0] entry_words;       // 6 bits a slot, slot 0 at the bottom
  logic        check_reset_seen;

  // CROSSING GHOSTS
  // The end of the last stored descriptor, carried beside the descriptor
  // pointer through the same stages as it crosses into clk_phy.
  logic [8:0] end_published;
  logic [8:0] end_capture;
  logic [8:0] end_settled;
  logic [8:0] end_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_q)
      end_published <= '0;
    else
      end_published <= write_ptr - {3'd0, frame_words};
  end

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_q) begin
      end_capture <= '0;
      end_settled <= '0;
      end_seen    <= '0;
    end else begin
      end_capture <= end_published;
      end_settled <= end_capture;
      end_seen    <= end_settled;
    end
  end

  // INVARIANTS
  // Word pointers are compared as distances above take and descriptor
  // pointers as distances above grants, which keeps the modulo arithmetic
  // free of wrap.
  logic [8:0] put_at;
  logic [8:0] write_at;
  logic [8:0] last_end_at;
  logic [8:0] open_start_at;
  logic [8:0] granted_at;
  logic [4:0] pushed_count;
  logic [4:0] stored_count;
  logic [4:0] checked_count;
  logic [8:0] stage_word [4];
  logic [4:0] stage_desc [4];
  logic [8:0] stage_end [4];

  assign put_at        = put - take;
  assign write_at      = write_ptr - take;
  assign last_end_at   = last_end - take;
  assign open_start_at = write_ptr - {3'd0, frame_words} - take;
  assign granted_at    = granted_end - take;
  assign pushed_count  = pushes - grants;
  assign stored_count  = desc_ptr - grants;
  assign checked_count = check_ptr - grants;

  logic [3:0] slot_position [16];
  logic [15:0] slot_held;
  logic [15:0] slot_stored;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    localparam logic [3:0] SLOT = i;

    assign slot_position[i] = SLOT - grants[3:0];
    assign slot_held[i]     = slot_position[i] < pushed_count[3:0] || pushed_count == 5'd16;
    assign slot_stored[i]   = slot_position[i] < stored_count[3:0] || stored_count == 5'd16;
  end

  assign stage_word[0] = from_gray9(write_gray);
  assign stage_word[1] = from_gray9(write_capture);
  assign stage_word[2] = from_gray9(write_settled);
  assign stage_word[3] = write_seen;
  assign stage_desc[0] = from_gray5(desc_gray);
  assign stage_desc[1] = from_gray5(desc_capture);
  assign stage_desc[2] = from_gray5(desc_settled);
  assign stage_desc[3] = desc_written;
  assign stage_end[0]  = end_published;
  assign stage_end[1]  = end_capture;
  assign stage_end[2]  = end_settled;
  assign stage_end[3]  = end_seen;

  // RESET HOLD
  // A side that has been reset stays cleared until the other side has been
  // reset too, and then until its own reset input rises.
  always_comb begin
    assert (check_reset_seen == phy_reset_done);
    if (core_reset_done && (!reset_done || !core_rst_q)) begin
      assert (!core_rst_q && !in_en && !in_end);
      assert (put == '0 && frame_count == '0 && pushes == '0 && last_end == '0);
      assert (write_ptr == '0 && frame_words == '0 && write_gray == '0);
      assert (desc_ptr == '0 && desc_gray == '0 && end_published == '0);
    end
    if (phy_reset_done && (!reset_done || !phy_rst_q)) begin
      assert (!phy_rst_q && !check_visible && !check_hold && !stripe_ready);
      assert (take == '0 && grants == '0 && granted_end == '0);
      assert (end_capture == '0 && end_settled == '0 && end_seen == '0);
      assert (write_capture == '0 && write_settled == '0 && write_seen == '0);
      assert (desc_capture == '0 && desc_settled == '0 && desc_written == '0);
      assert (send_ptr == '0 && check_ptr == '0 && check_start == '0);
      assert (pending == '0 && take_ptr == '0);
    end
  end

  always_comb begin
    if (reset_done) begin

      // writer and lane agree
      assert (put == write_ptr + {8'd0, in_en});
      assert (pushes == desc_ptr + {4'd0, in_end});
      assert (frame_words <= 6'd32 && frame_count <= 6'd32);
      if (in_end) begin
        assert (frame_count == 6'd0);
        assert (last_end == put);
        assert (slot_end[desc_ptr[3:0]] == put);
        assert (slot_start[desc_ptr[3:0]] == write_ptr - {3'd0, frame_words});
      end else begin
        assert (frame_count == frame_words + {5'd0, in_en});
        assert (last_end == write_ptr - {3'd0, frame_words});
      end
      assert (last_end == (pushed_count == 5'd0 ? granted_end : slot_end[pushes[3:0] - 4'd1]));

      // reader and lane agree
      assert (take == take_ptr);
      assert (grants == send_ptr);
      assert (pending == checked_count);
      assert (stripe_ready == (pending != 5'd0));
      assert (check_start == (checked_count == 5'd0 ? granted_end : slot_end[check_ptr[3:0] - 4'd1]));

      // order of the word pointers
      assert (put_at <= 9'd258);
      assert (write_at <= put_at);
      assert (last_end_at <= put_at);
      assert (open_start_at <= write_at);
      assert (stage_word[0] - take <= write_at);
      for (int s = 1; s < 4; s++)
        assert (stage_word[s] - take <= stage_word[s - 1] - take);

      // order of the descriptor pointers
      assert (pushed_count <= 5'd16);
      assert (stored_count <= pushed_count);
      assert (stage_desc[0] - grants <= stored_count);
      for (int s = 1; s < 4; s++)
        assert (stage_desc[s] - grants <= stage_desc[s - 1] - grants);
      assert (checked_count <= stage_desc[3] - grants);

      // each stage carries the end of its last descriptor
      for (int s = 0; s < 4; s++) begin
        assert (stage_end[s] == (stage_desc[s] == grants ? granted_end : slot_end[stage_desc[s][3:0] - 4'd1]));
        assert (stage_end[s] - take <= stage_word[s] - take);
      end

      // held descriptor slots
      for (int i = 0; i < 16; i++) begin
        if (slot_held[i]) begin
          assert (slot_start[i] == (slot_position[i] == 4'd0 ? granted_end : slot_end[(i + 15) % 16]));
          assert (slot_end[i] - slot_start[i] <= 9'd32);
          assert (granted_at <= slot_start[i] - take);
          assert (slot_start[i] - take <= slot_end[i] - take);
          assert (slot_end[i] - take <= last_end_at);
          if (slot_stored[i]) begin
            assert (slot_end[i] - take <= open_start_at);
            assert (slot_end[i] - slot_start[i] == {3'd0, entry_words[6 * i +: 6]});
          end
          for (int s = 0; s < 4; s++) begin
            if ({1'b0, slot_position[i]} < stage_desc[s] - grants)
              assert (slot_end[i] - take <= stage_end[s] - take);
          end
        end
      end

      // the check registers
      if (check_visible && !check_hold) begin
        assert (checked_count < stage_desc[3] - grants);
        assert ({3'd0, check_words} == slot_end[check_ptr[3:0]] - slot_start[check_ptr[3:0]]);
      end
    end
  end

endmodule
