// Descriptor FIFO of the lane buffer, written at frame end and read per stripe.
module tpf_lane_desc_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic [29:0] push_entry,     // {words, descriptor}
  output logic [4:0]  released,       // entries freed since the previous edge
  input  logic        clk_phy,
  input  logic        phy_rst_n,
  output logic [4:0]  written,        // synchronised write pointer
  input  logic [3:0]  check_index,
  output logic [5:0]  check_words,
  input  logic        head_load,
  input  logic        head_advance,
  output logic [29:0] head_entry,
  input  logic        scan_en
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    from_gray = value;
  endfunction

  // WRITE SIDE
  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [29:0] entry [16];
  logic [15:0] entry_clk;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 5'd1;
    end
  end

  // Published one edge after the entry is written
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_ptr);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    tpf_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && write_ptr[3:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [29:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // FREED ENTRIES
  logic [4:0] send_gray;
  logic [4:0] send_gray_sync;
  logic [4:0] send_seen;
  logic [4:0] send_seen_prev;

  tpf_sync #(.WIDTH(5)) u_send_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (send_gray),
    .q     (send_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      send_seen      <= '0;
      send_seen_prev <= '0;
      released       <= '0;
    end else begin
      send_seen      <= from_gray(send_gray_sync);
      send_seen_prev <= send_seen;
      released       <= send_seen - send_seen_prev;
    end
  end

  // READ SIDE
  logic [4:0] write_gray_sync;
  logic [4:0] send_ptr;

  tpf_sync #(.WIDTH(5)) u_write_sync (
    .clk   (clk_phy),
    .rst_n (phy_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      written <= '0;
    end else begin
      written <= from_gray(write_gray_sync);
    end
  end

  // Entries are read only once the write pointer has passed them
  assign check_words = entry[check_index][29:24];

  always_ff @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      send_ptr  <= '0;
      send_gray <= '0;
    end else begin
      if (head_advance) begin
        send_ptr <= send_ptr + 5'd1;
      end
      send_gray <= to_gray(send_ptr);
    end
  end

  always_ff @(posedge clk_phy) begin
    if (head_load) begin
      head_entry <= entry[send_ptr[3:0]];
    end
  end

endmodule
