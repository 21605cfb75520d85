ECO 2 (release 2.2): LINK_STATUS bit 2 READY_DROP in the reference model, its set events from the
link model, the snapshot rounds and the read rules, with tests of each rule and of faulted copies.

--- a/model/tpf_model.py
+++ b/model/tpf_model.py
@@ -437,6 +437,164 @@
         yield command, state
 
 
+# LINK_STATUS READY_DROP
+
+LINK_STATUS = 0x2
+READ_BOUND_CYCLES = 12      # clk_reg cycles from a low cycle to a read that must return it
+RESET_GRACE_CYCLES = 3      # clk_phy cycles after a register reset whose low cycles may go unreported
+
+
+def ready_low_slots(outcome, phy_ready, reset=lambda slot: False):
+    """Slots of link_slots() that set LINK_STATUS bit 2 (READY_DROP).
+
+    A slot counts when the link is training or running as it starts and the
+    controller's registered phy_ready copy of any lane is low, whatever the
+    slot decides. A data-path reset slot never counts.
+    """
+    before = "down"
+    for slot, (_, state) in enumerate(outcome):
+        if not reset(slot) and before != "down" and not phy_ready(slot):
+            yield slot
+        before = state
+
+
+class ReadyDrop:
+    """LINK_STATUS bit 2 as the register port returns it.
+
+    Times are integers (ps) on one time line. A low cycle is the clk_phy edge
+    that samples it. The snapshot rounds launch every `round_time` from
+    `launch_lead` after the end of the last register reset, and a launch is
+    captured in clk_reg `capture_delay` later. A low cycle goes with the first
+    launch after it and reaches the sticky bit at that launch's capture. A read
+    served at time r returns every low cycle captured before r and not yet
+    returned; one captured at r itself is left for the next read. Low cycles
+    up to RESET_GRACE_CYCLES clk_phy cycles after a register reset ends are
+    dropped, as are those before and during it. The model starts as a register
+    reset ends at time 0.
+
+    `clear_on_read`, `keep_capture_on_read` and `take_first_capture` are true
+    in the design; the tests clear them to show that the rules catch each
+    fault.
+    """
+
+    def __init__(self, reg_period, phy_period, round_time=None, capture_delay=None, launch_lead=None,
+                 clear_on_read=True, keep_capture_on_read=True, take_first_capture=True):
+        self.reg_period = reg_period
+        self.phy_period = phy_period
+        # The status handshake's longest round and capture, and its first launch after a reset
+        self.round_time = 6 * reg_period + 3 * phy_period if round_time is None else round_time
+        self.capture_delay = 3 * reg_period if capture_delay is None else capture_delay
+        self.launch_lead = 4 * phy_period if launch_lead is None else launch_lead
+        self.clear_on_read = clear_on_read
+        self.keep_capture_on_read = keep_capture_on_read
+        self.take_first_capture = take_first_capture
+        self.reset_end = 0
+        self.reset_start = None
+        self.pending = []
+        self.sticky = False
+
+    def longest_delay(self):
+        """Longest time from a low cycle to a read that returns it."""
+        return self.round_time + self.capture_delay + self.reg_period
+
+    def capture_of(self, time):
+        """Round index after the last register reset and capture time of a low cycle."""
+        first_launch = self.reset_end + self.launch_lead
+        index = max(0, -(-(time + 1 - first_launch) // self.round_time))
+        return index, first_launch + index * self.round_time + self.capture_delay
+
+    def low(self, time):
+        if self.reset_start is not None:
+            return
+        if time <= self.reset_end + RESET_GRACE_CYCLES * self.phy_period:
+            return
+        index, capture = self.capture_of(time)
+        if index == 0 and not self.take_first_capture:
+            return
+        self.pending.append((capture, time))
+
+    def register_reset(self, start, end=None):
+        """Start a register reset, or a whole one from `start` to `end`."""
+        self.reset_start = start
+        self.pending = []
+        self.sticky = False
+        if end is not None:
+            self.register_reset_end(end)
+
+    def register_reset_end(self, end):
+        self.reset_start = None
+        self.reset_end = end
+
+    def data_reset(self, time):
+        """A data-path reset leaves the register alone."""
+
+    def write(self, time, address):
+        """Writes are ignored, LINK_STATUS included."""
+
+    def read(self, time, address=LINK_STATUS):
+        """READY_DROP as a read at `time` returns it, or None for another address."""
+        if self.reset_start is not None:
+            raise ValueError("no read is served during a register reset")
+        if address != LINK_STATUS:
+            return None
+        returned = [entry for entry in self.pending if entry[0] < time]
+        if self.keep_capture_on_read:
+            self.pending = [entry for entry in self.pending if entry[0] >= time]
+        else:
+            self.pending = [entry for entry in self.pending if entry[0] > time]
+        value = bool(returned) or self.sticky
+        self.sticky = value and not self.clear_on_read
+        return int(value)
+
+
+def ready_drop_errors(lows, reads, register_resets, reg_period, phy_period, bound=READ_BOUND_CYCLES):
+    """Reads of READY_DROP that break its rules, as messages.
+
+    `lows` are the times of low cycles, `reads` (serve time, value) pairs of
+    LINK_STATUS reads and `register_resets` (start, end) pairs. A low cycle
+    must be returned by exactly one read, and by the first read served `bound`
+    clk_reg cycles after it at the latest. Low cycles are returned in their
+    order, so one boundary is left open: every low cycle up to `done` has been
+    returned and none from `open_` on. Low cycles before or during a register
+    reset must never be returned, and those in the first RESET_GRACE_CYCLES
+    clk_phy cycles after it may be.
+    """
+    events = [(time, 0, "reset", end) for time, end in register_resets]
+    events += [(time, 1, "low", None) for time in lows]
+    events += [(time, 2, "read", value) for time, value in reads]
+    events.sort(key=lambda event: event[:2])
+    window = bound * reg_period
+    errors = []
+    pending = []
+    done = open_ = -1
+    reset_end = grace_end = -1
+    for time, _, kind, detail in events:
+        if kind == "reset":
+            pending = []
+            done = open_ = time
+            reset_end = detail
+            grace_end = detail + RESET_GRACE_CYCLES * phy_period
+        elif kind == "low":
+            if time > reset_end:
+                pending.append((time, time <= grace_end))
+        elif detail == 0:
+            due = [low for low, optional in pending if not optional and done < low <= time - window]
+            lost = [low for low in due if low >= open_]
+            if lost:
+                errors.append(f"read at {time} returned 0, low cycle at {lost[0]} never returned")
+            if due:
+                done = max(done, due[-1])
+        else:
+            candidates = [low for low, _ in pending if done < low < time]
+            if not candidates:
+                errors.append(f"read at {time} returned 1 with no low cycle left to return")
+                continue
+            done = max(done, candidates[0], time - window)
+            open_ = time
+        pending = [entry for entry in pending if entry[0] > done]
+    return errors
+
+
 # RECEIVER
 
 def is_train(payload):
--- a/tests/model/test_tpf_model.py
+++ b/tests/model/test_tpf_model.py
@@ -458,6 +458,223 @@
     assert link_run(400, ready=lambda slot: slot != pause, hold_drops=False)[pause + 1] == ("IDLE", "running")
 
 
+# READY_DROP
+
+REG_PS = 10000
+PHY_PS = 833
+WINDOW = m.READ_BOUND_CYCLES * REG_PS
+
+
+def ready_drop_run(lows, read_times, resets=(), model=None, **faults):
+    """Serve times and values of LINK_STATUS reads, with every event in time order."""
+    drop = model or m.ReadyDrop(REG_PS, PHY_PS, **faults)
+    events = [(start, 0, "reset") for start, _ in resets]
+    events += [(end, 1, "end") for _, end in resets]
+    events += [(time, 2, "low") for time in lows]
+    events += [(time, 3, "read") for time in read_times]
+    reads = []
+    for time, _, kind in sorted(events):
+        if kind == "reset":
+            drop.register_reset(time)
+        elif kind == "end":
+            drop.register_reset_end(time)
+        elif kind == "low":
+            drop.low(time)
+        else:
+            reads.append((time, drop.read(time)))
+    return reads
+
+
+def drop_read_errors(lows, reads, resets=()):
+    return m.ready_drop_errors(lows, reads, resets, REG_PS, PHY_PS)
+
+
+def flag_rise_slots(outcome, lows):
+    """Slots in which release 1.1's held drop flag rises: the link stays up through the low cycle."""
+    return [slot for slot in lows if outcome[slot][1] != "down"]
+
+
+def r1_drop(kind):
+    frames = (lambda slot: True) if kind == "stripe" else (lambda slot: False)
+    slots = 33 * 4300 if kind == "am" else 600
+    base = link_run(slots, frames)
+    if kind == "free":
+        running = next(slot for slot, (_, state) in enumerate(base) if state == "running")
+        drop = running + 3
+    elif kind == "train":
+        drop = [command for command, _ in base].index("TRAIN") + 10
+    elif kind == "pause":
+        drop = first_running_pause(base)
+    elif kind == "am":
+        drop = base.index(("AM", "running"))
+    else:
+        drop = [slot for slot, (command, _) in enumerate(base) if command == "HEADER"][1] + 5
+    command = {"free": "IDLE", "train": "TRAIN", "pause": "PAUSE", "am": "AM", "stripe": "DATA"}[kind]
+    assert base[drop][0] == command
+    ready = lambda slot: slot != drop
+    return drop, ready, link_run(slots, frames, ready)
+
+
+@pytest.mark.parametrize("kind", ["free", "train", "pause", "am", "stripe"])
+def test_ready_drop_set_by_every_low_cycle(kind):
+    drop, ready, outcome = r1_drop(kind)
+    lows = list(m.ready_low_slots(outcome, ready))
+    assert lows == [drop]
+    # A drop in a slot that tests the link takes it down at once and never raises the flag
+    held = flag_rise_slots(outcome, lows)
+    assert held == ([] if kind in ("free", "train") else [drop])
+    time = drop * PHY_PS
+    reads = ready_drop_run([time], [time + WINDOW, time + WINDOW + REG_PS])
+    assert [value for _, value in reads] == [1, 0]
+    assert drop_read_errors([time], reads) == []
+
+
+@pytest.mark.parametrize("kind", ["free", "train"])
+def test_set_on_flag_rise_misses_drops(kind):
+    drop, ready, outcome = r1_drop(kind)
+    lows = list(m.ready_low_slots(outcome, ready))
+    times = [slot * PHY_PS for slot in flag_rise_slots(outcome, lows)]
+    reads = ready_drop_run(times, [drop * PHY_PS + WINDOW])
+    assert reads[0][1] == 0
+    assert "never returned" in drop_read_errors([slot * PHY_PS for slot in lows], reads)[0]
+
+
+def test_lows_between_reads_give_one_report():
+    run = [100 * PHY_PS + slot * PHY_PS for slot in range(5)]
+    lows = run + [run[-1] + 7 * REG_PS]
+    reads = ready_drop_run(lows, [lows[-1] + WINDOW, lows[-1] + WINDOW + REG_PS])
+    assert [value for _, value in reads] == [1, 0]
+    assert drop_read_errors(lows, reads) == []
+
+
+def test_write_and_other_reads_leave_ready_drop():
+    drop = m.ReadyDrop(REG_PS, PHY_PS)
+    time = 100 * PHY_PS
+    drop.low(time)
+    later = time + WINDOW
+    drop.write(later, m.LINK_STATUS)
+    assert [drop.read(later + REG_PS, address) for address in (0x0, 0x1, 0x3, 0x4, 0xF)] == [None] * 5
+    drop.data_reset(later + 2 * REG_PS)
+    assert drop.read(later + 3 * REG_PS) == 1
+    assert drop.read(later + 4 * REG_PS) == 0
+
+
+def test_register_reset_clears_ready_drop():
+    before = 100 * PHY_PS
+    start = before + WINDOW
+    end = start + 9 * REG_PS
+    lows = [before, start + 20 * PHY_PS, end]
+    resets = [(start, end)]
+    reads = ready_drop_run(lows, [end + WINDOW, end + WINDOW + REG_PS], resets)
+    assert [value for _, value in reads] == [0, 0]
+    assert drop_read_errors(lows, reads, resets) == []
+    assert drop_read_errors(lows, [(end + WINDOW, 1)], resets) != []
+
+
+def test_low_in_first_round_after_register_reset_is_reported():
+    end = 20 * REG_PS
+    resets = [(end - 9 * REG_PS, end)]
+    time = end + m.RESET_GRACE_CYCLES * PHY_PS + 1
+    model = m.ReadyDrop(REG_PS, PHY_PS)
+    reads = ready_drop_run([time], [time + WINDOW, time + WINDOW + REG_PS], resets, model=model)
+    assert model.capture_of(time)[0] == 0
+    assert [value for _, value in reads] == [1, 0]
+    assert drop_read_errors([time], reads, resets) == []
+    broken = ready_drop_run([time], [time + WINDOW], resets, take_first_capture=False)
+    assert broken[0][1] == 0
+    assert "never returned" in drop_read_errors([time], broken, resets)[0]
+
+
+def test_low_in_reset_grace_may_go_unreported():
+    end = 20 * REG_PS
+    resets = [(end - 9 * REG_PS, end)]
+    time = end + 2 * PHY_PS
+    reads = ready_drop_run([time], [time + WINDOW], resets)
+    assert reads[0][1] == 0
+    assert drop_read_errors([time], reads, resets) == []
+    assert drop_read_errors([time], [(time + WINDOW, 1)], resets) == []
+
+
+def test_data_path_reset_keeps_taken_drop():
+    frames = lambda slot: True
+    base = link_run(600, frames)
+    header = [slot for slot, (command, _) in enumerate(base) if command == "HEADER"][1]
+    drop = header + 5
+    reset = lambda slot: header + 6 <= slot < header + 10
+    ready = lambda slot: slot != drop
+    outcome = link_run(600, frames, ready, reset=reset)
+    assert list(m.ready_low_slots(outcome, ready, reset)) == [drop]
+    model = m.ReadyDrop(REG_PS, PHY_PS)
+    model.low(drop * PHY_PS)
+    model.data_reset((header + 6) * PHY_PS)
+    assert model.read(drop * PHY_PS + WINDOW) == 1
+
+
+def test_capture_in_read_cycle_goes_to_next_read():
+    time = 100 * PHY_PS
+    _, capture = m.ReadyDrop(REG_PS, PHY_PS).capture_of(time)
+    read_times = [capture, capture + REG_PS, time + WINDOW + REG_PS]
+    reads = ready_drop_run([time], read_times)
+    assert [value for _, value in reads] == [0, 1, 0]
+    assert drop_read_errors([time], reads) == []
+    broken = ready_drop_run([time], read_times, keep_capture_on_read=False)
+    assert [value for _, value in broken] == [0, 0, 0]
+    assert "never returned" in drop_read_errors([time], broken)[0]
+
+
+def test_read_that_does_not_clear_fails_rules():
+    time = 100 * PHY_PS
+    read_times = [time + WINDOW, time + WINDOW + REG_PS]
+    broken = ready_drop_run([time], read_times, clear_on_read=False)
+    assert [value for _, value in broken] == [1, 1]
+    assert "no low cycle left" in drop_read_errors([time], broken)[0]
+
+
+@pytest.mark.parametrize("reg_ps, phy_ps", [(10000, 833), (10000, 1000), (7300, 1300), (13100, 950)])
+def test_snapshot_round_meets_read_bound(reg_ps, phy_ps):
+    assert m.ReadyDrop(reg_ps, phy_ps).longest_delay() <= m.READ_BOUND_CYCLES * reg_ps
+
+
+def random_ready_drop(seed, **faults):
+    """Sparse runs of low cycles, reads on clk_reg edges and register resets, with a low cycle in
+    the first snapshot round after every reset."""
+    rng = random.Random(seed)
+    model = m.ReadyDrop(REG_PS, PHY_PS, round_time=rng.randint(5 * REG_PS, 6 * REG_PS) + 3 * PHY_PS,
+                        capture_delay=rng.randint(2 * REG_PS, 3 * REG_PS), **faults)
+    edges = 6000
+    resets = []
+    for start in sorted(rng.sample(range(100, edges - 100, 100), 6)):
+        resets.append((start * REG_PS, (start + rng.randint(8, 14)) * REG_PS))
+    lows = []
+    time = 20 * REG_PS
+    while time < edges * REG_PS:
+        time += rng.randint(1, 800) * PHY_PS
+        lows += [time + step * PHY_PS for step in range(rng.choice([1, 1, 1, 2, 5, 40]))]
+    lows += [end + m.RESET_GRACE_CYCLES * PHY_PS + 1 for _, end in resets]
+    lows = sorted(set(low for low in lows if not any(start <= low <= end for start, end in resets)))
+    read_times = []
+    edge = 30
+    while edge < edges:
+        if not any(start <= edge * REG_PS <= end + 10 * REG_PS for start, end in resets):
+            read_times.append(edge * REG_PS)
+        edge += rng.randint(1, 40)
+    reads = ready_drop_run(lows, read_times, resets, model=model)
+    return reads, drop_read_errors(lows, reads, resets)
+
+
+@pytest.mark.parametrize("seed", [1, 2, 3, 4])
+def test_random_ready_drop_meets_rules(seed):
+    reads, errors = random_ready_drop(seed)
+    assert errors == []
+    values = [value for _, value in reads]
+    assert values.count(1) > 50 and values.count(0) > 50
+
+
+@pytest.mark.parametrize("fault", ["clear_on_read", "take_first_capture"])
+def test_random_ready_drop_faults_fail_rules(fault):
+    assert all(random_ready_drop(seed, **{fault: False})[1] for seed in (1, 2, 3, 4))
+
+
 # END TO END
 
 def run_link(frames, slots):
