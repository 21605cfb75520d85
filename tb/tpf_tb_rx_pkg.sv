`timescale 1ns/1ps

package tpf_tb_rx_pkg;

  import tpf_tb_pkg::*;
  import tpf_tb_model_pkg::*;

  typedef enum int {
    RX_OFF,
    RX_HUNT,
    RX_STREAM
  } rx_state_t;

  // ONE LANE OF THE FAR END
  // The far-end descrambler is never reset, as in a real receiver. A second
  // one restarts from all ones with each stream, like the transmitter's, and
  // decides what each block holds.
  class lane_rx;
    int lane = 0;
    bit hunt = 0;
    rx_state_t state = RX_OFF;
    logic [191:0] bits = '0;
    int bit_count = 0;
    logic [57:0] far_history = '0;
    logic [57:0] exact_history = '0;
    int scrambled_bits = 0;
    logic [7:0] bip = '0;
    bit bip_known = 0;
    int good_headers = 0;
    int slips = 0;
    block_t blocks[$];

    function new(int lane, bit hunt);
      this.lane = lane;
      this.hunt = hunt;
      state = RX_OFF;
      far_history = '0;
      exact_history = '1;
    endfunction

    // first word of a stream after a data-path reset
    function void start(logic [63:0] word, realtime t);
      state = RX_STREAM;
      bits = '0;
      bit_count = 0;
      exact_history = '1;
      scrambled_bits = 0;
      bip = '0;
      bip_known = 1;
      blocks.delete();
      push(word, t);
    endfunction

    function void start_hunt();
      state = RX_HUNT;
      bits = '0;
      bit_count = 0;
      good_headers = 0;
      blocks.delete();
    endfunction

    function void stop();
      state = RX_OFF;
      blocks.delete();
    endfunction

    function void push(logic [63:0] word, realtime t);
      logic [65:0] block;
      if (state == RX_OFF)
        return;
      bits[bit_count +: 64] = word;
      bit_count += 64;
      while (bit_count >= 66) begin
        block = bits[65:0];
        if (state == RX_HUNT) begin
          if (block[1:0] == 2'b01 || block[1:0] == 2'b10) begin
            good_headers++;
            bits = bits >> 66;
            bit_count -= 66;
            if (good_headers >= 64) begin
              state = RX_STREAM;
              scrambled_bits = 0;
              bip = '0;
              bip_known = 0;
            end
          end
          else begin
            good_headers = 0;
            bits = bits >> 1;
            bit_count -= 1;
            slips++;
          end
        end
        else begin
          decode(block, t);
          bits = bits >> 66;
          bit_count -= 66;
        end
      end
    endfunction

    function void decode(logic [65:0] block, realtime t);
      block_t entry;
      logic [63:0] raw;
      logic [63:0] far;
      logic [63:0] exact;
      bit scrambled;
      raw = block[65:2];
      entry.t = t;
      entry.far_ok = 1;
      entry.bip_checked = 0;
      entry.bip_sent = '0;
      entry.bip_sum = '0;
      entry.payload = raw;
      entry.kind = BK_BAD;
      scrambled = 0;

      // SYNC AND UNSCRAMBLED TYPES
      if (block[1:0] == 2'b10) begin
        scrambled = 1;
        entry.kind = BK_DATA;
      end
      else if (block[1:0] == 2'b01) begin
        if (raw[7:0] == 8'h2D && raw[63:16] == 48'h5555_5555_5555)
          entry.kind = BK_TRAIN;
        else if (raw[7:0] == 8'h4B && raw[63:24] == 40'hC3_A596_F00F)
          entry.kind = BK_AM;
        else begin
          scrambled = 1;
          entry.kind = BK_IDLE;
        end
      end
      else
        fail($sformatf("lane %0d: sync header %b", lane, block[1:0]));

      // DESCRAMBLER
      if (scrambled) begin
        far = descramble(raw, far_history);
        exact = descramble(raw, exact_history);
        if (hunt) begin
          entry.payload = far;
          if (scrambled_bits < 58)
            entry.kind = BK_UNSYNCED;
        end
        else begin
          entry.payload = exact;
          entry.far_ok = far == exact;
        end
        if (scrambled_bits < 58)
          scrambled_bits += 64;
        if (entry.kind == BK_IDLE)
          case (entry.payload[7:0])
            8'h1E: entry.kind = BK_IDLE;
            8'h78: entry.kind = BK_HEADER;
            8'h87: entry.kind = BK_TRAILER;
            default: entry.kind = BK_BAD;
          endcase
      end

      // BIP-8
      if (entry.kind == BK_AM) begin
        entry.bip_checked = bip_known;
        entry.bip_sent = raw[23:16];
        entry.bip_sum = bip;
        bip = '0;
        bip_known = 1;
      end
      else
        bip ^= byte_parity(raw);

      check_fields(entry);
      blocks.push_back(entry);
    endfunction

    function void check_fields(block_t entry);
      logic [63:0] p;
      p = entry.payload;
      case (entry.kind)
        BK_TRAIN:
          if (p[10:8] != lane[2:0] || p[15:11] != 0)
            fail($sformatf("lane %0d: TRAIN payload %016h", lane, p));
        BK_AM:
          if (p[10:8] != lane[2:0] || p[15:12] != 0)
            fail($sformatf("lane %0d: AM payload %016h", lane, p));
        BK_IDLE:
          if (p[63:8] != 0)
            fail($sformatf("lane %0d: IDLE payload %016h", lane, p));
        BK_HEADER:
          if (p[10:8] != lane[2:0] || p[15:11] != 0 || p[63:32] != 0)
            fail($sformatf("lane %0d: HEADER payload %016h", lane, p));
        BK_BAD:
          fail($sformatf("lane %0d: control block with payload %016h", lane, p));
        default: ;
      endcase
    endfunction
  endclass

  typedef enum int {
    PH_WAIT,
    PH_ZERO,
    PH_STREAM
  } phase_t;

  typedef enum int {
    LS_DOWN,
    LS_TRAIN,
    LS_AM_FIRST,
    LS_RUN,
    LS_STRIPE
  } link_state_t;

  // ALL EIGHT LANES AND THE LINK
  class link_check;
    lane_rx rx[LANES];
    trace_model model;
    link_env env;
    bit hunt = 0;

    // stream
    phase_t phase = PH_WAIT;
    bit reset_active = 0;
    realtime reset_t = 0.0;
    bit late_reported = 0;
    int streams = 0;
    realtime stream_start_t = 0.0;
    bit aligned = 0;

    // link grammar
    link_state_t state = LS_DOWN;
    longint slot = 0;
    longint anchor = 0;
    bit anchor_valid = 0;
    int train_count = 0;
    realtime train_start_t = 0.0;
    realtime am_first_t = 0.0;
    int data_count = 0;
    logic [63:0] words[LANES][STRIPE_WORDS];
    int expected_sequence = 0;
    int trainings = 0;
    int first_markers = 0;
    int markers = 0;
    int stripes = 0;
    int idle_after_first = 0;
    int late_frame = 0;
    realtime status_times[$];
    int status_values[$];

    function new(trace_model model, link_env env, bit hunt);
      this.model = model;
      this.env = env;
      this.hunt = hunt;
      for (int n = 0; n < LANES; n++)
        rx[n] = new(n, hunt);
      phase = PH_WAIT;
      state = LS_DOWN;
    endfunction

    function bit running();
      return state == LS_RUN || state == LS_STRIPE;
    endfunction

    function void set_status(int value, realtime t);
      status_times.push_back(t);
      status_values.push_back(value);
      while (status_times.size() > 64) begin
        void'(status_times.pop_front());
        void'(status_values.pop_front());
      end
    endfunction

    // LINK_STATUS state values that the output showed in [a, b]
    function bit status_seen(int value, realtime a, realtime b);
      int current;
      current = 0;
      foreach (status_times[i]) begin
        if (status_times[i] <= a)
          current = status_values[i];
        else if (status_times[i] <= b && status_values[i] == value)
          return 1;
      end
      return current == value;
    endfunction

    // RESETS
    function void reset_assert(realtime t);
      reset_active = 1;
      reset_t = t;
      late_reported = 0;
      if (phase != PH_STREAM)
        model.stream_cut();
    endfunction

    function void reset_release(realtime t);
      reset_active = 0;
    endfunction

    // the initial reset has acted
    function void begin_judging();
      if (phase == PH_WAIT)
        phase = PH_ZERO;
    endfunction

    function void cut(realtime t);
      phase = PH_ZERO;
      for (int n = 0; n < LANES; n++)
        rx[n].stop();
      model.stream_cut();
      state = LS_DOWN;
      set_status(0, t);
    endfunction

    function void new_stream(realtime t);
      streams++;
      stream_start_t = t;
      state = LS_DOWN;
      slot = 0;
      anchor_valid = 0;
      expected_sequence = 0;
      data_count = 0;
      late_frame = 0;
      set_status(0, t);
    endfunction

    // EXACT START FROM THE PORTS
    function void sample(logic [511:0] data, realtime t);
      bit any_zero;
      bit all_zero;
      if (phase == PH_WAIT)
        return;
      if ($isunknown(data)) begin
        fail("phy_tx_data is unknown");
        return;
      end
      any_zero = 0;
      for (int n = 0; n < LANES; n++)
        if (data[64*n +: 64] == 0)
          any_zero = 1;
      all_zero = data == 0;

      if (phase == PH_ZERO) begin
        if (all_zero)
          return;
        if (reset_active && t > reset_t + phy_reset_ns()) begin
          fail("phy_tx_data not zero while a data-path reset is asserted");
          return;
        end
        if (any_zero)
          fail($sformatf("lanes start their streams in different cycles: %0128h", data));
        for (int n = 0; n < LANES; n++)
          rx[n].start(data[64*n +: 64], t);
        phase = PH_STREAM;
        new_stream(t);
        collect_exact();
        return;
      end

      if (reset_active) begin
        if (all_zero) begin
          cut(t);
          return;
        end
        if (any_zero)
          fail("lanes leave their streams in different cycles after a reset");
        if (t > reset_t + phy_reset_ns() && !late_reported) begin
          fail($sformatf("phy_tx_data still sends %0.1f ns after a data-path reset", t - reset_t));
          late_reported = 1;
        end
      end
      for (int n = 0; n < LANES; n++)
        rx[n].push(data[64*n +: 64], t);
      collect_exact();
    endfunction

    function void collect_exact();
      block_t entries[LANES];
      for (int n = 1; n < LANES; n++)
        if (rx[n].blocks.size() != rx[0].blocks.size()) begin
          fail($sformatf("lane %0d completes %0d blocks, lane 0 %0d: lanes are not in lockstep",
                         n, rx[n].blocks.size(), rx[0].blocks.size()));
          for (int m = 0; m < LANES; m++)
            rx[m].blocks.delete();
          return;
        end
      while (rx[0].blocks.size() > 0) begin
        for (int n = 0; n < LANES; n++)
          entries[n] = rx[n].blocks.pop_front();
        slot_check(entries);
      end
    endfunction

    // SKEWED LANES, ALIGNED ON MARKERS
    function void start_hunt(int lane);
      rx[lane].start_hunt();
      if (phase == PH_WAIT) begin
        phase = PH_STREAM;
        new_stream($realtime);
      end
    endfunction

    function void sample_lane(int lane, logic [63:0] word, realtime t);
      rx[lane].push(word, t);
    endfunction

    function void collect_hunt();
      bit ready;
      block_t entries[LANES];
      if (!aligned) begin
        ready = 1;
        for (int n = 0; n < LANES; n++) begin
          while (rx[n].blocks.size() > 0 && rx[n].blocks[0].kind != BK_AM)
            void'(rx[n].blocks.pop_front());
          if (rx[n].blocks.size() == 0)
            ready = 0;
        end
        if (!ready)
          return;
        aligned = 1;
        note("all lanes aligned on a marker");
        if (rx[0].blocks[0].payload[11]) begin
          state = LS_TRAIN;
          train_count = TRAIN_BLOCKS;
          trainings++;
        end
        else begin
          state = LS_RUN;
          anchor = 0;
          anchor_valid = 1;
        end
      end
      for (int n = 0; n < LANES; n++)
        if (rx[n].blocks.size() > 512) begin
          fail($sformatf("lane %0d runs %0d blocks ahead of another lane after alignment", n, rx[n].blocks.size()));
          rx[n].blocks.delete();
        end
      forever begin
        for (int n = 0; n < LANES; n++)
          if (rx[n].blocks.size() == 0)
            return;
        for (int n = 0; n < LANES; n++)
          entries[n] = rx[n].blocks.pop_front();
        slot_check(entries);
      end
    endfunction

    // ONE BLOCK SLOT ON ALL LANES
    function void slot_check(block_t entries[LANES]);
      kind_t kind;
      realtime t;
      longint index;
      bit first;
      epoch receiver;
      kind = entries[0].kind;
      t = entries[0].t;
      index = slot;
      slot++;
      for (int n = 1; n < LANES; n++)
        if (entries[n].kind != kind) begin
          fail($sformatf("block %0d: lane %0d sends %s while lane 0 sends %s",
                         index, n, kind_name(entries[n].kind), kind_name(kind)));
          return;
        end
      if (kind == BK_BAD)
        return;
      if (kind == BK_UNSYNCED) begin
        fail($sformatf("block %0d: descrambler not synchronised after alignment", index));
        return;
      end

      // FAR-END DESCRAMBLER
      if (kind == BK_HEADER || kind == BK_DATA || kind == BK_TRAILER)
        for (int n = 0; n < LANES; n++)
          if (!entries[n].far_ok) begin
            fail($sformatf("block %0d: lane %0d %s falls in the first 58 scrambled bits after a reset", index, n, kind_name(kind)));
            break;
          end

      // MARKERS
      first = 0;
      if (kind == BK_AM) begin
        first = entries[0].payload[11];
        for (int n = 1; n < LANES; n++)
          if (entries[n].payload[11] != first)
            fail($sformatf("block %0d: first flag differs between lanes", index));
        markers++;
        if (!first) begin
          if (!anchor_valid || (index - anchor) % AM_SPACING != 0)
            fail($sformatf("block %0d: AM %0d blocks after the first AM", index, anchor_valid ? index - anchor : -1));
          for (int n = 0; n < LANES; n++)
            if (entries[n].bip_checked && entries[n].bip_sent != entries[n].bip_sum)
              fail($sformatf("block %0d: lane %0d BIP-8 %02h, expected %02h", index, n, entries[n].bip_sent, entries[n].bip_sum));
        end
      end
      else if (anchor_valid && index != anchor && (index - anchor) % AM_SPACING == 0)
        if (!env.disturbed_since(am_first_t - link_lag_ns(), t))
          fail($sformatf("block %0d: %s where an AM is due", index, kind_name(kind)));

      case (state)
        LS_DOWN:
          if (kind == BK_TRAIN)
            start_training(t);
          else if (kind != BK_IDLE)
            fail($sformatf("block %0d: %s while the link is down", index, kind_name(kind)));
          else if (!hunt && env.up_since(t) < t - link_lag_ns())
            fail($sformatf("block %0d: link stays down with LINK_ENABLE 1 and every phy_ready high", index));
        LS_TRAIN:
          if (kind == BK_TRAIN) begin
            train_count++;
            if (train_count > TRAIN_BLOCKS)
              fail($sformatf("block %0d: more than %0d TRAIN blocks", index, TRAIN_BLOCKS));
          end
          else if (kind == BK_AM && first) begin
            if (train_count != TRAIN_BLOCKS)
              fail($sformatf("block %0d: first-flagged AM after %0d TRAIN blocks", index, train_count));
            state = LS_AM_FIRST;
            anchor = index;
            anchor_valid = 1;
            am_first_t = t;
            first_markers++;
          end
          else if (kind == BK_IDLE) begin
            if (!env.disturbed_since(train_start_t - link_lag_ns(), t))
              fail($sformatf("block %0d: training stops after %0d TRAIN blocks without cause", index, train_count));
            state = LS_DOWN;
            set_status(0, t);
          end
          else if (kind != BK_AM)
            fail($sformatf("block %0d: %s during training", index, kind_name(kind)));
        LS_AM_FIRST:
          if (kind == BK_IDLE) begin
            state = LS_RUN;
            idle_after_first++;
            set_status(2, t);
          end
          else
            fail($sformatf("block %0d: %s after the first-flagged AM, where an IDLE must follow", index, kind_name(kind)));
        LS_RUN:
          case (kind)
            BK_IDLE:
              waiting_stripe(t, index);
            BK_HEADER:
              start_stripe(entries, t, index);
            BK_TRAIN: begin
              if (!env.disturbed_since(am_first_t - link_lag_ns(), t))
                fail($sformatf("block %0d: link retrains without cause", index));
              start_training(t);
            end
            BK_AM:
              if (first)
                fail($sformatf("block %0d: first-flagged AM without training", index));
            default:
              fail($sformatf("block %0d: %s outside a stripe", index, kind_name(kind)));
          endcase
        LS_STRIPE:
          case (kind)
            BK_DATA: begin
              if (data_count >= STRIPE_WORDS)
                fail($sformatf("block %0d: more than %0d DATA blocks in a stripe", index, STRIPE_WORDS));
              else begin
                receiver = model.receiving();
                for (int n = 0; n < LANES; n++) begin
                  words[n][data_count] = entries[n].payload;
                  receiver.data_seen[n]++;
                end
                data_count++;
              end
            end
            BK_TRAILER:
              if (data_count != STRIPE_WORDS)
                fail($sformatf("block %0d: TRAILER after %0d DATA blocks", index, data_count));
              else begin
                finish_stripe(entries, t);
                state = LS_RUN;
              end
            BK_AM:
              if (first)
                fail($sformatf("block %0d: first-flagged AM inside a stripe", index));
            default:
              fail($sformatf("block %0d: %s inside a stripe", index, kind_name(kind)));
          endcase
      endcase
    endfunction

    function void start_training(realtime t);
      if (env.held_down_since(t) <= t - link_lag_ns())
        fail("training starts while phy_ready is low or LINK_ENABLE is 0");
      state = LS_TRAIN;
      train_count = 1;
      train_start_t = t;
      trainings++;
      set_status(1, t);
    endfunction

    // IDLE on a running link in a slot where a frame's HEADER is due
    function void waiting_stripe(realtime t, longint index);
      epoch receiver;
      receiver = model.receiving();
      if (receiver != model.current || hunt)
        return;
      if (env.disturbed_since(am_first_t - link_lag_ns(), t))
        return;
      if (receiver.due_before(t) > receiver.headers && receiver.headers + 1 != late_frame) begin
        late_frame = receiver.headers + 1;
        fail($sformatf("block %0d: IDLE where the HEADER of frame %0d is due", index, late_frame));
      end
    endfunction

    function void start_stripe(block_t entries[LANES], realtime t, longint index);
      int number;
      epoch receiver;
      if (env.held_down_since(t) <= t - link_lag_ns())
        fail($sformatf("block %0d: stripe starts while the link is held down", index));
      number = entries[0].payload[31:16];
      for (int n = 1; n < LANES; n++)
        if (entries[n].payload[31:16] != number)
          fail($sformatf("block %0d: lane %0d sequence %0d, lane 0 %0d", index, n, entries[n].payload[31:16], number));
      if (number != expected_sequence)
        fail($sformatf("block %0d: stripe sequence %0d, expected %0d", index, number, expected_sequence));
      expected_sequence = (number + 1) % 65536;
      receiver = model.receiving();
      if (receiver == model.current && !hunt && receiver.earliest_count <= receiver.headers)
        fail($sformatf("block %0d: HEADER of frame %0d before any close can have reached it", index, receiver.headers + 1));
      receiver.header_seen(t);
      stripes++;
      data_count = 0;
      state = LS_STRIPE;
    endfunction

    function void finish_stripe(block_t entries[LANES], realtime t);
      logic [23:0] descriptor;
      logic [31:0] crc;
      logic [7:0] frame[FRAME_BYTES];
      int count;
      int last_end;
      bit early;
      epoch receiver;
      descriptor = entries[0].payload[31:8];
      for (int n = 0; n < LANES; n++) begin
        if (entries[n].payload[31:8] != descriptor)
          fail($sformatf("lane %0d descriptor %06h, lane 0 %06h", n, entries[n].payload[31:8], descriptor));
        crc = 32'hFFFF_FFFF;
        for (int k = 0; k < STRIPE_WORDS; k++)
          crc = crc_word(crc, words[n][k]);
        crc = ~crc;
        if (entries[n].payload[63:32] != crc)
          fail($sformatf("lane %0d stripe %0d CRC %08h, expected %08h", n, stripes, entries[n].payload[63:32], crc));
      end
      count = descriptor[10:0] + 1;
      early = descriptor[11];
      last_end = descriptor[23:12];
      for (int b = 0; b < FRAME_BYTES; b++) begin
        frame[b] = words[(b % 64) / 8][b / 64][8 * (b % 8) +: 8];
        if (b >= count && frame[b] != 0) begin
          fail($sformatf("stripe %0d byte %0d past the count %0d is %02h", stripes, b, count, frame[b]));
          break;
        end
      end
      receiver = model.receiving();
      for (int n = 0; n < LANES; n++)
        receiver.data_seen[n] -= STRIPE_WORDS - words_of(n, count);
      receiver.deliver(count, early, last_end, frame, t);
    endfunction
  endclass

endpackage
