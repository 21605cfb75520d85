`timescale 1ns / 1ps

module tb_framer_wrap;

  localparam logic [2:0] CMD_PAUSE   = 3'd0;
  localparam logic [2:0] CMD_IDLE    = 3'd1;
  localparam logic [2:0] CMD_HEADER  = 3'd4;
  localparam logic [2:0] CMD_DATA    = 3'd5;
  localparam logic [2:0] CMD_TRAILER = 3'd6;

  // SETTINGS
  int stripes = 12;
  int preset = -1;               // sequence number deposited after the reset, -1 for none

  initial begin
    void'($value$plusargs("stripes=%d", stripes));
    void'($value$plusargs("preset=%h", preset));
  end

  // DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  command = CMD_PAUSE;
  logic        stripe_grant;
  logic [23:0] stripe_desc = '0;
  logic [5:0]  stripe_words = '0;
  logic        word_take;
  logic [63:0] word_data = '0;
  logic [2:0]  block_kind;
  logic [63:0] block_fields;

  tpf_lane_framer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .command      (command),
    .stripe_grant (stripe_grant),
    .stripe_desc  (stripe_desc),
    .stripe_words (stripe_words),
    .word_take    (word_take),
    .word_data    (word_data),
    .block_kind   (block_kind),
    .block_fields (block_fields)
  );

  always #0.5 clk = ~clk;

  // HEADER MONITOR
  int errors = 0;
  int headers_checked = 0;
  logic [15:0] expected = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && block_kind == CMD_HEADER) begin
      if (block_fields[31:16] !== expected) begin
        fail($sformatf("HEADER %0d carries sequence number %h, expected %h", headers_checked,
                       block_fields[31:16], expected));
      end
      if (block_fields[63:32] !== '0 || block_fields[15:0] !== '0) begin
        fail($sformatf("HEADER fields %h have bits outside the sequence number", block_fields));
      end
      expected = expected + 16'd1;
      headers_checked++;
    end
  end

  // STIMULUS
  task automatic send_stripe();
    command <= CMD_HEADER;
    stripe_desc <= 24'($urandom);
    stripe_words <= 6'($urandom_range(0, 32));
    @(posedge clk);
    repeat (32) begin
      command <= CMD_DATA;
      word_data <= {$urandom, $urandom};
      @(posedge clk);
    end
    command <= CMD_TRAILER;
    @(posedge clk);
  endtask

  task automatic data_reset();
    command <= CMD_PAUSE;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    data_reset();

    // Deposit between edges, while no HEADER is in flight
    if (preset >= 0) begin
      @(negedge clk);
      dut.sequence_next = 16'(preset);
      expected = 16'(preset);
    end
    @(posedge clk);

    for (int k = 0; k < stripes; k++) begin
      send_stripe();
    end
    command <= CMD_IDLE;
    repeat (6) @(posedge clk);
    if (headers_checked != stripes) begin
      fail($sformatf("%0d headers seen for %0d stripes", headers_checked, stripes));
    end
    $display("%0d headers checked, last sequence number %h", headers_checked, 16'(expected - 16'd1));

    // A data-path reset after the wrap starts again from 0
    data_reset();
    expected = '0;
    send_stripe();
    command <= CMD_IDLE;
    repeat (6) @(posedge clk);
    if (headers_checked != stripes + 1) begin
      fail("no HEADER after the data-path reset");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
