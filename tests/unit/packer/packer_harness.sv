// Input buffer and frame packer joined as at the top level, for the unit test.
module packer_harness #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         trace_tvalid,
  output logic         trace_tready,
  input  logic [511:0] trace_tdata,
  input  logic [63:0]  trace_tkeep,
  input  logic         trace_tlast,
  input  logic [15:0]  idle_close,
  input  logic         settings_valid,
  input  logic         space_ok,
  output logic [7:0]   out_lane_en,
  output logic [511:0] out_data,
  output logic         out_frame_end,
  output logic [23:0]  out_desc,
  output logic         frame_closed
);

  logic         buffer_valid;
  logic         buffer_ready;
  logic [511:0] buffer_data;
  logic [63:0]  buffer_keep;
  logic         buffer_last;

  tpf_input_buffer #(
    .DEPTH (DEPTH)
  ) u_input_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .trace_tvalid (trace_tvalid),
    .trace_tready (trace_tready),
    .trace_tdata  (trace_tdata),
    .trace_tkeep  (trace_tkeep),
    .trace_tlast  (trace_tlast),
    .out_valid    (buffer_valid),
    .out_ready    (buffer_ready),
    .out_data     (buffer_data),
    .out_keep     (buffer_keep),
    .out_last     (buffer_last)
  );

  tpf_frame_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (buffer_valid),
    .in_ready       (buffer_ready),
    .in_data        (buffer_data),
    .in_keep        (buffer_keep),
    .in_last        (buffer_last),
    .trace_tvalid   (trace_tvalid),
    .idle_close     (idle_close),
    .settings_valid (settings_valid),
    .space_ok       (space_ok),
    .out_lane_en    (out_lane_en),
    .out_data       (out_data),
    .out_frame_end  (out_frame_end),
    .out_desc       (out_desc),
    .frame_closed   (frame_closed)
  );

endmodule
