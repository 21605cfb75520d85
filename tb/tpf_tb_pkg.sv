`timescale 1ns/1ps

package tpf_tb_pkg;

  // LINK SIZES
  localparam int LANES = 8;
  localparam int FRAME_BYTES = 2048;
  localparam int STRIPE_WORDS = 32;
  localparam int AM_SPACING = 4096;
  localparam int TRAIN_BLOCKS = 64;
  localparam int BUFFER_WORDS = 256;
  localparam int DESC_ENTRIES = 16;
  localparam int NO_TLAST = 'hFFF;
  localparam int NEVER = 1 << 30;
  localparam int IDLE_CLOSE_MIN = 128;
  localparam int CONTROL_RESET = 1;
  localparam int IDLE_CLOSE_RESET = 'h80;

  // RESET LENGTHS
  localparam realtime DATA_RESET_MIN_NS = 16.0;
  localparam realtime REG_RESET_MIN_NS = 80.0;

  // BENCH MARGINS
  // A data-path reset acts at the fifth clk_core and the sixth clk_phy edge after its
  // port falls, or one edge later. Outputs are sampled at the next edge, so the
  // reset shows from clk_core edge 7 and clk_phy edge 8 on.
  localparam int RESET_CORE_EDGES = 6;
  localparam int RESET_PHY_EDGES = 7;
  // clk_phy edges from phy_ready or a setting to the lane words that react to it
  localparam int LINK_LAG_EDGES = 48;

  // GRANT TIMING
  // Edges from a frame's close to the first slot that can bring its HEADER
  localparam int PUBLISH_CORE_EDGES = 7;   // clk_core, up to the lanes' write pointers
  localparam int HEADER_PHY_EDGES = 15;    // clk_phy, from the first edge after them
  // Edges this close are coincident, and the synchroniser may then take the new
  // pointer at either clk_phy edge, in a netlist as in RTL.
  localparam realtime SAME_EDGE_NS = 0.0005;

  // CLOCK PERIODS
  realtime core_period_ns = 1.0;
  realtime phy_period_ns = 1.0;
  realtime reg_period_ns = 10.0;

  function automatic realtime setting_window_ns();
    return 12.0 * reg_period_ns + 4.0 * core_period_ns;
  endfunction

  // a sample later than this after a data-path reset's port edge shows the reset
  function automatic realtime core_reset_ns();
    return RESET_CORE_EDGES * core_period_ns;
  endfunction

  function automatic realtime phy_reset_ns();
    return RESET_PHY_EDGES * phy_period_ns;
  endfunction

  function automatic realtime reset_settle_ns();
    realtime core_ns;
    realtime phy_ns;
    core_ns = core_reset_ns() + core_period_ns;
    phy_ns = phy_reset_ns() + phy_period_ns;
    return core_ns > phy_ns ? core_ns : phy_ns;
  endfunction

  function automatic realtime link_lag_ns();
    return LINK_LAG_EDGES * phy_period_ns;
  endfunction

  // REPORTING
  int unsigned error_count = 0;
  int unsigned error_limit = 8;
  bit finished = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
    if (error_count >= error_limit && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // BLOCKS
  typedef enum int {
    BK_DATA,
    BK_IDLE,
    BK_HEADER,
    BK_TRAILER,
    BK_TRAIN,
    BK_AM,
    BK_BAD,
    BK_UNSYNCED
  } kind_t;

  typedef struct {
    kind_t kind;
    logic [63:0] payload;  // descrambled, or raw for TRAIN and AM
    bit far_ok;            // the far-end descrambler agrees
    bit bip_checked;
    bit [7:0] bip_sent;
    bit [7:0] bip_sum;
    realtime t;
  } block_t;

  function automatic string kind_name(kind_t kind);
    case (kind)
      BK_DATA: return "DATA";
      BK_IDLE: return "IDLE";
      BK_HEADER: return "HEADER";
      BK_TRAILER: return "TRAILER";
      BK_TRAIN: return "TRAIN";
      BK_AM: return "AM";
      BK_UNSYNCED: return "UNSYNCED";
      default: return "BAD";
    endcase
  endfunction

  // STRIPE FUNCTIONS
  function automatic int words_of(int lane, int count);
    int rest;
    rest = count - 8 * lane;
    if (rest <= 0)
      return 0;
    return (rest + 63) / 64;
  endfunction

  // Bit i of the output uses received bits 39 and 58 before it. The
  // history holds the last 58 received bits, oldest at bit 0.
  function automatic logic [63:0] descramble(logic [63:0] received, inout logic [57:0] history);
    logic [121:0] line;
    logic [63:0] result;
    line = {received, history};
    result = received ^ line[82:19] ^ line[63:0];
    history = line[121:64];
    return result;
  endfunction

  function automatic logic [7:0] byte_parity(logic [63:0] payload);
    logic [7:0] sum;
    sum = '0;
    for (int m = 0; m < 8; m++)
      sum ^= payload[8*m +: 8];
    return sum;
  endfunction

  // CRC-32 OF IEEE 802.3
  bit [31:0] crc_table[256];
  bit crc_ready = 0;

  function automatic void crc_init();
    bit [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = i;
      for (int k = 0; k < 8; k++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      crc_table[i] = value;
    end
    crc_ready = 1;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] crc, logic [63:0] word);
    bit [31:0] state;
    state = crc;
    for (int j = 0; j < 8; j++)
      state = crc_table[(state ^ word[8*j +: 8]) & 32'hFF] ^ (state >> 8);
    return state;
  endfunction

  // SETTING IN ITS DESTINATION DOMAIN
  // Each change takes effect at an unknown time inside its window, so a
  // query returns every value that may have applied in an interval.
  class setting_track;
    typedef struct {
      realtime from_t;
      realtime to_t;
      int old_value;
      int new_value;
      bit held;
    } change_t;

    string name;
    int value = 0;
    change_t changes[$];

    function new(string name, int value);
      this.name = name;
      this.value = value;
    endfunction

    function void change(realtime from_t, realtime to_t, int new_value);
      change_t entry;
      entry.from_t = from_t;
      entry.to_t = to_t;
      entry.old_value = value;
      entry.new_value = new_value;
      entry.held = 0;
      changes.push_back(entry);
      value = new_value;
      while (changes.size() > 64)
        void'(changes.pop_front());
    endfunction

    // a register reset stops transfers in flight until it ends
    function void hold_open(realtime t);
      foreach (changes[i])
        if (changes[i].to_t > t) begin
          changes[i].to_t = 1.0e15;
          changes[i].held = 1;
        end
    endfunction

    function void release_held(realtime to_t);
      foreach (changes[i])
        if (changes[i].held) begin
          changes[i].to_t = to_t;
          changes[i].held = 0;
        end
    endfunction

    // lowest and highest value in [a, b], exact when only one applies
    function void span(realtime a, realtime b, output int low, output int high, output bit exact);
      int base;
      bit have_base;
      have_base = 0;
      base = value;
      foreach (changes[i])
        if (changes[i].to_t < a) begin
          base = changes[i].new_value;
          have_base = 1;
        end
      if (!have_base && changes.size() > 0)
        base = changes[0].old_value;
      low = base;
      high = base;
      exact = 1;
      foreach (changes[i])
        if (changes[i].from_t <= b && changes[i].to_t >= a) begin
          exact = 0;
          if (changes[i].old_value < low)
            low = changes[i].old_value;
          if (changes[i].new_value < low)
            low = changes[i].new_value;
          if (changes[i].old_value > high)
            high = changes[i].old_value;
          if (changes[i].new_value > high)
            high = changes[i].new_value;
        end
      if (low == high)
        exact = 1;
    endfunction

    function bit may_be(int wanted, realtime a, realtime b);
      int low;
      int high;
      bit exact;
      span(a, b, low, high, exact);
      return wanted >= low && wanted <= high;
    endfunction

    // start of the time since which the value has surely been wanted
    function realtime surely_since(int wanted, realtime now);
      realtime since;
      since = -1.0;
      if (value != wanted)
        return now + 1.0e9;
      for (int i = changes.size() - 1; i >= 0; i--)
        if (changes[i].new_value == wanted && changes[i].old_value != wanted) begin
          since = changes[i].to_t;
          break;
        end
      return since;
    endfunction
  endclass

  // LINK CONDITIONS SEEN BY THE BENCH
  class link_env;
    setting_track link_enable;
    setting_track idle_close;
    bit [7:0] phy_ready = '0;
    realtime last_not_ready_t = 0.0;
    realtime not_ready_since = 0.0;
    realtime ready_since = 0.0;
    realtime ready_changes_t[$];
    bit [7:0] ready_changes_v[$];

    function new();
      link_enable = new("LINK_ENABLE", 0);
      idle_close = new("IDLE_CLOSE", NEVER);
      phy_ready = '0;
      last_not_ready_t = 0.0;
      not_ready_since = 0.0;
    endfunction

    // called every clk_phy edge with the value the design samples
    function void ready_sample(bit [7:0] value, realtime t);
      if (value != phy_ready) begin
        if (phy_ready == 8'hFF)
          not_ready_since = t;
        if (value == 8'hFF)
          ready_since = t;
        ready_changes_t.push_back(t);
        ready_changes_v.push_back(value);
        while (ready_changes_t.size() > 256) begin
          void'(ready_changes_t.pop_front());
          void'(ready_changes_v.pop_front());
        end
        phy_ready = value;
      end
      if (value != 8'hFF)
        last_not_ready_t = t;
    endfunction

    // any reason for the link to drop since t0
    function bit disturbed_since(realtime t0, realtime now);
      if (last_not_ready_t >= t0)
        return 1;
      return link_enable.may_be(0, t0, now);
    endfunction

    // time since which the link has surely been held down
    function realtime held_down_since(realtime now);
      realtime since;
      since = now + 1.0e9;
      if (phy_ready != 8'hFF)
        since = not_ready_since;
      if (link_enable.surely_since(0, now) < since)
        since = link_enable.surely_since(0, now);
      return since;
    endfunction

    // time since which the link may surely leave down
    function realtime up_since(realtime now);
      realtime since;
      if (phy_ready != 8'hFF)
        return now + 1.0e9;
      since = link_enable.surely_since(1, now);
      return since > ready_since ? since : ready_since;
    endfunction

    // phy_ready values present in [a, b]
    function bit ready_seen(bit [7:0] value, realtime a, realtime b);
      bit [7:0] current;
      current = 8'h00;
      foreach (ready_changes_t[i]) begin
        if (ready_changes_t[i] <= a)
          current = ready_changes_v[i];
        else if (ready_changes_t[i] <= b && ready_changes_v[i] == value)
          return 1;
      end
      return current == value;
    endfunction
  endclass

endpackage
