#include "Vpacker_harness.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

const int kNoLast = 0xFFF;

struct Transfer {
  uint8_t lane_en = 0;
  bool frame_end = false;
  uint32_t desc = 0;
  uint8_t data[64] = {};
};

// REFERENCE MODEL
// Works on the byte stream and the close points only, with no notion of
// the pipeline.
class FrameModel {
 public:
  std::deque<Transfer> expected;
  long frames_full = 0;
  long frames_early = 0;
  long early_partial = 0;
  long early_boundary = 0;
  long last_at_frame_end = 0;
  long last_without_bytes = 0;
  long last_in_empty_frame = 0;
  long last_in_next_frame = 0;
  std::vector<long> early_sizes = std::vector<long>(2049, 0);

  void reset() {
    expected.clear();
    length_ = 0;
    last_end_ = kNoLast;
    std::memset(word_, 0, sizeof(word_));
  }

  void beat(const uint8_t* data, uint64_t keep, bool last) {
    int count = __builtin_popcountll(keep);
    if (last && count == 0) {
      last_end_ = length_;
      last_without_bytes++;
      if (length_ == 0) {
        last_in_empty_frame++;
      }
    }
    int seen = 0;
    for (int index = 0; index < 64; index++) {
      if (!((keep >> index) & 1)) {
        continue;
      }
      word_[length_ % 64] = data[index];
      length_++;
      seen++;
      if (last && seen == count) {
        last_end_ = length_;
        // the beat began in the frame before
        if (length_ < seen) {
          last_in_next_frame++;
        }
      }
      if (length_ % 64 == 0) {
        Transfer transfer;
        transfer.lane_en = 0xFF;
        transfer.frame_end = length_ == 2048;
        transfer.desc = (uint32_t(last_end_) << 12) | 2047u;
        std::memcpy(transfer.data, word_, 64);
        std::memset(word_, 0, sizeof(word_));
        if (transfer.frame_end) {
          if (last_end_ == 2048) {
            last_at_frame_end++;
          }
          frames_full++;
          length_ = 0;
          last_end_ = kNoLast;
        }
        expected.push_back(transfer);
      }
    }
  }

  void close() {
    if (length_ == 0) {
      return;
    }
    Transfer transfer;
    int offset = length_ % 64;
    for (int lane = 0; lane < 8; lane++) {
      if (8 * lane < offset) {
        transfer.lane_en |= uint8_t(1u << lane);
      }
    }
    transfer.frame_end = true;
    transfer.desc = (uint32_t(last_end_) << 12) | (1u << 11) | uint32_t(length_ - 1);
    std::memcpy(transfer.data, word_, 64);
    expected.push_back(transfer);
    frames_early++;
    early_sizes[length_]++;
    if (offset == 0) {
      early_boundary++;
    } else {
      early_partial++;
    }
    length_ = 0;
    last_end_ = kNoLast;
    std::memset(word_, 0, sizeof(word_));
  }

 private:
  int length_ = 0;
  int last_end_ = kNoLast;
  uint8_t word_[64] = {};
};

// STIMULUS
struct Item {
  bool idle = false;
  int cycles = 0;
  uint8_t data[64] = {};
  uint64_t keep = 0;
  bool last = false;
};

struct Phase {
  std::string name;
  int beats = 0;
  double full_keep = 0.5;      // share of beats with every byte kept
  double zero_keep = 0.0;      // share of beats with no byte kept
  double last_prob = 0.0;
  double valid_prob = 1.0;     // source offers a ready beat in a cycle
  double idle_prob = 0.0;      // an idle period comes before a beat
  int idle_min = 1;
  int idle_max = 1;
  double space_prob = 1.0;
  double stall_prob = 0.0;     // a long stall starts in a cycle
  int stall_min = 1;
  int stall_max = 1;
  int idle_close = 128;
  int settings_delay = 0;      // cycles after reset with settings_valid low
  double reset_prob = 0.0;     // a reset starts in a cycle
  bool all_sizes = false;
};

class Bench {
 public:
  Bench(int depth, uint64_t seed) : depth_(depth), random_(seed) {
    dut_ = new Vpacker_harness;
    dut_->clk = 0;
    dut_->scan_en = 0;
    dut_->rst_n = 0;
    dut_->trace_tvalid = 0;
    dut_->space_ok = 0;
    dut_->settings_valid = 0;
    dut_->idle_close = 128;
    dut_->eval();
  }

