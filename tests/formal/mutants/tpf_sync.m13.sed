# Same synchroniser with its first stage brought out for the checks
s/^module tpf_sync #(/module tpf_sync_m13 #(/
s/^  output logic \[WIDTH-1:0\] q$/  output logic [WIDTH-1:0] q,\
  output logic [WIDTH-1:0] first_stage/
/^  assign q = settled;$/a\
  assign first_stage = capture;
