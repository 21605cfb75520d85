// Four-state check that the top level's control outputs are known after reset.

`timescale 1ns/1ps

module bobbin_tpf_xcheck #(
  parameter int INPUT_DEPTH = 1
);

  // SETTINGS
  int    cycles = 5000;    // clk_core cycles after reset
  int    settle = 0;       // cycles after reset before the outputs are checked
  string resets = "both";  // data-path resets pulsed: both, core or phy

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_reg = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.21;
    forever #0.497 clk_phy = ~clk_phy;
  end

  initial begin
    #1.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // PORTS
  logic         rst_core_n;
  logic         rst_phy_n;
  logic         rst_reg_n;
  logic         trace_tvalid;
  logic         trace_tready;
  logic [511:0] trace_tdata;
  logic [63:0]  trace_tkeep;
  logic         trace_tlast;
  logic [511:0] phy_tx_data;
  logic [7:0]   phy_ready;
  logic         reg_req;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [18:0]  scan_out;

  bobbin_tpf #(
    .INPUT_DEPTH (INPUT_DEPTH)
  ) dut (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_phy_n    (rst_phy_n),
    .rst_reg_n    (rst_reg_n),
    .trace_tvalid (trace_tvalid),
    .trace_tready (trace_tready),
    .trace_tdata  (trace_tdata),
    .trace_tkeep  (trace_tkeep),
    .trace_tlast  (trace_tlast),
    .phy_tx_data  (phy_tx_data),
    .phy_ready    (phy_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      ({19{1'bx}}),
    .scan_out     (scan_out)
  );

  // RESETS
  // Every register and input starts unknown. Each reset is then held low for its minimum
  // length (16 ns for the data path, 80 ns for the registers) and released between edges.
  // With one data-path reset pulsed, the other goes from unknown straight to high.
  logic data_running = 1'b0;
  logic reg_running = 1'b0;

  initial begin
    rst_core_n = 1'bx;
    rst_phy_n = 1'bx;
    rst_reg_n = 1'bx;
    #2.0;
    rst_core_n = resets == "phy" ? 1'b1 : 1'b0;
    rst_phy_n = resets == "core" ? 1'b1 : 1'b0;
    rst_reg_n = 1'b0;
    #16.0;
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    data_running = 1'b1;
  end

  initial begin
    #2.0;
    #80.0;
    rst_reg_n = 1'b1;
    reg_running = 1'b1;
  end

  // TRACE SOURCE
  // Bursts of beats with random keeps and lasts, then idle periods long enough for early
  // closes. Data, keeps and lasts are unknown when not valid, and null bytes are unknown.
  int beats_sent = 0;
  int burst_left = 0;
  int idle_left = 100;
  int core_cycle = 0;

  function automatic logic [511:0] beat_data(logic [63:0] keep, int number);
    logic [511:0] data;
    for (int i = 0; i < 64; i++) begin
      data[8 * i +: 8] = keep[i] ? 8'(number + i) : 8'bx;
    end
    return data;
  endfunction

  function automatic logic [63:0] beat_keep();
    case ($urandom_range(3))
      0: return '1;
      1: return '0;
      2: return {$urandom, $urandom};
      default: return 64'(1) << $urandom_range(63);
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (!data_running) begin
      trace_tvalid <= 1'bx;
      trace_tdata <= 'x;
      trace_tkeep <= 'x;
      trace_tlast <= 1'bx;
    end else begin
      core_cycle <= core_cycle + 1;
      if (trace_tvalid === 1'b1 && trace_tready !== 1'b1) begin
        // hold the beat
      end else begin
        if (trace_tvalid === 1'b1) begin
          beats_sent <= beats_sent + 1;
        end
        trace_tvalid <= 1'b0;
        trace_tdata <= 'x;
        trace_tkeep <= 'x;
        trace_tlast <= 1'bx;
        if (idle_left > 0) begin
          idle_left <= idle_left - 1;
          if (idle_left == 1) begin
            burst_left <= 1 + $urandom_range(80);
          end
        end else if (burst_left > 0) begin
          logic [63:0] keep;
          keep = beat_keep();
          trace_tvalid <= 1'b1;
          trace_tkeep <= keep;
          trace_tdata <= beat_data(keep, core_cycle);
          trace_tlast <= $urandom_range(7) == 0;
          burst_left <= burst_left - 1;
          if (burst_left == 1) begin
            idle_left <= 150 + $urandom_range(600);
          end
        end
      end
    end
  end

  // PHY STATUS
  // All lanes ready, with one lane dropping once to take the link through training again.
  int phy_cycle = 0;
  int stripes = 0;

  always @(posedge clk_phy) begin
    if (!data_running) begin
      phy_ready <= 'x;
    end else begin
      phy_cycle <= phy_cycle + 1;
      phy_ready <= (phy_cycle >= 3000 && phy_cycle < 3030) ? 8'hEF : 8'hFF;
      if (dut.u_bond_ctrl.cmd == 3'd4) begin
        stripes <= stripes + 1;
      end
    end
  end

  // REGISTER ACCESSES
  // Reads of every address and writes of the two settings, one request after another.
  // Write data is unknown for reads, since the port ignores it.
  int acks = 0;
  int access = 0;

  always @(posedge clk_reg) begin
    if (!reg_running) begin
      reg_req <= 1'bx;
      reg_write <= 1'bx;
      reg_addr <= 'x;
      reg_wdata <= 'x;
    end else if (reg_req === 1'b1 && reg_ack !== 1'b1) begin
      // wait for the acknowledge
    end else begin
      if (reg_req === 1'b1) begin
        acks <= acks + 1;
      end
      reg_req <= 1'b0;
      reg_write <= 1'bx;
      reg_addr <= 'x;
      reg_wdata <= 'x;
      if ($urandom_range(3) == 0) begin
        reg_req <= 1'b1;
        reg_addr <= 4'(access);
        reg_write <= 1'b0;
        if (access % 7 == 1) begin
          reg_write <= 1'b1;
          reg_addr <= 4'd1;
          reg_wdata <= 32'd140 + 32'(access);
        end else if (access % 11 == 0) begin
          reg_write <= 1'b1;
          reg_addr <= 4'd0;
          reg_wdata <= 32'd1;
        end
        access <= access + 1;
      end
    end
  end

  // CHECKS
  int samples = 0;
  int unknown = 0;
  int phy_checked = 0;
  int reg_cycle = 0;

  task automatic report_unknown(string name);
    unknown++;
    if (unknown <= 10) begin
      $error("%s is unknown at %0t", name, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (data_running && core_cycle >= settle) begin
      samples++;
      if ($isunknown(trace_tready)) begin
        report_unknown("trace_tready");
      end
    end
  end

  always @(negedge clk_phy) begin
    if (data_running && phy_cycle >= settle) begin
      samples++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(phy_tx_data[64 * lane +: 64])) begin
          report_unknown($sformatf("phy_tx_data lane %0d", lane));
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_running) begin
      reg_cycle++;
      if (reg_cycle > settle) begin
        samples++;
        if ($isunknown(reg_ack)) begin
          report_unknown("reg_ack");
        end
        if ($isunknown(reg_rdata)) begin
          report_unknown("reg_rdata");
        end
      end
    end
  end

  // START STATE
  // A simulator that starts registers at 0 would pass every check, so the start is checked.
  logic started_unknown;

  initial begin
    #0.1;
    started_unknown = $isunknown(trace_tready) && $isunknown(reg_ack) && $isunknown(phy_tx_data);
  end

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("resets=%s", resets));
    wait (data_running);
    repeat (cycles) @(posedge clk_core);
    #0.1;
    if (unknown == 0 && started_unknown && beats_sent > 0 && stripes > 0 && acks > 0) begin
      $display("XCHECK PASS bobbin_tpf depth %0d resets=%s: %0d samples from %0d cycles after reset, %0d beats, %0d stripes, %0d register accesses, 0 unknown",
               INPUT_DEPTH, resets, samples, settle, beats_sent, stripes, acks);
    end else begin
      $error("XCHECK FAIL bobbin_tpf depth %0d resets=%s: %0d unknown in %0d samples from %0d cycles after reset, start %s, %0d beats, %0d stripes, %0d register accesses",
             INPUT_DEPTH, resets, unknown, samples, settle, started_unknown ? "unknown" : "known", beats_sent, stripes, acks);
    end
    $finish;
  end

endmodule
