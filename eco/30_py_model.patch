--- a/model/tpf_model.py
+++ b/model/tpf_model.py
@@ -346,31 +346,55 @@
 
 # LINK
 
-def link_commands(frames_ready, slots, link_up=lambda slot: True):
+def link_commands(frames_ready, slots, link_up=lambda slot: True, **options):
     """List of link_command_stream()."""
-    return list(link_command_stream(frames_ready, slots, link_up))
+    return list(link_command_stream(frames_ready, slots, link_up, **options))
 
 
-def link_command_stream(frames_ready, slots, link_up=lambda slot: True):
-    """Command sequence of the bonding controller.
+def link_command_stream(frames_ready, slots, link_up=lambda slot: True, **options):
+    """Command sequence of the bonding controller, as link_slots() without the state."""
+    for command, _ in link_slots(frames_ready, slots, link_up, **options):
+        yield command
+
+
+def link_slots(frames_ready, slots, link_up=lambda slot: True, phy_ready=None,
+               reset=lambda slot: False, hold_drops=True):
+    """Command and link state of the bonding controller in each clk_phy cycle.
 
     `frames_ready(slot)` tells whether every lane holds a complete unsent
     stripe, and `link_up(slot)` whether LINK_ENABLE is set and every
-    phy_ready is high. Yields one command name per clk_phy cycle from the
-    first cycle after reset. The delay of the lanes' status flags is left
-    to the caller.
+    phy_ready is high. `phy_ready(slot)` tells whether every phy_ready is
+    high. Without it, every slot with `link_up` false counts as a phy_ready
+    drop. All three are the controller's registered copies, and the delay of
+    the lanes' status flags is left to the caller. Yields (command name,
+    link state after the slot) from the first cycle after reset.
+
+    A phy_ready low in training or running, in any slot, is held until the
+    link goes down and counts as a link fault wherever the link is tested.
+    With `hold_drops` false the model is release 1.0, which saw phy_ready
+    only in the slots where it tests the link. A data-path reset in a cycle
+    (`reset(slot)` true) sends PAUSE with the link down and clears the held
+    drop, and the next cycle is block slot 0.
     """
     state = "down"
     train_left = 0
     stripe_left = 0
     since_marker = 0
     markers = False
+    dropped = False
+    period_slot = 0
     for slot in range(slots):
-        if slot % PAUSE_PERIOD == PAUSE_PERIOD - 1:
-            yield "PAUSE"
+        if reset(slot):
+            state = "down"
+            train_left = stripe_left = since_marker = period_slot = 0
+            markers = dropped = False
+            yield "PAUSE", state
             continue
-        up = link_up(slot)
-        if markers and since_marker == MARKER_PERIOD:
+        ready = link_up(slot) if phy_ready is None else phy_ready(slot)
+        up = link_up(slot) and ready and not dropped
+        if period_slot == PAUSE_PERIOD - 1:
+            command = "PAUSE"
+        elif markers and since_marker == MARKER_PERIOD:
             command = "AM"
         elif state == "down":
             command = "IDLE"
@@ -405,8 +429,12 @@
             command = "IDLE"
         if command in ("AM", "AM_FIRST"):
             since_marker = 0
-        since_marker += 1
-        yield command
+        if command != "PAUSE":
+            since_marker += 1
+        period_slot = (period_slot + 1) % PAUSE_PERIOD
+        if hold_drops:
+            dropped = state != "down" and (dropped or not ready)
+        yield command, state
 
 
 # RECEIVER
--- a/tests/model/test_tpf_model.py
+++ b/tests/model/test_tpf_model.py
@@ -286,6 +286,178 @@
     assert -(-beats // 32) * 34 > (beats + gap) * slots_per_cycle
 
 
+# PHY_READY DROPS
+
+def link_run(slots, frames=lambda slot: False, ready=lambda slot: True, enable=lambda slot: True,
+             reset=lambda slot: False, hold_drops=True):
+    return list(m.link_slots(frames, slots, lambda slot: enable(slot) and ready(slot), phy_ready=ready,
+                             reset=reset, hold_drops=hold_drops))
+
+
+def block_slots_after(outcome, slot, count):
+    found = [index for index in range(slot + 1, len(outcome)) if outcome[index][0] != "PAUSE"]
+    return found[:count]
+
+
+def drop_errors(outcome, up, ready, reset=lambda slot: False):
+    """Outcomes that break the rules for a phy_ready low seen in training or running."""
+    errors = []
+    commands = [command for command, _ in outcome]
+    before = "down"
+    for slot, (command, state) in enumerate(outcome):
+        if reset(slot):
+            before = "down"
+            continue
+        if before == "down" and command != "PAUSE" and up(slot) and state != "training":
+            errors.append(f"slot {slot}: link stays down with the link up")
+        if before != "down" and not ready(slot):
+            # PAUSE, AM and a stripe in progress put the decision off
+            end = slot
+            while end < len(outcome) and not reset(end) and commands[end] in ("PAUSE", "AM", "DATA", "TRAILER"):
+                end += 1
+            if end < len(outcome) and not reset(end) and outcome[end] != ("IDLE", "down"):
+                errors.append(f"slot {slot}: drop not acted on in slot {end}, {outcome[end]}")
+            after = slot
+            while after < len(outcome) and not reset(after) and commands[after] != "TRAIN":
+                if commands[after] == "HEADER":
+                    errors.append(f"slot {slot}: HEADER in slot {after} before the next TRAIN")
+                    break
+                after += 1
+        before = state
+    return errors
+
+
+def first_running_pause(outcome):
+    running = next(slot for slot, (_, state) in enumerate(outcome) if state == "running")
+    return next(slot for slot in range(running, len(outcome)) if outcome[slot][0] == "PAUSE")
+
+
+def retrains_from(outcome, slot):
+    """The link goes down in `slot`, leaves down in the next block slot and sends TRAIN in the one after."""
+    leave, train = block_slots_after(outcome, slot, 2)
+    return outcome[slot] == ("IDLE", "down") and outcome[leave] == ("IDLE", "training") and \
+        outcome[train] == ("TRAIN", "training")
+
+
+def test_drop_in_pause_slot_takes_idle_link_down_at_next_slot():
+    base = link_run(400)
+    pause = first_running_pause(base)
+    ready = lambda slot: slot != pause
+    outcome = link_run(400, ready=ready)
+    assert outcome[:pause + 1] == base[:pause + 1]
+    assert outcome[pause + 1] == ("IDLE", "down")
+    assert outcome[pause + 2] == ("IDLE", "training")
+    assert outcome[pause + 3] == ("TRAIN", "training")
+    assert drop_errors(outcome, ready, ready) == []
+
+
+def test_drop_in_am_slot_takes_idle_link_down_at_next_free_slot():
+    slots = 33 * 4300
+    base = link_run(slots)
+    marker = base.index(("AM", "running"))
+    ready = lambda slot: slot != marker
+    outcome = link_run(slots, ready=ready)
+    assert outcome[:marker + 1] == base[:marker + 1]
+    assert retrains_from(outcome, block_slots_after(outcome, marker, 1)[0])
+    assert drop_errors(outcome, ready, ready) == []
+
+
+@pytest.mark.parametrize("offset", [1, 17, 33])
+def test_drop_inside_stripe_finishes_stripe_then_goes_down(offset):
+    frames = lambda slot: True
+    base = link_run(600, frames)
+    header = [slot for slot, (command, _) in enumerate(base) if command == "HEADER"][1]
+    drop = header + offset
+    assert base[drop][0] in ("DATA", "TRAILER", "PAUSE")
+    ready = lambda slot: slot != drop
+    outcome = link_run(600, frames, ready)
+    trailer = next(slot for slot in range(header, 600) if base[slot][0] == "TRAILER")
+    assert outcome[:trailer + 1] == base[:trailer + 1]
+    free = block_slots_after(outcome, trailer, 1)[0]
+    assert base[free] == ("HEADER", "running")
+    assert retrains_from(outcome, free)
+    assert drop_errors(outcome, ready, ready) == []
+
+
+def test_drop_in_training_pause_slot_restarts_training():
+    pause = m.PAUSE_PERIOD - 1
+    ready = lambda slot: slot != pause
+    outcome = link_run(300, ready=ready)
+    assert outcome[pause] == ("PAUSE", "training")
+    assert retrains_from(outcome, pause + 1)
+    commands = [command for command, _ in outcome[pause + 3:]]
+    assert [command for command in commands if command != "PAUSE"][:66] == ["TRAIN"] * 64 + ["AM_FIRST", "IDLE"]
+    assert drop_errors(outcome, ready, ready) == []
+
+
+def test_held_drop_is_cleared_by_reset():
+    # The controller resets its input registers too, so its first decision after a reset never
+    # sees the link up. The link is given up there to show the reset itself clearing the drop.
+    frames = lambda slot: True
+    base = link_run(600, frames)
+    header = [slot for slot, (command, _) in enumerate(base) if command == "HEADER"][1]
+    drop = header + 5
+    reset = lambda slot: header + 8 <= slot < header + 12
+    ready = lambda slot: slot != drop
+    outcome = link_run(600, frames, ready, reset=reset)
+    assert all(outcome[slot] == ("PAUSE", "down") for slot in range(header + 8, header + 12))
+    assert outcome[header + 12] == ("IDLE", "training")
+    assert outcome[header + 13] == ("TRAIN", "training")
+    assert drop_errors(outcome, ready, ready, reset) == []
+
+
+def test_link_enable_low_in_pause_slot_is_not_held():
+    base = link_run(400)
+    pause = first_running_pause(base)
+    assert link_run(400, enable=lambda slot: slot != pause) == base
+
+
+def random_link_inputs(seed, slots):
+    rng = random.Random(seed)
+    ready = [rng.random() > 1 / 150 for _ in range(slots)]
+    enable = [rng.random() > 1 / 2000 for _ in range(slots)]
+    frames = [rng.random() < 0.4 for _ in range(slots)]
+    reset = [False] * slots
+    settled = [True] * slots
+    for start in rng.sample(range(slots - 50), 10):
+        reset[start:start + 3] = [True] * 3
+        settled[start:start + 20] = [False] * 20
+    return frames, ready, enable, reset, settled
+
+
+def random_link_run(seed, slots, hold_drops):
+    frames, ready, enable, reset, settled = random_link_inputs(seed, slots)
+    up = lambda slot: enable[slot] and ready[slot] and settled[slot]
+    outcome = list(m.link_slots(frames.__getitem__, slots, up, phy_ready=ready.__getitem__,
+                                reset=reset.__getitem__, hold_drops=hold_drops))
+    return outcome, drop_errors(outcome, up, ready.__getitem__, reset.__getitem__), ready
+
+
+def test_no_header_between_seen_drop_and_train():
+    slots = 33 * 3000
+    outcome, errors, ready = random_link_run(9, slots, True)
+    assert errors == []
+    seen = {}
+    before = "down"
+    for slot, (command, state) in enumerate(outcome):
+        if before != "down" and not ready[slot]:
+            kind = command if command in ("PAUSE", "AM", "DATA", "TRAILER") else before
+            seen[kind] = seen.get(kind, 0) + 1
+        before = state
+    assert sum(seen.values()) > 200
+    assert all(seen.get(kind, 0) > 0 for kind in ("PAUSE", "DATA", "TRAILER", "training", "running"))
+    assert [command for command, _ in outcome].count("HEADER") > 500
+
+
+def test_release_1_0_fails_drop_rules():
+    _, errors, _ = random_link_run(9, 33 * 3000, False)
+    assert any("drop not acted on" in error for error in errors)
+    assert any("before the next TRAIN" in error for error in errors)
+    base = link_run(400)
+    pause = first_running_pause(base)
+    assert link_run(400, ready=lambda slot: slot != pause, hold_drops=False)[pause + 1] == ("IDLE", "running")
+
+
 # END TO END
 
 def run_link(frames, slots):
