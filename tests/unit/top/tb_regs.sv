`timescale 1ns / 1ps

module tb_regs;

  // CLOCKS
  realtime core_half;
  realtime phy_half;
  realtime reg_half;
  realtime reg_period;
  realtime bound;

  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    int core_ps;
    int phy_ps;
    int reg_ps;
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 1000;
    if (!$value$plusargs("phy_ps=%d", phy_ps))
      phy_ps = 1000;
    if (!$value$plusargs("reg_ps=%d", reg_ps))
      reg_ps = 10000;
    core_half = core_ps / 2000.0;
    phy_half = phy_ps / 2000.0;
    reg_half = reg_ps / 2000.0;
    reg_period = reg_ps / 1000.0;
    bound = 12 * reg_period;
    $display("clocks: core %0d ps, phy %0d ps, reg %0d ps", core_ps, phy_ps, reg_ps);
  end

  initial begin
    #(0.137);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #(0.411);
    forever #(phy_half) clk_phy = ~clk_phy;
  end

  initial begin
    #(3.3);
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_rst_n;
  logic phy_rst_n;
  logic reg_rst_n;

  tpf_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n & rst_phy_n),
    .rst_sync_n  (core_rst_n)
  );

  tpf_reset_sync u_phy_reset_sync (
    .clk         (clk_phy),
    .rst_async_n (rst_core_n & rst_phy_n),
    .rst_sync_n  (phy_rst_n)
  );

  tpf_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] idle_close;
  logic        idle_close_valid;
  logic        frame_closed = 1'b0;
  logic        link_enable;
  logic        link_enable_valid;
  logic [1:0]  link_state = '0;
  logic [7:0]  phy_ready_seen = '0;
  logic        stripe_started = 1'b0;

  tpf_regs dut (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .idle_close        (idle_close),
    .idle_close_valid  (idle_close_valid),
    .frame_closed      (frame_closed),
    .clk_phy           (clk_phy),
    .phy_rst_n         (phy_rst_n),
    .link_enable       (link_enable),
    .link_enable_valid (link_enable_valid),
    .link_state        (link_state),
    .phy_ready_seen    (phy_ready_seen),
    .stripe_started    (stripe_started)
  );

  // ERRORS
  int errors = 0;
  bit started = 1'b0;

  initial begin
    #(150.0);
    started = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // VALUE HISTORIES
  // Each history holds the times at which a value started to hold. A value is acceptable
  // at time t if it held at some moment in [t - bound, t].
  class history;
    realtime when[$];
    longint value[$];

    function void push(input realtime now, input longint v);
      if (value.size() > 0 && value[value.size() - 1] == v)
        return;
      when.push_back(now);
      value.push_back(v);
      while (when.size() > 2 && when[1] < now - 4000.0) begin
        void'(when.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function bit held(input longint v, input realtime from_time);
      realtime end_time;
      end_time = 1.0e12;
      for (int i = value.size() - 1; i >= 0; i--) begin
        if (end_time < from_time)
          return 1'b0;
        if (value[i] == v)
          return 1'b1;
        end_time = when[i];
      end
      return 1'b0;
    endfunction

    function longint current();
      return value[value.size() - 1];
    endfunction
  endclass

  history idle_close_history = new();
  history link_enable_history = new();
  history frame_count_history = new();
  history stripe_count_history = new();
  history link_status_history = new();

  // Times at which a setting last had to change in the data path
  realtime idle_close_change = 0.0;
  realtime link_enable_change = 0.0;
  realtime reg_release = 0.0;
  realtime reg_assert = 0.0;
  realtime data_release = 0.0;

  always @(negedge rst_reg_n) begin
    reg_assert = $realtime;
  end

  always @(posedge rst_reg_n) begin
    reg_release = $realtime;
    idle_close_history.push($realtime, 16'h0080);
    link_enable_history.push($realtime, 1);
  end

  always @(posedge (rst_core_n & rst_phy_n)) begin
    data_release = $realtime;
  end

  // STATUS SOURCES
  longint frame_count_model = 0;
  longint stripe_count_model = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n)
      frame_count_model = 0;
    else if (frame_closed)
      frame_count_model = (frame_count_model + 1) & 64'hFFFF_FFFF;
    frame_count_history.push($realtime, frame_count_model);
    frame_closed <= ($urandom_range(0, 99) < 15);
  end

  always @(posedge clk_phy) begin
    if (!phy_rst_n)
      stripe_count_model = 0;
    else if (stripe_started)
      stripe_count_model = (stripe_count_model + 1) & 64'hFFFF_FFFF;
    stripe_count_history.push($realtime, stripe_count_model);
    link_status_history.push($realtime, {phy_ready_seen, 6'd0, link_state});
    stripe_started <= ($urandom_range(0, 99) < 3);
    if ($urandom_range(0, 99) < 2)
      link_state <= 2'($urandom_range(0, 2));
    if ($urandom_range(0, 99) < 2)
      phy_ready_seen <= 8'($urandom);
  end

  // REGISTER MODEL AND REQUESTER
  logic        control_model;
  logic [15:0] idle_close_model;
  logic        ack_before;
  logic        reset_before;
  int          wait_cycles;
  int          gap;
  int          requests;
  int          back_to_back;
  int          clamped;
  int          reads_per_address [16];
  int          writes_per_address [16];

  function automatic logic [31:0] idle_close_wdata();
    case ($urandom_range(0, 7))
      0: return {16'($urandom), 16'd0};
      1: return {16'($urandom), 16'd127};
      2: return {16'($urandom), 16'd128};
      3: return {16'($urandom), 16'd129};
      4: return {16'($urandom), 16'($urandom_range(0, 127))};
      5: return {16'($urandom), 16'hFFFF};
      default: return $urandom;
    endcase
  endfunction

  task automatic next_request();
    logic [3:0] address;
    logic       write;
    address = ($urandom_range(0, 3) == 0) ? 4'($urandom_range(5, 15)) : 4'($urandom_range(0, 4));
    write = $urandom_range(0, 1) == 1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    if (write && address == 4'h1)
      reg_wdata <= idle_close_wdata();
    else
      reg_wdata <= $urandom;
    requests++;
  endtask

  task automatic check_completion();
    logic [31:0] expected;
    if (reg_write) begin
      writes_per_address[reg_addr]++;
      if (reg_rdata != 32'd0)
        fail($sformatf("write to %0h returned rdata %08h", reg_addr, reg_rdata));
      if (!reg_rst_n)
        return;
      if (reg_addr == 4'h0) begin
        control_model = reg_wdata[0];
        link_enable_history.push($realtime, control_model);
        link_enable_change = $realtime;
      end
      if (reg_addr == 4'h1) begin
        if (reg_wdata[15:0] < 16'd128)
          clamped++;
        idle_close_model = (reg_wdata[15:0] < 16'd128) ? 16'd128 : reg_wdata[15:0];
        idle_close_history.push($realtime, idle_close_model);
        idle_close_change = $realtime;
      end
      return;
    end
    reads_per_address[reg_addr]++;
    case (reg_addr)
      4'h0: begin
        expected = {31'd0, control_model};
        if (reg_rdata != expected)
          fail($sformatf("CONTROL read %08h, expected %08h", reg_rdata, expected));
      end
      4'h1: begin
        expected = {16'd0, idle_close_model};
        if (reg_rdata != expected)
          fail($sformatf("IDLE_CLOSE read %08h, expected %08h", reg_rdata, expected));
      end
      4'h2: begin
        if (reg_rdata[31:16] != 16'd0 || reg_rdata[7:2] != 6'd0)
          fail($sformatf("LINK_STATUS read %08h has bits set outside its fields", reg_rdata));
        else if (!link_status_history.held(longint'(reg_rdata), $realtime - bound))
          fail($sformatf("LINK_STATUS read %08h, not current within 12 cycles", reg_rdata));
      end
      4'h3: begin
        if (!frame_count_history.held(longint'(reg_rdata), $realtime - bound))
          fail($sformatf("FRAME_COUNT read %0d, not current within 12 cycles (now %0d)",
                         reg_rdata, frame_count_model));
      end
      4'h4: begin
        if (!stripe_count_history.held(longint'(reg_rdata), $realtime - bound))
          fail($sformatf("STRIPE_COUNT read %0d, not current within 12 cycles (now %0d)",
                         reg_rdata, stripe_count_model));
      end
      default: begin
        if (reg_rdata != 32'd0)
          fail($sformatf("unused address %0h read %08h", reg_addr, reg_rdata));
      end
    endcase
  endtask

  initial begin
    control_model = 1'b1;
    idle_close_model = 16'h0080;
    ack_before = 1'b0;
    reset_before = 1'b1;
    wait_cycles = 0;
    gap = 0;
  end

  bit traffic = 1'b0;

  always @(posedge clk_reg) begin
    if (started)
      port_cycle();
  end

  task automatic port_cycle();
    // Port rules
    if (reg_ack && ack_before)
      fail("reg_ack high in two consecutive cycles");
    if (reg_ack && !reg_req)
      fail("reg_ack without a request");
    if (reg_ack && reset_before)
      fail("reg_ack high after a reset edge");
    if (!reg_ack && reg_rdata != 32'd0)
      fail($sformatf("reg_rdata %08h outside an acknowledge", reg_rdata));

    // Completion
    if (reg_req && reg_ack) begin
      check_completion();
      wait_cycles = 0;
      if (traffic && $urandom_range(0, 1) == 1) begin
        back_to_back++;
        next_request();
      end else begin
        reg_req <= 1'b0;
        gap = $urandom_range(0, 4);
      end
    end else if (reg_req) begin
      if (reg_rst_n && rst_reg_n)
        wait_cycles++;
      if (wait_cycles > 30)
        fail("request not acknowledged within 30 cycles");
    end else if (traffic) begin
      if (gap > 0)
        gap--;
      else
        next_request();
    end

    // Register model reset
    if (!reg_rst_n) begin
      control_model = 1'b1;
      idle_close_model = 16'h0080;
    end

    ack_before = reg_ack;
    reset_before = !reg_rst_n;
  endtask

  // SETTINGS IN THE DATA PATH
  bit core_reset_before = 1'b1;
  bit phy_reset_before = 1'b1;
  int idle_close_checked = 0;
  int link_enable_checked = 0;

  // The data path keeps its settings through a register reset, so a value set up to 12 cycles
  // before the reset stays acceptable until 12 cycles after it ends.
  function automatic realtime setting_window();
    if (!rst_reg_n || $realtime - reg_release < bound)
      return reg_assert - bound;
    return $realtime - bound;
  endfunction

  function automatic bit settled_since(input realtime change);
    realtime latest;
    latest = change;
    if (reg_release > latest)
      latest = reg_release;
    if (data_release > latest)
      latest = data_release;
    return $realtime - latest >= bound;
  endfunction

  always @(posedge clk_core) begin
    if (!started) begin
    end else if (core_reset_before && idle_close_valid)
      fail("idle_close_valid high after a reset edge");
    else if (idle_close_valid && !idle_close_history.held(longint'(idle_close), setting_window()))
      fail($sformatf("idle_close %0d was not set within 12 cycles", idle_close));
    if (rst_reg_n && reg_rst_n && rst_core_n && rst_phy_n && core_rst_n
        && settled_since(idle_close_change)) begin
      idle_close_checked++;
      if (!idle_close_valid || longint'(idle_close) != idle_close_history.current())
        fail($sformatf("idle_close %0d valid %0d, register holds %0d for 12 cycles",
                       idle_close, idle_close_valid, idle_close_history.current()));
    end
    core_reset_before = !core_rst_n;
  end

  always @(posedge clk_phy) begin
    if (!started) begin
    end else if (phy_reset_before && link_enable_valid)
      fail("link_enable_valid high after a reset edge");
    else if (link_enable_valid && !link_enable_history.held(longint'(link_enable), setting_window()))
      fail($sformatf("link_enable %0d was not set within 12 cycles", link_enable));
    if (rst_reg_n && reg_rst_n && rst_core_n && rst_phy_n && phy_rst_n
        && settled_since(link_enable_change)) begin
      link_enable_checked++;
      if (!link_enable_valid || longint'(link_enable) != link_enable_history.current())
        fail($sformatf("link_enable %0d valid %0d, register holds %0d for 12 cycles",
                       link_enable, link_enable_valid, link_enable_history.current()));
    end
    phy_reset_before = !phy_rst_n;
  end

  // RESETS IN EACH HANDSHAKE PHASE
  // Crossings: 0 idle_close, 1 link_enable, 2 frame count, 3 phy status.
  // Sides: 0 source, 1 destination. Phase: {req, ack}.
  int phase_hits [4][2][4];

  function automatic int phase_of(input int crossing);
    case (crossing)
      0: return {dut.u_idle_close_crossing.req_q, dut.u_idle_close_crossing.ack_q};
      1: return {dut.u_link_enable_crossing.req_q, dut.u_link_enable_crossing.ack_q};
      2: return {dut.u_frame_count_crossing.req_q, dut.u_frame_count_crossing.ack_q};
      default: return {dut.u_phy_status_crossing.req_q, dut.u_phy_status_crossing.ack_q};
    endcase
  endfunction

  // A register reset acts on the source of crossings 0 and 1 and the destination of 2 and 3
  always @(negedge reg_rst_n) begin
    if (traffic) begin
      phase_hits[0][0][phase_of(0)]++;
      phase_hits[1][0][phase_of(1)]++;
      phase_hits[2][1][phase_of(2)]++;
      phase_hits[3][1][phase_of(3)]++;
    end
  end

  always @(negedge core_rst_n) begin
    if (traffic) begin
      phase_hits[0][1][phase_of(0)]++;
      phase_hits[2][0][phase_of(2)]++;
    end
  end

  always @(negedge phy_rst_n) begin
    if (traffic) begin
      phase_hits[1][1][phase_of(1)]++;
      phase_hits[3][0][phase_of(3)]++;
    end
  end

  function automatic bit phases_covered(input int minimum);
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < 4; p++)
          if (phase_hits[c][s][p] < minimum)
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit addresses_covered();
    for (int a = 0; a < 16; a++)
      if (reads_per_address[a] < 3 || writes_per_address[a] < 3)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic pulse_data_reset();
    realtime length;
    int which;
    // Mostly near the minimum length, sometimes long enough for writes to land inside
    if ($urandom_range(0, 4) == 0)
      length = 200.0 + $urandom_range(0, 600000) / 1000.0;
    else
      length = 16.0 + $urandom_range(0, 8000) / 1000.0;
    which = $urandom_range(0, 2);
    if (which != 1)
      rst_core_n = 1'b0;
    if (which != 0)
      rst_phy_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    realtime length;
    length = 80.0 + $urandom_range(0, 60000) / 1000.0;
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // Wait for a crossing to enter a phase, then reset one side
  task automatic reset_in_phase(input int crossing, input int side, input int phase);
    bit reg_side;
    int polls;
    reg_side = (crossing < 2) ? (side == 0) : (side == 1);
    polls = 0;
    while (phase_of(crossing) != phase && polls < 20000) begin
      #(0.05);
      polls++;
    end
    // The register reset takes two clk_reg edges to act, so it starts early by a random amount
    #($urandom_range(0, 1000) / 1000.0);
    if (reg_side)
      pulse_reg_reset();
    else
      pulse_data_reset();
  endtask

  // CAPTURE STABILITY
  // The hold register must be stable for at least one destination period before a capture.
  realtime hold_change [4];
  int      captures [4];

  logic [15:0] idle_close_hold;
  logic        link_enable_hold;
  logic [31:0] frame_count_hold;
  logic [41:0] phy_status_hold;

  // Hold registers are sampled just after their source edges
  always @(posedge clk_reg) begin
    #0.01;
    if (dut.u_idle_close_crossing.hold_q !== idle_close_hold)
      hold_change[0] = $realtime - 0.01;
    if (dut.u_link_enable_crossing.hold_q !== link_enable_hold)
      hold_change[1] = $realtime - 0.01;
    idle_close_hold = dut.u_idle_close_crossing.hold_q;
    link_enable_hold = dut.u_link_enable_crossing.hold_q;
  end

  always @(posedge clk_core) begin
    #0.01;
    if (dut.u_frame_count_crossing.hold_q !== frame_count_hold)
      hold_change[2] = $realtime - 0.01;
    frame_count_hold = dut.u_frame_count_crossing.hold_q;
  end

  always @(posedge clk_phy) begin
    #0.01;
    if (dut.u_phy_status_crossing.hold_q !== phy_status_hold)
      hold_change[3] = $realtime - 0.01;
    phy_status_hold = dut.u_phy_status_crossing.hold_q;
  end

  task automatic check_capture(input int crossing, input bit capture, input realtime period);
    if (!capture || !started)
      return;
    captures[crossing]++;
    if ($realtime - hold_change[crossing] < period)
      fail($sformatf("crossing %0d captured data that changed %0.3f ns before", crossing,
                     $realtime - hold_change[crossing]));
  endtask

  always @(posedge clk_core) check_capture(0, dut.u_idle_close_crossing.capture, 2 * core_half);
  always @(posedge clk_phy) check_capture(1, dut.u_link_enable_crossing.capture, 2 * phy_half);
  always @(posedge clk_reg) check_capture(2, dut.u_frame_count_crossing.capture, reg_period);
  always @(posedge clk_reg) check_capture(3, dut.u_phy_status_crossing.capture, reg_period);

  // MAIN SEQUENCE
  int attempts;

  initial begin
    int seconds_limit;
    #(200.0);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_reg_n = 1'b1;
    #(100.0);
    traffic = 1'b1;
    #(3000.0);

    attempts = 0;
    while (!(phases_covered(2) && addresses_covered()) && attempts < 3000) begin
      int crossing;
      int side;
      int phase;
      crossing = $urandom_range(0, 3);
      side = $urandom_range(0, 1);
      phase = $urandom_range(0, 3);
      if (phase_hits[crossing][side][phase] < 2)
        reset_in_phase(crossing, side, phase);
      else if (phases_covered(2) || $urandom_range(0, 9) == 0)
        reset_in_phase(crossing, side, phase);
      else
        continue;
      attempts++;
      #(150.0 + $urandom_range(0, 400000) / 1000.0);
    end

    // Both resets together, then quiet traffic
    fork
      pulse_reg_reset();
      pulse_data_reset();
    join
    #(3000.0);
    traffic = 1'b0;
    wait (!reg_req);
    #(200.0);

    // REPORT AND COVERAGE
    $display("requests %0d, back-to-back %0d, clamped writes %0d, reset attempts %0d",
             requests, back_to_back, clamped, attempts);
    $display("setting checks after settling: idle_close %0d, link_enable %0d",
             idle_close_checked, link_enable_checked);
    $display("captures checked for stable data: %0d %0d %0d %0d", captures[0], captures[1],
             captures[2], captures[3]);
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 2; s++)
        $display("crossing %0d side %0s: resets in phases {req,ack} 00 %0d, 01 %0d, 10 %0d, 11 %0d",
                 c, s == 0 ? "source" : "destination", phase_hits[c][s][0],
                 phase_hits[c][s][1], phase_hits[c][s][2], phase_hits[c][s][3]);
    if (!phases_covered(2))
      fail("a reset was not applied twice in every handshake phase of every side");
    for (int a = 0; a < 16; a++)
      if (reads_per_address[a] < 3 || writes_per_address[a] < 3)
        fail($sformatf("address %0h read %0d and written %0d times", a,
                       reads_per_address[a], writes_per_address[a]));
    if (clamped < 10)
      fail("too few IDLE_CLOSE writes below the minimum");
    if (back_to_back < 100)
      fail("too few back-to-back requests");
    if (idle_close_checked < 1000 || link_enable_checked < 1000)
      fail("settings were too rarely checked after settling");
    if (errors == 0)
      $display("TEST PASS tb_regs");
    else
      $display("TEST FAIL tb_regs with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $display("TEST FAIL tb_regs watchdog");
    $finish;
  end

endmodule
