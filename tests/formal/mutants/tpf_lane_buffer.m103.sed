# Keeps the buffer whole and checks the condition under which mutant 103 differs
s/^module tpf_lane_buffer (/module tpf_lane_buffer_m103 (/
/^  \/\/ HEAD DESCRIPTOR$/i\
  // MUTANT 103\
  // The mutant never loads check_words, so its advance is check_visible &&\
  // !check_hold. It matches this one while the word check never holds.\
  logic reset_seen = 1'b0;\
\
  always_ff @(posedge clk_phy) begin\
    if (!phy_rst_n)\
      reset_seen <= 1'b1;\
  end\
\
  always_comb begin\
    if (reset_seen && check_visible && !check_hold)\
      assert (check_avail >= {3'd0, check_words});\
  end\

