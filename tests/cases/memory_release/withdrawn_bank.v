module lane_bank_old (
  input         wclk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         rclk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
