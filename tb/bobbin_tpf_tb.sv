`timescale 1ns/1ps

// The depth test wraps the design in a module of its own.
`ifndef TPF_TB_DUT
`define TPF_TB_DUT bobbin_tpf
`endif

module bobbin_tpf_tb;

  import tpf_tb_pkg::*;
  import tpf_tb_model_pkg::*;
  import tpf_tb_rx_pkg::*;

  // PORTS
  logic clk_core = 0;
  logic clk_phy = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_phy_n = 0;
  logic rst_reg_n = 0;
  logic trace_tvalid = 0;
  logic trace_tready;
  logic [511:0] trace_tdata = '0;
  logic [63:0] trace_tkeep = '0;
  logic trace_tlast = 0;
  logic [511:0] phy_tx_data;
  logic [7:0] phy_ready = '0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  `TPF_TB_DUT dut (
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

  localparam int ADDR_CONTROL = 0;
  localparam int ADDR_IDLE_CLOSE = 1;
  localparam int ADDR_LINK_STATUS = 2;
  localparam int ADDR_FRAME_COUNT = 3;
  localparam int ADDR_STRIPE_COUNT = 4;

  localparam int KEEP_FULL = 0;
  localparam int KEEP_RANDOM = 1;
  localparam int KEEP_SPARSE = 2;
  localparam int KEEP_ONE = 3;
  localparam int KEEP_MIXED = 4;

  // BENCH STATE
  link_env env;
  trace_model model;
  link_check link;
  string test_name;
  int seed = 0;
  int phy_ppm = 0;
  bit hunt = 0;
  realtime run_limit_ns = 0.0;
  realtime period_ns = 0.0;
  realtime reg_clock_ns = 0.0;

  longint core_count = 0;
  longint accepted = 0;
  longint tready_lows = 0;
  bit core_judging = 0;
  bit reg_judging = 0;

  // resets as the bench drives them
  bit dp_reset_port = 0;
  realtime dp_assert_t = 0.0;
  realtime dp_release_t = 0.0;
  bit reg_reset_port = 0;
  realtime reg_assert_t = 0.0;
  realtime reg_release_t = 0.0;
  bit check_after_release = 0;
  bit tready_up = 0;

  // expected register contents
  int control_value = 0;
  int idle_close_value = 0;
  bit last_ack = 0;

  typedef struct {
    bit write;
    int addr;
    logic [31:0] data;
  } reg_op_t;

  reg_op_t reg_queue[$];
  reg_op_t reg_current;
  bit reg_busy = 0;
  bit reg_hold_queue = 0;
  int reg_posted = 0;
  int reg_completed = 0;
  logic [31:0] reg_last_result = '0;
  realtime reg_start_t = 0.0;
  bit [7:0] ready_wanted = '0;

  // stimulus
  typedef struct {
    int kind;  // 0 beat, 1 idle, 2 mark
    int cycles;
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    bit burst;
  } item_t;

  item_t script[$];
  bit script_on_port = 0;  // the beat on the port came from the script
  bit stream_on = 0;
  int stream_valid_pct = 0;
  int stream_keep = 0;
  int stream_tlast_pct = 0;
  bit trace_burst = 0;
  int burst_run = 0;
  bit burst_broken = 0;
  longint mark_cycle[$];
  longint mark_accepted[$];
  int peak_words = 0;
  bit track_peak = 0;

  // skewed receiver
  int skew_delay[LANES];
  int skew_shift[LANES];
  realtime skew_start[LANES];
  logic [63:0] skew_line[LANES][$];
  logic [63:0] skew_previous[LANES];
  bit skew_started[LANES];

  // CLOCKS
  // Half periods are whole picoseconds, as the simulator rounds delays to them, so
  // the periods that the checks use are the ones the clocks run at.
  realtime core_high = 0.0;
  realtime core_low = 0.0;
  realtime phy_high = 0.0;
  realtime phy_low = 0.0;
  realtime phy_offset = 0.0;
  realtime reg_half = 0.0;
  bit clocks_on = 0;
  bit core_stopped = 0;     // clk_core held low
  bit phy_stopped = 0;      // clk_phy held low
  realtime core_edge_t = 0.0;
  realtime phy_edge_t = 0.0;

  function automatic realtime half_period(realtime ns);
    return $floor(ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    clk_core = 0;
    wait (clocks_on);
    forever begin
      #(core_low);
      wait (!core_stopped);
      clk_core = 1;
      #(core_high);
      clk_core = 0;
    end
  end

  initial begin
    clk_phy = 0;
    wait (clocks_on);
    #(phy_offset);
    forever begin
      #(phy_low);
      wait (!phy_stopped);
      clk_phy = 1;
      #(phy_high);
      clk_phy = 0;
    end
  end

  initial begin
    clk_reg = 0;
    wait (clocks_on);
    #(0.37 * reg_half);
    forever begin
      #(reg_half);
      clk_reg = 1;
      #(reg_half);
      clk_reg = 0;
    end
  end

  // RANDOM STIMULUS
  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [63:0] make_keep(int mode);
    logic [63:0] keep;
    int choice;
    int width;
    case (mode)
      KEEP_FULL:
        keep = '1;
      KEEP_RANDOM:
        keep = {$urandom, $urandom};
      KEEP_SPARSE: begin
        keep = '0;
        repeat (1 + $urandom_range(2))
          keep[$urandom_range(63)] = 1'b1;
      end
      KEEP_ONE: begin
        keep = '0;
        keep[$urandom_range(63)] = 1'b1;
      end
      default: begin
        choice = $urandom_range(99);
        width = 1 + $urandom_range(62);
        if (choice < 55)
          keep = '1;
        else if (choice < 70)
          keep = {$urandom, $urandom};
        else if (choice < 80) begin
          keep = '0;
          repeat (1 + $urandom_range(2))
            keep[$urandom_range(63)] = 1'b1;
        end
        else if (choice < 85)
          keep = '0;
        else if (choice < 95)
          keep = (64'd1 << width) - 64'd1;
        else
          keep = ~((64'd1 << width) - 64'd1);
      end
    endcase
    return keep;
  endfunction

  function automatic void add_beat(logic [63:0] keep, bit last, bit burst = 0);
    item_t item;
    item.kind = 0;
    item.cycles = 0;
    item.data = random_data();
    item.keep = keep;
    item.last = last;
    item.burst = burst;
    script.push_back(item);
  endfunction

  function automatic void add_beats(int count, int keep_mode, int tlast_pct, bit burst = 0);
    for (int i = 0; i < count; i++)
      add_beat(make_keep(keep_mode), $urandom_range(99) < tlast_pct, burst);
  endfunction

  // beats holding exactly this many kept bytes, full beats first
  function automatic void add_bytes(int count, bit last_on_final = 0);
    int rest;
    rest = count;
    while (rest > 0) begin
      if (rest >= 64) begin
        add_beat('1, last_on_final && rest == 64);
        rest -= 64;
      end
      else begin
        add_beat((64'd1 << rest) - 64'd1, last_on_final);
        rest = 0;
      end
    end
  endfunction

  function automatic void add_idle(int cycles);
    item_t item;
    if (cycles <= 0)
      return;
    item.kind = 1;
    item.cycles = cycles;
    item.data = '0;
    item.keep = '0;
    item.last = 0;
    item.burst = 0;
    script.push_back(item);
  endfunction

  function automatic void add_mark();
    item_t item;
    item.kind = 2;
    item.cycles = 0;
    item.data = '0;
    item.keep = '0;
    item.last = 0;
    item.burst = 0;
    script.push_back(item);
  endfunction

  function automatic void next_beat();
    while (script.size() > 0 && script[0].kind == 2) begin
      mark_cycle.push_back(core_count);
      mark_accepted.push_back(accepted);
      void'(script.pop_front());
    end
    if (script.size() > 0) begin
      if (script[0].kind == 1) begin
        drive_idle();
        script[0].cycles--;
        if (script[0].cycles <= 0)
          void'(script.pop_front());
      end
      else begin
        trace_tvalid <= 1'b1;
        trace_tdata <= script[0].data;
        trace_tkeep <= script[0].keep;
        trace_tlast <= script[0].last;
        trace_burst <= script[0].burst;
        script_on_port = 1;
        void'(script.pop_front());
      end
    end
    else if (stream_on && $urandom_range(99) < stream_valid_pct) begin
      trace_tvalid <= 1'b1;
      trace_tdata <= random_data();
      trace_tkeep <= make_keep(stream_keep);
      trace_tlast <= $urandom_range(99) < stream_tlast_pct;
      trace_burst <= 1'b0;
      script_on_port = 0;
    end
    else
      drive_idle();
  endfunction

  // Data, keep and last carry noise while tvalid is low.
  function automatic void drive_idle();
    script_on_port = 0;
    trace_tvalid <= 1'b0;
    trace_tdata <= random_data();
    trace_tkeep <= {$urandom, $urandom};
    trace_tlast <= $urandom_range(1);
    trace_burst <= 1'b0;
  endfunction

  // TRACE PORT
  always @(posedge clk_core) begin : trace_port
    realtime t;
    bit taken;
    epoch current;
    t = $realtime;
    core_edge_t = t;
    core_count++;
    taken = trace_tvalid === 1'b1 && trace_tready === 1'b1;
    current = model.current;
    current.core_edge(t);
    if (!dp_reset_port) begin
      if (taken)
        current.beat(t, trace_tdata, trace_tkeep, trace_tlast);
      else if (trace_tvalid)
        current.close_gap();
      else
        current.idle(t);
    end
    if (taken)
      accepted++;
    if (trace_tvalid && trace_burst) begin
      if (taken && !burst_broken)
        burst_run++;
      else if (!taken)
        burst_broken = 1;
    end
    if (track_peak)
      for (int n = 0; n < LANES; n++)
        if (current.occupancy_estimate(n) > peak_words)
          peak_words = current.occupancy_estimate(n);
    tready_check(t);
    if (trace_tvalid !== 1'b1 || taken)
      next_beat();
  end

  function automatic void tready_check(realtime t);
    epoch current;
    if (!core_judging)
      return;
    if ($isunknown(trace_tready)) begin
      fail("trace_tready is unknown");
      return;
    end
    if (check_after_release) begin
      check_after_release = 0;
      if (trace_tready)
        fail("trace_tready high in the first cycle after a data-path reset");
    end
    if (dp_reset_port) begin
      if (t > dp_assert_t + core_reset_ns() && trace_tready)
        fail("trace_tready high during a data-path reset");
      return;
    end
    if (trace_tready) begin
      tready_up = 1;
      return;
    end
    if (trace_tvalid)
      tready_lows++;
    if (!tready_up)
      return;
    current = model.current;
    if (current.upper_occupancy() < BUFFER_WORDS - 56 && current.closes_possible - current.headers < DESC_ENTRIES / 2 - 2)
      fail($sformatf("trace_tready low with at most %0d words and %0d descriptors in any lane, %0.1f ns after a data-path reset",
                     current.upper_occupancy(), current.closes_possible - current.headers, t - dp_release_t));
  endfunction

  // PHY PORT
  always @(posedge clk_phy)
    phy_ready <= ready_wanted;

  always @(posedge clk_phy) begin : phy_port
    realtime t;
    logic [63:0] word;
    logic [63:0] delayed;
    t = $realtime;
    phy_edge_t = t;
    env.ready_sample(phy_ready, t);
    model.current.phy_edge(t);
    if (!hunt)
      link.sample(phy_tx_data, t);
    else begin
      for (int n = 0; n < LANES; n++) begin
        skew_line[n].push_back(phy_tx_data[64*n +: 64]);
        if (skew_line[n].size() <= skew_delay[n])
          continue;
        delayed = skew_line[n].pop_front();
        if (skew_shift[n] == 0)
          word = delayed;
        else
          word = (skew_previous[n] >> skew_shift[n]) | (delayed << (64 - skew_shift[n]));
        skew_previous[n] = delayed;
        if (t < skew_start[n])
          continue;
        if (!skew_started[n]) begin
          skew_started[n] = 1;
          link.start_hunt(n);
        end
        link.sample_lane(n, word, t);
      end
      link.collect_hunt();
    end
  end

  // RESETS
  function automatic void set_resets(bit core_n, bit phy_n, bit reg_n);
    realtime t;
    bit dp_now;
    t = $realtime;
    rst_core_n = core_n;
    rst_phy_n = phy_n;
    rst_reg_n = reg_n;
    dp_now = !core_n || !phy_n;
    if (dp_now && !dp_reset_port) begin
      dp_reset_port = 1;
      dp_assert_t = t;
      tready_up = 0;
      model.reset_asserted();
      link.reset_assert(t);
      env.link_enable.change(t, t + phy_reset_ns(), 0);
      env.idle_close.change(t, t + core_reset_ns(), NEVER);
    end
    else if (!dp_now && dp_reset_port) begin
      dp_reset_port = 0;
      dp_release_t = t;
      check_after_release = 1;
      link.reset_release(t);
      env.link_enable.change(t, t + setting_window_ns(), control_value);
      env.idle_close.change(t, t + setting_window_ns(), idle_close_value);
      if (reg_reset_port) begin
        env.link_enable.hold_open(t);
        env.idle_close.hold_open(t);
      end
    end
    if (!reg_n && !reg_reset_port) begin
      reg_reset_port = 1;
      reg_assert_t = t;
      env.link_enable.hold_open(t);
      env.idle_close.hold_open(t);
    end
    else if (reg_n && reg_reset_port) begin
      reg_reset_port = 0;
      reg_release_t = t;
      control_value = CONTROL_RESET;
      idle_close_value = IDLE_CLOSE_RESET;
      env.link_enable.release_held(t + setting_window_ns());
      env.idle_close.release_held(t + setting_window_ns());
      env.link_enable.change(t, t + setting_window_ns(), control_value);
      env.idle_close.change(t, t + setting_window_ns(), idle_close_value);
      reg_start_t = t;
      reg_release_access(t);
    end
  endfunction

  // Pulses start at a random point of the clock periods.
  task automatic pulse_resets(bit core, bit phy, bit regs, realtime data_ns, realtime reg_ns);
    realtime first;
    realtime second;
    #($urandom_range(0, 997) * 0.001 * core_period_ns);
    set_resets(!core && rst_core_n, !phy && rst_phy_n, !regs && rst_reg_n);
    if (!(core || phy))
      data_ns = 0.0;
    if (!regs)
      reg_ns = 0.0;
    first = data_ns < reg_ns ? data_ns : reg_ns;
    second = data_ns < reg_ns ? reg_ns : data_ns;
    if (first > 0.0) begin
      #(first);
      if (data_ns <= reg_ns)
        set_resets(1, 1, rst_reg_n);
      else
        set_resets(rst_core_n, rst_phy_n, 1);
    end
    #(second - first);
    set_resets(1, 1, 1);
  endtask

  // The data path stays in reset until a clk_reg cycle after the register reset
  // has acted, which takes three clk_reg cycles at power-up.
  task automatic power_on(bit [7:0] ready = 8'hFF);
    realtime start;
    realtime data_ns;
    realtime reg_ns;
    data_ns = 4.0 * reg_period_ns;
    if (data_ns < DATA_RESET_MIN_NS)
      data_ns = DATA_RESET_MIN_NS;
    reg_ns = data_ns + 6.0 * reg_period_ns;
    if (reg_ns < REG_RESET_MIN_NS + reg_period_ns)
      reg_ns = REG_RESET_MIN_NS + reg_period_ns;
    core_judging = 0;
    reg_judging = 0;
    ready_wanted = ready;
    start = $realtime;
    set_resets(0, 0, 0);
    #(reset_settle_ns());
    core_judging = 1;
    link.begin_judging();
    #(start + data_ns - $realtime);
    reg_judging = 1;
    #($urandom_range(0, 997) * 0.001 * core_period_ns);
    set_resets(1, 1, 0);
    #(start + reg_ns - $realtime);
    set_resets(1, 1, 1);
  endtask

  // REGISTER PORT
  // Requests queue up and go out from the clk_reg process, so a request
  // that follows a completion keeps reg_req high.
  always @(posedge clk_reg) begin : reg_port
    realtime t;
    t = $realtime;
    if (reg_judging) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else begin
        if (reg_ack && last_ack)
          fail("reg_ack high in two consecutive cycles");
        if (reg_ack && !reg_req)
          fail("reg_ack without a request");
        if (reg_ack && reg_reset_port && t > reg_assert_t + 4.0 * reg_period_ns)
          fail("reg_ack during rst_reg_n");
        if (!reg_ack && reg_rdata !== '0)
          fail($sformatf("reg_rdata %08h with reg_ack low", reg_rdata));
      end
    end
    last_ack = reg_ack === 1'b1;

    if (reg_busy && reg_req === 1'b1 && reg_ack === 1'b1) begin
      reg_done(reg_current.write, reg_current.addr, reg_current.data, reg_rdata, t);
      reg_last_result = reg_rdata;
      reg_completed++;
      reg_busy = 0;
    end
    if (reg_busy && !reg_reset_port && t - reg_start_t > 64.0 * reg_period_ns) begin
      fail($sformatf("no reg_ack within 64 cycles for address %0d", reg_current.addr));
      reg_completed++;
      reg_busy = 0;
    end
    if (!reg_busy && reg_queue.size() > 0 && !reg_reset_port && !reg_hold_queue) begin
      reg_current = reg_queue.pop_front();
      reg_req <= 1'b1;
      reg_write <= reg_current.write;
      reg_addr <= reg_current.addr[3:0];
      reg_wdata <= reg_current.data;
      reg_busy = 1;
      reg_start_t = t;
    end
    else if (!reg_busy) begin
      reg_req <= 1'b0;
      reg_write <= $urandom_range(1);
      reg_addr <= $urandom_range(15);
      reg_wdata <= $urandom;
    end
  end

  // a queued request goes out as soon as rst_reg_n ends
  function automatic void reg_release_access(realtime t);
    reg_hold_queue = 0;
    if (reg_busy || reg_queue.size() == 0)
      return;
    reg_current = reg_queue.pop_front();
    reg_req = 1'b1;
    reg_write = reg_current.write;
    reg_addr = reg_current.addr[3:0];
    reg_wdata = reg_current.data;
    reg_busy = 1;
    reg_start_t = t;
  endfunction

  function automatic int reg_post(bit write, int addr, logic [31:0] data);
    reg_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    reg_queue.push_back(op);
    reg_posted++;
    return reg_posted;
  endfunction

  // held back until rst_reg_n ends, then presented at once
  function automatic int reg_post_at_release(bit write, int addr, logic [31:0] data);
    reg_hold_queue = 1;
    return reg_post(write, addr, data);
  endfunction

  task automatic reg_wait(int ticket);
    while (reg_completed < ticket)
      @(posedge clk_reg);
  endtask

  task automatic reg_access(bit write, int addr, logic [31:0] data, output logic [31:0] result, input bit hold = 0);
    int ticket;
    ticket = reg_post(write, addr, data);
    if (hold)
      return;
    reg_wait(ticket);
    result = reg_last_result;
  endtask

  // with hold set the next request follows with reg_req still high
  task automatic reg_write_task(int addr, logic [31:0] data, bit hold = 0);
    logic [31:0] result;
    reg_access(1, addr, data, result, hold);
  endtask

  task automatic reg_read_task(int addr, output logic [31:0] result);
    reg_access(0, addr, 32'h0, result, 0);
  endtask

  task automatic reg_read_check(int addr, bit hold = 0);
    logic [31:0] result;
    reg_access(0, addr, 32'h0, result, hold);
  endtask

  // register model and read checks at the completing edge
  function automatic void reg_done(bit write, int addr, logic [31:0] data, logic [31:0] result, realtime t);
    int value;
    epoch current;
    realtime window;
    int low;
    int high;
    window = setting_window_ns();
    if ($isunknown(result)) begin
      fail($sformatf("reg_rdata unknown at address %0d", addr));
      return;
    end
    if (write) begin
      if (result != 0)
        fail($sformatf("reg_rdata %08h after a write to address %0d", result, addr));
      if (addr == ADDR_CONTROL) begin
        control_value = data[0];
        env.link_enable.change(t, t + window, control_value);
      end
      else if (addr == ADDR_IDLE_CLOSE) begin
        value = data[15:0];
        if (value < IDLE_CLOSE_MIN)
          value = IDLE_CLOSE_MIN;
        idle_close_value = value;
        env.idle_close.change(t, t + window, idle_close_value);
      end
      return;
    end
    current = model.current;

    // A snapshot needs edges of its source clock after the register reset.
    if (addr == ADDR_FRAME_COUNT && core_edge_t < reg_release_t)
      fail("FRAME_COUNT read acknowledged with no clk_core edge since rst_reg_n ended");
    if ((addr == ADDR_LINK_STATUS || addr == ADDR_STRIPE_COUNT) && phy_edge_t < reg_release_t)
      fail($sformatf("address %0d read acknowledged with no clk_phy edge since rst_reg_n ended", addr));

    case (addr)
      ADDR_CONTROL:
        if (result != control_value)
          fail($sformatf("CONTROL reads %08h, expected %08h", result, control_value));
      ADDR_IDLE_CLOSE:
        if (result != idle_close_value)
          fail($sformatf("IDLE_CLOSE reads %08h, expected %08h", result, idle_close_value));
      ADDR_LINK_STATUS: begin
        if (result[31:16] != 0 || result[7:2] != 0 || result[1:0] == 3)
          fail($sformatf("LINK_STATUS reads %08h", result));
        if (!hunt && !recent_data_reset(t)) begin
          if (!link.status_seen(result[1:0], t - window - link_lag_ns(), t + link_lag_ns())
              && !(result[1:0] == 0 && env.disturbed_since(link.am_first_t - link_lag_ns(), t)))
            fail($sformatf("LINK_STATUS state %0d, not seen on the lanes in the last 12 clk_reg cycles", result[1:0]));
        end
        if (!env.ready_seen(result[15:8], t - window - 4.0 * phy_period_ns, t))
          fail($sformatf("LINK_STATUS phy_ready %02h, not seen in the last 12 clk_reg cycles", result[15:8]));
      end
      ADDR_FRAME_COUNT: begin
        if (!recent_data_reset(t)) begin
          low = current.headers_before(t - window - 4.0 * phy_period_ns);
          if (current.certain_before(t - window - 40.0 * core_period_ns) > low)
            low = current.certain_before(t - window - 40.0 * core_period_ns);
          high = current.closes_possible;
          if (result < low || result > high)
            fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", result, low, high));
        end
      end
      ADDR_STRIPE_COUNT: begin
        if (!recent_data_reset(t)) begin
          low = current.headers_before(t - window - 4.0 * phy_period_ns);
          high = current.headers + 1;
          if (result < low || result > high)
            fail($sformatf("STRIPE_COUNT reads %0d, expected %0d to %0d", result, low, high));
        end
      end
      default:
        if (result != 0)
          fail($sformatf("address %0d reads %08h, expected 0", addr, result));
    endcase
  endfunction

  function automatic bit recent_data_reset(realtime t);
    if (dp_reset_port)
      return 1;
    return dp_release_t > 0.0 && t - dp_release_t < setting_window_ns() + 2.0 * reset_settle_ns();
  endfunction

  // WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // a training that starts after this call and reaches running
  // a training completed after the count of first markers was taken
  task automatic wait_trained(int mark, string reason, int limit = 4000);
    int cycles;
    cycles = 0;
    while (!(link.first_markers > mark && link.running())) begin
      @(posedge clk_phy);
      if (++cycles > limit) begin
        fail($sformatf("link not running %0d clk_phy cycles after %s", limit, reason));
        return;
      end
    end
  endtask

  task automatic wait_running(string reason, int limit = 4000);
    int cycles;
    cycles = 0;
    while (!link.running()) begin
      @(posedge clk_phy);
      if (++cycles > limit) begin
        fail($sformatf("link not running %0d clk_phy cycles after %s", limit, reason));
        return;
      end
    end
  endtask

  // A background stream may keep trace_tvalid high, so only the script's own beats are awaited.
  task automatic run_script(int limit = 20000);
    int cycles;
    cycles = 0;
    @(posedge clk_core);
    while (script.size() > 0 || (trace_tvalid === 1'b1 && script_on_port)) begin
      @(posedge clk_core);
      if (++cycles > limit) begin
        fail("input script stalled");
        script.delete();
        return;
      end
    end
  endtask

  task automatic stream(int valid_pct, int keep_mode, int tlast_pct);
    stream_valid_pct = valid_pct;
    stream_keep = keep_mode;
    stream_tlast_pct = tlast_pct;
    stream_on = 1;
  endtask

  // every kept byte sent must come out
  task automatic drain(string reason, int limit = 10000);
    int cycles;
    stream_on = 0;
    run_script();
    cycles = 0;
    while (trace_tvalid === 1'b1 || !model.current.drained()) begin
      @(posedge clk_core);
      if (++cycles > limit) begin
        fail($sformatf("%0d kept bytes not delivered %0d clk_core cycles after %s", model.current.pending.size(), limit, reason));
        return;
      end
    end
  endtask

  task automatic set_ready(bit [7:0] value);
    ready_wanted = value;
    repeat (2) @(posedge clk_phy);
  endtask

  function automatic int per_thousand(longint beats, longint cycles);
    if (cycles <= 0)
      return 0;
    return int'(beats * 1000 / cycles);
  endfunction

  // TESTS
  // Sustained full beats measured after the lane buffers have filled.
  task automatic test_throughput(int tlast_pct, string figure);
    longint start_beats;
    longint start_cycles;
    longint window;
    int rate;
    power_on();
    wait_running("power-on");
    stream(100, KEEP_FULL, tlast_pct);
    for (int cycle = 0; cycle < 8000 && tready_lows == 0; cycle++)
      @(posedge clk_core);
    core_cycles(500);
    window = 8000;
    start_beats = accepted;
    start_cycles = core_count;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    core_cycles(window);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    rate = per_thousand(accepted - start_beats, core_count - start_cycles);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < 875)
      fail($sformatf("%0d beats in 1000 cycles, below 875", rate));
    drain("sustained input");
  endtask

  // An early close before each burst, long before in one and just before in the other.
  task automatic test_burst();
    int lowest;
    int highest_words;
    int close_point[2];
    lowest = 1024;
    highest_words = 0;
    close_point[0] = 128;
    close_point[1] = 990;
    power_on();
    wait_running("power-on");
    for (int round = 0; round < 2; round++) begin
      reg_write_task(ADDR_IDLE_CLOSE, close_point[round]);
      core_cycles(200);
      add_beats(40, KEEP_FULL, 10);
      add_idle(1000);
      run_script();
      burst_run = 0;
      burst_broken = 0;
      peak_words = 0;
      track_peak = 1;
      add_beats(1024, KEEP_FULL, 10, 1);
      run_script();
      core_cycles(400);
      track_peak = 0;
      note($sformatf("burst %0d: %0d beats accepted with trace_tready high, highest lane estimate %0d words",
                     round, burst_run, peak_words));
      if (burst_run < lowest)
        lowest = burst_run;
      if (peak_words > highest_words)
        highest_words = peak_words;
      drain("burst");
    end
    $display("FIGURE burst_beats_accepted %0d", lowest);
    $display("FIGURE burst_peak_lane_words %0d", highest_words);
    if (lowest < 1024)
      fail($sformatf("only %0d beats of a 1024-beat burst accepted without a drop of trace_tready", lowest));
  endtask

  // 483 full beats then 69 idle cycles, below the idle close
  task automatic test_bursty();
    int rate;
    power_on();
    wait_running("power-on");
    mark_cycle.delete();
    mark_accepted.delete();
    for (int period = 0; period < 22; period++) begin
      if (period == 1)
        add_mark();
      add_beats(483, KEEP_FULL, 5);
      add_idle(69);
    end
    add_mark();
    run_script();
    rate = per_thousand(mark_accepted[1] - mark_accepted[0], mark_cycle[1] - mark_cycle[0]);
    $display("FIGURE bursty_beats_per_1000_cycles %0d", rate);
    if ((mark_accepted[1] - mark_accepted[0]) * 1000 < 875 * (mark_cycle[1] - mark_cycle[0]))
      fail($sformatf("bursty input runs at %0d beats in 1000 cycles", rate));
    drain("bursty input");
  endtask

  // full-rate input while the link is held down, then released
  task automatic test_link_hold();
    logic [31:0] status;
    int mark;
    longint stalls;
    power_on();
    wait_running("power-on");
    stream(100, KEEP_FULL, 10);
    core_cycles(300);

    // ALL LANES DOWN
    mark = link.first_markers;
    set_ready(8'h00);
    peak_words = 0;
    track_peak = 1;
    core_cycles(1500);
    reg_read_task(ADDR_LINK_STATUS, status);
    if (status[1:0] != 0)
      fail($sformatf("LINK_STATUS %08h with every phy_ready low", status));
    note($sformatf("held down: highest lane estimate %0d words, %0d input stalls", peak_words, tready_lows));
    $display("FIGURE hold_peak_lane_words %0d", peak_words);
    track_peak = 0;
    set_ready(8'hFF);
    wait_trained(mark, "phy_ready returned");
    core_cycles(1500);

    // ONE LANE DOWN
    mark = link.first_markers;
    set_ready(8'hDF);
    core_cycles(1200);
    set_ready(8'hFF);
    wait_trained(mark, "lane 5 returned");
    core_cycles(800);

    // LINK DISABLED
    reg_write_task(ADDR_CONTROL, 0);
    core_cycles(1500);
    reg_read_task(ADDR_LINK_STATUS, status);
    if (status[1:0] != 0)
      fail($sformatf("LINK_STATUS %08h with LINK_ENABLE 0", status));

    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set");
    core_cycles(800);
    drain("link held down");

    // SMALL FRAMES FILL THE DESCRIPTOR ENTRIES
    reg_write_task(ADDR_CONTROL, 0);
    core_cycles(300);
    stalls = tready_lows;
    for (int i = 0; i < 22; i++) begin
      add_bytes(1 + $urandom_range(100));
      add_idle(130);
    end
    core_cycles(22 * 131 + 500);
    if (tready_lows == stalls)
      fail("22 frames held with the link down and trace_tready never fell");
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set");
    drain("small frames held");

    // LANE 0 FILLS FIRST
    // Frames of 1985 to 1992 bytes put 32 words into lane 0 and 31 into every
    // other lane, so only lane 0's space flag can stop the input in time.
    reg_write_task(ADDR_CONTROL, 0);
    core_cycles(300);
    stalls = tready_lows;
    for (int i = 0; i < 10; i++) begin
      add_bytes(1985 + $urandom_range(7));
      add_idle(130);
    end
    core_cycles(10 * 162 + 500);
    if (tready_lows == stalls)
      fail("ten frames held with the link down and trace_tready never fell");
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set");
    drain("frames longer in lane 0");

    check_held_fill();
    check_waiting_close();
    phy_stop_backlog();
  endtask

  // one lane's phy_ready drops in the middle of a stripe
  task automatic test_lane_drop();
    int lengths[8] = '{1, 3, 20, 60, 150, 400, 7, 100};
    int lane;
    int trained_before;
    int cycles;
    power_on();
    wait_running("power-on");
    stream(100, KEEP_FULL, 10);
    for (int round = 0; round < 8; round++) begin
      lane = (round * 3 + 2) % LANES;
      cycles = 0;
      while (!(link.state == LS_STRIPE && link.data_count == 4 + 3 * round)) begin
        @(posedge clk_phy);
        if (++cycles > 5000) begin
          fail("no stripe in progress under full-rate input");
          break;
        end
      end
      trained_before = link.first_markers;
      ready_wanted[lane] = 1'b0;
      repeat (lengths[round]) @(posedge clk_phy);
      ready_wanted[lane] = 1'b1;
      if (lengths[round] >= 20) begin
        cycles = 0;
        while (!(link.first_markers > trained_before && link.running())) begin
          @(posedge clk_phy);
          if (++cycles > 3000) begin
            fail($sformatf("no training within 3000 clk_phy cycles after lane %0d returned", lane));
            break;
          end
        end
      end
      core_cycles(400);
    end
    drain("lane drops");
  endtask

  // the IDLE_CLOSE value in force, probed with gaps of value-1 and value
  task automatic probe_idle_close(int value);
    add_bytes(200);
    add_idle(value - 1);
    add_bytes(130);
    add_idle(value);
    add_bytes(70);
    add_idle(value + 3);
    run_script();
  endtask

  task automatic test_registers();
    logic [31:0] result;
    int values[8] = '{32'h1234_0000, 0, 1, 'h7F, 'h80, 'h81, 'hFFFF, 32'hABCD_00C8};
    int mark;
    power_on();

    // RESET VALUES
    for (int addr = 0; addr < 16; addr++)
      reg_read_check(addr);
    wait_running("power-on");
    reg_read_check(ADDR_LINK_STATUS);

    // CONTROL
    reg_write_task(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_read_check(ADDR_CONTROL);
    core_cycles(800);
    reg_read_check(ADDR_LINK_STATUS);
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 32'hFFFF_FFFF, 1);
    reg_read_check(ADDR_CONTROL);
    wait_trained(mark, "LINK_ENABLE set");
    reg_read_check(ADDR_LINK_STATUS);

    // IDLE_CLOSE AND ITS MINIMUM
    foreach (values[i]) begin
      reg_write_task(ADDR_IDLE_CLOSE, values[i], 1);
      reg_read_check(ADDR_IDLE_CLOSE, i % 2);
    end
    reg_write_task(ADDR_IDLE_CLOSE, 200);
    core_cycles(200);
    probe_idle_close(200);
    reg_write_task(ADDR_IDLE_CLOSE, 5);
    core_cycles(200);
    probe_idle_close(128);
    reg_write_task(ADDR_IDLE_CLOSE, 'hA03);
    core_cycles(200);
    probe_idle_close('hA03);
    reg_write_task(ADDR_IDLE_CLOSE, 128);
    core_cycles(200);

    // READ-ONLY AND UNUSED ADDRESSES
    for (int addr = 2; addr < 16; addr++)
      reg_write_task(addr, $urandom, addr % 2);
    for (int addr = 0; addr < 16; addr++)
      reg_read_check(addr, addr % 3 == 0);

    // COUNTS AFTER QUIET TRAFFIC
    add_beats(100, KEEP_MIXED, 20);
    add_idle(300);
    add_bytes(2048 * 2 + 77);
    run_script();
    drain("register traffic");
    core_cycles(300);
    reg_read_check(ADDR_FRAME_COUNT, 1);
    reg_read_check(ADDR_STRIPE_COUNT);
    if (model.current.headers != model.current.frames)
      fail("stripes and frames differ after draining");

    // EVEN AND ODD NUMBERS OF WRITES, THEN EACH RESET ALONE
    for (int which = 0; which < 3; which++)
      for (int parity = 0; parity < 2; parity++) begin
        if (parity == 1)
          reg_write_task(ADDR_IDLE_CLOSE, 500, 1);
        reg_write_task(ADDR_IDLE_CLOSE, 300, 1);
        reg_write_task(ADDR_IDLE_CLOSE, 260, 1);
        if (parity == 1)
          reg_write_task(ADDR_CONTROL, 1, 1);
        reg_write_task(ADDR_CONTROL, 0, 1);
        reg_write_task(ADDR_CONTROL, 0);
        repeat (14) @(posedge clk_reg);
        probe_idle_close(260);
        mark = link.first_markers;
        pulse_resets(which == 0, which == 1, which == 2, DATA_RESET_MIN_NS, REG_RESET_MIN_NS);
        repeat (14) @(posedge clk_reg);
        if (which == 2) begin
          reg_read_check(ADDR_CONTROL, 1);
          reg_read_check(ADDR_IDLE_CLOSE);
          wait_trained(mark, "rst_reg_n with LINK_ENABLE 0");
          probe_idle_close(128);
        end
        else begin
          core_cycles(1500);
          if (link.running())
            fail("link runs after a data-path reset with LINK_ENABLE 0");
          probe_idle_close(260);
          mark = link.first_markers;
          reg_write_task(ADDR_CONTROL, 1);
          wait_trained(mark, "LINK_ENABLE set after a data-path reset");
        end
        reg_write_task(ADDR_IDLE_CLOSE, 128);
        drain("writes and a reset");
      end

    // rst_reg_n ALONE DOES NOT STOP TRAFFIC
    stream(90, KEEP_MIXED, 10);
    core_cycles(600);
    pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS);
    reg_read_check(ADDR_IDLE_CLOSE);
    core_cycles(1000);
    drain("rst_reg_n in traffic");
    reg_read_check(ADDR_FRAME_COUNT, 1);
    reg_read_check(ADDR_STRIPE_COUNT);
  endtask

  // each reset alone and together, in traffic
  task automatic test_resets();
    int mark;
    int ticket;
    power_on();
    wait_running("power-on");
    stream(100, KEEP_MIXED, 10);
    core_cycles(1500);

    // DATA-PATH RESETS ALONE IN TRAFFIC
    // The input stays valid, so a beat waits in the first cycle after each.
    for (int which = 0; which < 2; which++) begin
      mark = link.first_markers;
      pulse_resets(which == 0, which == 1, 0, DATA_RESET_MIN_NS + $urandom_range(30) * core_period_ns, 0.0);
      wait_trained(mark, which == 0 ? "rst_core_n" : "rst_phy_n");
      core_cycles(1200);
    end

    // REGISTER RESET ALONE, AN ACCESS IN ITS FIRST CYCLE
    ticket = reg_post_at_release(0, ADDR_IDLE_CLOSE, 0);
    pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS + $urandom_range(100) * 0.1 * reg_period_ns);
    reg_wait(ticket);
    reg_write_task(ADDR_IDLE_CLOSE, 150);
    core_cycles(1000);

    // MINIMUM LENGTHS ALONE
    mark = link.first_markers;
    pulse_resets(1, 0, 0, DATA_RESET_MIN_NS, 0.0);
    wait_trained(mark, "16 ns rst_core_n");
    core_cycles(600);
    mark = link.first_markers;
    pulse_resets(0, 1, 0, DATA_RESET_MIN_NS, 0.0);
    wait_trained(mark, "16 ns rst_phy_n");
    core_cycles(600);
    ticket = reg_post_at_release(1, ADDR_IDLE_CLOSE, 170);
    pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS);
    reg_wait(ticket);
    reg_read_check(ADDR_IDLE_CLOSE);
    core_cycles(600);

    // TOGETHER
    mark = link.first_markers;
    pulse_resets(1, 1, 0, DATA_RESET_MIN_NS, 0.0);
    wait_trained(mark, "16 ns rst_core_n and rst_phy_n");
    core_cycles(600);
    mark = link.first_markers;
    ticket = reg_post_at_release(0, ADDR_CONTROL, 0);
    pulse_resets(1, 1, 1, DATA_RESET_MIN_NS, REG_RESET_MIN_NS);
    reg_wait(ticket);
    wait_trained(mark, "all three resets");
    core_cycles(600);

    // BACK TO BACK
    mark = link.first_markers;
    pulse_resets(1, 0, 0, DATA_RESET_MIN_NS + 4.0 * core_period_ns, 0.0);
    #(7.0 * core_period_ns);
    pulse_resets(0, 1, 0, DATA_RESET_MIN_NS, 0.0);
    wait_trained(mark, "two resets in a row");
    core_cycles(600);

    // A RESET DURING TRAINING
    pulse_resets(0, 1, 0, DATA_RESET_MIN_NS, 0.0);
    core_cycles(150);
    mark = link.first_markers;
    pulse_resets(1, 0, 0, DATA_RESET_MIN_NS, 0.0);
    wait_trained(mark, "reset during training");
    core_cycles(800);
    drain("resets");

    // REGISTER RESETS WITH A DATA-PATH CLOCK STOPPED
    // A register reset needs only clk_reg, so clk_core or clk_phy may stop across
    // it, and a status read posted for the end of the reset must wait for the
    // clock. The stops come ever later after two frames close, so they walk
    // through the phases of the status handshakes.
    for (int trial = 0; trial < 14; trial++) begin
      add_bytes(2 * FRAME_BYTES);
      run_script();
      if (trial < 10) begin
        core_cycles(16 + 8 * trial);
        core_stopped = 1;
        ticket = reg_post_at_release(0, ADDR_FRAME_COUNT, 0);
      end
      else begin
        core_cycles(400 + 20 * (trial - 10));
        phy_stopped = 1;
        ticket = reg_post_at_release(0, trial % 2 ? ADDR_LINK_STATUS : ADDR_STRIPE_COUNT, 0);
      end
      pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS + 2.0 * reg_period_ns);
      #(15.0 * reg_period_ns);
      core_stopped = 0;
      phy_stopped = 0;
      reg_wait(ticket);
      reg_read_check(ADDR_FRAME_COUNT);
    end
    drain("register resets with a clock stopped");
    reg_read_check(ADDR_FRAME_COUNT);
    reg_read_check(ADDR_STRIPE_COUNT);

    check_enable_written_in_reset(1);
    check_enable_written_in_reset(0);
  endtask

  // a reset in each clk_reg cycle of a setting's transfer
  task automatic test_reset_transfer();
    int value;
    bit control;
    int expected;
    int mark;
    power_on();
    wait_running("power-on");
    value = 128;
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 13; offset++) begin
        control = offset % 2;
        value = value == 200 ? 300 : 200;
        add_bytes(500 + $urandom_range(1000));
        run_script();
        if (control)
          reg_write_task(ADDR_CONTROL, 0);
        else
          reg_write_task(ADDR_IDLE_CLOSE, value);
        repeat (offset) @(posedge clk_reg);
        mark = link.first_markers;
        pulse_resets(which == 0, which == 1, which == 2, DATA_RESET_MIN_NS, REG_RESET_MIN_NS);
        repeat (14) @(posedge clk_reg);
        expected = idle_close_value;
        if (control && which != 2) begin
          core_cycles(600);
          if (link.running())
            fail("link runs after a data-path reset with LINK_ENABLE 0");
          probe_idle_close(expected);
          mark = link.first_markers;
          reg_write_task(ADDR_CONTROL, 1);
          wait_trained(mark, "LINK_ENABLE set after the reset");
        end
        else if (which != 2) begin
          wait_trained(mark, "the reset");
          probe_idle_close(expected);
        end
        else begin
          // The reset may cut the transfer of LINK_ENABLE 0 short.
          core_cycles(600);
          wait_running("rst_reg_n");
          probe_idle_close(expected);
        end
        drain("a reset during a setting transfer");
      end
  endtask

  // short, early and odd frames
  task automatic test_short_frames();
    int counts[14] = '{1, 7, 8, 9, 63, 64, 65, 120, 128, 448, 449, 1000, 1983, 2047};
    logic [31:0] result;
    logic [63:0] keep;
    power_on();
    wait_running("power-on");

    // KEEP-ZERO TLAST AFTER A FULL AND AN EARLY CLOSE
    add_bytes(2048);
    add_beat('0, 1);
    add_bytes(3 * 64);
    add_idle(140);
    add_beat('0, 1);
    add_bytes(5);
    add_beat('0, 1);
    add_idle(140);
    add_beat('0, 1);
    add_beat('0, 0);
    add_idle(140);

    // TLAST ON THE LAST BYTE OF A FRAME
    add_bytes(2048, 1);
    add_bytes(10);
    add_bytes(2048, 1);
    add_idle(140);
    add_bytes(2040);
    add_beat(64'hFF00_0000_0000_0000, 1);
    add_beat(64'h0000_0000_0000_0001, 1);
    add_idle(140);
    run_script();

    // EARLY CLOSES ON AND BETWEEN WORD BOUNDARIES
    foreach (counts[i]) begin
      add_bytes(counts[i], i % 3 == 0);
      add_idle(129 + $urandom_range(20));
    end
    run_script();

    // GAPS OF EXACTLY IDLE_CLOSE - 1 AND IDLE_CLOSE
    add_bytes(300);
    add_idle(127);
    add_bytes(300);
    add_idle(128);
    add_bytes(64);
    add_idle(128);
    run_script();

    // 61 BEATS, A PAUSE BELOW THE IDLE CLOSE, MORE TRAFFIC
    add_beats(61, KEEP_FULL, 0);
    add_idle(100);
    add_beats(200, KEEP_FULL, 10);
    add_idle(150);
    add_beats(61, KEEP_FULL, 0);
    add_idle(127);
    add_beats(61, KEEP_FULL, 0);
    add_idle(150);
    run_script();

    // SPARSE KEEPS AND GAPS
    stream(70, KEEP_MIXED, 15);
    core_cycles(3000);
    stream(60, KEEP_SPARSE, 30);
    core_cycles(1500);
    stream_on = 0;
    add_idle(200);
    run_script();

    // TINY FRAMES, ONE STRIPE EACH
    for (int i = 0; i < 12; i++) begin
      keep = make_keep(KEEP_SPARSE);
      add_beat(keep, i % 2);
      add_idle(130);
    end
    run_script();

    // ONE-BYTE BEATS EVERY SECOND CYCLE WITH IDLE_CLOSE WRITTEN TO 1
    reg_write_task(ADDR_IDLE_CLOSE, 1, 1);
    reg_read_check(ADDR_IDLE_CLOSE);
    core_cycles(200);
    for (int i = 0; i < 2300; i++) begin
      add_beat(make_keep(KEEP_ONE), $urandom_range(9) == 0);
      add_idle(1);
    end
    run_script();
    drain("short frames");
    reg_read_check(ADDR_FRAME_COUNT);
    reg_read_check(ADDR_STRIPE_COUNT);
  endtask

  // lanes seen through different delays, locked late on sync headers
  task automatic test_skew();
    int cycles;
    bit locked;
    for (int n = 0; n < LANES; n++) begin
      skew_delay[n] = $urandom_range(6);
      skew_shift[n] = $urandom_range(63);
      skew_start[n] = (150 + $urandom_range(600)) * phy_period_ns;
      note($sformatf("lane %0d: %0d words late, %0d bits shifted, receiver from %0.0f ns",
                     n, skew_delay[n], skew_shift[n], skew_start[n]));
    end
    power_on(8'h00);
    cycles = 0;
    locked = 0;
    while (!locked) begin
      @(posedge clk_phy);
      locked = 1;
      for (int n = 0; n < LANES; n++)
        if (link.rx[n].state != RX_STREAM || link.rx[n].scrambled_bits < 58)
          locked = 0;
      if (++cycles > 4000) begin
        fail("lane receivers found no block lock on the IDLE stream");
        break;
      end
    end
    set_ready(8'hFF);
    wait_running("phy_ready set");
    if (!link.aligned)
      fail("lanes not aligned on the first marker");
    stream(95, KEEP_MIXED, 10);
    core_cycles(5200);
    drain("skewed lanes");
    if (link.markers < 2)
      fail($sformatf("only %0d markers seen", link.markers));
  endtask

  // everything at random
  task automatic test_random();
    int action;
    int lane;
    int mark;
    bit reset_done;
    power_on();
    wait_running("power-on");
    for (int step = 0; step < 40; step++) begin
      action = $urandom_range(9);
      case (action)
        0, 1, 2:
          stream(40 + $urandom_range(60), $urandom_range(4), $urandom_range(30));
        3: begin
          stream_on = 0;
          add_idle(50 + $urandom_range(300));
          run_script();
        end
        4:
          reg_write_task(ADDR_IDLE_CLOSE, $urandom_range(300));
        5: begin
          lane = $urandom_range(7);
          ready_wanted[lane] = 1'b0;
          repeat (1 + $urandom_range(80)) @(posedge clk_phy);
          ready_wanted[lane] = 1'b1;
        end
        6:
          reg_read_check($urandom_range(15));
        7:
          if (step % 4 == 0)
            pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS + $urandom_range(40) * 0.1 * reg_period_ns);
        8: begin
          add_beats(32 + $urandom_range(200), KEEP_FULL, 10);
          run_script();
        end
        default:
          if (step > 20 && !reset_done) begin
            reset_done = 1;
            mark = link.first_markers;
            pulse_resets(1, $urandom_range(1), 0, DATA_RESET_MIN_NS + $urandom_range(10) * core_period_ns, 0.0);
            wait_trained(mark, "a reset");
          end
      endcase
      core_cycles(300 + $urandom_range(500));
    end
    drain("random traffic");
    reg_read_check(ADDR_FRAME_COUNT);
  endtask

  // FULL LANES AND SETTINGS WRITTEN IN RESET
`ifdef TPF_INPUT_DEPTH
  localparam int INPUT_ENTRIES = `TPF_INPUT_DEPTH;
`else
  localparam int INPUT_ENTRIES = 1;
`endif

  // until a waiting beat has been refused for 400 cycles
  task automatic wait_input_stopped(string reason);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 400) begin
      @(posedge clk_core);
      if (trace_tvalid === 1'b1 && trace_tready === 1'b0)
        quiet++;
      else
        quiet = 0;
      if (++cycles > 20000) begin
        fail($sformatf("input never stopped with %s", reason));
        return;
      end
    end
  endtask

  // Full beats into lanes that send nothing, as 2,048-byte frames or as frames of
  // 31 words closed early, until the input stops for good.
  task automatic fill_held_lanes(bit early, output int words);
    int mark;
    string frames;
    if (early)
      frames = "early-closed frames";
    else
      frames = "full frames";
    reg_write_task(ADDR_CONTROL, 0);
    core_cycles(300);
    if (early)
      for (int i = 0; i < 8; i++) begin
        add_beats(31, KEEP_FULL, 10);
        add_idle(idle_close_value + 2);
      end
    add_beats(early ? 40 : 300, KEEP_FULL, 10);
    wait_input_stopped({frames, " held"});
    words = model.current.upper_occupancy();
    note($sformatf("held lanes stop the input at %0d words after %s", words, frames));
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set");
    drain({frames, " held"});
  endtask

  // The lanes store words_of() words of a frame however it closed, so the input
  // must stop at the same fill after early closes on a word boundary.
  task automatic check_held_fill();
    int full_words;
    int early_words;
    fill_held_lanes(0, full_words);
    fill_held_lanes(1, early_words);
    if (early_words != full_words)
      fail($sformatf("held lanes stop the input at %0d words after early-closed frames, at %0d after full frames",
                     early_words, full_words));
  endtask

  // Nine stored frames leave fewer than 8 free descriptor entries, so the tenth
  // close waits. The input buffer must still fill behind it.
  task automatic check_waiting_close();
    longint start_beats;
    int taken;
    int mark;
    reg_write_task(ADDR_CONTROL, 0);
    core_cycles(300);
    for (int i = 0; i < 10; i++) begin
      add_bytes(64);
      add_idle(idle_close_value + 2);
    end
    run_script();
    start_beats = accepted;
    add_beats(INPUT_ENTRIES + 4, KEEP_FULL, 10);
    core_cycles(300);
    taken = int'(accepted - start_beats);
    if (taken != INPUT_ENTRIES)
      fail($sformatf("%0d beats taken behind a waiting close, the input buffer holds %0d", taken, INPUT_ENTRIES));
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set");
    drain("a waiting close");
  endtask

  // The crossing can still hold the value from before the reset, but the first
  // LINK_ENABLE to arrive after it is the one written during it.
  task automatic check_enable_written_in_reset(bit core);
    int trained;
    int mark;
    string port;
    if (core)
      port = "rst_core_n";
    else
      port = "rst_phy_n";
    fork
      pulse_resets(core, !core, 0, 40.0 * reg_period_ns, 0.0);
      begin
        #(15.0 * reg_period_ns);
        reg_write_task(ADDR_CONTROL, 0);
      end
    join
    trained = link.trainings;
    core_cycles(2000);
    if (link.trainings != trained || link.running())
      fail($sformatf("link trains after %s with LINK_ENABLE written to 0 during it", port));
    mark = link.first_markers;
    reg_write_task(ADDR_CONTROL, 1);
    wait_trained(mark, "LINK_ENABLE set after a reset");
  endtask

  // SURVIVOR CHECKS
  // PHY CLOCK HELD OVER EIGHT FRAMES
  // Seven full frames and a short one are written while clk_phy is held, so
  // each lane finds all eight stored at once and checks them back to back.
  // The fourth then has 128 to 159 words stored from its start. Every lane is
  // aimed once with that start at words 384 to 511 of its 512-word pointer
  // range, where a stripe start that loses its carry into bit 7 would read as
  // short of words and hold the stripe back for good.
  task automatic phy_stop_backlog();
    epoch current;
    bit covered[LANES];
    int start_words[LANES];
    int pad;
    int place;
    int stops;
    int lanes_hit;
    covered = '{default: 0};
    stream_on = 0;
    drain("traffic before the clk_phy stops");
    stops = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (covered[lane])
        continue;
      current = model.current;
      if (current.live_length != 0) begin
        fail($sformatf("%0d bytes open before a clk_phy stop", current.live_length));
        return;
      end

      // AIM
      pad = 0;
      place = current.words_in[lane] % 512;
      while (place < 288 || place > 415) begin
        pad++;
        place = (place + STRIPE_WORDS) % 512;
      end
      if (pad > 0) begin
        add_bytes(pad * FRAME_BYTES);
        drain("full frames before a clk_phy stop");
      end

      // STOP, FILL, RESTART
      core_cycles(50);
      phy_stopped = 1;
      for (int n = 0; n < LANES; n++)
        start_words[n] = current.words_in[n] % 512;
      add_bytes(7 * FRAME_BYTES + 1 + $urandom_range(1400));
      add_idle(idle_close_value + 20);
      run_script();
      core_cycles(20);
      phy_stopped = 0;
      drain("clk_phy restarted over eight frames");
      stops++;

      lanes_hit = 0;
      for (int n = 0; n < LANES; n++)
        if (start_words[n] >= 288 && start_words[n] <= 415) begin
          covered[n] = 1;
          lanes_hit++;
        end
      if (!covered[lane])
        fail($sformatf("clk_phy stop aimed at lane %0d missed it", lane));
      note($sformatf("clk_phy stop %0d: %0d lanes with the fourth stripe at words 384 to 511", stops, lanes_hit));
    end
  endtask

  // RUN
  initial begin
    string period_text;
    realtime limit;
    core_count = 0;
    accepted = 0;
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_reg_n = 0;
    trace_tvalid = 0;
    trace_tdata = '0;
    trace_tkeep = '0;
    trace_tlast = 0;
    trace_burst = 0;
    phy_ready = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    control_value = CONTROL_RESET;
    idle_close_value = IDLE_CLOSE_RESET;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    reg_clock_ns = 10.0;
    if ($value$plusargs("reg_period_ns=%s", period_text))
      reg_clock_ns = period_text.atoreal();
    void'($urandom(seed));

    // The PHY clock runs slower than the core clock where throughput is
    // measured, since that is the harder case.
    phy_ppm = 1500;
    hunt = 0;
    limit = 80000.0;
    case (test_name)
      "workload", "tlast_every", "burst", "bursty":
        phy_ppm = 3000;
      "skew":
        hunt = 1;
      "random":
        phy_ppm = -2500;
      "reset_transfer": begin
        phy_ppm = -900;
        limit = 150000.0;
      end
      default: ;
    endcase

    // clk_reg keeps its own period, and clk_phy follows clk_core.
    core_high = half_period(period_ns / 2.0);
    core_low = half_period(period_ns - core_high);
    phy_high = half_period(period_ns * (1.0 + phy_ppm * 1.0e-6) / 2.0);
    phy_low = half_period(period_ns * (1.0 + phy_ppm * 1.0e-6) - phy_high);
    reg_half = half_period(reg_clock_ns / 2.0);
    core_period_ns = core_high + core_low;
    phy_period_ns = phy_high + phy_low;
    reg_period_ns = 2.0 * reg_half;
    phy_offset = 0.001 * $urandom_range(999) * phy_period_ns;

    crc_init();
    env = new();
    model = new(env);
    link = new(model, env, hunt);
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_phy %0.4f ns, clk_reg %0.2f ns",
             test_name, seed, core_period_ns, phy_period_ns, reg_period_ns);
    clocks_on = 1;

    fork
      begin
        #(limit * core_period_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f clk_core cycles", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":
        test_throughput(12, "input_beats_per_1000_cycles");
      "tlast_every":
        test_throughput(100, "tlast_beats_per_1000_cycles");
      "burst":
        test_burst();
      "bursty":
        test_bursty();
      "link_hold":
        test_link_hold();
      "lane_drop":
        test_lane_drop();
      "registers":
        test_registers();
      "resets":
        test_resets();
      "reset_transfer":
        test_reset_transfer();
      "short_frames":
        test_short_frames();
      "skew":
        test_skew();
      "random":
        test_random();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(50);
    $display("frames %0d, stripes %0d, trainings %0d, markers %0d, beats %0d, bytes %0d",
             model.current.frames, link.stripes, link.trainings, link.markers, accepted, model.current.bytes_out);
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
