// Lane buffer from the core clock to the PHY clock with stripe tracking.
module tpf_lane_buffer (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_frame_end,
  input  logic [23:0] wr_desc,
  output logic        wr_space,
  input  logic        clk_phy,
  input  logic        phy_rst_n,
  output logic        stripe_ready,
  input  logic        stripe_grant,
  output logic [23:0] stripe_desc,
  output logic [5:0]  stripe_words,
  input  logic        word_take,
  output logic [63:0] word_data,
  input  logic        scan_en
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    from_gray = value;
  endfunction

  // INPUT CAPTURE
  logic        in_en;
  logic [63:0] in_data;
  logic        in_end;
  logic [23:0] in_desc;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_en  <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_en  <= wr_en;
      in_end <= wr_frame_end;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= wr_data;
    in_desc <= wr_desc;
  end

  // WRITE POINTER
  logic [8:0] write_ptr;
  logic [8:0] write_gray;
  logic [5:0] frame_words;
  logic [5:0] frame_total;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
    end else if (in_en) begin
      write_ptr <= write_ptr + 9'd1;
    end
  end

  // Published one edge after the macro write
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_ptr);
    end
  end

  // FRAME WORD COUNT
  assign frame_total = frame_words + {5'd0, in_en};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_words <= '0;
    end else if (in_end) begin
      frame_words <= '0;
    end else begin
      frame_words <= frame_total;
    end
  end

  // DESCRIPTOR FIFO
  logic [4:0]  desc_released;
  logic [4:0]  desc_written;
  logic [4:0]  check_ptr;
  logic [5:0]  check_words_raw;
  logic        head_load;
  logic [29:0] head_entry;
  logic [4:0]  pending;

  tpf_lane_desc_fifo u_desc_fifo (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .push         (in_end),
    .push_entry   ({frame_total, in_desc}),
    .released     (desc_released),
    .clk_phy      (clk_phy),
    .phy_rst_n    (phy_rst_n),
    .written      (desc_written),
    .check_index  (check_ptr[3:0]),
    .check_words  (check_words_raw),
    .head_load    (head_load),
    .head_advance (stripe_grant),
    .head_entry   (head_entry),
    .scan_en      (scan_en)
  );

  // RELEASED WORDS
  logic [8:0] read_gray;
  logic [8:0] read_gray_sync;
  logic [8:0] read_seen;
  logic [8:0] read_seen_prev;
  logic [8:0] word_released;
  logic [8:0] word_released_less;     // one below word_released

  tpf_sync #(.WIDTH(9)) u_read_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_seen          <= '0;
      read_seen_prev     <= '0;
      word_released      <= '0;
      word_released_less <= '1;
    end else begin
      read_seen          <= from_gray(read_gray_sync);
      read_seen_prev     <= read_seen;
      word_released      <= read_seen - read_seen_prev;
      word_released_less <= read_seen - read_seen_prev - 9'd1;
    end
  end

  // SPACE FLAG
  // The transfer at this edge comes straight from the ports as a mux select,
  // so wr_space counts it. Releases of this edge are left to the next one.
  logic [8:0] word_count;
  logic [8:0] word_count_left;
  logic [8:0] word_count_added;
  logic [4:0] desc_count;
  logic [4:0] desc_count_left;
  logic       word_room;
  logic       desc_room;

  assign word_count_left  = word_count - word_released;
  assign word_count_added = word_count - word_released_less;
  assign desc_count_left = desc_count - desc_released;
  assign word_room = wr_en ? (word_count <= 9'd247) : (word_count <= 9'd248);
  assign desc_room = wr_frame_end ? (desc_count <= 5'd7) : (desc_count <= 5'd8);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      word_count <= '0;
      desc_count <= '0;
      wr_space   <= 1'b0;
    end else begin
      word_count <= wr_en ? word_count_added : word_count_left;
      desc_count <= wr_frame_end ? desc_count_left + 5'd1 : desc_count_left;
      wr_space   <= word_room && desc_room;
    end
  end

  // DATA MACROS
  logic [3:0]  bank_wr_en;
  logic [3:0]  bank_rd_en;
  logic [63:0] bank_rd_data [4];
  logic [8:0]  issue_ptr;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_wr_en[b] = in_en && write_ptr[7:6] == b;

    tpf_sram_64x64 u_bank (
      .wr_clk  (clk_core),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (write_ptr[5:0]),
      .wr_data (in_data),
      .rd_clk  (clk_phy),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (issue_ptr[5:0]),
      .rd_data (bank_rd_data[b])
    );
  end

  // READ ISSUE
  // A read is issued only for a word below the synchronised write pointer, and
  // at most three words are held between issue and take (the macro output,
  // the read register and the queue never overflow).
  logic [8:0] write_gray_sync;
  logic [8:0] write_seen;
  logic [1:0] inflight;
  logic       issue;
  logic       read_pending;
  logic [1:0] read_bank;

  tpf_sync #(.WIDTH(9)) u_write_sync (
    .clk   (clk_phy),
    .rst_n (phy_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      write_seen <= '0;
    end else begin
      write_seen <= from_gray(write_gray_sync);
    end
  end

  assign issue = (write_seen != issue_ptr) && (inflight != 2'd3 || word_take);

  for (genvar b = 0; b < 4; b++) begin : g_read_enable
    assign bank_rd_en[b] = issue && issue_ptr[7:6] == b;
  end

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      issue_ptr    <= '0;
      inflight     <= '0;
      read_pending <= 1'b0;
      read_bank    <= '0;
    end else begin
      if (issue) begin
        issue_ptr <= issue_ptr + 9'd1;
      end
      inflight     <= inflight + {1'b0, issue} - {1'b0, word_take};
      read_pending <= issue;
      read_bank    <= issue_ptr[7:6];
    end
  end

  // READ REGISTER
  logic        read_clk;
  logic [63:0] read_data;
  logic        read_valid;
  logic        read_moved;
  logic        queue_full;

  tpf_clock_gate u_read_gate (
    .clk         (clk_phy),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rd_data[read_bank];
  end

  assign read_moved = read_valid && (!queue_full || word_take);

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pending || (read_valid && !read_moved);
    end
  end

  // PREFETCH QUEUE
  logic        head_valid;
  logic [63:0] head_word;
  logic        tail_valid;
  logic [63:0] tail_word;
  logic        head_fill;
  logic        tail_fill;
  logic        head_clk;
  logic        tail_clk;
  logic [1:0]  queue_count;
  logic [1:0]  queue_next;

  assign queue_full  = tail_valid;
  assign queue_count = {1'b0, head_valid} + {1'b0, tail_valid};
  assign queue_next  = queue_count + {1'b0, read_moved} - {1'b0, word_take};
  assign head_fill   = (word_take && (tail_valid || read_moved)) || (read_moved && !head_valid);
  assign tail_fill   = read_moved && (word_take ? tail_valid : head_valid);

  tpf_clock_gate u_head_gate (
    .clk         (clk_phy),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tpf_clock_gate u_tail_gate (
    .clk         (clk_phy),
    .enable      (tail_fill),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= (word_take && tail_valid) ? tail_word : read_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= read_data;
  end

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= queue_next != 2'd0;
      tail_valid <= queue_next == 2'd2;
    end
  end

  assign word_data = head_word;

  // TAKEN WORDS
  logic [8:0] take_ptr;

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      take_ptr  <= '0;
      read_gray <= '0;
    end else begin
      if (word_take) begin
        take_ptr <= take_ptr + 9'd1;
      end
      read_gray <= to_gray(take_ptr);
    end
  end

  // STRIPE CHECK
  // A stripe is complete once its descriptor is visible and the synchronised
  // write pointer covers its words. The check registers lag one edge, so the
  // edge after an advance is skipped.
  logic [8:0] check_start;
  logic       check_visible;
  logic [5:0] check_words;
  logic [8:0] check_avail;
  logic       check_hold;
  logic       advance;
  logic       desc_visible;
  logic [4:0] pending_next;

  assign desc_visible = desc_written != check_ptr;

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      check_visible <= 1'b0;
      check_avail   <= '0;
    end else begin
      check_visible <= desc_visible;
      check_avail   <= write_seen - check_start;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      check_words <= '0;
    end else if (desc_visible) begin
      check_words <= check_words_raw;
    end
  end

  assign advance = check_visible && !check_hold && check_avail >= {3'd0, check_words};
  assign pending_next = pending + {4'd0, advance} - {4'd0, stripe_grant};

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      check_ptr    <= '0;
      check_start  <= '0;
      check_hold   <= 1'b0;
      pending      <= '0;
      stripe_ready <= 1'b0;
    end else begin
      if (advance) begin
        check_ptr   <= check_ptr + 5'd1;
        check_start <= check_start + {3'd0, check_words};
      end
      check_hold   <= advance;
      pending      <= pending_next;
      stripe_ready <= pending_next != 5'd0;
    end
  end

  // HEAD DESCRIPTOR
  // Loaded only while a complete stripe waits, when its entry is stable.
  assign head_load = pending != 5'd0;
  assign stripe_desc  = head_entry[23:0];
  assign stripe_words = head_entry[29:24];

endmodule
