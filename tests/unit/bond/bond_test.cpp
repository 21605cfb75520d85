#include "Vtpf_bond_ctrl.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

// COMMANDS AND LINK STATES
enum Command { PAUSE = 0, IDLE = 1, TRAIN = 2, AM = 3, HEADER = 4, DATA = 5, TRAILER = 6, AM_FIRST = 7 };
enum Link { DOWN = 0, TRAINING = 1, RUNNING = 2 };

static const char *command_name(int command) {
  static const char *names[] = {"PAUSE", "IDLE", "TRAIN", "AM", "HEADER", "DATA", "TRAILER", "AM_FIRST"};
  return names[command & 7];
}

static const int PAUSE_PERIOD = 33;
static const int TRAIN_BLOCKS = 64;
static const int DATA_BLOCKS = 32;
static const int MARKER_PERIOD = 4096;
static const int LANES = 8;

// STIMULUS
struct Inputs {
  bool rst_n = false;
  bool link_enable = false;
  bool settings_valid = false;
  uint8_t stripe_ready = 0;
  uint8_t phy_ready = 0;
};

// Lane side as the lane partition behaves: a stripe is counted as sent when
// HEADER reaches the lane's input register, and the flag follows one edge later.
struct LaneModel {
  int complete = 0;
  bool flag = false;
  std::deque<uint64_t> arrivals;
};

struct Checker {
  uint64_t cycle = 0;
  int errors = 0;

  // registered inputs as the controller holds them
  bool reset_q = false;
  Inputs seen;
  bool settings_seen_since_reset = false;

  // stream state
  bool counting = false;         // PAUSE alignment known
  uint64_t first_block = 0;
  uint64_t release_step = 0;
  bool in_stripe = false;
  int stripe_blocks = 0;         // DATA blocks sent in this stripe
  uint64_t last_header = 0;
  bool have_header = false;
  int train_sent = 0;
  bool first_marker_sent = false;
  bool idle_after_marker = false;
  bool markers_on = false;
  int blocks_since_marker = 0;
  int previous_link = DOWN;

  uint64_t headers = 0;
  uint64_t markers = 0;
  uint64_t trainings = 0;

  void fail(const char *what, int command) {
    if (errors < 20) {
      std::printf("ERROR cycle %llu: %s (command %s)\n", (unsigned long long)cycle, what, command_name(command));
    }
    errors++;
  }

