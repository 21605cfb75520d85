// Clock gate cell: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule

// Register file with free read data, since no word value reaches the checks.
module tpf_sram_64x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  assign rd_data = $anyseq;

endmodule
