// Four-phase handshake that keeps a copy of a source value in another clock domain.
module tpf_regs_crossing #(
  parameter int WIDTH = 1
) (
  input              src_clk,
  input              src_rst_n,
  input  [WIDTH-1:0] src_data,
  input              dst_clk,
  input              dst_rst_n,
  output [WIDTH-1:0] dst_data,
  output             dst_valid
);

  logic             req_q;
  logic             ack_q;
  logic             ack_seen;
  logic             req_seen;
  logic [WIDTH-1:0] hold_q;

  // SOURCE SIDE
  logic [1:0] flush_q;
  logic       launch;

  tpf_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // After a source reset the request stays low for two cycles, until the acknowledge
  // synchroniser holds a sampled value again.
  assign launch = flush_q[1] && !req_q && !ack_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      flush_q <= 2'b00;
    else
      flush_q <= {flush_q[0], 1'b1};
  end

  // Request phase
  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      req_q <= 1'b0;
    else if (launch)
      req_q <= 1'b1;
    else if (ack_seen)
      req_q <= 1'b0;
  end

  // The hold register has no reset and loads only as the request rises. A reset that
  // changed it could corrupt a capture that the destination has already started.
  always_ff @(posedge src_clk) begin
    if (src_rst_n && launch)
      hold_q <= src_data;
  end

  // DESTINATION SIDE
  logic             capture;
  logic             primed_q;
  logic             valid_q;
  logic [WIDTH-1:0] copy_q;

  tpf_sync #(.WIDTH(1)) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .q     (req_seen)
  );

  assign capture = req_seen && !ack_q;

  // The copy turns valid on the second capture after a destination reset. The first one
  // can carry a value that waited in the hold register for the whole reset.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b0;
      primed_q <= 1'b0;
      valid_q <= 1'b0;
      copy_q <= '0;
    end else begin
      ack_q <= req_seen;
      if (capture) begin
        primed_q <= 1'b1;
        valid_q <= primed_q;
        copy_q <= hold_q;
      end
    end
  end

  assign dst_data = copy_q;
  assign dst_valid = valid_q;

endmodule