  ~Bench() {
    dut_->final();
    delete dut_;
  }

  int errors() const { return errors_; }

  bool run_phase(const Phase& phase);
  double measure_throughput(bool random_keep);
  void report_coverage();

 private:
  void error(const char* format, const std::string& detail);
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }
  int range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }
  uint64_t random_keep();
  void make_beat(Item& item, const Phase& phase);
  void build_items(const Phase& phase);
  void apply_reset(int cycles, const Phase& phase);
  void cycle(bool reset, bool settings_valid);
  void check_outputs(bool reset_edge, bool space_before);

  int depth_;
  std::mt19937_64 random_;
  Vpacker_harness* dut_;
  FrameModel model_;
  std::deque<Item> items_;
  int errors_ = 0;
  uint64_t cycles_ = 0;
  int idle_count_ = 0;
  bool fired_ = false;
  bool offering_ = false;
  int gap_left_ = 0;
  int stall_left_ = 0;
  bool after_reset_edge_ = false;
  long beats_accepted_ = 0;
  long transfers_seen_ = 0;
  long stall_cycles_ = 0;
  long closes_in_stall_ = 0;
  long ready_low_with_valid_ = 0;
  std::string phase_name_;
  Phase current_;
};

void Bench::error(const char* format, const std::string& detail) {
  errors_++;
  if (errors_ <= 10) {
    std::printf("ERROR [%s cycle %llu] ", phase_name_.c_str(), (unsigned long long)cycles_);
    std::printf(format, detail.c_str());
    std::printf("\n");
  }
}

uint64_t Bench::random_keep() {
  double choice = uniform();
  if (choice < 0.3) {
    // contiguous run, as most sources send
    int start = range(0, 63);
    int length = range(1, 64 - start);
    uint64_t run = (length == 64) ? ~0ull : ((1ull << length) - 1);
    return run << start;
  }
  if (choice < 0.45) {
    // one byte or one null
    uint64_t bit = 1ull << range(0, 63);
    return (uniform() < 0.5) ? bit : ~bit;
  }
  double density = uniform();
  uint64_t keep = 0;
  for (int index = 0; index < 64; index++) {
    if (uniform() < density) {
      keep |= 1ull << index;
    }
  }
  return keep;
}

void Bench::make_beat(Item& item, const Phase& phase) {
  for (int index = 0; index < 64; index++) {
    item.data[index] = uint8_t(random_());
  }
  double choice = uniform();
  if (choice < phase.zero_keep) {
    item.keep = 0;
  } else if (choice < phase.zero_keep + phase.full_keep) {
    item.keep = ~0ull;
  } else {
    item.keep = random_keep();
  }
  item.last = uniform() < phase.last_prob;
}

void Bench::build_items(const Phase& phase) {
  items_.clear();
  if (phase.all_sizes) {
    // one early close of every size from 1 to 2,048 bytes
    for (int size = 1; size <= 2048; size++) {
      int left = size;
      while (left > 0) {
        Item item;
        make_beat(item, phase);
        if (item.keep == 0) {
          item.keep = 1ull << range(0, 63);
        }
        uint64_t keep = 0;
        for (int index = 0; index < 64 && left > 0; index++) {
          if ((item.keep >> index) & 1) {
            keep |= 1ull << index;
            left--;
          }
        }
        item.keep = keep;
        items_.push_back(item);
        if (uniform() < 0.1) {
          Item empty;
          make_beat(empty, phase);
          empty.keep = 0;
          items_.push_back(empty);
        }
      }
      Item idle;
      idle.idle = true;
      idle.cycles = phase.idle_close + range(0, 3);
      items_.push_back(idle);
    }
    return;
  }
  for (int count = 0; count < phase.beats; count++) {
    if (uniform() < phase.idle_prob) {
      Item idle;
      idle.idle = true;
      // idle periods near the close count test both sides of it
      if (uniform() < 0.5) {
        idle.cycles = phase.idle_close + range(-2, 2);
      } else {
        idle.cycles = range(phase.idle_min, phase.idle_max);
      }
      if (idle.cycles < 1) {
        idle.cycles = 1;
      }
      items_.push_back(idle);
    }
    Item item;
    make_beat(item, phase);
    items_.push_back(item);
  }
  Item tail;
  tail.idle = true;
  tail.cycles = phase.idle_close + 40;
  items_.push_back(tail);
}

