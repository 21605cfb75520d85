`timescale 1ns/1ps

package tpf_tb_model_pkg;

  import tpf_tb_pkg::*;

  typedef enum int {
    CLOSE_NEVER,
    CLOSE_MAY,
    CLOSE_MUST
  } verdict_t;

  // INPUT SINCE ONE DATA-PATH RESET
  // Frames are matched against the input when their trailers arrive. An
  // idle gap whose IDLE_CLOSE value is uncertain may or may not close a
  // frame, and the received descriptor decides which.
  class epoch;
    typedef struct {
      bit gap;
      int bytes;
      int used;
      bit tlast;
      realtime t;
      int length;
      bit open;
      bit closed_live;
    } event_t;

    link_env env;
    int number = 0;
    logic [7:0] pending[$];
    event_t events[$];
    bit broken = 0;

    // frame under the walk
    int walk_length = 0;
    int walk_last = 0;

    // frames closed as the input arrives, taking every uncertain close
    int live_length = 0;
    int closes_possible = 0;
    realtime certain_closes[$];
    int words_in[LANES];
    int words_out[LANES];
    int data_seen[LANES];
    int headers = 0;
    realtime header_times[$];
    int frames = 0;
    longint bytes_in = 0;
    longint bytes_out = 0;
    longint beats_in = 0;

    // grant timing of every possible close, and of the certain ones
    int publish_wait[$];        // clk_core edges left until publishing
    bit publish_certain[$];
    realtime published[$];      // publishing edges not yet followed by clk_phy
    bit published_certain[$];
    longint phy_edges = 0;
    realtime phy_last_t = -1.0;
    longint earliest_edges[$];
    longint due_edges[$];
    int earliest_count = 0;     // possible closes whose HEADER may have been sent
    realtime due_times[$];      // certain closes whose HEADER is due

    function new(link_env env, int number);
      this.env = env;
      this.number = number;
      walk_length = 0;
      walk_last = NO_TLAST;
    endfunction

    function verdict_t gap_verdict(realtime start, int length);
      int low;
      int high;
      bit exact;
      env.idle_close.span(start, start + length * core_period_ns, low, high, exact);
      if (exact)
        return (low != NEVER && length >= low) ? CLOSE_MUST : CLOSE_NEVER;
      return (length >= low) ? CLOSE_MAY : CLOSE_NEVER;
    endfunction

    // INPUT
    function void beat(realtime t, logic [511:0] data, logic [63:0] keep, bit tlast);
      event_t entry;
      int count;
      close_gap();
      count = 0;
      for (int i = 0; i < 64; i++)
        if (keep[i]) begin
          pending.push_back(data[8*i +: 8]);
          count++;
        end
      entry.gap = 0;
      entry.bytes = count;
      entry.used = 0;
      entry.tlast = tlast;
      entry.t = t;
      entry.length = 0;
      entry.open = 0;
      entry.closed_live = 0;
      events.push_back(entry);
      bytes_in += count;
      beats_in++;
      live_bytes(t, count);
    endfunction

    function void live_bytes(realtime t, int count);
      if (count == 64 && live_length % 64 == 0) begin
        for (int n = 0; n < LANES; n++)
          words_in[n]++;
        live_length += 64;
        if (live_length == FRAME_BYTES)
          live_close(t, 1);
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (live_length % 8 == 0)
          words_in[(live_length / 8) % LANES]++;
        live_length++;
        if (live_length == FRAME_BYTES)
          live_close(t, 1);
      end
    endfunction

    function void live_close(realtime t, bit certain);
      closes_possible++;
      if (certain)
        certain_closes.push_back(t);
      live_length = 0;
      publish_wait.push_back(PUBLISH_CORE_EDGES);
      publish_certain.push_back(certain);
    endfunction

    // GRANT TIMING
    // called at every clk_core edge, before the input of that edge
    function void core_edge(realtime t);
      foreach (publish_wait[i])
        publish_wait[i]--;
      while (publish_wait.size() > 0 && publish_wait[0] <= 0) begin
        void'(publish_wait.pop_front());
        published.push_back(t);
        published_certain.push_back(publish_certain.pop_front());
      end
    endfunction

    // called at every clk_phy edge, before the output of that edge
    // A publishing edge at the same time as a clk_phy edge is handled one edge
    // later, whichever process ran first, and counts as taken at either edge.
    function void phy_edge(realtime t);
      longint taken_first;
      longint taken_last;
      phy_edges++;
      while (published.size() > 0 && published[0] < t - SAME_EDGE_NS) begin
        taken_first = phy_edges;
        taken_last = phy_edges;
        if (published[0] < phy_last_t + SAME_EDGE_NS)
          taken_first = phy_edges - 1;
        earliest_edges.push_back(taken_first + HEADER_PHY_EDGES);
        if (published_certain[0])
          due_edges.push_back(taken_last + HEADER_PHY_EDGES);
        void'(published.pop_front());
        void'(published_certain.pop_front());
      end
      phy_last_t = t;
      while (earliest_edges.size() > 0 && earliest_edges[0] <= phy_edges) begin
        void'(earliest_edges.pop_front());
        earliest_count++;
      end
      while (due_edges.size() > 0 && due_edges[0] <= phy_edges) begin
        void'(due_edges.pop_front());
        due_times.push_back(t);
      end
    endfunction

    function int due_before(realtime t);
      for (int i = due_times.size() - 1; i >= 0; i--)
        if (due_times[i] <= t)
          return i + 1;
      return 0;
    endfunction

    // tvalid low at an edge
    function void idle(realtime t);
      event_t entry;
      verdict_t verdict;
      if (events.size() > 0 && events[$].gap && events[$].open)
        events[$].length++;
      else begin
        entry.gap = 1;
        entry.bytes = 0;
        entry.used = 0;
        entry.tlast = 0;
        entry.t = t;
        entry.length = 1;
        entry.open = 1;
        entry.closed_live = 0;
        events.push_back(entry);
      end
      if (live_length > 0 && !events[$].closed_live) begin
        verdict = gap_verdict(events[$].t, events[$].length);
        if (verdict != CLOSE_NEVER) begin
          events[$].closed_live = 1;
          live_close(t, verdict == CLOSE_MUST);
        end
      end
    endfunction

    // tvalid high at an edge
    function void close_gap();
      if (events.size() > 0 && events[$].gap)
        events[$].open = 0;
    endfunction

    // OUTPUT
    function void header_seen(realtime t);
      headers++;
      header_times.push_back(t);
    endfunction

    // both lists grow in time order
    function int certain_before(realtime t);
      for (int i = certain_closes.size() - 1; i >= 0; i--)
        if (certain_closes[i] <= t)
          return i + 1;
      return 0;
    endfunction

    function int headers_before(realtime t);
      for (int i = header_times.size() - 1; i >= 0; i--)
        if (header_times[i] <= t)
          return i + 1;
      return 0;
    endfunction

    function int upper_occupancy();
      int most;
      most = 0;
      for (int n = 0; n < LANES; n++)
        if (words_in[n] - words_out[n] > most)
          most = words_in[n] - words_out[n];
      return most;
    endfunction

    // words held by lane n, counting DATA blocks as they leave
    function int occupancy_estimate(int lane);
      return words_in[lane] - data_seen[lane];
    endfunction

    // match a received frame against the input
    function void deliver(int count, bit early, int last_end, logic [7:0] frame[FRAME_BYTES], realtime now);
      int compare;
      int length;
      int last;
      bit closed;
      bit expect_early;
      verdict_t verdict;
      int rest;
      int take;
      frames++;
      if (broken)
        return;
      compare = count;
      if (pending.size() < count) begin
        fail($sformatf("frame %0d holds %0d bytes but only %0d kept bytes are outstanding", frames, count, pending.size()));
        compare = pending.size();
        broken = 1;
      end
      for (int b = 0; b < compare; b++)
        if (frame[b] !== pending[b]) begin
          fail($sformatf("frame %0d byte %0d is %02h, expected %02h", frames, b, frame[b], pending[b]));
          broken = 1;
          break;
        end
      for (int b = 0; b < compare; b++)
        void'(pending.pop_front());
      bytes_out += compare;
      if (broken)
        return;

      length = walk_length;
      last = walk_last;
      closed = 0;
      expect_early = 0;
      while (!closed) begin
        if (events.size() == 0) begin
          fail($sformatf("frame %0d (count %0d, early %0d) ends where the input has no close", frames, count, early));
          broken = 1;
          return;
        end
        if (!events[0].gap) begin
          rest = events[0].bytes - events[0].used;
          if (length + rest >= FRAME_BYTES) begin
            take = FRAME_BYTES - length;
            length = FRAME_BYTES;
            events[0].used += take;
            if (take == rest) begin
              if (events[0].tlast)
                last = FRAME_BYTES;
              void'(events.pop_front());
            end
            closed = 1;
          end
          else begin
            length += rest;
            if (events[0].tlast)
              last = length;
            void'(events.pop_front());
          end
        end
        else begin
          verdict = gap_verdict(events[0].t, events[0].length);
          if (length > 0 && (verdict == CLOSE_MUST || (verdict == CLOSE_MAY && early && count == length))) begin
            closed = 1;
            expect_early = 1;
          end
          else if (events[0].open) begin
            fail($sformatf("frame %0d (count %0d, early %0d) closed in an idle gap of %0d cycles with %0d bytes open",
                           frames, count, early, events[0].length, length));
            broken = 1;
            return;
          end
          if (!events[0].open)
            void'(events.pop_front());
        end
      end

      if (length != count || expect_early != early) begin
        fail($sformatf("frame %0d descriptor count %0d early %0d, the input gives count %0d early %0d",
                       frames, count, early, length, expect_early));
        broken = 1;
        return;
      end
      if (last != last_end) begin
        fail($sformatf("frame %0d last_end %0d, expected %0d", frames, last_end, last));
        broken = 1;
        return;
      end
      for (int n = 0; n < LANES; n++)
        words_out[n] += words_of(n, count);
      walk_length = 0;
      walk_last = NO_TLAST;
    endfunction

    function bit drained();
      return pending.size() == 0;
    endfunction
  endclass

  // ALL EPOCHS
  class trace_model;
    link_env env;
    epoch current;
    epoch previous;
    int epochs = 0;

    function new(link_env env);
      this.env = env;
      current = new(env, 0);
      epochs = 1;
    endfunction

    // a data-path reset at the ports: everything buffered is lost
    function void reset_asserted();
      current.close_gap();
      previous = current;
      current = new(env, epochs);
      epochs++;
    endfunction

    // the lanes went silent, so no old frame can arrive
    function void stream_cut();
      previous = null;
    endfunction

    function epoch receiving();
      if (previous != null)
        return previous;
      return current;
    endfunction
  endclass

endpackage
