// Register port between bobbin_tpf and the stand-in controller in its notch
module chip_notch;
  wire clk_reg;
  wire rst_reg_n;
  wire reg_req;
  wire reg_write;
  wire [3:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  bobbin_tpf u_tpf (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  controller_stub u_controller (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );
endmodule
