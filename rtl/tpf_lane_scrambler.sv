// Self-synchronous x^58 + x^39 + 1 scrambler over 64 payload bits a cycle.
module tpf_lane_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_payload,
  input  logic [1:0]  in_sync,
  input  logic        in_valid,
  input  logic        in_scramble,
  input  logic        in_marker,
  output logic [63:0] out_payload,
  output logic [1:0]  out_sync,
  output logic        out_valid,
  output logic        out_marker
);

  // Last 58 scrambled bits sent, the oldest at bit 0
  logic [57:0] history;
  logic [38:0] early;
  logic [63:0] scrambled;

  // Bit i takes the bits sent 39 and 58 places before it. Bits below 39 see
  // only the history, and the others see at most the early bits.
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      early[i] = in_payload[i] ^ history[i + 19] ^ history[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (i < 39) begin
        scrambled[i] = early[i];
      end else if (i < 58) begin
        scrambled[i] = in_payload[i] ^ early[i - 39] ^ history[i];
      end else begin
        scrambled[i] = in_payload[i] ^ early[i - 39] ^ early[i - 58];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '1;
    end else if (in_valid && in_scramble) begin
      history <= scrambled[63:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_payload <= '0;
      out_sync    <= '0;
      out_valid   <= 1'b0;
      out_marker  <= 1'b0;
    end else begin
      out_payload <= in_scramble ? scrambled : in_payload;
      out_sync    <= in_sync;
      out_valid   <= in_valid;
      out_marker  <= in_marker;
    end
  end

endmodule