// One clock cycle. Inputs are applied with the clock low, ready is sampled
// before the rising edge and outputs are checked after it.
void Bench::cycle(bool reset, bool settings_valid) {
  // SOURCE
  bool tvalid = false;
  if (!reset && !items_.empty()) {
    Item& item = items_.front();
    if (item.idle) {
      tvalid = false;
    } else if (offering_) {
      tvalid = true;
    } else if (gap_left_ > 0) {
      gap_left_--;
    } else if (uniform() < current_.valid_prob) {
      offering_ = true;
      tvalid = true;
    }
    if (tvalid) {
      for (int word = 0; word < 16; word++) {
        uint32_t value = 0;
        for (int part = 0; part < 4; part++) {
          value |= uint32_t(item.data[4 * word + part]) << (8 * part);
        }
        dut_->trace_tdata[word] = value;
      }
      dut_->trace_tkeep = item.keep;
      dut_->trace_tlast = item.last;
    }
  }
  if (!tvalid) {
    // the port's data is free while valid is low
    for (int word = 0; word < 16; word++) {
      dut_->trace_tdata[word] = uint32_t(random_());
    }
    dut_->trace_tkeep = random_();
    dut_->trace_tlast = random_() & 1;
  }

  // SPACE
  bool space = false;
  if (stall_left_ > 0) {
    stall_left_--;
  } else if (uniform() < current_.stall_prob) {
    stall_left_ = range(current_.stall_min, current_.stall_max);
  } else {
    space = uniform() < current_.space_prob;
  }
  if (!space) {
    stall_cycles_++;
  }

  dut_->rst_n = !reset;
  dut_->trace_tvalid = tvalid;
  dut_->space_ok = space;
  dut_->settings_valid = settings_valid;
  dut_->clk = 0;
  dut_->eval();

  bool ready = dut_->trace_tready;
  if (after_reset_edge_ && ready) {
    error("%s", "trace_tready high in reset or in the first cycle after it");
  }
  if (tvalid && !ready) {
    ready_low_with_valid_++;
  }
  bool transfer = tvalid && ready && !reset;

  // RISING EDGE
  dut_->clk = 1;
  dut_->eval();
  cycles_++;

  if (reset) {
    model_.reset();
    idle_count_ = 0;
    fired_ = false;
  } else {
    if (transfer) {
      Item& item = items_.front();
      model_.beat(item.data, item.keep, item.last);
      beats_accepted_++;
      items_.pop_front();
      offering_ = false;
      if (uniform() < 1.0 - current_.valid_prob) {
        gap_left_ = range(0, 3);
      }
    }
    if (tvalid) {
      idle_count_ = 0;
      fired_ = false;
    } else {
      idle_count_++;
      if (settings_valid && !fired_ && idle_count_ >= current_.idle_close) {
        fired_ = true;
        model_.close();
        if (stall_left_ > 0) {
          closes_in_stall_++;
        }
      }
      if (!items_.empty() && items_.front().idle) {
        if (--items_.front().cycles <= 0) {
          items_.pop_front();
        }
      }
    }
  }

  check_outputs(reset, space);
  after_reset_edge_ = reset;
}

void Bench::check_outputs(bool reset_edge, bool space_before) {
  uint8_t lane_en = dut_->out_lane_en;
  bool frame_end = dut_->out_frame_end;
  if (bool(dut_->frame_closed) != frame_end) {
    error("%s", "frame_closed differs from the frame end of the transfer");
  }
  if (lane_en == 0 && !frame_end) {
    return;
  }
  if (reset_edge) {
    error("%s", "transfer presented after a reset edge");
    return;
  }
  if (!space_before) {
    error("%s", "transfer loaded while space_ok was low");
  }
  transfers_seen_++;
  if (model_.expected.empty()) {
    error("%s", "transfer that the model does not expect");
    return;
  }
  Transfer want = model_.expected.front();
  model_.expected.pop_front();
  char text[256];
  if (lane_en != want.lane_en || frame_end != want.frame_end) {
    std::snprintf(text, sizeof(text), "lane_en %02x frame_end %d, expected %02x %d", lane_en, frame_end,
                  want.lane_en, want.frame_end);
    error("%s", text);
  }
  if (frame_end && (dut_->out_desc & 0xFFFFFF) != want.desc) {
    std::snprintf(text, sizeof(text), "descriptor %06x, expected %06x", dut_->out_desc & 0xFFFFFF, want.desc);
    error("%s", text);
  }
  for (int lane = 0; lane < 8; lane++) {
    if (!((want.lane_en >> lane) & 1)) {
      continue;
    }
    for (int part = 0; part < 8; part++) {
      int index = 8 * lane + part;
      uint8_t got = uint8_t(dut_->out_data[index / 4] >> (8 * (index % 4)));
      if (got != want.data[index]) {
        std::snprintf(text, sizeof(text), "lane %d byte %d is %02x, expected %02x", lane, part, got,
                      want.data[index]);
        error("%s", text);
        return;
      }
    }
  }
}

