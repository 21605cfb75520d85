--- a/tests/unit/bond/bond_test.cpp
+++ b/tests/unit/bond/bond_test.cpp
@@ -1,12 +1,14 @@
 #include "Vtpf_bond_ctrl.h"
 #include "verilated.h"
 
+#include <algorithm>
 #include <cstdint>
 #include <cstdio>
 #include <cstdlib>
 #include <deque>
 #include <random>
 #include <string>
+#include <utility>
 #include <vector>
 
 // COMMANDS AND LINK STATES
@@ -23,6 +25,8 @@
 static const int DATA_BLOCKS = 32;
 static const int MARKER_PERIOD = 4096;
 static const int LANES = 8;
+static const int STRIPE_BLOCKS = DATA_BLOCKS + 2;
+static const int READY_DELAY = 3;    // lane arrival to the decision that sees its flag
 
 // STIMULUS
 struct Inputs {
@@ -33,6 +37,24 @@
   uint8_t phy_ready = 0;
 };
 
+// Where the controller saw a one-cycle phy_ready low or LINK_ENABLE 0
+enum Place {
+  TRAINING_TRAIN, TRAINING_PAUSE, TRAINING_AM_FIRST, TRAINING_LAST_IDLE,
+  STRIPE_DATA, STRIPE_PAUSE, STRIPE_AM, STRIPE_TRAILER,
+  BUSY_FREE, BUSY_PAUSE, IDLE_FREE, IDLE_PAUSE, IDLE_AM, BUSY_AM,
+  DOWN_SLOT, ENABLE_PAUSE, ENABLE_STRIPE, RESET_HELD, PLACES
+};
+
+static const char *place_names[PLACES] = {
+  "training_train", "training_pause", "training_am_first", "training_last_idle",
+  "stripe_data", "stripe_pause", "stripe_am", "stripe_trailer",
+  "busy_free", "busy_pause", "idle_free", "idle_pause", "idle_am", "busy_am",
+  "down", "enable_pause", "enable_stripe", "reset_held",
+};
+
+// Progress from a seen drop to the next TRAIN
+enum Watch { CLEAR, TO_DOWN, TO_TRAINING, TO_TRAIN };
+
 // Lane side as the lane partition behaves: a stripe is counted as sent when
 // HEADER reaches the lane's input register, and the flag follows one edge later.
 struct LaneModel {
@@ -64,10 +86,14 @@
   bool markers_on = false;
   int blocks_since_marker = 0;
   int previous_link = DOWN;
+  bool dropped = false;          // phy_ready low seen in training or running, held until down
+  Watch watch = CLEAR;
+  Place watch_place = TRAINING_TRAIN;
 
   uint64_t headers = 0;
   uint64_t markers = 0;
   uint64_t trainings = 0;
+  uint64_t places[PLACES] = {};
 
   void fail(const char *what, int command) {
     if (errors < 20) {
@@ -77,9 +103,161 @@
   }
 
   bool link_up(const Inputs &in) const {
-    return in.link_enable && in.phy_ready == 0xFF;
+    return in.link_enable && in.phy_ready == 0xFF && !dropped;
+  }
+};
+
+// FORECAST
+// The controller sees an input driven before edge k at edge k + 1. The aimed pulses use what
+// the stream up to slot k - 1 fixes about slot k + 1.
+struct Forecast {
+  bool pause = false;
+  bool marker = false;
+  bool in_stripe = false;        // a stripe is in progress in slot k + 1
+  bool stripe_ended = false;     // its TRAILER goes out in slot k
+  int stripe_blocks = 0;         // DATA blocks sent before slot k + 1
+  int training = 0;              // blocks sent in training before slot k + 1
+};
+
+static Forecast forecast(const Checker &check, uint64_t step) {
+  auto pause_at = [&](uint64_t at) { return (at - check.first_block) % PAUSE_PERIOD == PAUSE_PERIOD - 1; };
+  Forecast next;
+  bool block = !pause_at(step);
+  int since = check.blocks_since_marker;
+  bool marker = false;
+  if (check.markers_on && block) {
+    since++;
+    marker = since == MARKER_PERIOD;
+    if (marker) {
+      since = 0;
+    }
+  }
+  next.pause = pause_at(step + 1);
+  next.marker = check.markers_on && !next.pause && since + 1 == MARKER_PERIOD;
+
+  bool moves = block && !marker;
+  next.in_stripe = check.in_stripe;
+  next.stripe_blocks = check.stripe_blocks;
+  if (check.in_stripe && moves) {
+    if (next.stripe_blocks < DATA_BLOCKS) {
+      next.stripe_blocks++;
+    } else {
+      next.in_stripe = false;
+      next.stripe_ended = true;
+    }
+  } else if (!check.in_stripe && moves && check.previous_link == RUNNING && check.seen.stripe_ready == 0xFF &&
+             check.link_up(check.seen)) {
+    next.in_stripe = true;
+    next.stripe_blocks = 0;
+  }
+  next.training = check.train_sent + check.first_marker_sent + (check.previous_link == TRAINING && moves);
+  return next;
+}
+
+// Cycle of the n-th block slot from slot step on, n counted from 1
+static uint64_t block_slot(const Checker &check, uint64_t step, int n) {
+  for (uint64_t at = step;; at++) {
+    if ((at - check.first_block) % PAUSE_PERIOD != PAUSE_PERIOD - 1 && --n == 0) {
+      return at;
+    }
   }
+}
+
+// AIMED PULSES
+static const Place aims[] = {
+  TRAINING_TRAIN, TRAINING_PAUSE, TRAINING_AM_FIRST, TRAINING_LAST_IDLE,
+  STRIPE_DATA, STRIPE_PAUSE, STRIPE_TRAILER, BUSY_FREE, BUSY_PAUSE, STRIPE_AM, ENABLE_STRIPE,
+  IDLE_FREE, IDLE_PAUSE, IDLE_AM, BUSY_AM, ENABLE_PAUSE, RESET_HELD,
 };
+static const size_t AIMS = sizeof aims / sizeof aims[0];
+
+static bool training_place(Place place) {
+  return place == TRAINING_TRAIN || place == TRAINING_PAUSE || place == TRAINING_AM_FIRST ||
+         place == TRAINING_LAST_IDLE;
+}
+
+// Each round aims at every place once, in a seeded order of its own. A LINK_ENABLE pulse leaves
+// the link running, so a training place must never come straight after one or it waits forever.
+template <typename Random>
+static std::vector<Place> aim_round(Random &random, Place previous) {
+  std::vector<Place> round(aims, aims + AIMS);
+  for (;;) {
+    for (size_t index = AIMS - 1; index > 0; index--) {
+      std::swap(round[index], round[random() % (index + 1)]);
+    }
+    bool usable = true;
+    for (size_t index = 0; index < AIMS; index++) {
+      Place before = index > 0 ? round[index - 1] : previous;
+      if ((before == ENABLE_PAUSE || before == ENABLE_STRIPE) && training_place(round[index])) {
+        usable = false;
+      }
+    }
+    if (usable) {
+      return round;
+    }
+  }
+}
+
+static bool on_target(Place aim, const Checker &check, const Forecast &next, bool lanes_ready, double draw) {
+  bool training = check.previous_link == TRAINING;
+  bool running = check.previous_link == RUNNING;
+  bool block = !next.pause && !next.marker;
+  switch (aim) {
+  case TRAINING_TRAIN:
+    return training && block && next.training < TRAIN_BLOCKS && (draw < 0.05 || next.training == TRAIN_BLOCKS - 1);
+  case TRAINING_PAUSE:
+    return training && next.pause && next.training <= TRAIN_BLOCKS + 1;
+  case TRAINING_AM_FIRST:
+    return training && block && next.training == TRAIN_BLOCKS;
+  case TRAINING_LAST_IDLE:
+    return training && block && next.training == TRAIN_BLOCKS + 1;
+  case STRIPE_DATA:
+  case ENABLE_STRIPE:
+  case RESET_HELD:
+    return running && next.in_stripe && block && next.stripe_blocks < DATA_BLOCKS - 1 &&
+           (draw < 0.1 || next.stripe_blocks == DATA_BLOCKS - 2);
+  case STRIPE_PAUSE:
+    return running && next.in_stripe && next.pause;
+  case STRIPE_AM:
+    return running && next.in_stripe && next.marker;
+  case STRIPE_TRAILER:
+    return running && next.in_stripe && block && next.stripe_blocks == DATA_BLOCKS;
+  case BUSY_FREE:
+    return running && next.stripe_ended && block && lanes_ready;
+  case BUSY_PAUSE:
+    return running && next.stripe_ended && next.pause && lanes_ready;
+  case IDLE_FREE:
+    return running && !next.in_stripe && block && !lanes_ready;
+  case IDLE_PAUSE:
+  case ENABLE_PAUSE:
+    return running && !next.in_stripe && next.pause && !lanes_ready;
+  case IDLE_AM:
+    return running && !next.in_stripe && next.marker && !lanes_ready;
+  case BUSY_AM:
+    return running && !next.in_stripe && next.marker && lanes_ready;
+  default:
+    return false;
+  }
+}
+
+// Frames a cycle while aiming, to keep stripes back to back or the lanes empty
+static double aim_traffic(Place aim) {
+  switch (aim) {
+  case IDLE_FREE:
+  case IDLE_PAUSE:
+  case IDLE_AM:
+  case BUSY_AM:
+  case ENABLE_PAUSE:
+    return 0.0;
+  case TRAINING_TRAIN:
+  case TRAINING_PAUSE:
+  case TRAINING_AM_FIRST:
+  case TRAINING_LAST_IDLE:
+    return 0.015;
+  default:
+    return 0.04;
+  }
+}
 
 int main(int argc, char **argv) {
   Verilated::commandArgs(argc, argv);
@@ -100,7 +278,7 @@
   Inputs in;
 
   // Rare events keep the link up for long runs, so that several AM periods pass.
-  double drop_rate = mode == "flap" ? 2e-3 : 2e-5;
+  double drop_rate = mode == "flap" ? 2e-3 : mode == "drops" ? 0.0 : 2e-5;
   double frame_rate = mode == "flap" ? 0.05 : 0.028;
   uint64_t settings_at = 20 + random() % 200;
   uint64_t reset_until = 4 + random() % 4;
@@ -110,6 +288,31 @@
   uint64_t resets = 0;
   int previous_command = PAUSE;
 
+  // the drops mode's one-cycle pulses, one at a time
+  std::vector<Place> order(aims, aims + AIMS);
+  if (mode == "drops") {
+    order = aim_round(random, TRAINING_TRAIN);
+    std::printf("ORDER");
+    for (Place place : order) {
+      std::printf(" %s", place_names[place]);
+    }
+    std::printf("\n");
+  }
+  size_t aim = 0;
+  uint64_t aim_since = 0;
+  uint64_t aim_at = 0;
+  uint64_t aims_missed = 0;
+  uint64_t reset_at = UINT64_MAX;
+  uint64_t down_drop_at = UINT64_MAX;
+  uint64_t marker_at = 0;
+  auto next_aim = [&]() {
+    Place previous = order[aim % AIMS];
+    aim++;
+    if (aim % AIMS == 0) {
+      order = aim_round(random, previous);
+    }
+  };
+
   dut.clk = 0;
   dut.eval();
 
@@ -117,11 +320,17 @@
     check.cycle = step;
 
     // RESET AND SETTINGS
-    if (step > 1000 && chance(5e-5)) {
+    if (mode != "drops" && step > 1000 && chance(5e-5)) {
       reset_until = step + 2 + random() % 6;
       settings_at = reset_until + 10 + random() % 100;
       resets++;
     }
+    if (step == reset_at) {
+      reset_until = step + 2 + random() % 4;
+      settings_at = reset_until + 10 + random() % 40;
+      down_drop_at = settings_at;
+      resets++;
+    }
     in.rst_n = step >= reset_until;
     if (!in.rst_n) {
       for (auto &lane : lanes) {
@@ -148,6 +357,10 @@
     in.phy_ready = phy_down_lane < 0 ? 0xFF : (uint8_t)~(1u << phy_down_lane);
 
     // STRIPE STATUS
+    Place target = order[aim % AIMS];
+    if (mode == "drops") {
+      frame_rate = aim_traffic(target);
+    }
     if (mode == "random") {
       in.stripe_ready = chance(0.5) ? 0xFF : (uint8_t)random();
     } else {
@@ -156,6 +369,30 @@
           lane.arrivals.push_back(step + random() % 8);
         }
       }
+
+      // BUSY AM SLOT
+      // On an idle link, one stripe is timed to end in the block slot before the next AM, and
+      // a second one is complete in every lane by the AM, so the AM meets waiting stripes.
+      if (mode == "drops" && target == BUSY_AM && step > marker_at) {
+        bool lanes_empty = true;
+        for (auto &lane : lanes) {
+          lanes_empty = lanes_empty && lane.complete == 0 && lane.arrivals.empty() && !lane.flag;
+        }
+        int left = MARKER_PERIOD - check.blocks_since_marker;
+        if (lanes_empty && in.rst_n && check.reset_q && check.counting && check.previous_link == RUNNING &&
+            check.markers_on && !check.in_stripe && !check.dropped && check.watch == CLEAR &&
+            left > STRIPE_BLOCKS + READY_DELAY + 2) {
+          marker_at = block_slot(check, step, left);
+          uint64_t header_at = block_slot(check, step, left - STRIPE_BLOCKS);
+          int last_lane = random() % LANES;
+          for (int n = 0; n < LANES; n++) {
+            uint64_t first = header_at - READY_DELAY - (n == last_lane ? 0 : random() % 8);
+            uint64_t second = header_at - READY_DELAY + random() % (marker_at - header_at + 1);
+            lanes[n].arrivals.push_back(std::max(first, step));
+            lanes[n].arrivals.push_back(second);
+          }
+        }
+      }
       in.stripe_ready = 0;
       for (int n = 0; n < LANES; n++) {
         if (lanes[n].flag) {
@@ -164,6 +401,34 @@
       }
     }
 
+    // AIMED PULSES
+    if (mode == "drops" && in.rst_n) {
+      double draw = std::uniform_real_distribution<double>(0.0, 1.0)(random);
+      uint8_t lane_low = (uint8_t)~(1u << (random() % LANES));
+      if (step == down_drop_at) {
+        in.phy_ready = lane_low;
+      } else if (step >= aim_at && check.reset_q && check.counting && check.watch == CLEAR) {
+        if (on_target(target, check, forecast(check, step), in.stripe_ready == 0xFF, draw)) {
+          if (target == ENABLE_PAUSE || target == ENABLE_STRIPE) {
+            in.link_enable = false;
+          } else {
+            in.phy_ready = lane_low;
+          }
+          if (target == RESET_HELD) {
+            reset_at = step + 3;
+          }
+          aim_at = step + 2 + random() % 20;
+          aim_since = step;
+          next_aim();
+        } else if (step - aim_since > 30000) {
+          std::printf("MISSED %s at cycle %llu\n", place_names[target], (unsigned long long)step);
+          aims_missed++;
+          aim_since = step;
+          next_aim();
+        }
+      }
+    }
+
     dut.link_enable = in.link_enable;
     dut.settings_valid = in.settings_valid;
     dut.stripe_ready = in.stripe_ready;
@@ -211,6 +476,11 @@
       if (link != DOWN) {
         check.fail("link not down in reset", command);
       }
+      if (check.dropped && check.previous_link != DOWN) {
+        check.places[RESET_HELD]++;
+      }
+      check.dropped = false;
+      check.watch = CLEAR;
       check.counting = false;
       check.in_stripe = false;
       check.markers_on = false;
@@ -239,11 +509,15 @@
 
       bool block = command != PAUSE;
       bool up = check.link_up(seen);
+      bool ready = seen.phy_ready == 0xFF;
+      int data_before = check.stripe_blocks;
+      int training_before = check.train_sent + check.first_marker_sent;
 
-      // Reference trace: segment, command, link up with settings, all stripes ready.
+      // Reference trace: segment, command, LINK_ENABLE and phy_ready with settings, all stripes
+      // ready, phy_ready. The reference holds the drops itself.
       if (trace) {
-        std::fprintf(trace, "%d %s %d %d\n", segment, command_name(command), up && seen.settings_valid,
-                     seen.stripe_ready == 0xFF);
+        std::fprintf(trace, "%d %s %d %d %d\n", segment, command_name(command),
+                     seen.link_enable && ready && seen.settings_valid, seen.stripe_ready == 0xFF, ready);
       }
       if (seen.settings_valid) {
         check.settings_seen_since_reset = true;
@@ -349,7 +623,7 @@
           }
         } else if (link == DOWN) {
           if (up) {
-            check.fail("link down while LINK_ENABLE and phy_ready are up", command);
+            check.fail("link down while LINK_ENABLE and phy_ready are up and no drop is held", command);
           }
           if (check.in_stripe) {
             check.fail("link down inside a stripe", command);
@@ -390,6 +664,68 @@
       if (dut.phy_ready_seen != captured.phy_ready) {
         check.fail("phy_ready_seen is not the registered phy_ready", command);
       }
+
+      // DROP OUTCOME
+      // A drop seen in training or running takes the link down in the first slot that is not a
+      // PAUSE, an AM or part of a stripe, and no HEADER goes out until training sends TRAIN.
+      bool busy = seen.stripe_ready == 0xFF;
+      Place place;
+      if (before == TRAINING) {
+        place = pause_slot                              ? TRAINING_PAUSE
+                : training_before < TRAIN_BLOCKS        ? TRAINING_TRAIN
+                : training_before == TRAIN_BLOCKS       ? TRAINING_AM_FIRST
+                                                        : TRAINING_LAST_IDLE;
+      } else if (was_in_stripe) {
+        place = pause_slot                   ? STRIPE_PAUSE
+                : marker_due                 ? STRIPE_AM
+                : data_before < DATA_BLOCKS  ? STRIPE_DATA
+                                             : STRIPE_TRAILER;
+      } else {
+        place = pause_slot   ? (busy ? BUSY_PAUSE : IDLE_PAUSE)
+                : marker_due ? (busy ? BUSY_AM : IDLE_AM)
+                             : (busy ? BUSY_FREE : IDLE_FREE);
+      }
+      if (!ready && before == DOWN && seen.link_enable && seen.settings_valid) {
+        check.places[DOWN_SLOT]++;
+      }
+      if (ready && !seen.link_enable && before == RUNNING) {
+        if (was_in_stripe && block && !marker_due) {
+          check.places[ENABLE_STRIPE]++;
+        } else if (pause_slot && !was_in_stripe) {
+          check.places[ENABLE_PAUSE]++;
+        }
+      }
+      if (!ready && before != DOWN && check.watch == CLEAR) {
+        check.watch = TO_DOWN;
+        check.watch_place = place;
+      }
+      if (check.watch != CLEAR && command == HEADER) {
+        check.fail("HEADER between a seen drop and the next TRAIN", command);
+      }
+      bool free_slot = block && !marker_due && (before == TRAINING || (before == RUNNING && !was_in_stripe));
+      if (check.watch == TO_DOWN) {
+        if (link == DOWN) {
+          check.watch = TO_TRAINING;
+        } else if (free_slot) {
+          check.fail("drop not acted on in the first free slot", command);
+          check.watch = CLEAR;
+        }
+      } else if (check.watch == TO_TRAINING) {
+        if (link == TRAINING) {
+          check.watch = TO_TRAIN;
+        }
+      } else if (check.watch == TO_TRAIN && block) {
+        if (command == TRAIN) {
+          check.places[check.watch_place]++;
+          check.watch = CLEAR;
+        } else if (link == DOWN) {
+          check.watch = TO_TRAINING;
+        } else {
+          check.fail("first block of training is not TRAIN", command);
+          check.watch = CLEAR;
+        }
+      }
+      check.dropped = link != DOWN && (check.dropped || !ready);
     }
     check.previous_link = reset_active ? DOWN : link;
 
@@ -406,6 +742,26 @@
   std::printf("FIGURE markers %llu\n", (unsigned long long)check.markers);
   std::printf("FIGURE trainings %llu\n", (unsigned long long)check.trainings);
   std::printf("FIGURE resets %llu\n", (unsigned long long)resets);
+  uint64_t drops = 0;
+  for (int place = TRAINING_TRAIN; place <= BUSY_AM; place++) {
+    drops += check.places[place];
+  }
+  std::printf("FIGURE drops_checked %llu\n", (unsigned long long)drops);
+
+  // Every place must be hit in the drops mode.
+  if (mode == "drops") {
+    std::printf("PLACES");
+    for (int place = 0; place < PLACES; place++) {
+      std::printf(" %s %llu", place_names[place], (unsigned long long)check.places[place]);
+    }
+    std::printf(", %llu aims missed\n", (unsigned long long)aims_missed);
+    for (int place = 0; place < PLACES; place++) {
+      if (check.places[place] == 0) {
+        std::printf("ERROR no pulse seen and checked at %s\n", place_names[place]);
+        check.errors++;
+      }
+    }
+  }
   std::printf("seed %llu, %llu cycles, mode %s, %d errors\n", (unsigned long long)seed, (unsigned long long)cycles,
               mode.c_str(), check.errors);
   if (trace) {
--- a/tests/unit/bond/compare_reference.py
+++ b/tests/unit/bond/compare_reference.py
@@ -11,12 +11,14 @@
     commands = defaultdict(list)
     up = defaultdict(list)
     ready = defaultdict(list)
+    phy_ready = defaultdict(list)
     with open(path) as trace:
         for line in trace:
-            segment, command, link_up, all_ready = line.split()
+            segment, command, link_up, all_ready, phy_up = line.split()
             commands[segment].append(command)
             up[segment].append(link_up == "1")
             ready[segment].append(all_ready == "1")
+            phy_ready[segment].append(phy_up == "1")
 
     if not commands:
         print(f"FAIL {path}: empty trace")
@@ -30,6 +32,7 @@
             lambda slot, segment=segment: ready[segment][slot],
             len(recorded),
             lambda slot, segment=segment: up[segment][slot],
+            phy_ready=lambda slot, segment=segment: phy_ready[segment][slot],
         )
         for slot, (got, want) in enumerate(zip(recorded, expected)):
             if got != want:
--- a/tests/unit/bond/run_bond.sh
+++ b/tests/unit/bond/run_bond.sh
@@ -7,6 +7,21 @@
 threads="${THREADS:-4}"
 cycles="${CYCLES:-200000}"
 
+# Take the controller only from BOND_RTL, so that a patched copy never tests the frozen RTL
+# by accident.
+rtl="${BOND_RTL:-}"
+if [ -z "$rtl" ]; then
+  echo "FAIL BOND_RTL is not set: name the controller's RTL file (make sets it)"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
+if [ ! -f "$rtl" ]; then
+  echo "FAIL BOND_RTL names no file: $rtl"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
+echo "RTL $rtl"
+
 mkdir -p "$build"
 
 # BUILD
@@ -20,7 +35,7 @@
     "$rtl" "$here/bond_test.cpp" > "$dir.log" 2>&1
 }
 
-if ! build_bench "$repo/rtl/tpf_bond_ctrl.sv" "$build/obj" -Wall; then
+if ! build_bench "$rtl" "$build/obj" -Wall; then
   tail -n 30 "$build/obj.log"
   echo "FAIL build"
   echo "0 passed, 1 failed"
@@ -35,6 +50,7 @@
   "1 lanes" "2 lanes" "3 lanes" "4 lanes"
   "5 random" "6 random"
   "7 flap" "8 flap" "9 flap"
+  "10 drops" "11 drops" "12 drops"
 )
 for run in "${runs[@]}"; do
   set -- $run
@@ -67,14 +83,20 @@
   "long_training|s/TRAIN_BLOCKS = 7'd64/TRAIN_BLOCKS = 7'd65/"
   "no_settings_gate|s/link_up \\&\\& settings_valid_q/link_up/"
   "exit_in_stripe|s/end else if (stripe_left != 6'd0) begin/end else if (stripe_left != 6'd0 \\&\\& link_up) begin/"
+  "drop_after_trailer|s/\\& ~ready_dropped;/\\& ~(ready_dropped \\& (cmd == CMD_TRAILER));/"
+  "drop_never_cleared|s/ready_dropped <= (next_state != LINK_DOWN) \\& (ready_dropped | ~(\\&phy_ready_q));/ready_dropped <= ready_dropped | ((next_state != LINK_DOWN) \\& ~(\\&phy_ready_q));/"
+  "drop_in_decisions_only|s/(ready_dropped | ~(\\&phy_ready_q))/(ready_dropped | (~(\\&phy_ready_q) \\& (slot != PAUSE_SLOT) \\& ~marker_due \\& (stripe_left == 6'd0)))/"
+  "drop_in_running_only|s/(next_state != LINK_DOWN) \\& (ready_dropped/(next_state == LINK_RUNNING) \\& (ready_dropped/"
+  "drop_from_link_enable|s/(ready_dropped | ~(\\&phy_ready_q))/(ready_dropped | ~link_enable_q | ~(\\&phy_ready_q))/"
+  "drop_lost_at_busy_marker|s/(ready_dropped | ~(\\&phy_ready_q))/(ready_dropped | (~(\\&phy_ready_q) \\& ~(marker_due \\& all_ready \\& (stripe_left == 6'd0))))/"
 )
 for fault in "${faults[@]}"; do
   name="${fault%%|*}"
   edit="${fault#*|}"
   dir="$build/broken_$name"
   mkdir -p "$dir"
-  sed "$edit" "$repo/rtl/tpf_bond_ctrl.sv" > "$dir/tpf_bond_ctrl.sv"
-  if cmp -s "$dir/tpf_bond_ctrl.sv" "$repo/rtl/tpf_bond_ctrl.sv"; then
+  sed "$edit" "$rtl" > "$dir/tpf_bond_ctrl.sv"
+  if cmp -s "$dir/tpf_bond_ctrl.sv" "$rtl"; then
     echo "FAIL broken copy $name: the edit matched nothing"
     failed=$((failed + 1))
     continue
@@ -86,11 +108,10 @@
     continue
   fi
   caught=0
-  for seed in 1 7; do
-    mode=lanes
-    if [ "$seed" = 7 ]; then
-      mode=flap
-    fi
+  for run in "1 lanes" "7 flap" "10 drops"; do
+    set -- $run
+    seed=$1
+    mode=$2
     if ! "$dir/obj/bond_test" "$seed" "$cycles" "$mode" > "$dir/run_$seed.log" 2>&1; then
       caught=1
     fi
