// Simulation model of the ASAP7 integrated clock gate cell.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
