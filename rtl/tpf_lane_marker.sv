// Alignment marker stage that fills in the BIP-8 of the blocks since the last marker.
module tpf_lane_marker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_payload,
  input  logic [1:0]  in_sync,
  input  logic        in_valid,
  input  logic        in_marker,
  output logic [65:0] out_block,
  output logic        out_valid
);

  logic [7:0] parity;
  logic [7:0] payload_parity;

  // BYTE PARITY
  always_comb begin
    payload_parity = '0;
    for (int m = 0; m < 8; m++) begin
      payload_parity = payload_parity ^ in_payload[8 * m +: 8];
    end
  end

  // The marker itself is not part of any sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= '0;
    end else if (in_valid && in_marker) begin
      parity <= '0;
    end else if (in_valid) begin
      parity <= parity ^ payload_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_block <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_marker) begin
        out_block <= {in_payload[63:24], parity, in_payload[15:0], in_sync};
      end else begin
        out_block <= {in_payload, in_sync};
      end
    end
  end

endmodule