  bool link_up(const Inputs &in) const {
    return in.link_enable && in.phy_ready == 0xFF;
  }
};

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  uint64_t cycles = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 200000;
  std::string mode = argc > 3 ? argv[3] : "lanes";
  FILE *trace = nullptr;
  if (argc > 4 && argv[4][0] != '+') {
    trace = std::fopen(argv[4], "w");
  }
  int segment = 0;
  std::mt19937_64 random(seed);
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random) < p; };

  Vtpf_bond_ctrl dut;
  Checker check;
  std::vector<LaneModel> lanes(LANES);
  Inputs in;

  // Rare events keep the link up for long runs, so that several AM periods pass.
  double drop_rate = mode == "flap" ? 2e-3 : 2e-5;
  double frame_rate = mode == "flap" ? 0.05 : 0.028;
  uint64_t settings_at = 20 + random() % 200;
  uint64_t reset_until = 4 + random() % 4;
  int phy_down_lane = -1;
  uint64_t phy_down_until = 0;
  bool enable = true;
  uint64_t resets = 0;
  int previous_command = PAUSE;

  dut.clk = 0;
  dut.eval();

  for (uint64_t step = 0; step < cycles; step++) {
    check.cycle = step;

    // RESET AND SETTINGS
    if (step > 1000 && chance(5e-5)) {
      reset_until = step + 2 + random() % 6;
      settings_at = reset_until + 10 + random() % 100;
      resets++;
    }
    in.rst_n = step >= reset_until;
    if (!in.rst_n) {
      for (auto &lane : lanes) {
        lane = LaneModel();
      }
    }
    in.settings_valid = in.rst_n && step >= settings_at;

    // LINK STATUS
    if (chance(drop_rate)) {
      enable = !enable;
    }
    if (!enable && chance(0.01)) {
      enable = true;
    }
    in.link_enable = enable;
    if (phy_down_lane < 0 && chance(drop_rate)) {
      phy_down_lane = random() % LANES;
      phy_down_until = step + 1 + random() % 300;
    }
    if (phy_down_lane >= 0 && step >= phy_down_until) {
      phy_down_lane = -1;
    }
    in.phy_ready = phy_down_lane < 0 ? 0xFF : (uint8_t)~(1u << phy_down_lane);

    // STRIPE STATUS
    if (mode == "random") {
      in.stripe_ready = chance(0.5) ? 0xFF : (uint8_t)random();
    } else {
      if (in.rst_n && chance(frame_rate)) {
        for (auto &lane : lanes) {
          lane.arrivals.push_back(step + random() % 8);
        }
      }
      in.stripe_ready = 0;
      for (int n = 0; n < LANES; n++) {
        if (lanes[n].flag) {
          in.stripe_ready |= 1u << n;
        }
      }
    }

    dut.link_enable = in.link_enable;
    dut.settings_valid = in.settings_valid;
    dut.stripe_ready = in.stripe_ready;
    dut.phy_ready = in.phy_ready;
    dut.rst_n = in.rst_n;

    // EDGE
    dut.clk = 1;
    dut.eval();
    int command = dut.cmd;
    int link = dut.link_state;

    // Controller view before this edge: reset flop and input registers.
    bool reset_active = !check.reset_q;
    Inputs seen = check.seen;
    Inputs captured = check.reset_q ? in : Inputs();

    // LANE SIDE
    if (mode != "random") {
      for (int n = 0; n < LANES; n++) {
        LaneModel &lane = lanes[n];
        lane.flag = in.rst_n && lane.complete > 0;
        if (previous_command == HEADER && in.rst_n) {
          if (lane.complete == 0) {
            check.fail("HEADER reaches a lane without a complete stripe", HEADER);
          } else {
            lane.complete--;
          }
        }
        while (!lane.arrivals.empty() && lane.arrivals.front() <= step) {
          lane.arrivals.pop_front();
          lane.complete++;
        }
      }
    }

    // RESET
    // The reset flop powers up unknown, so the first edge is not checked.
    if (step == 0) {
      check.release_step = step + 1;
    } else if (reset_active) {
      if (command != PAUSE) {
        check.fail("command other than PAUSE in reset", command);
      }
      if (link != DOWN) {
        check.fail("link not down in reset", command);
      }
      check.counting = false;
      check.in_stripe = false;
      check.markers_on = false;
      check.first_marker_sent = false;
      check.train_sent = 0;
      check.have_header = false;
      check.settings_seen_since_reset = false;
      check.release_step = step + 1;
    } else {
      // PAUSE ALIGNMENT
      if (!check.counting) {
        if (step != check.release_step) {
          check.fail("first command after reset out of place", command);
        }
        if (command == PAUSE) {
          check.fail("first command after reset is a PAUSE", command);
        }
        check.counting = true;
        check.first_block = step;
        segment++;
      }
      bool pause_slot = (step - check.first_block) % PAUSE_PERIOD == PAUSE_PERIOD - 1;
      if (pause_slot != (command == PAUSE)) {
        check.fail(pause_slot ? "PAUSE missing" : "PAUSE out of place", command);
      }

      bool block = command != PAUSE;
      bool up = check.link_up(seen);

      // Reference trace: segment, command, link up with settings, all stripes ready.
      if (trace) {
        std::fprintf(trace, "%d %s %d %d\n", segment, command_name(command), up && seen.settings_valid,
                     seen.stripe_ready == 0xFF);
      }
      if (seen.settings_valid) {
        check.settings_seen_since_reset = true;
      }

      // MARKERS
      bool marker_due = false;
      if (block && check.markers_on) {
        check.blocks_since_marker++;
        marker_due = check.blocks_since_marker == MARKER_PERIOD;
        if (marker_due != (command == AM)) {
          check.fail(marker_due ? "AM missing" : "AM out of place", command);
        }
        if (command == AM) {
          check.blocks_since_marker = 0;
          check.markers++;
        }
      } else if (command == AM) {
        check.fail("AM before AM_FIRST", command);
      }

      // STRIPES
      bool was_in_stripe = check.in_stripe;
      if (check.in_stripe && block && command != AM) {
        if (check.stripe_blocks < DATA_BLOCKS && command != DATA) {
          check.fail("stripe broken off before its last DATA", command);
        }
        if (check.stripe_blocks == DATA_BLOCKS && command != TRAILER) {
          check.fail("TRAILER missing", command);
        }
        if (command == DATA) {
          check.stripe_blocks++;
        }
        if (command == TRAILER) {
          check.in_stripe = false;
        }
      } else if (!check.in_stripe && (command == DATA || command == TRAILER)) {
        check.fail("DATA or TRAILER outside a stripe", command);
      }

      if (command == HEADER) {
        if (seen.stripe_ready != 0xFF) {
          check.fail("HEADER without every lane's stripe_ready", command);
        }
        if (!up) {
          check.fail("HEADER with the link not up", command);
        }
        if (check.have_header && step - check.last_header <= (uint64_t)PAUSE_PERIOD) {
          check.fail("HEADER within 33 cycles of a HEADER", command);
        }
        if (check.previous_link != RUNNING || link != RUNNING) {
          check.fail("HEADER while not running", command);
        }
        check.in_stripe = true;
        check.stripe_blocks = 0;
        check.last_header = step;
        check.have_header = true;
        check.headers++;
      }
      if (dut.stripe_started != (command == HEADER)) {
        check.fail("stripe_started differs from HEADER", command);
      }

      // TRAINING
      if (command == TRAIN) {
        if (link != TRAINING || check.first_marker_sent) {
          check.fail("TRAIN outside training", command);
        }
        check.train_sent++;
        if (check.train_sent > TRAIN_BLOCKS) {
          check.fail("more than 64 TRAIN blocks", command);
        }
      }
      if (command == AM_FIRST) {
        if (check.train_sent != TRAIN_BLOCKS) {
          check.fail("AM_FIRST without 64 TRAIN blocks", command);
        }
        check.first_marker_sent = true;
        check.idle_after_marker = false;
        check.markers_on = true;
        check.blocks_since_marker = 0;
      }
      if (command == IDLE && check.first_marker_sent) {
        check.idle_after_marker = true;
      }

      // LINK STATE
      int before = check.previous_link;
      if (link != before) {
        if (before == DOWN && link == TRAINING) {
          if (!up || !seen.settings_valid) {
            check.fail("training without LINK_ENABLE, phy_ready and settings", command);
          }
          if (command != IDLE) {
            check.fail("leaving down on a block other than IDLE", command);
          }
          check.train_sent = 0;
          check.first_marker_sent = false;
          check.trainings++;
        } else if (before == TRAINING && link == RUNNING) {
          if (!check.first_marker_sent || command != IDLE) {
            check.fail("running without AM_FIRST and an IDLE", command);
          }
        } else if (link == DOWN) {
          if (up) {
            check.fail("link down while LINK_ENABLE and phy_ready are up", command);
          }
          if (check.in_stripe) {
            check.fail("link down inside a stripe", command);
          }
          if (command != IDLE) {
            check.fail("link down on a block other than IDLE", command);
          }
          check.markers_on = false;
          check.first_marker_sent = false;
          check.train_sent = 0;
        } else {
          check.fail("illegal link state change", command);
        }
      } else if (block && !marker_due) {
        // Decisions that must be taken in this slot.
        if (link == DOWN && up && seen.settings_valid) {
          check.fail("link stays down although it may train", command);
        }
        if (before == TRAINING && !up) {
          check.fail("training goes on with the link not up", command);
        }
        if (before == RUNNING && !up && !was_in_stripe) {
          check.fail("running goes on with the link not up", command);
        }
        if (before == RUNNING && up && command == IDLE && seen.stripe_ready == 0xFF) {
          check.fail("stripe ready in every lane but not granted", command);
        }
      }
      if (link == TRAINING && !check.settings_seen_since_reset) {
        check.fail("training before the settings arrived", command);
      }
      if (link == RUNNING && command == HEADER && !check.idle_after_marker) {
        check.fail("HEADER before an IDLE after AM_FIRST", command);
      }
      if (link > RUNNING) {
        check.fail("link state out of range", command);
      }
      if (dut.phy_ready_seen != captured.phy_ready) {
        check.fail("phy_ready_seen is not the registered phy_ready", command);
      }
    }
    check.previous_link = reset_active ? DOWN : link;

    // REGISTER MODEL
    check.seen = captured;
    check.reset_q = in.rst_n;
    previous_command = reset_active ? PAUSE : command;

    dut.clk = 0;
    dut.eval();
  }

  std::printf("FIGURE headers %llu\n", (unsigned long long)check.headers);
  std::printf("FIGURE markers %llu\n", (unsigned long long)check.markers);
  std::printf("FIGURE trainings %llu\n", (unsigned long long)check.trainings);
  std::printf("FIGURE resets %llu\n", (unsigned long long)resets);
  std::printf("seed %llu, %llu cycles, mode %s, %d errors\n", (unsigned long long)seed, (unsigned long long)cycles,
              mode.c_str(), check.errors);
  if (trace) {
    std::fclose(trace);
  }
  return check.errors == 0 ? 0 : 1;
}
