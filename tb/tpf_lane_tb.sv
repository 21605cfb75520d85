`timescale 1ns/1ps

module tpf_lane_tb;

  import tpf_lane_tb_pkg::*;

  // RUN SETTINGS
  localparam int SIZE_FULL  = 0;
  localparam int SIZE_MIXED = 1;
  localparam int SIZE_SHORT = 2;
  localparam int SIZE_TINY  = 3;

  localparam int HOLD_NONE        = 0;
  localparam int HOLD_WORDS       = 1;
  localparam int HOLD_DESCRIPTORS = 2;

  localparam int SPACE_LAG         = 16;    // core cycles for a read to free space
  localparam int READY_LAG         = 4;     // phy cycles for HEADER to clear the flag
  localparam int READY_CORE_EDGES  = 3;     // frame end to bond_stripe_ready, core part
  localparam int READY_PHY_EDGES   = 21;    // and phy part
  localparam int MAX_LATENCY       = 24;    // command to first PHY word
  localparam int ERROR_LIMIT       = 20;
  localparam int WATCHDOG_PHY_CYCLES  = 400000;
  localparam int WATCHDOG_CORE_CYCLES = 4000;

  string test_name = "workload";
  int seed = 1;
  int lane_number = 0;
  real period_ns = 1.0;
  real core_half_ns = 0.5;
  real phy_half_ns = 0.5;
  real phy_phase_ns = 0.0;
  real watchdog_ns = 0.0;
  real ready_timeout_ns = 0.0;
  int core_ratio = 1;            // clk_core period in clk_phy periods
  int space_delay = 8;           // the writer's d, 2 to 8

  int frame_total = 100;
  int write_chance = 256;        // of 256, a cycle
  int size_mode = SIZE_FULL;
  int size_mode_after_hold = SIZE_FULL;
  int full_chance = 100;         // percent
  int end_alone_chance = 0;      // percent
  int gap_max = 0;
  int split_every = 0;
  int header_chance = 100;       // percent, a free block slot
  int hold_mode = HOLD_NONE;
  bit hold_link = 1'b0;
  bit burst_mode = 1'b0;         // after the limit, link held for bursts of frames
  int burst_left = 0;
  int reset_total = 0;
  int reset_spacing = 2000;
  int drop_total = 0;
  int min_stripes = 1;
  int min_markers = 0;
  int drain_target = 0;          // headers before the link is held again
  bit refill_wait = 1'b0;        // writer idle while the lane drains
  bit overrun = 1'b0;            // writes against wr_space within the lane's capacity
  int min_overruns = 0;
  bit overrun_after_hold = 1'b0; // the same once the limit has been measured
  int late_every = 0;            // every n-th reset releases clk_phy after the writer has filled the lane

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        clk_phy = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_phy_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [63:0] wr_data = '0;
  logic        wr_frame_end = 1'b0;
  logic [23:0] wr_desc = '0;
  logic        wr_space;
  logic [2:0]  bond_lane_id = '0;
  logic [2:0]  bond_cmd = CMD_PAUSE;
  logic        bond_stripe_ready;
  logic        bond_phy_ready;
  logic [63:0] phy_tx_data;
  logic        phy_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  tpf_lane dut (
    .clk_core          (clk_core),
    .clk_phy           (clk_phy),
    .rst_core_n        (rst_core_n),
    .rst_phy_n         (rst_phy_n),
    .wr_en             (wr_en),
    .wr_data           (wr_data),
    .wr_frame_end      (wr_frame_end),
    .wr_desc           (wr_desc),
    .wr_space          (wr_space),
    .bond_lane_id      (bond_lane_id),
    .bond_cmd          (bond_cmd),
    .bond_stripe_ready (bond_stripe_ready),
    .bond_phy_ready    (bond_phy_ready),
    .phy_tx_data       (phy_tx_data),
    .phy_ready         (phy_ready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RESULTS
  int errors = 0;
  int blocks_checked = 0;
  int data_words_checked = 0;
  int stripes_checked = 0;
  int markers_checked = 0;
  int trainings = 0;
  int resets_done = 0;
  int drops_done = 0;
  int core_releases = 0;
  int first_edge_attempts = 0;   // write attempts at the first edge after a reset
  int reset_attempts = 0;        // transfers driven while rst_core_n is low
  int low_space_transfers = 0;   // taken with wr_space low at their edge
  int overruns = 0;              // taken against the writer's own rule
  int peak_words = 0;            // written and not yet read, away from resets
  int masked_ready_edges = 0;    // bond_phy_ready low in reset with phy_ready high
  int window_ends = 0;           // frame ends taken while the lane still counts 16 descriptors
  int late_releases = 0;
  int late_fills = 0;            // late releases with at least half the lane written
  int late_words_min = LANE_WORDS;
  int late_words_max = 0;
  int first_delay_min = 1000;
  int first_delay_max = 0;
  int core_released_first = 0;
  int phy_released_first = 0;
  int hold_checked = 0;
  int back_to_back = 0;          // HEADER straight after TRAILER
  logic [3:0] banks_entered = '0;  // stripes that run into bank b
  logic [32:0] sizes_seen = '0;    // lane words of the stripes sent
  int held_cycles = 0;           // link idle beside a part-written frame
  bit need_back_to_back = 1'b0;
  bit need_sizes = 1'b0;
  bit need_held = 1'b0;
  bit finished = 1'b0;

  // SHARED BETWEEN DOMAINS
  logic [63:0] word_queue[$];
  logic [23:0] descriptor_queue[$];
  realtime     end_time_queue[$];
  int words_in = 0;          // core, since the core reset
  int frames_in = 0;
  int words_read = 0;        // phy, since the phy reset
  int headers = 0;
  int trailers = 0;
  int reset_requests = 0;
  bit phy_in_reset = 1'b1;
  bit writer_done = 1'b0;
  bit link_held = 1'b0;      // link down behind hold_link
  bit late_release = 1'b0;   // clk_phy side held in reset while the writer fills the lane
  int late_target = 0;       // words the writer puts in before clk_phy is released
  bit late_drain = 1'b0;     // writer idle until the late fill has been sent

  task automatic report_error(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("lane %0d, test %s, seed %0d: %0d blocks, %0d stripes, %0d data words, %0d markers checked",
             lane_number, test_name, seed, blocks_checked, stripes_checked, data_words_checked, markers_checked);
    $display("trainings %0d, resets %0d, status drops %0d", trainings, resets_done, drops_done);
    $display("back-to-back stripes %0d, banks entered %b, link idle beside a part-written frame %0d cycles",
             back_to_back, banks_entered, held_cycles);
    $display("releases with clk_core first %0d, clk_phy first %0d", core_released_first, phy_released_first);
    $display("write attempts lost to reset: %0d at the first edge of %0d releases, %0d inside the reset",
             first_edge_attempts, core_releases, reset_attempts);
    $display("first stored transfer %0d to %0d clk_core cycles after each reset", first_delay_min, first_delay_max);
    $display("transfers with wr_space low %0d, against the writer's rule %0d, peak %0d words held",
             low_space_transfers, overruns, peak_words);
    $display("frame ends taken while 16 descriptors were still counted: %0d", window_ends);
    $display("bond_phy_ready low in reset with phy_ready high: %0d clk_phy edges", masked_ready_edges);
    if (late_fills > 0) begin
      $display("late clk_phy releases %0d, %0d of them with %0d to %0d words held", late_releases, late_fills,
               late_words_min, late_words_max);
    end else if (late_releases > 0) begin
      $display("late clk_phy releases %0d, none with %0d words held", late_releases, LANE_WORDS / 2);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "lane bench failed");
    end
  endtask

  // SETUP
  logic [63:0] core_state = 64'h1;
  logic [63:0] phy_state = 64'h2;
  int core_reset_hold = 0;
  int phy_reset_hold = 0;

  function automatic logic [63:0] xorshift(logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic int core_random(int range);
    core_state = xorshift(core_state);
    return int'(core_state[62:32]) % range;
  endfunction

  function automatic logic [63:0] core_random_word();
    core_state = xorshift(core_state);
    return core_state;
  endfunction

  function automatic int phy_random(int range);
    phy_state = xorshift(phy_state);
    return int'(phy_state[62:32]) % range;
  endfunction

  task automatic check_crc();
    logic [31:0] crc;
    logic [63:0] word;
    crc = '1;
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 8; j++) begin
        word[8*j +: 8] = 8'(8 * k + j);
      end
      crc = crc32_word(crc, word);
    end
    if (~crc != 32'h2905_8C73) begin
      report_error($sformatf("bench CRC-32 of bytes 0 to 255 is %h", ~crc));
    end
  endtask

  task automatic configure();
    case (test_name)
      "workload": begin
        frame_total = 900;
        write_chance = 224;
        size_mode = SIZE_MIXED;
        full_chance = 95;
        end_alone_chance = 20;
        min_markers = 1;
      end
      "depth": begin
        frame_total = 100;
        hold_mode = HOLD_WORDS;
        size_mode_after_hold = SIZE_MIXED;
        full_chance = 70;
        end_alone_chance = 30;
      end
      "banks": begin
        need_back_to_back = 1'b1;
        frame_total = 400;
        size_mode = SIZE_MIXED;
        full_chance = 80;
        end_alone_chance = 30;
      end
      "short": begin
        need_sizes = 1'b1;
        frame_total = 400;
        write_chance = 200;
        size_mode = SIZE_SHORT;
        end_alone_chance = 50;
        gap_max = 12;
        header_chance = 40;
      end
      "partial": begin
        need_held = 1'b1;
        frame_total = 120;
        split_every = 2;
      end
      "descriptors": begin
        frame_total = 600;
        hold_mode = HOLD_DESCRIPTORS;
        size_mode = SIZE_TINY;
        size_mode_after_hold = SIZE_TINY;
        end_alone_chance = 50;
        overrun_after_hold = 1'b1;
        min_overruns = 20;
      end
      "resets": begin
        frame_total = 900;
        write_chance = 224;
        size_mode = SIZE_MIXED;
        full_chance = 70;
        end_alone_chance = 30;
        header_chance = 70;
        reset_total = 8;
        reset_spacing = 2500;
        overrun = 1'b1;
        min_overruns = 20;
        late_every = 2;
      end
      "retrain": begin
        frame_total = 700;
        write_chance = 200;
        size_mode = SIZE_MIXED;
        full_chance = 80;
        end_alone_chance = 30;
        drop_total = 8;
        reset_total = 3;
        reset_spacing = 6000;
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    hold_link = hold_mode != HOLD_NONE;
    if (reset_total == 0) begin
      min_stripes = frame_total;
    end else begin
      min_stripes = frame_total / 2;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lane=%d", lane_number));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_ratio=%d", core_ratio));
    void'($value$plusargs("space_delay=%d", space_delay));
    if (core_ratio < 1 || core_ratio > 120) begin
      report_error($sformatf("core_ratio %0d out of range", core_ratio));
      core_ratio = 1;
    end
    if (space_delay < 2 || space_delay > 8) begin
      report_error($sformatf("space_delay %0d out of range", space_delay));
      space_delay = 8;
    end
    if (lane_number < 0 || lane_number > 7) begin
      report_error($sformatf("lane %0d out of range", lane_number));
      lane_number = 0;
    end
    bond_lane_id = 3'(lane_number);
    core_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    attempt_state = 64'hA076_1D64_78BD_642F ^ (64'(seed) << 3);
    phy_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 7);
    void'(core_random(2));
    void'(phy_random(2));
    configure();
    check_crc();

    // CLOCKS
    // clk_phy runs up to 0.8% off clk_core, so their edges drift through each other.
    core_half_ns = period_ns / 2.0;
    phy_half_ns = core_half_ns * (1.0 + (phy_random(2) == 0 ? 1.0 : -1.0) * (0.002 + 0.002 * phy_random(4)));
    phy_phase_ns = phy_half_ns * phy_random(100) / 100.0;
    // A slow clk_core lets one core edge see more than 64 words taken, which only a wide release count holds.
    core_half_ns = core_half_ns * core_ratio;
    watchdog_ns = 2.0 * phy_half_ns * WATCHDOG_PHY_CYCLES + 2.0 * core_half_ns * WATCHDOG_CORE_CYCLES;
    ready_timeout_ns = 2.0 * core_half_ns * READY_CORE_EDGES + 2.0 * phy_half_ns * READY_PHY_EDGES;
    core_reset_hold = 16 + core_random(4);
    // The phy side leaves reset only after the core side has been reset, also with a slow clk_core.
    phy_reset_hold = (16 + phy_random(4)) * core_ratio;
    $display("test %s, seed %0d, lane %0d, clk_core %0.4f ns, clk_phy %0.4f ns, writer delay %0d", test_name, seed,
             lane_number, 2.0 * core_half_ns, 2.0 * phy_half_ns, space_delay);
    fork
      forever begin
        #(core_half_ns);
        clk_core = ~clk_core;
      end
      begin
        #(phy_phase_ns);
        forever begin
          #(phy_half_ns);
          clk_phy = ~clk_phy;
        end
      end
    join_none
  end

  // CORE DOMAIN

  int core_edge = 0;
  logic core_sample_reset = 1'b0;
  logic core_previous_reset = 1'b0;
  logic core_sample_space = 1'b0;
  logic [7:0] space_history = '0;
  int core_reset_seen = 0;
  int core_reset_wait = -1;
  logic core_reset_next = 1'b0;
  int core_quiet = 0;
  int core_release_edge = -1;
  int read_history[SPACE_LAG];
  int trailer_history[SPACE_LAG];
  int header_history[3];

  bit frame_open = 1'b0;
  int frame_words = 0;
  int frame_index = 0;
  int frame_pause_at = -1;
  bit frame_end_alone = 1'b0;
  logic [23:0] frame_descriptor = '0;
  logic [63:0] frame_data[32];
  int frames_driven = 0;
  int gap_left = 0;
  int pause_left = 0;
  int blocked_cycles = 0;
  bit eager = 1'b0;
  bit awaiting_first = 1'b0;
  int first_delay = 0;
  bit writer_end = 1'b0;         // the writer's own frame end, for the next edge
  bit overrun_driven = 1'b0;
  logic [63:0] attempt_state = 64'h3;

  initial begin
    for (int k = 0; k < SPACE_LAG; k++) begin
      read_history[k] = 0;
      trailer_history[k] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      frame_data[k] = '0;
    end
    foreach (header_history[k]) begin
      header_history[k] = 0;
    end
  end

  task automatic open_frame();
    int count;
    int target;
    logic early;
    logic [11:0] last_end;
    case (size_mode)
      SIZE_FULL: count = 2048;
      SIZE_MIXED: count = core_random(100) < full_chance ? 2048 : 1 + core_random(2048);
      SIZE_TINY: count = 1 + core_random(8 * lane_number + 64);
      default: begin
        // Lane word counts 0 to 32 equally often, ends spread over the word.
        target = core_random(33);
        if (target == 0 && lane_number == 0) begin
          target = 1;
        end
        if (target == 0) begin
          count = 1 + core_random(8 * lane_number);
        end else begin
          count = 64 * (target - 1) + 8 * lane_number + 1 + core_random(64);
        end
        if (count > 2048) begin
          count = 2048;
        end
      end
    endcase
    early = count < 2048 ? 1'(core_random(2)) : 1'b0;
    last_end = core_random(4) == 0 ? 12'hFFF : 12'(core_random(count + 1));
    frame_words = lane_words(lane_number, count);
    frame_descriptor = {last_end, early, 11'(count - 1)};
    // While the limit is measured every transfer carries a word or a frame end, so the limit is exact.
    frame_end_alone = frame_words == 0 || (!hold_link && core_random(100) < end_alone_chance);
    for (int k = 0; k < 32; k++) begin
      frame_data[k] = core_random_word();
      for (int j = 0; j < 8; j++) begin
        if (64 * k + 8 * lane_number + j >= count) begin
          frame_data[k][8*j +: 8] = 8'h00;
        end
      end
    end
    frame_index = 0;
    frame_open = 1'b1;
    frames_driven++;
    frame_pause_at = -1;
    if (split_every > 0 && frames_driven % split_every == 0) begin
      // 29 words after a full stripe, as in the 61-word case, else a random cut.
      frame_pause_at = core_random(2) == 0 ? 29 : 1 + core_random(31);
    end
  endtask

  task automatic check_space();
    int used_low;
    int descriptors_low;
    int used_high;
    int descriptors_high;
    if (!core_sample_reset || !core_previous_reset || reset_requests != core_reset_seen || core_reset_wait >= 0) begin
      return;
    end

    if ($isunknown(core_sample_space)) begin
      report_error("wr_space unknown");
    end

    // SPACE CLAIMED
    used_low = words_in - words_read;
    descriptors_low = frames_in - headers;
    if (core_sample_space && used_low > LANE_WORDS - SPACE_MARGIN) begin
      report_error($sformatf("wr_space high with %0d words held", used_low));
    end
    if (core_sample_space && descriptors_low > LANE_DESCRIPTORS - SPACE_MARGIN) begin
      report_error($sformatf("wr_space high with %0d descriptors held", descriptors_low));
    end

    // SPACE WITHHELD
    // From the second edge after the reset, since the lane registers its reset once.
    if (core_quiet >= 2) begin
      used_high = words_in - read_history[SPACE_LAG-1];
      descriptors_high = frames_in - trailer_history[SPACE_LAG-1];
      if (!core_sample_space && used_high <= LANE_WORDS - SPACE_MARGIN
          && descriptors_high <= LANE_DESCRIPTORS - SPACE_MARGIN) begin
        report_error($sformatf("wr_space low with at most %0d words and %0d descriptors held", used_high,
                               descriptors_high));
      end
    end
  endtask

  task automatic measure_hold();
    int held_words;
    int held_frames;
    held_words = words_in - words_read;
    held_frames = frames_in - headers;
    if (hold_mode == HOLD_WORDS) begin
      if (hold_checked == 0) begin
        $display("FIGURE buffer_words %0d", held_words);
      end else begin
        $display("words held after the refill: %0d", held_words);
      end
      if (held_words != LANE_WORDS) begin
        report_error($sformatf("fill %0d: writer stopped with %0d words held, expected %0d", hold_checked + 1,
                               held_words, LANE_WORDS));
      end
    end else begin
      $display("descriptors held when wr_space fell: %0d", held_frames);
      if (held_frames != LANE_DESCRIPTORS) begin
        report_error($sformatf("fill %0d: writer stopped with %0d frames held, expected %0d", hold_checked + 1,
                               held_frames, LANE_DESCRIPTORS));
      end
    end
    hold_checked++;
    hold_link = 1'b0;
    blocked_cycles = 0;

    // SECOND FILL
    // The writer stays idle while some stripes drain, then fills the lane again behind a held link. Space must
    // come back exactly, which also needs the drain's releases to be counted in full.
    if (hold_checked == 1) begin
      refill_wait = 1'b1;
      if (hold_mode == HOLD_WORDS) begin
        drain_target = headers + 3 + core_random(4);
      end else begin
        drain_target = headers + LANE_DESCRIPTORS - SPACE_MARGIN + core_random(5);
      end
      return;
    end
    size_mode = size_mode_after_hold;
    burst_mode = hold_mode == HOLD_WORDS;
    overrun = overrun || overrun_after_hold;
  endtask

  // A transfer that wr_space did not allow must still be taken while the lane holds at most 256 words and
  // 16 descriptors. One is made at the first edge out of the lane's reset, where wr_space is still low. Within
  // the margin every wanted transfer is made, so the lane fills to exactly 256 words or 16 descriptors whenever it
  // gets there, and a frame end follows each HEADER before the lane has counted the release.
  function automatic bit against_rule();
    int held;
    if (!overrun || !core_reset_next || space_history[space_delay-2]) begin
      return 1'b0;
    end
    if (core_sample_reset && !core_previous_reset) begin
      return 1'b1;
    end
    held = words_in - words_read;
    return core_quiet >= 2 * SPACE_LAG && !phy_in_reset && held < LANE_WORDS && frames_in - headers < LANE_DESCRIPTORS
           && (held >= LANE_WORDS - SPACE_MARGIN || frames_in - headers >= LANE_DESCRIPTORS - SPACE_MARGIN
               || core_random(4) == 0);
  endfunction

  task automatic drive_writer();
    logic        next_en;
    logic        next_end;
    logic [63:0] next_data;
    logic [23:0] next_desc;
    bit          wanted;
    bit          allowed;
    next_en = 1'b0;
    next_end = 1'b0;
    next_data = core_random_word();
    next_desc = 24'(core_random_word());
    wanted = 1'b0;
    overrun_driven = 1'b0;

    if ((late_release && words_in >= late_target) || late_drain) begin
      // Idle at the late fill's target, then until all of it has been sent.
    end else if (refill_wait) begin
      // Resumes once the link is held and down again.
      refill_wait = drain_target != 0 || !link_held;
      eager = !refill_wait;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (pause_left > 0) begin
      pause_left--;
    end else if (burst_mode && burst_left == 0 && !frame_open && frames_in != headers) begin
      // A burst starts on an empty lane.
    end else if (!writer_done) begin
      if (!frame_open && frames_driven == frame_total) begin
        writer_done = 1'b1;
      end else if (eager || core_random(256) < write_chance) begin
        wanted = 1'b1;
        // The transfer at the next edge needs wr_space as it stood after the edge d before it.
        allowed = space_history[space_delay-2];
        overrun_driven = !allowed && against_rule();
        if (allowed || overrun_driven) begin
          if (!frame_open) begin
            // Each burst waits behind a held link, so the lane holds 1 to 7 frames when the link comes up.
            if (burst_mode && burst_left == 0) begin
              burst_left = 1 + core_random(7);
              hold_link = 1'b1;
            end
            open_frame();
          end
          if (frame_index < frame_words) begin
            next_en = 1'b1;
            next_data = frame_data[frame_index];
            frame_index++;
            next_end = frame_index == frame_words && !frame_end_alone;
          end else begin
            next_end = 1'b1;
          end
          if (next_end) begin
            next_desc = frame_descriptor;
            frame_open = 1'b0;
            gap_left = core_random(gap_max + 1);
            if (burst_mode && burst_left > 0) begin
              burst_left--;
            end
            if (burst_mode && burst_left == 0 && hold_link) begin
              hold_link = 1'b0;
              gap_left = core_random(200);
            end
          end else if (frame_index == frame_pause_at) begin
            pause_left = 60 + core_random(60);
          end
        end
      end
    end

    if (next_en || next_end) begin
      eager = 1'b0;
    end

    // HOLD MEASUREMENT
    if (wanted && !next_en && !next_end) begin
      blocked_cycles++;
    end else if (next_en || next_end) begin
      blocked_cycles = 0;
    end
    if (hold_link && !burst_mode && blocked_cycles >= 64) begin
      measure_hold();
    end
    if (burst_mode && writer_done) begin
      hold_link = 1'b0;
    end
    if (hold_link && writer_done) begin
      report_error("wr_space never stopped the writer");
      hold_link = 1'b0;
    end

    // ATTEMPTS IN RESET
    // The lane registers rst_core_n once, so it is still in reset at the first edge that samples it high. A write
    // is made there after every reset, and random ones while rst_core_n is low. All of them must be lost.
    writer_end = next_end;
    if (!core_reset_next || !core_sample_reset) begin
      attempt_state = xorshift(attempt_state);
      next_en = core_reset_next ? 1'b1 : attempt_state[0];
      next_end = attempt_state[1] && attempt_state[2];
      next_data = attempt_state;
      next_desc = attempt_state[63:40];
      overrun_driven = 1'b0;
    end

    wr_en <= next_en;
    wr_frame_end <= next_end;
    wr_data <= next_data;
    wr_desc <= next_desc;
  endtask

  always @(posedge clk_core) begin
    core_edge++;
    core_previous_reset = core_sample_reset;
    core_sample_reset = rst_core_n;
    core_sample_space = wr_space;

    check_space();

    // TRANSFER MONITOR
    if (!core_sample_reset || !core_previous_reset) begin
      if (!core_sample_reset) begin
        reset_attempts += (wr_en || wr_frame_end) ? 1 : 0;
      end else begin
        core_releases++;
        first_edge_attempts += wr_en ? 1 : 0;
      end
      // A frame cut by the reset is written again afterwards.
      if (frame_open || writer_end) begin
        frames_driven--;
        writer_done = 1'b0;
      end
      word_queue.delete();
      descriptor_queue.delete();
      end_time_queue.delete();
      words_in = 0;
      frames_in = 0;
      frame_open = 1'b0;
      gap_left = 0;
      pause_left = 0;
      blocked_cycles = 0;
      // After each reset the writer transfers at the first edge that wr_space allows.
      eager = 1'b1;
      awaiting_first = 1'b1;
    end else begin
      if (awaiting_first && (wr_en || wr_frame_end)) begin
        awaiting_first = 1'b0;
        first_delay = core_edge - core_release_edge;
        first_delay_min = first_delay < first_delay_min ? first_delay : first_delay_min;
        first_delay_max = first_delay > first_delay_max ? first_delay : first_delay_max;
      end
      if (wr_en) begin
        word_queue.push_back(wr_data);
        words_in++;
      end
      // A release reaches the lane's count 4 clk_core edges after its HEADER at the earliest.
      if (wr_frame_end && core_quiet >= 2 * SPACE_LAG && !phy_in_reset
          && frames_in - header_history[2] >= LANE_DESCRIPTORS) begin
        window_ends++;
      end
      if (wr_frame_end) begin
        descriptor_queue.push_back(wr_desc);
        end_time_queue.push_back($realtime);
        frames_in++;
      end
      if ((wr_en || wr_frame_end) && !core_sample_space) begin
        low_space_transfers++;
      end
      if (overrun_driven) begin
        overruns++;
      end
      if (core_quiet >= 2 * SPACE_LAG && !phy_in_reset && words_in - words_read > peak_words) begin
        peak_words = words_in - words_read;
      end
    end

    for (int k = SPACE_LAG - 1; k > 0; k--) begin
      read_history[k] = core_sample_reset ? read_history[k-1] : 0;
      trailer_history[k] = core_sample_reset ? trailer_history[k-1] : 0;
    end
    read_history[0] = core_sample_reset ? words_read : 0;
    trailer_history[0] = core_sample_reset ? trailers : 0;
    header_history[2] = header_history[1];
    header_history[1] = header_history[0];
    header_history[0] = core_sample_reset ? headers : 0;
    space_history = {space_history[6:0], core_sample_space};

    // RESET DRIVER
    if (reset_requests != core_reset_seen) begin
      core_reset_seen = reset_requests;
      core_reset_wait = core_random(2);
    end
    if (core_reset_wait == 0) begin
      core_reset_hold = 16 + core_random(4);
    end
    if (core_reset_wait >= 0) begin
      core_reset_wait--;
    end
    core_reset_next = core_reset_hold == 0;
    if (core_reset_hold > 0) begin
      core_reset_hold--;
    end
    if (core_reset_next && !core_sample_reset) begin
      core_release_edge = core_edge + 1;
    end
    if (core_reset_next && core_sample_reset && core_reset_wait < 0 && reset_requests == core_reset_seen) begin
      core_quiet++;
    end else begin
      core_quiet = 0;
    end
    rst_core_n <= core_reset_next;

    // LATE RELEASE
    // The clk_phy side is held in reset until the writer reaches its target or wr_space stops it. With 128 words
    // or more beyond the completion check, a wrong bit 7 in its count leaves a stripe incomplete for good.
    if (late_release && core_quiet >= 2 && (words_in >= late_target || blocked_cycles >= 64 || writer_done)) begin
      late_release = 1'b0;
      late_drain = 1'b1;
      late_releases++;
      if (words_in >= LANE_WORDS / 2) begin
        late_fills++;
        late_words_min = words_in < late_words_min ? words_in : late_words_min;
        late_words_max = words_in > late_words_max ? words_in : late_words_max;
      end
    end
    if (late_drain && !phy_in_reset && frames_in == headers) begin
      late_drain = 1'b0;
    end

    drive_writer();
  end

  // PHY DOMAIN

  localparam int RX_OFF    = 0;
  localparam int RX_ZERO   = 1;
  localparam int RX_STREAM = 2;

  localparam int LINK_DOWN     = 0;
  localparam int LINK_TRAINING = 1;
  localparam int LINK_RUNNING  = 2;

  int phy_edge = 0;
  logic s_reset = 1'b0;
  logic [2:0] s_command = CMD_PAUSE;
  logic [63:0] s_word = '0;
  logic s_stripe_ready = 1'b0;
  logic s_bond_phy_ready = 1'b0;
  logic s_phy_ready = 1'b0;
  logic previous_phy_ready = 1'b0;
  logic [1:0] phy_reset_history = '1;   // rst_phy_n at the last two edges
  int phy_reset_edges = 0;
  int phy_release_edge = 0;
  realtime phy_release_time = 0.0;
  bit reset_window = 1'b0;
  int phy_reset_seen = 0;
  int phy_reset_wait = -1;
  logic phy_reset_next = 1'b0;
  int next_reset_edge = 0;
  int drain_cycles = 0;
  int stripe_blocks_due = 0;

  // command monitor
  expected_block_t expected_queue[$];
  logic [15:0] sequence_number = '0;
  logic [63:0] stripe_data[32];
  int stripe_words = 0;
  logic [23:0] stripe_descriptor = '0;
  logic [31:0] stripe_crc = '0;
  int data_index = 0;
  int words_bound = 0;
  logic [2:0] last_block = CMD_IDLE;
  int last_header_edge = -1000;
  int first_block_edge = -1;

  // receiver
  int rx_state = RX_OFF;
  int block_latency = 0;
  logic [191:0] rx_buffer = '0;
  int rx_bits = 0;
  logic [57:0] near_history = '1;   // restarts with the lane
  logic [57:0] far_history = '1;    // the far end, never reset
  int scrambled_since_reset = 0;
  logic [7:0] rx_bip = '0;
  logic [31:0] rx_crc = '1;
  bit late_reported = 1'b0;

  // controller
  int link_state = LINK_DOWN;
  int slot = 0;
  int start_slot = 33;
  int link_wait = 0;
  bit link_off = 1'b0;
  bit status_drop = 1'b0;
  int drop_left = 0;
  int next_drop_edge = 0;
  bit training_drop_done = 1'b0;
  int train_sent = 0;
  int idle_left = 0;
  bit marker_active = 1'b0;
  int marker_count = 0;
  int stripe_position = 0;
  int since_header = 1000;
  logic ready_seen = 1'b0;
  logic status_seen = 1'b0;
  logic [2:0] command_next = CMD_PAUSE;
  logic phy_ready_next = 1'b0;

  initial begin
    for (int k = 0; k < 32; k++) begin
      stripe_data[k] = '0;
    end
  end

  task automatic reset_phy_model();
    words_read = 0;
    headers = 0;
    trailers = 0;
    sequence_number = '0;
    expected_queue.delete();
    data_index = 0;
    stripe_words = 0;
    words_bound = 0;
    last_block = CMD_IDLE;
    last_header_edge = -1000;
    first_block_edge = -1;
    rx_buffer = '0;
    rx_bits = 0;
    near_history = '1;
    scrambled_since_reset = 0;
    rx_bip = '0;
    rx_crc = '1;
    late_reported = 1'b0;
  endtask

  task automatic reset_controller();
    link_state = LINK_DOWN;
    start_slot = SLOTS_PER_PAUSE * (1 + phy_random(2));
    link_wait = 20 + phy_random(80);
    link_off = 1'b0;
    status_drop = 1'b0;
    drop_left = 0;
    train_sent = 0;
    idle_left = 0;
    marker_active = 1'b0;
    marker_count = 0;
    stripe_position = 0;
    since_header = 1000;
    ready_seen = 1'b0;
    status_seen = 1'b0;
  endtask

  // COMMAND MONITOR
  task automatic bind_stripe();
    logic [23:0] descriptor;
    int count;
    int first_address;
    int last_address;
    if (descriptor_queue.size() == 0) begin
      if (!reset_window) begin
        report_error("HEADER granted while no frame end was written");
      end
      stripe_words = 0;
      stripe_descriptor = '0;
      for (int k = 0; k < 32; k++) begin
        stripe_data[k] = '0;
      end
    end else begin
      descriptor = descriptor_queue.pop_front();
      void'(end_time_queue.pop_front());
      count = int'(descriptor[10:0]) + 1;
      stripe_descriptor = descriptor;
      stripe_words = lane_words(lane_number, count);
      sizes_seen[stripe_words] = 1'b1;
      first_address = words_bound % LANE_WORDS;
      last_address = (words_bound + stripe_words - 1) % LANE_WORDS;
      if (stripe_words > 0 && first_address / 64 != last_address / 64) begin
        banks_entered[last_address / 64] = 1'b1;
      end
      words_bound += stripe_words;
      for (int k = 0; k < 32; k++) begin
        stripe_data[k] = '0;
        if (k < stripe_words) begin
          if (word_queue.size() > 0) begin
            stripe_data[k] = word_queue.pop_front();
          end else if (!reset_window) begin
            report_error($sformatf("stripe needs word %0d, which was never written", k));
          end
        end
      end
    end
    stripe_crc = '1;
    for (int k = 0; k < 32; k++) begin
      stripe_crc = crc32_word(stripe_crc, stripe_data[k]);
    end
    stripe_crc = ~stripe_crc;
  endtask

  task automatic monitor_command(logic [2:0] command);
    expected_block_t entry;
    if (first_block_edge < 0) begin
      first_block_edge = phy_edge;
    end
    entry.command = command;
    entry.index = '0;
    entry.payload = '0;
    case (command)
      CMD_IDLE: entry.payload = idle_payload();
      CMD_TRAIN: entry.payload = train_payload(3'(lane_number));
      CMD_AM: entry.payload = marker_payload(3'(lane_number), 1'b0, 8'h00);
      CMD_AM_FIRST: entry.payload = marker_payload(3'(lane_number), 1'b1, 8'h00);
      CMD_HEADER: begin
        if (last_block == CMD_TRAILER) begin
          back_to_back++;
        end
        bind_stripe();
        entry.payload = header_payload(3'(lane_number), sequence_number);
        sequence_number++;
        headers++;
        last_header_edge = phy_edge;
        data_index = 0;
      end
      CMD_DATA: begin
        entry.index = 6'(data_index);
        entry.payload = stripe_data[data_index[4:0]];
        if (data_index < stripe_words) begin
          words_read++;
        end
        data_index++;
      end
      default: begin
        entry.payload = trailer_payload(stripe_descriptor, stripe_crc);
        trailers++;
      end
    endcase
    expected_queue.push_back(entry);
    if (command != CMD_AM && command != CMD_AM_FIRST) begin
      last_block = command;
    end
  endtask

  // RECEIVER
  task automatic check_block(logic [65:0] block);
    expected_block_t entry;
    logic [1:0]  sync;
    logic [63:0] line;
    logic [63:0] near;
    logic [63:0] far;
    logic [63:0] lock;
    logic [63:0] expected;
    logic [121:0] result;
    logic first;
    string name;
    if (expected_queue.size() == 0) begin
      report_error("block received with no command behind it");
      return;
    end
    entry = expected_queue.pop_front();
    name = command_name(entry.command);
    sync = block[1:0];
    line = block[65:2];
    blocks_checked++;

    if (sync !== (entry.command == CMD_DATA ? SYNC_DATA : SYNC_CONTROL)) begin
      report_error($sformatf("%s block has sync %b", name, sync));
    end

    if (is_scrambled(entry.command)) begin
      // DESCRAMBLE
      result = descramble(near_history, line);
      near_history = result[121:64];
      near = result[63:0];
      result = descramble(far_history, line);
      far_history = result[121:64];
      far = result[63:0];
      lock = scrambled_since_reset == 0 ? {6'h3F, 58'h0} : '1;
      scrambled_since_reset += 64;
      if (near !== entry.payload) begin
        report_error($sformatf("%s block %0d payload %h, expected %h", name, entry.index, near, entry.payload));
      end else if (((far ^ entry.payload) & lock) != '0) begin
        report_error($sformatf("%s block not recovered by the far-end descrambler", name));
      end
      case (entry.command)
        CMD_HEADER: rx_crc = '1;
        CMD_DATA: begin
          rx_crc = crc32_word(rx_crc, far);
          data_words_checked++;
        end
        CMD_TRAILER: begin
          if (far[63:32] != ~rx_crc) begin
            report_error($sformatf("trailer CRC %h, receiver computed %h", far[63:32], ~rx_crc));
          end
          stripes_checked++;
        end
        default: ;
      endcase
      rx_bip = rx_bip ^ bip_fold(line);
    end else if (entry.command == CMD_TRAIN) begin
      if (line !== entry.payload) begin
        report_error($sformatf("TRAIN block %h, expected %h", line, entry.payload));
      end
      rx_bip = rx_bip ^ bip_fold(line);
    end else begin
      // The BIP-8 of a first marker covers blocks the far end may not have seen.
      first = entry.command == CMD_AM_FIRST;
      expected = marker_payload(3'(lane_number), first, first ? line[23:16] : rx_bip);
      if (line !== expected) begin
        report_error($sformatf("%s block %h, expected %h", name, line, expected));
      end
      if (!first) begin
        markers_checked++;
      end
      rx_bip = '0;
    end
  endtask

  task automatic take_word(logic [63:0] word);
    rx_buffer = rx_buffer | ({128'h0, word} << rx_bits);
    rx_bits += 64;
    while (rx_bits >= 66) begin
      check_block(rx_buffer[65:0]);
      rx_buffer = rx_buffer >> 66;
      rx_bits -= 66;
    end
  endtask

  task automatic receive_word(logic [63:0] word);
    int delay;
    case (rx_state)
      RX_ZERO: begin
        delay = first_block_edge < 0 ? -1 : phy_edge - first_block_edge;
        if (block_latency > 0 && delay == block_latency) begin
          rx_state = RX_STREAM;
          take_word(word);
        end else if (word !== '0) begin
          if (block_latency == 0 && delay >= 2 && delay <= MAX_LATENCY) begin
            block_latency = int'(delay);
            $display("first PHY word %0d clk_phy cycles after its command", block_latency);
            rx_state = RX_STREAM;
            take_word(word);
          end else begin
            report_error($sformatf("PHY word %h before the first block after reset", word));
          end
        end else if (delay > MAX_LATENCY && !late_reported) begin
          report_error("no PHY word from the first block after reset");
          late_reported = 1'b1;
        end
      end
      RX_STREAM: take_word(word);
      default: ;
    endcase
  endtask

  // OUTPUT CHECKS
  task automatic check_phy_outputs();
    int pending;
    realtime waiting_since;
    if (reset_window || (!s_reset && phy_reset_edges < 3) || rx_state == RX_OFF) begin
      return;
    end
    if ($isunknown(s_stripe_ready)) begin
      report_error("bond_stripe_ready unknown");
    end
    if (!s_reset) begin
      if (s_stripe_ready) begin
        report_error("bond_stripe_ready high in reset");
      end
      return;
    end
    // The register behind bond_phy_ready is itself reset at the release edge.
    if (phy_edge - phy_release_edge >= 2 && s_bond_phy_ready !== previous_phy_ready) begin
      report_error($sformatf("bond_phy_ready %b, phy_ready was %b", s_bond_phy_ready, previous_phy_ready));
    end
    if (phy_edge - last_header_edge <= READY_LAG) begin
      return;
    end
    pending = frames_in - headers;
    if (pause_left > 0 && pending == 0 && link_state == LINK_RUNNING && stripe_position == 0) begin
      held_cycles++;
    end
    if (s_stripe_ready && pending <= 0) begin
      report_error("bond_stripe_ready high with every written stripe sent");
    end
    if (!s_stripe_ready && pending > 0) begin
      waiting_since = end_time_queue[0] > phy_release_time ? end_time_queue[0] : phy_release_time;
      if ($realtime - waiting_since > ready_timeout_ns) begin
        report_error($sformatf("bond_stripe_ready low with %0d complete stripes waiting", pending));
      end
    end
  endtask

  // CONTROLLER
  function automatic logic [2:0] block_command();
    if (marker_active && marker_count == AM_SPACING - 1) begin
      marker_count = 0;
      return CMD_AM;
    end
    if (marker_active) begin
      marker_count++;
    end

    if (link_state == LINK_DOWN && !hold_link && link_wait == 0 && !link_off && status_seen) begin
      link_state = LINK_TRAINING;
      train_sent = 0;
      trainings++;
    end

    case (link_state)
      LINK_TRAINING: begin
        if (hold_link || link_off || !status_seen) begin
          link_state = LINK_DOWN;
          marker_active = 1'b0;
          return CMD_IDLE;
        end
        if (train_sent < TRAIN_BLOCKS) begin
          train_sent++;
          return CMD_TRAIN;
        end
        if (train_sent == TRAIN_BLOCKS) begin
          train_sent++;
          marker_active = 1'b1;
          marker_count = 0;
          idle_left = 1 + phy_random(3);
          return CMD_AM_FIRST;
        end
        idle_left--;
        if (idle_left == 0) begin
          link_state = LINK_RUNNING;
        end
        return CMD_IDLE;
      end
      LINK_RUNNING: begin
        if (stripe_position > 0) begin
          if (stripe_position <= 32) begin
            stripe_position++;
            return CMD_DATA;
          end
          stripe_position = 0;
          return CMD_TRAILER;
        end
        if (hold_link || link_off || !status_seen) begin
          link_state = LINK_DOWN;
          marker_active = 1'b0;
          return CMD_IDLE;
        end
        if (ready_seen && since_header >= SLOTS_PER_PAUSE && phy_random(100) < header_chance) begin
          stripe_position = 1;
          since_header = 0;
          return CMD_HEADER;
        end
        return CMD_IDLE;
      end
      default: return CMD_IDLE;
    endcase
  endfunction

  task automatic drive_status();
    if (drop_left > 0) begin
      drop_left--;
      if (drop_left == 0) begin
        status_drop = 1'b0;
        link_off = 1'b0;
      end
    end else if (drops_done < drop_total && phy_edge >= next_drop_edge && link_state == LINK_RUNNING
                 && stripe_position == 3 + phy_random(30)) begin
      // Status or enable falls inside a stripe, which must still finish whole.
      drops_done++;
      drop_left = 40 + phy_random(160);
      if (drops_done % 2 == 1) begin
        status_drop = 1'b1;
      end else begin
        link_off = 1'b1;
      end
      next_drop_edge = phy_edge + 1500 + phy_random(1000);
    end else if (drop_total > 0 && !training_drop_done && link_state == LINK_TRAINING && train_sent == 30) begin
      training_drop_done = 1'b1;
      status_drop = 1'b1;
      drop_left = 30 + phy_random(30);
    end

    if (hold_link || link_wait > 0) begin
      // The controller ignores status until the link is enabled, so let it wander.
      phy_ready_next = phy_random(4) == 0 ? ~phy_ready : phy_ready;
    end else begin
      phy_ready_next = ~status_drop;
    end
  endtask

  always @(posedge clk_phy) begin
    phy_edge++;
    s_reset = rst_phy_n;
    s_command = bond_cmd;
    s_word = phy_tx_data;
    s_stripe_ready = bond_stripe_ready;
    s_bond_phy_ready = bond_phy_ready;
    s_phy_ready = phy_ready;

    // RESET AND COMMAND MONITOR
    if (!s_reset) begin
      phy_reset_edges++;
      phy_in_reset = 1'b1;
      reset_window = 1'b0;
      reset_phy_model();
      if (phy_reset_edges >= 4) begin
        rx_state = RX_ZERO;
      end
    end else begin
      if (phy_reset_edges > 0) begin
        if (core_sample_reset) begin
          core_released_first++;
        end else begin
          phy_released_first++;
        end
        phy_release_edge = phy_edge;
        phy_release_time = $realtime;
        phy_in_reset = 1'b0;
      end
      phy_reset_edges = 0;
      if (s_command != CMD_PAUSE) begin
        monitor_command(s_command);
      end
    end

    receive_word(s_word);
    check_phy_outputs();

    // STATUS IN RESET
    // The lane registers rst_phy_n once and bond_phy_ready behind it, so the status seen here follows rst_phy_n
    // as sampled two edges before.
    if (!phy_reset_history[1]) begin
      if (s_bond_phy_ready !== 1'b0) begin
        report_error($sformatf("bond_phy_ready %b with the lane's clk_phy side in reset", s_bond_phy_ready));
      end
      if (previous_phy_ready === 1'b1) begin
        masked_ready_edges++;
      end
    end
    phy_reset_history = {phy_reset_history[0], s_reset};
    previous_phy_ready = s_phy_ready;

    // RESET SCHEDULE
    if (resets_done < reset_total && !writer_done && phy_edge >= next_reset_edge && s_reset && !phy_in_reset
        && phy_reset_wait < 0 && phy_reset_hold == 0 && core_reset_hold == 0 && core_reset_wait < 0
        && reset_requests == core_reset_seen && next_reset_edge > 0) begin
      reset_requests++;
      resets_done++;
      reset_window = 1'b1;
      rx_state = RX_OFF;
      next_reset_edge = phy_edge + reset_spacing + phy_random(reset_spacing);
      if (late_every > 0 && resets_done % late_every == 0) begin
        late_release = 1'b1;
        late_target = LANE_WORDS / 2 + phy_random(LANE_WORDS / 2 - 2 * SPACE_MARGIN);
      end
    end
    if (next_reset_edge == 0) begin
      next_reset_edge = phy_edge + reset_spacing + phy_random(reset_spacing);
    end

    // RESET DRIVER
    if (reset_requests != phy_reset_seen) begin
      phy_reset_seen = reset_requests;
      phy_reset_wait = phy_random(2);
    end
    if (phy_reset_wait == 0) begin
      phy_reset_hold = (16 + phy_random(4)) * core_ratio;
    end
    if (phy_reset_wait >= 0) begin
      phy_reset_wait--;
    end
    phy_reset_next = phy_reset_hold == 0 && !late_release;
    if (phy_reset_hold > 0) begin
      phy_reset_hold--;
    end
    rst_phy_n <= phy_reset_next;

    // CONTROLLER
    // Slot 0 is the first edge out of reset. Slots 32, 65 and so on are PAUSE.
    if (!phy_reset_next) begin
      reset_controller();
      command_next = CMD_PAUSE;
      slot = 0;
    end else begin
      slot = s_reset ? slot + 1 : 0;
      since_header++;
      if (link_wait > 0) begin
        link_wait--;
      end
      if (slot < start_slot || slot % SLOTS_PER_PAUSE == SLOTS_PER_PAUSE - 1) begin
        command_next = CMD_PAUSE;
      end else begin
        command_next = block_command();
      end
      drive_status();
    end

    // REFILL HOLD
    if (drain_target > 0 && headers >= drain_target) begin
      hold_link = 1'b1;
      drain_target = 0;
    end
    link_held = hold_link && link_state == LINK_DOWN;

    ready_seen = s_stripe_ready;
    status_seen = s_bond_phy_ready;
    bond_cmd <= command_next;
    phy_ready <= phy_reset_next ? phy_ready_next : phy_random(2) == 0;

    // END OF RUN
    stripe_blocks_due = 0;
    foreach (expected_queue[k]) begin
      if (expected_queue[k].command inside {CMD_HEADER, CMD_DATA, CMD_TRAILER}) begin
        stripe_blocks_due++;
      end
    end
    if (writer_done && !hold_link && frames_in == headers && stripe_position == 0 && stripe_blocks_due == 0
        && rx_state == RX_STREAM && link_state == LINK_RUNNING && drop_left == 0 && !reset_window) begin
      drain_cycles++;
    end else begin
      drain_cycles = 0;
    end
    if (drain_cycles == 300) begin
      if (reset_total == 0 && stripes_checked != frame_total) begin
        report_error($sformatf("%0d stripes checked, %0d frames written", stripes_checked, frame_total));
      end
      if (stripes_checked < min_stripes) begin
        report_error($sformatf("only %0d stripes checked, expected at least %0d", stripes_checked, min_stripes));
      end
      if (markers_checked < min_markers) begin
        report_error($sformatf("only %0d markers checked", markers_checked));
      end
      if (hold_mode != HOLD_NONE && hold_checked == 0) begin
        report_error("buffer limit never measured");
      end
      if (need_back_to_back && (back_to_back < frame_total / 2 || banks_entered != 4'hF)) begin
        report_error($sformatf("%0d back-to-back stripes, banks entered %b", back_to_back, banks_entered));
      end
      if (need_sizes && sizes_seen[32:1] != '1) begin
        report_error($sformatf("stripe sizes seen %b", sizes_seen));
      end
      if (need_sizes && lane_number > 0 && !sizes_seen[0]) begin
        report_error("no stripe without lane words");
      end
      if (need_held && held_cycles == 0) begin
        report_error("no stripe was held back by a part-written frame");
      end
      if (drops_done < drop_total) begin
        report_error($sformatf("only %0d of %0d status drops made", drops_done, drop_total));
      end
      if (core_releases != resets_done + 1 || first_edge_attempts != core_releases) begin
        report_error($sformatf("%0d write attempts at the first edge of %0d releases after %0d resets",
                               first_edge_attempts, core_releases, resets_done));
      end
      if (masked_ready_edges == 0) begin
        report_error("phy_ready never high while bond_phy_ready was held low by a reset");
      end
      if (late_every > 0 && late_fills == 0) begin
        report_error($sformatf("no late clk_phy release with %0d words or more held, %0d late releases",
                               LANE_WORDS / 2, late_releases));
      end
      if (overrun && hold_mode == HOLD_DESCRIPTORS && (overruns < min_overruns || window_ends == 0)) begin
        report_error($sformatf("%0d transfers against wr_space, %0d frame ends while 16 descriptors were counted",
                               overruns, window_ends));
      end
      if (overrun && hold_mode == HOLD_NONE && (overruns < min_overruns || first_delay_max != 1
                                                || peak_words != LANE_WORDS)) begin
        report_error($sformatf("%0d transfers against wr_space, first stored %0d to %0d edges after reset, %0d words",
                               overruns, first_delay_min, first_delay_max, peak_words));
      end
      finish_run();
    end
    if ($realtime > watchdog_ns) begin
      $display("writer: %0d of %0d frames, %0d frames and %0d words in, %0d headers, link state %0d, expected queue %0d",
               frames_driven, frame_total, frames_in, words_in, headers, link_state, expected_queue.size());
      report_error("watchdog: run did not finish");
      finish_run();
    end
  end

endmodule
