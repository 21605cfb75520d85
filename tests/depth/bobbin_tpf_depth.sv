`timescale 1ns/1ps

// run_depth.sh sets the depth under test.
`ifndef TPF_INPUT_DEPTH
`define TPF_INPUT_DEPTH 3
`endif

module bobbin_tpf_depth (
  input  logic         clk_core,
  input  logic         clk_phy,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_phy_n,
  input  logic         rst_reg_n,
  input  logic         trace_tvalid,
  output logic         trace_tready,
  input  logic [511:0] trace_tdata,
  input  logic [63:0]  trace_tkeep,
  input  logic         trace_tlast,
  output logic [511:0] phy_tx_data,
  input  logic [7:0]   phy_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  bobbin_tpf #(
    .INPUT_DEPTH(`TPF_INPUT_DEPTH)
  ) u_tpf (
    .clk_core(clk_core),
    .clk_phy(clk_phy),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_phy_n(rst_phy_n),
    .rst_reg_n(rst_reg_n),
    .trace_tvalid(trace_tvalid),
    .trace_tready(trace_tready),
    .trace_tdata(trace_tdata),
    .trace_tkeep(trace_tkeep),
    .trace_tlast(trace_tlast),
    .phy_tx_data(phy_tx_data),
    .phy_ready(phy_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
