// Four-state check that the top level's control outputs are known after reset.

`timescale 1ns/1ps

module bobbin_tpf_xcheck #(
  parameter int INPUT_DEPTH = 1
);

  // VIEW UNDER TEST
`ifdef XCHECK_NETLIST
  localparam string VIEW = "netlist";
`else
  localparam string VIEW = "RTL";
`endif

  // SETTINGS
  int    cycles = 5000;       // clk_core cycles after the power-up reset
  int    settle = 0;          // cycles after the power-up reset before the outputs are checked
  string resets = "both";     // reset pulsed in traffic: both, core, phy, reg or all
  int    reset_cycle = 1500;  // clk_core cycle of that reset
  real   powerup_ns = 30.0;   // data-path resets held after rst_reg_n falls at power-up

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
  logic [22:0]  scan_out;

  // A netlist is synthesized at one depth and has no parameter left.
`ifdef XCHECK_NETLIST
  bobbin_tpf dut (
`else
  bobbin_tpf #(
    .INPUT_DEPTH (INPUT_DEPTH)
  ) dut (
`endif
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
    .scan_in      ({23{1'bx}}),
    .scan_out     (scan_out)
  );

  // RESETS
  // Every register and input starts unknown. At power-up all three resets fall together and
  // the data-path resets stay low for three clk_reg cycles, since the registers are unknown
  // until rst_reg_n has acted on the third clk_reg edge (26.3 ns here). The run's own reset
  // then comes in traffic at exactly its minimum length, 16 ns for the data path and 80 ns
  // for the registers, starting and ending between clock edges.
  localparam real DATA_RESET_NS = 16.0;
  localparam real REG_RESET_NS = 80.0;

  logic data_running = 1'b0;
  logic reg_running = 1'b0;
  logic reset_started = 1'b0;
  logic reset_done = 1'b0;

  initial begin
    rst_core_n = 1'bx;
    rst_phy_n = 1'bx;
    rst_reg_n = 1'bx;
    #2.0;
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_reg_n = 1'b0;
    #(powerup_ns);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    data_running = 1'b1;
  end

  initial begin
    #2.0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reg_running = 1'b1;
  end

  initial begin
    wait (data_running);
    repeat (reset_cycle) @(posedge clk_core);
    #0.25;
    reset_started = 1'b1;
    case (resets)
      "both": begin
        rst_core_n = 1'b0;
        rst_phy_n = 1'b0;
        #(DATA_RESET_NS);
        rst_core_n = 1'b1;
        rst_phy_n = 1'b1;
      end
      "core": begin
        rst_core_n = 1'b0;
        #(DATA_RESET_NS);
        rst_core_n = 1'b1;
      end
      "phy": begin
        rst_phy_n = 1'b0;
        #(DATA_RESET_NS);
        rst_phy_n = 1'b1;
      end
      "reg": begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
      "all": begin
        rst_core_n = 1'b0;
        rst_phy_n = 1'b0;
        rst_reg_n = 1'b0;
        #(DATA_RESET_NS);
        rst_core_n = 1'b1;
        rst_phy_n = 1'b1;
        #(REG_RESET_NS - DATA_RESET_NS);
        rst_reg_n = 1'b1;
      end
      default: $fatal(1, "XCHECK FAIL bobbin_tpf: no reset named %s", resets);
    endcase
    reset_done = 1'b1;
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
      if (dut.u_lane0.bond_cmd == 3'd4) begin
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
  int reg_cycle = 0;

  int  unknown_count[string];
  real unknown_first[string];
  real unknown_last[string];

  task automatic report_unknown(string name);
    unknown++;
    if (unknown <= 10) begin
      $error("%s is unknown at %0t", name, $realtime);
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
  endtask

  // Every output that was unknown, once each, before the result line
  task automatic list_unknown();
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s: %0d samples from %0t to %0t", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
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

  // TRAFFIC AROUND THE RUN'S RESET
  int beats_before;
  int stripes_before;
  int acks_before;
  int beats_at_release;
  int stripes_at_release;
  int acks_at_release;
  int samples_at_release;

  initial begin
    wait (reset_started);
    beats_before = beats_sent;
    stripes_before = stripes;
    acks_before = acks;
    wait (reset_done);
    beats_at_release = beats_sent;
    stripes_at_release = stripes;
    acks_at_release = acks;
    samples_at_release = samples;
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
    string figures;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    void'($value$plusargs("powerup_ns=%f", powerup_ns));
    wait (data_running);
    repeat (cycles) @(posedge clk_core);
    #0.1;
    list_unknown();
    if (!reset_done) begin
      $error("XCHECK FAIL bobbin_tpf %s: the %s reset at cycle %0d did not end within %0d cycles",
             VIEW, resets, reset_cycle, cycles);
      $finish;
    end
    figures = $sformatf("%0d samples, %0d after the reset, beats %0d then %0d, stripes %0d then %0d, register accesses %0d then %0d",
                        samples, samples - samples_at_release, beats_before, beats_sent - beats_at_release,
                        stripes_before, stripes - stripes_at_release, acks_before, acks - acks_at_release);
    if (unknown == 0 && started_unknown && samples > samples_at_release
        && beats_before > 0 && stripes_before > 0 && acks_before > 0
        && beats_sent > beats_at_release && stripes > stripes_at_release && acks > acks_at_release) begin
      $display("XCHECK PASS bobbin_tpf %s depth %0d, power-up %0.1f ns, resets=%s at cycle %0d: 0 unknown in %s",
               VIEW, INPUT_DEPTH, powerup_ns, resets, reset_cycle, figures);
    end else begin
      $error("XCHECK FAIL bobbin_tpf %s depth %0d, power-up %0.1f ns, resets=%s at cycle %0d: %0d unknown in %s, start %s",
             VIEW, INPUT_DEPTH, powerup_ns, resets, reset_cycle, unknown, figures,
             started_unknown ? "unknown" : "known");
    end
    $finish;
  end

endmodule
