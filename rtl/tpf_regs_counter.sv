// 32-bit event counter in the clock domain of its events.
module tpf_regs_counter (
  input         clk,
  input         rst_n,
  input         pulse,
  output [31:0] count
);

  logic        pulse_q;
  logic [31:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q <= 1'b0;
      count_q <= '0;
    end else begin
      pulse_q <= pulse;
      count_q <= count_q + {31'd0, pulse_q};
    end
  end

  assign count = count_q;

endmodule
