// Reset synchroniser built from plain flops, since the scan flops have no asynchronous reset.
module tpf_reset_sync (
  input  clk,
  input  rst_async_n,
  output rst_sync_n
);

  logic capture_n;  // may go metastable
  logic stable_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_async_n;
    stable_n <= capture_n;
  end

  assign rst_sync_n = stable_n;

endmodule
