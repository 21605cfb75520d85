// One 64-bit step of the reflected CRC-32 of IEEE 802.3.
module tpf_lane_crc (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Serial reference, bit 0 of byte 0 first
  function automatic logic [31:0] serial_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      state = (state >> 1) ^ ((state[0] ^ word[i]) ? POLY : 32'd0);
    end
    serial_step = state;
  endfunction

  // Column of the step matrix for output bit j over {data, crc}
  function automatic logic [95:0] step_mask(input int j);
    logic [95:0] mask;
    logic [31:0] result;
    for (int k = 0; k < 96; k++) begin
      if (k < 32) begin
        result = serial_step(32'd1 << k, 64'd0);
      end else begin
        result = serial_step(32'd0, 64'd1 << (k - 32));
      end
      mask[k] = result[j];
    end
    step_mask = mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [95:0] MASK = step_mask(j);

    assign crc_out[j] = ^({data, crc_in} & MASK);
  end

endmodule
