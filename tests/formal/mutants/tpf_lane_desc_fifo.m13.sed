# Same descriptor FIFO with the freeing path brought out for the checks
s/^module tpf_lane_desc_fifo (/module tpf_lane_desc_fifo_m13 (/
s/^  input  logic        scan_en$/  input  logic        scan_en,\
  output logic [29:0] probe_send/
s/^  tpf_sync #(.WIDTH(5)) u_send_sync (/  tpf_sync_m13 #(.WIDTH(5)) u_send_sync (/
s/^    .q     (send_gray_sync)$/    .q     (send_gray_sync),\
    .first_stage (probe_send[14:10])/
/^  \/\/ READ SIDE$/i\
  assign probe_send[29:15] = {send_ptr, send_gray, send_gray_sync};\
  assign probe_send[9:0]   = {send_seen, send_seen_prev};\

