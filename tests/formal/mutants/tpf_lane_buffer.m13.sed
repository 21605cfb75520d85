# Same buffer with the registers behind wr_space brought out for the checks
s/^module tpf_lane_buffer (/module tpf_lane_buffer_m13 (/
s/^  input  logic        scan_en$/  input  logic        scan_en,\
  output logic [8:0]  probe_take,\
  output logic [8:0]  probe_gray,\
  output logic [8:0]  probe_capture,\
  output logic [8:0]  probe_settled,\
  output logic [8:0]  probe_seen,\
  output logic [8:0]  probe_seen_prev,\
  output logic [8:0]  probe_released,\
  output logic [8:0]  probe_released_less,\
  output logic [8:0]  probe_count,\
  output logic [4:0]  probe_desc_count,\
  output logic [4:0]  probe_desc_released,\
  output logic [29:0] probe_send/
s/^  tpf_lane_desc_fifo u_desc_fifo (/  tpf_lane_desc_fifo_m13 u_desc_fifo (/
s/^    .scan_en      (scan_en)$/    .scan_en      (scan_en),\
    .probe_send   (probe_send)/
s/^  tpf_sync #(.WIDTH(9)) u_read_sync (/  tpf_sync_m13 #(.WIDTH(9)) u_read_sync (/
s/^    .q     (read_gray_sync)$/    .q     (read_gray_sync),\
    .first_stage (probe_capture)/
/^  assign stripe_words = head_entry\[29:24\];$/a\
\
  assign probe_take          = take_ptr;\
  assign probe_gray          = read_gray;\
  assign probe_settled       = read_gray_sync;\
  assign probe_seen          = read_seen;\
  assign probe_seen_prev     = read_seen_prev;\
  assign probe_released      = word_released;\
  assign probe_released_less = word_released_less;\
  assign probe_count         = word_count;\
  assign probe_desc_count    = desc_count;\
  assign probe_desc_released = desc_released;
