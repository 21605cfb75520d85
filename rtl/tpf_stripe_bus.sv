// Band register stage of the stripe bus and the return path of the lanes' space flags.
module tpf_stripe_bus (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [7:0]   in_lane_en,
  input  [511:0] in_data,
  input          in_frame_end,
  input  [23:0]  in_desc,
  output [7:0]   lane_wr_en,
  output [511:0] lane_wr_data,
  output [7:0]   lane_wr_frame_end,
  output [191:0] lane_wr_desc,
  input  [7:0]   lane_wr_space,
  output         space_ok
);

  logic [7:0] band_space;
  logic       space_ok_q;

  // BAND STAGE, ONE COPY ABOVE EACH LANE
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : gen_lane
      logic        wr_en_q;
      logic        frame_end_q;
      logic        space_q;
      logic        data_clk;
      logic        desc_clk;
      logic [63:0] data_q;
      logic [23:0] desc_q;

      // Control flops
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wr_en_q <= 1'b0;
          frame_end_q <= 1'b0;
          space_q <= 1'b0;
        end else begin
          wr_en_q <= in_lane_en[lane];
          frame_end_q <= in_frame_end;
          space_q <= lane_wr_space[lane];
        end
      end

      // Gated lane word
      tpf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_lane_en[lane]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= in_data[64*lane +: 64];
      end

      // Gated descriptor copy
      tpf_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (in_frame_end),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
      );

      always_ff @(posedge desc_clk) begin
        desc_q <= in_desc;
      end

      assign lane_wr_en[lane] = wr_en_q;
      assign lane_wr_frame_end[lane] = frame_end_q;
      assign lane_wr_data[64*lane +: 64] = data_q;
      assign lane_wr_desc[24*lane +: 24] = desc_q;
      assign band_space[lane] = space_q;
    end
  endgenerate

  // SPACE FLAG AT THE PACKER
  always_ff @(posedge clk) begin
    if (!rst_n)
      space_ok_q <= 1'b0;
    else
      space_ok_q <= &band_space;
  end

  assign space_ok = space_ok_q;

endmodule
