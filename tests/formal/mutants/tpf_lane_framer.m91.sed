# Keeps the framer whole and adds mutant 91's sequence_decode beside it
s/^module tpf_lane_framer (/module tpf_lane_framer_m91 (/
/^  \/\/ FIELDS$/i\
  // MUTANT 91\
  logic [15:0] sequence_mutant;\
  logic        reset_seen = 1'b0;\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      sequence_mutant <= '0;\
      reset_seen      <= 1'b1;\
    end else if (!(command == CMD_HEADER)) begin\
      sequence_mutant <= sequence_next;\
    end\
  end\
\
  // sequence_decode has one reader, the CMD_HEADER arm of the fields below\
  always_comb begin\
    if (reset_seen && kind_decode == CMD_HEADER)\
      assert (sequence_mutant == sequence_decode);\
  end\

