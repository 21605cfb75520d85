// Gearbox from 66-bit blocks to 64-bit PHY words with a pause every 33 cycles.
module tpf_lane_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] in_block,
  input  logic        in_valid,
  output logic [63:0] phy_word
);

  // Bits left over from earlier blocks sit at the bottom of residue, and
  // fill counts them in pairs (0 to 32).
  logic [63:0]  residue;
  logic [5:0]   fill;
  logic [127:0] shifted;

  assign shifted = {62'd0, in_block} << {fill[4:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue  <= '0;
      fill     <= '0;
      phy_word <= '0;
    end else if (in_valid) begin
      residue  <= shifted[127:64];
      fill     <= fill + 6'd1;
      phy_word <= residue | shifted[63:0];
    end else begin
      residue  <= '0;
      fill     <= '0;
      phy_word <= residue;
    end
  end

endmodule
