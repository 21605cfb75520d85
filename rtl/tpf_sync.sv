// Two-flop synchroniser for each bit of an asynchronous input.
module tpf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
      settled <= '0;
    end else begin
      capture <= d;
      settled <= capture;
    end
  end

  assign q = settled;

endmodule
