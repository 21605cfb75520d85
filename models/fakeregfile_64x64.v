// Simulation model of the 64 x 64 two-clock register file macro.
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // READ CHECK
  // Each read must fetch a word written since the last read of its address, so a read
  // enable that rises with nothing to fetch stops the run. The first read of an address
  // is not judged, since the state before the first reset is random. Scan shift runs
  // with +regfile_unchecked, because its read enables follow the shifted flops.
  integer writes [0:63];        // writes to each address
  integer writes_read [0:63];   // writes counted at its last read
  reg     check_on;
  integer index;

  initial begin
    check_on = !$test$plusargs("regfile_unchecked");
    for (index = 0; index < 64; index = index + 1) begin
      writes[index] = 0;
      writes_read[index] = -1;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      writes[waddr_in] <= writes[waddr_in] + 1;
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (check_on && writes_read[raddr_in] == writes[raddr_in]) begin
        $error("address %0d read again with no write since its last read", raddr_in);
      end
      writes_read[raddr_in] <= writes[raddr_in];
    end
  end

endmodule