void Bench::apply_reset(int cycles, const Phase& phase) {
  dut_->idle_close = uint16_t(phase.idle_close);
  items_.clear();
  offering_ = false;
  stall_left_ = 0;
  for (int count = 0; count < cycles; count++) {
    cycle(true, false);
  }
}

bool Bench::run_phase(const Phase& phase) {
  current_ = phase;
  phase_name_ = phase.name;
  int errors_before = errors_;
  long transfers_before = transfers_seen_;
  apply_reset(3, phase);
  build_items(phase);
  uint64_t start = cycles_;
  int resets = 0;
  while (!items_.empty()) {
    bool settings = cycles_ - start >= uint64_t(phase.settings_delay);
    if (uniform() < phase.reset_prob) {
      std::deque<Item> kept;
      kept.swap(items_);
      apply_reset(range(2, 6), phase);
      items_.swap(kept);
      offering_ = false;
      resets++;
      continue;
    }
    cycle(false, settings);
    if (cycles_ - start > 20000000ull) {
      error("%s", "watchdog: phase did not finish");
      break;
    }
  }

  // DRAIN
  current_.stall_prob = 0.0;
  current_.space_prob = 1.0;
  stall_left_ = 0;
  for (int count = 0; count < 64 || (count < 4000 && !model_.expected.empty()); count++) {
    cycle(false, true);
  }
  if (!model_.expected.empty()) {
    char text[64];
    std::snprintf(text, sizeof(text), "%zu expected transfers never came", model_.expected.size());
    error("%s", text);
  }
  std::printf("phase %-16s depth %d: %8llu cycles, %6ld transfers, %2d resets, %s\n", phase.name.c_str(), depth_,
              (unsigned long long)(cycles_ - start), transfers_seen_ - transfers_before, resets,
              errors_ == errors_before ? "pass" : "FAIL");
  return errors_ == errors_before;
}

// Beats accepted in 1,000 cycles of a source that always has a beat
double Bench::measure_throughput(bool random_keep) {
  Phase phase;
  phase.name = random_keep ? "rate_random" : "rate_full";
  phase.full_keep = random_keep ? 0.2 : 1.0;
  phase.zero_keep = random_keep ? 0.05 : 0.0;
  phase.last_prob = random_keep ? 0.5 : 1.0;
  phase.beats = 1200;
  current_ = phase;
  phase_name_ = phase.name;
  apply_reset(3, phase);
  build_items(phase);
  for (int count = 0; count < 100; count++) {
    cycle(false, true);
  }
  long before = beats_accepted_;
  for (int count = 0; count < 1000; count++) {
    cycle(false, true);
  }
  long accepted = beats_accepted_ - before;
  while (!items_.empty()) {
    cycle(false, true);
  }
  for (int count = 0; count < 64; count++) {
    cycle(false, true);
  }
  if (!model_.expected.empty()) {
    error("%s", "transfers missing after the rate run");
  }
  return double(accepted);
}

void Bench::report_coverage() {
  long sizes = 0;
  for (int size = 1; size < 2048; size++) {
    if (model_.early_sizes[size] > 0) {
      sizes++;
    }
  }
  std::printf("coverage depth %d: %ld full frames, %ld early closes (%ld mid-word, %ld on a word boundary), "
              "%ld of 2047 early sizes, %ld frames with last_end 2048, %ld last beats ending in the next frame, "
              "%ld last beats without bytes (%ld in an empty frame), %ld closes in a stall, %ld stalled cycles, %ld cycles with tvalid "
              "and tready low\n",
              depth_, model_.frames_full, model_.frames_early, model_.early_partial, model_.early_boundary, sizes,
              model_.last_at_frame_end, model_.last_in_next_frame, model_.last_without_bytes, model_.last_in_empty_frame, closes_in_stall_,
              stall_cycles_, ready_low_with_valid_);
  if (sizes != 2047 || model_.frames_full == 0 || model_.last_at_frame_end == 0 || model_.early_boundary == 0 ||
      model_.early_partial == 0 || model_.last_in_next_frame == 0 || model_.last_in_empty_frame == 0 ||
      closes_in_stall_ == 0) {
    error("%s", "coverage goal missed");
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);
  int depth = 2;
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++) {
    if (std::strncmp(argv[index], "--depth=", 8) == 0) {
      depth = std::atoi(argv[index] + 8);
    } else if (std::strncmp(argv[index], "--seed=", 7) == 0) {
      seed = std::strtoull(argv[index] + 7, nullptr, 0);
    }
  }
  Verilated::randSeed(int(seed & 0x7FFFFFFF));

  Bench bench(depth, seed);

  // RATE
  double full_rate = bench.measure_throughput(false);
  double random_rate = bench.measure_throughput(true);
  std::printf("rate depth %d: %.0f beats in 1000 cycles with full keep, %.0f with random keep\n", depth, full_rate,
              random_rate);
  if (full_rate < 1000.0 || random_rate < 1000.0) {
    std::printf("ERROR packer does not take one beat a cycle\n");
    return 1;
  }

  // PHASES
  std::vector<Phase> phases;
  Phase phase;

  phase = Phase();
  phase.name = "full_no_last";
  phase.beats = 3000;
  phase.full_keep = 1.0;
  phase.idle_prob = 0.01;
  phase.idle_min = 1;
  phase.idle_max = 200;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "last_every_beat";
  phase.beats = 4000;
  phase.full_keep = 0.6;
  phase.zero_keep = 0.1;
  phase.last_prob = 1.0;
  phase.valid_prob = 0.9;
  phase.idle_prob = 0.01;
  phase.idle_max = 200;
  phase.space_prob = 0.9;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "random_keep";
  phase.beats = 6000;
  phase.full_keep = 0.2;
  phase.zero_keep = 0.1;
  phase.last_prob = 0.3;
  phase.valid_prob = 0.85;
  phase.idle_prob = 0.02;
  phase.idle_max = 300;
  phase.space_prob = 0.8;
  phase.stall_prob = 0.01;
  phase.stall_min = 1;
  phase.stall_max = 400;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "late_settings";
  phase.beats = 1500;
  phase.full_keep = 0.3;
  phase.last_prob = 0.2;
  phase.idle_prob = 0.05;
  phase.idle_max = 300;
  phase.settings_delay = 2000;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "short_idle_close";
  phase.beats = 6000;
  phase.full_keep = 0.3;
  phase.zero_keep = 0.15;
  phase.last_prob = 0.3;
  phase.valid_prob = 0.7;
  phase.idle_prob = 0.1;
  phase.idle_min = 1;
  phase.idle_max = 6;
  phase.space_prob = 0.7;
  phase.stall_prob = 0.02;
  phase.stall_max = 20;
  phase.idle_close = 2;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "idle_close_1";
  phase.beats = 3000;
  phase.full_keep = 0.3;
  phase.zero_keep = 0.2;
  phase.last_prob = 0.5;
  phase.valid_prob = 0.5;
  phase.space_prob = 0.6;
  phase.stall_prob = 0.02;
  phase.stall_max = 10;
  phase.idle_close = 1;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "all_sizes";
  phase.full_keep = 0.5;
  phase.zero_keep = 0.05;
  phase.last_prob = 0.3;
  phase.space_prob = 0.9;
  phase.stall_prob = 0.005;
  phase.stall_max = 30;
  phase.idle_close = 4;
  phase.all_sizes = true;
  phases.push_back(phase);

  phase = Phase();
  phase.name = "resets";
  phase.beats = 4000;
  phase.full_keep = 0.4;
  phase.zero_keep = 0.1;
  phase.last_prob = 0.3;
  phase.valid_prob = 0.9;
  phase.idle_prob = 0.02;
  phase.idle_max = 200;
  phase.space_prob = 0.8;
  phase.stall_prob = 0.01;
  phase.stall_max = 300;
  phase.reset_prob = 0.002;
  phases.push_back(phase);

  int failed = 0;
  for (const Phase& entry : phases) {
    if (!bench.run_phase(entry)) {
      failed++;
    }
  }
  bench.report_coverage();

  if (bench.errors() != 0 || failed != 0) {
    std::printf("PACKER TEST FAIL depth %d: %d errors\n", depth, bench.errors());
    return 1;
  }
  std::printf("PACKER TEST PASS depth %d\n", depth);
  return 0;
}
