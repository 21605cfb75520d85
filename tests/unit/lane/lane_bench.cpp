#include "Vtpf_lane.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

// COMMANDS AND BLOCK TYPES
enum Command { PAUSE = 0, IDLE = 1, TRAIN = 2, AM = 3, HEADER = 4, DATA = 5, TRAILER = 6, AM_FIRST = 7 };

const uint8_t TYPE_IDLE = 0x1E;
const uint8_t TYPE_HEADER = 0x78;
const uint8_t TYPE_TRAILER = 0x87;
const uint8_t TYPE_TRAIN = 0x2D;
const uint8_t TYPE_AM = 0x4B;
const uint64_t TRAIN_PATTERN = 0x555555555555ULL;
const uint64_t AM_PATTERN = 0xC3A596F00FULL;

struct Options {
  std::string name = "basic";
  unsigned lane = 0;
  unsigned seed = 1;
  long cycles = 60000;          // PHY cycles of traffic before the drain
  unsigned core_period = 1000;  // ps
  unsigned phy_period = 1000;   // ps
  unsigned phy_phase = 370;     // ps
  unsigned lag = 8;             // writer lag d
  double write_idle = 0.0;      // chance that the writer skips an allowed transfer
  std::string frames = "random";
  unsigned am_spacing = 4096;
  long hold_link = 0;           // PHY cycles with the link held down at the start
  std::vector<long> resets;     // PHY cycles at which both resets are asserted
  std::vector<long> drops;      // PHY cycles at which phy_ready drops
  long expect_max_words = -1;   // required peak occupancy
  long expect_max_frames = -1;  // required peak of stored frames
};

struct Frame {
  uint32_t desc = 0;
  std::vector<uint64_t> words;
};

struct Transfer {
  bool en = false;
  uint64_t data = 0;
  bool end = false;
  uint32_t desc = 0;
};

uint32_t crc32_bytes(const std::vector<uint64_t>& words) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint64_t word : words) {
    for (int byte = 0; byte < 8; byte++) {
      crc ^= (word >> (8 * byte)) & 0xFF;
      for (int bit = 0; bit < 8; bit++) {
        crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
      }
    }
  }
  return ~crc;
}

class Bench {
 public:
  explicit Bench(const Options& options) : opt_(options), rng_(options.seed) {
    lane_ = new Vtpf_lane;
    lane_->bond_lane_id = opt_.lane;
    lane_->phy_ready = 1;
    lane_->scan_en = 0;
    lane_->scan_in = 0;
    lane_->rst_core_n = 0;
    lane_->rst_phy_n = 0;
    lane_->clk_core = 0;
    lane_->clk_phy = 0;
    lane_->eval();
  }

  ~Bench() { delete lane_; }

  int run();

 private:
  // WRITER
  void make_frame();
  void core_edge();

  // CONTROLLER
  int controller_next();
  void phy_edge();

  // RECEIVER
  void receive_word(uint64_t word);
  void decode_block(uint64_t payload, unsigned sync);
  void receiver_reset();
  void clear_reference();

  void error(const char* format, ...);

  const Options& opt_;
  std::mt19937_64 rng_;
  Vtpf_lane* lane_;
  int errors_ = 0;

  // time and reset
  long core_cycle_ = 0;
  long phy_cycle_ = 0;
  bool core_reset_ = true;
  bool phy_reset_ = true;
  long core_reset_edges_ = 0;   // core edges since the reset was asserted
  long core_release_edges_ = 0; // core edges since the reset was released
  long phy_reset_edges_ = 0;    // PHY edges since the reset was asserted
  int rx_ignore_ = 0;           // words still in flight when the reset came
  bool ctrl_reset_q_ = false;  // controller copy of the PHY reset, registered
  long reset_release_phy_ = -1;
  bool draining_ = false;

  // writer state
  std::deque<Transfer> pending_transfers_;
  std::vector<bool> space_history_;
  Transfer driven_;
  std::vector<uint64_t> building_words_;
  std::deque<Frame> stored_frames_;  // complete frames not yet started
  long frames_written_ = 0;
  long words_written_ = 0;
  long words_taken_ = 0;
  long max_words_ = 0;
  long max_frames_ = 0;
  unsigned short_target_ = 0;

  // controller state
  int ctrl_state_ = 0;  // 0 down, 1 training, 2 running
  int ctrl_slot_ = 0;
  int ctrl_init_ = 0;
  int ctrl_train_ = 0;
  bool ctrl_am_sent_ = false;
  bool ctrl_am_timer_ = false;
  long ctrl_since_am_ = 0;
  int ctrl_stripe_ = -1;  // blocks of the stripe sent, -1 for none
  bool ctrl_ready_q_ = false;
  bool ctrl_phy_q_ = false;
  long phy_release_edges_ = 0;  // PHY edges since the reset was released
  int ctrl_cmd_ = PAUSE;
  long headers_at_lane_ = 0;
  long stripe_data_index_ = 0;
  long stripe_words_ = 0;
  long ready_wait_ = 0;
  long max_ready_wait_ = 0;
  std::vector<int> command_log_;  // command registered by the controller at each PHY edge

  // receiver state
  long latency_ = -1;
  long first_block_cmd_ = -1;
  bool rx_started_ = false;
  std::deque<int> rx_expected_;
  unsigned __int128 rx_bits_ = 0;
  int rx_count_ = 0;
  uint64_t rx_history_ = 0;  // last 58 received scrambled bits
  uint8_t rx_bip_ = 0;
  long rx_sequence_ = 0;
  int rx_stripe_pos_ = -1;
  std::vector<uint64_t> rx_words_;
  Frame rx_frame_;
  long stripes_received_ = 0;
  long markers_checked_ = 0;
  long blocks_received_ = 0;
  long words_checked_ = 0;
};

void Bench::error(const char* format, ...) {
  errors_++;
  if (errors_ <= 20) {
    va_list args;
    va_start(args, format);
    std::printf("ERROR %s phy %ld core %ld: ", opt_.name.c_str(), phy_cycle_, core_cycle_);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
  }
}

// FRAME SOURCE

void Bench::make_frame() {
  unsigned n = opt_.lane;
  unsigned count = 0;
  if (opt_.frames == "full") {
    count = 2048;
  } else if (opt_.frames == "short") {
    unsigned target = short_target_;
    short_target_ = (short_target_ + 1) % 33;
    if (target == 0) {
      if (n == 0) {
        target = 1;
      } else {
        count = 1 + rng_() % (8 * n);
      }
    }
    if (target != 0) {
      unsigned low = 64 * (target - 1) + 8 * n + 1;
      unsigned high = std::min(2048u, 64 * target + 8 * n);
      count = low + rng_() % (high - low + 1);
    }
  } else if (opt_.frames == "tiny") {
    count = 1 + rng_() % 4;
  } else {
    count = (rng_() % 3 == 0) ? 2048 : 1 + rng_() % 2048;
  }

  int words = (int)count - 8 * (int)n;
  words = words <= 0 ? 0 : (words + 63) / 64;
  uint32_t early = count < 2048 ? 1 : 0;
  uint32_t last_end = (rng_() % 4 == 0) ? 0xFFF : rng_() % (count + 1);
  uint32_t desc = (count - 1) | (early << 11) | (last_end << 12);

  std::vector<uint64_t> data(words);
  for (auto& word : data) {
    word = rng_();
  }
  for (int i = 0; i < words; i++) {
    Transfer transfer;
    transfer.en = true;
    transfer.data = data[i];
    pending_transfers_.push_back(transfer);
  }
  if (words == 0 || rng_() % 2 == 0) {
    Transfer transfer;
    transfer.end = true;
    transfer.desc = desc;
    pending_transfers_.push_back(transfer);
  } else {
    pending_transfers_.back().end = true;
    pending_transfers_.back().desc = desc;
  }
}

// CORE DOMAIN

void Bench::core_edge() {
  // The lane takes the transfer driven before this edge
  bool lane_in_reset = core_reset_;
  lane_->clk_core = 1;
  lane_->eval();

  if (!lane_in_reset && (driven_.en || driven_.end)) {
    if (driven_.en) {
      building_words_.push_back(driven_.data);
      words_written_++;
    }
    if (driven_.end) {
      Frame frame;
      frame.desc = driven_.desc;
      frame.words = building_words_;
      building_words_.clear();
      stored_frames_.push_back(frame);
      frames_written_++;
    }
  }
  long held_words = words_written_ - words_taken_;
  max_words_ = std::max(max_words_, held_words);
  max_frames_ = std::max(max_frames_, (long)stored_frames_.size());
  if (held_words > 256) {
    error("%ld words held, more than the buffer", held_words);
  }

  // wr_space after this edge. Until the first stripe starts nothing has been
  // released, so the flag must follow the counts exactly.
  space_history_.push_back(lane_->wr_space != 0);
  if (core_release_edges_ >= 2 && headers_at_lane_ == 0 && !phy_reset_) {
    bool expected = words_written_ <= 248 && frames_written_ <= 8;
    if ((lane_->wr_space != 0) != expected) {
      error("wr_space %d with %ld words and %ld frames stored", lane_->wr_space, words_written_, frames_written_);
    }
  }
  if (core_reset_edges_ >= 2 && lane_->wr_space) {
    error("wr_space high in reset");
  }

  // Drive the transfer of the next edge
  driven_ = Transfer();
  size_t now = space_history_.size() - 1;
  bool allowed = !core_reset_ && now + 1 >= opt_.lag && space_history_[now + 1 - opt_.lag];
  bool wants = !draining_ && (opt_.write_idle == 0.0 || (rng_() % 1000) >= opt_.write_idle * 1000);
  if (allowed && wants) {
    if (pending_transfers_.empty()) {
      make_frame();
    }
    driven_ = pending_transfers_.front();
    pending_transfers_.pop_front();
  } else if (allowed && draining_ && !pending_transfers_.empty()) {
    driven_ = pending_transfers_.front();
    pending_transfers_.pop_front();
  }
  lane_->wr_en = driven_.en;
  lane_->wr_data = driven_.en ? driven_.data : rng_();
  lane_->wr_frame_end = driven_.end;
  lane_->wr_desc = driven_.end ? driven_.desc : (uint32_t)(rng_() & 0xFFFFFF);
  lane_->eval();
  core_cycle_++;
}

// PHY DOMAIN

int Bench::controller_next() {
  if (!ctrl_reset_q_) {
    ctrl_state_ = 0;
    ctrl_slot_ = 0;
    ctrl_init_ = 0;
    ctrl_stripe_ = -1;
    ctrl_am_timer_ = false;
    return PAUSE;
  }

  // Alignment count after reset, then a PAUSE every 33 cycles
  if (ctrl_init_ < 33) {
    ctrl_init_++;
    return PAUSE;
  }
  if (ctrl_slot_ == 32) {
    ctrl_slot_ = 0;
    return PAUSE;
  }
  ctrl_slot_++;

  bool held = phy_cycle_ - reset_release_phy_ < opt_.hold_link;
  bool link_ok = ctrl_phy_q_ && !held;
  int cmd = IDLE;

  if (ctrl_am_timer_ && ctrl_since_am_ >= (long)opt_.am_spacing - 1) {
    ctrl_since_am_ = 0;
    return AM;
  }

  if (ctrl_state_ == 0) {
    if (link_ok) {
      ctrl_state_ = 1;
      ctrl_train_ = 0;
      ctrl_am_sent_ = false;
      ctrl_am_timer_ = false;
    }
    cmd = IDLE;
  } else if (ctrl_state_ == 1) {
    if (!link_ok) {
      ctrl_state_ = 0;
      ctrl_am_timer_ = false;
      cmd = IDLE;
    } else if (ctrl_train_ < 64) {
      ctrl_train_++;
      cmd = TRAIN;
    } else if (!ctrl_am_sent_) {
      ctrl_am_sent_ = true;
      ctrl_am_timer_ = true;
      ctrl_since_am_ = 0;
      return AM_FIRST;
    } else {
      ctrl_state_ = 2;
      cmd = IDLE;
    }
  } else {
    if (ctrl_stripe_ >= 0) {
      if (ctrl_stripe_ < 33) {
        cmd = DATA;
      } else {
        cmd = TRAILER;
      }
      ctrl_stripe_++;
      if (ctrl_stripe_ == 34) {
        ctrl_stripe_ = -1;
      }
    } else if (!link_ok) {
      ctrl_state_ = 0;
      ctrl_am_timer_ = false;
      cmd = IDLE;
    } else if (ctrl_ready_q_) {
      ctrl_stripe_ = 1;
      cmd = HEADER;
    } else {
      cmd = IDLE;
    }
  }
  if (ctrl_am_timer_) {
    ctrl_since_am_++;
  }
  return cmd;
}

void Bench::phy_edge() {
  // Values before the edge
  bool ready_before = lane_->bond_stripe_ready != 0;
  bool phy_ready_before = lane_->bond_phy_ready != 0;
  int lane_command = ctrl_cmd_;  // the lane registers this at the edge
  bool lane_phy_reset = phy_reset_;

  lane_->clk_phy = 1;
  lane_->eval();

  // Ready flag against the stripes stored and granted before this edge
  long unsent = frames_written_ - headers_at_lane_;
  if (!phy_reset_ && lane_->bond_stripe_ready && unsent <= 0) {
    error("bond_stripe_ready with no complete stripe unsent");
  }
  if (!phy_reset_ && unsent > 0 && !lane_->bond_stripe_ready) {
    ready_wait_++;
    max_ready_wait_ = std::max(max_ready_wait_, ready_wait_);
  } else {
    ready_wait_ = 0;
  }
  if (phy_reset_edges_ >= 2 && lane_->bond_stripe_ready) {
    error("bond_stripe_ready high in reset");
  }
  if (phy_reset_edges_ >= 2 && lane_->phy_tx_data != 0) {
    error("PHY word not zero in reset");
  }
  if (phy_release_edges_ >= 2 && lane_->bond_phy_ready != lane_->phy_ready) {
    error("bond_phy_ready is not phy_ready registered");
  }

  // Registered bond_cmd in the lane
  if (!lane_phy_reset && ctrl_reset_q_) {
    if (lane_command == HEADER) {
      headers_at_lane_++;
      if (stored_frames_.empty()) {
        error("HEADER with no complete stripe");
        stripe_words_ = 0;
      } else {
        stripe_words_ = stored_frames_.front().words.size();
      }
      stripe_data_index_ = 0;
    } else if (lane_command == DATA) {
      if (stripe_data_index_ < stripe_words_) {
        words_taken_++;
      }
      stripe_data_index_++;
    }
  }

  // Output word of this edge
  uint64_t word = lane_->phy_tx_data;
  receive_word(word);

  // Controller registers
  int next = controller_next();
  ctrl_ready_q_ = ready_before;
  ctrl_phy_q_ = phy_ready_before;
  ctrl_reset_q_ = !phy_reset_;
  ctrl_cmd_ = next;
  command_log_.push_back(next);
  if (next != PAUSE) {
    if (first_block_cmd_ < 0) {
      first_block_cmd_ = phy_cycle_;
    }
    rx_expected_.push_back(next);
  }
  lane_->bond_cmd = next;

  lane_->eval();
  phy_cycle_++;
}

// RECEIVER

void Bench::receiver_reset() {
  rx_started_ = false;
  rx_bits_ = 0;
  rx_count_ = 0;
  rx_history_ = (1ULL << 58) - 1;
  rx_bip_ = 0;
  rx_sequence_ = 0;
  rx_stripe_pos_ = -1;
  rx_expected_.clear();
  first_block_cmd_ = -1;
}

void Bench::clear_reference() {
  stored_frames_.clear();
  words_written_ = 0;
  words_taken_ = 0;
  frames_written_ = 0;
  headers_at_lane_ = 0;
}

void Bench::receive_word(uint64_t word) {
  if (phy_reset_ || rx_ignore_ > 0) {
    if (rx_ignore_ > 0) {
      rx_ignore_--;
    }
    return;
  }
  if (!rx_started_) {
    // Zero words until the first block
    if (first_block_cmd_ >= 0 && phy_cycle_ - first_block_cmd_ == latency_) {
      rx_started_ = true;
    } else if (word != 0) {
      if (latency_ < 0 && first_block_cmd_ >= 0) {
        latency_ = phy_cycle_ - first_block_cmd_;
        rx_started_ = true;
        std::printf("INFO %s latency from command register to PHY word: %ld cycles\n", opt_.name.c_str(), latency_);
      } else {
        error("non-zero word %016llx before the first block", (unsigned long long)word);
        return;
      }
    } else {
      return;
    }
  }

  rx_bits_ |= (unsigned __int128)word << rx_count_;
  rx_count_ += 64;
  while (rx_count_ >= 66) {
    unsigned sync = (unsigned)(rx_bits_ & 3);
    uint64_t payload = (uint64_t)(rx_bits_ >> 2);
    rx_bits_ >>= 66;
    rx_count_ -= 66;
    decode_block(payload, sync);
  }

  // Exact alignment at every PAUSE
  long command_edge = phy_cycle_ - latency_;
  if (command_edge >= 0 && command_edge < (long)command_log_.size() && command_log_[command_edge] == PAUSE) {
    if (rx_count_ != 0) {
      error("%d bits left over at a PAUSE word", rx_count_);
    }
  }
}

void Bench::decode_block(uint64_t payload, unsigned sync) {
  blocks_received_++;
  if (rx_expected_.empty()) {
    error("block with no command");
    return;
  }
  int expected = rx_expected_.front();
  rx_expected_.pop_front();

  // Training and markers are sent plain
  uint8_t raw_type = payload & 0xFF;
  bool plain = sync == 1 && ((raw_type == TYPE_TRAIN && (payload >> 16) == TRAIN_PATTERN) ||
                             (raw_type == TYPE_AM && (payload >> 24) == AM_PATTERN));
  uint64_t value = payload;
  if (!plain) {
    value = 0;
    uint64_t history = rx_history_;
    for (int i = 0; i < 64; i++) {
      unsigned in = (payload >> i) & 1;
      unsigned tap39 = (history >> (58 - 39)) & 1;
      unsigned tap58 = history & 1;
      value |= (uint64_t)(in ^ tap39 ^ tap58) << i;
      history = (history >> 1) | ((uint64_t)in << 57);
    }
    rx_history_ = history;
  }

  bool is_marker = plain && raw_type == TYPE_AM;
  if (is_marker) {
    uint8_t bip = (payload >> 16) & 0xFF;
    if (bip != rx_bip_) {
      error("BIP-8 %02x, expected %02x", bip, rx_bip_);
    }
    markers_checked_++;
    rx_bip_ = 0;
  } else {
    for (int m = 0; m < 8; m++) {
      rx_bip_ ^= (payload >> (8 * m)) & 0xFF;
    }
  }

  uint8_t type = value & 0xFF;
  unsigned lane_field = (value >> 8) & 7;
  switch (expected) {
    case IDLE:
      if (sync != 1 || value != TYPE_IDLE) {
        error("IDLE expected, sync %u payload %016llx", sync, (unsigned long long)value);
      }
      break;
    case TRAIN:
      if (sync != 1 || type != TYPE_TRAIN || lane_field != opt_.lane || ((value >> 11) & 0x1F) != 0 || !plain) {
        error("TRAIN expected, sync %u payload %016llx", sync, (unsigned long long)value);
      }
      break;
    case AM:
    case AM_FIRST: {
      unsigned first = (value >> 11) & 1;
      if (sync != 1 || !is_marker || lane_field != opt_.lane || first != (expected == AM_FIRST ? 1u : 0u) ||
          ((value >> 12) & 0xF) != 0) {
        error("AM expected, sync %u payload %016llx", sync, (unsigned long long)value);
      }
      break;
    }
    case HEADER:
      if (sync != 1 || type != TYPE_HEADER || lane_field != opt_.lane || ((value >> 11) & 0x1F) != 0 ||
          (value >> 32) != 0) {
        error("HEADER expected, sync %u payload %016llx", sync, (unsigned long long)value);
      }
      if (((value >> 16) & 0xFFFF) != (uint64_t)(rx_sequence_ & 0xFFFF)) {
        error("stripe sequence %llu, expected %ld", (unsigned long long)((value >> 16) & 0xFFFF), rx_sequence_ & 0xFFFF);
      }
      rx_sequence_++;
      if (rx_stripe_pos_ >= 0) {
        error("HEADER inside a stripe");
      }
      if (stored_frames_.empty()) {
        error("stripe received with no frame written");
        rx_frame_ = Frame();
      } else {
        rx_frame_ = stored_frames_.front();
        stored_frames_.pop_front();
      }
      rx_stripe_pos_ = 0;
      rx_words_.clear();
      break;
    case DATA:
      if (sync != 2) {
        error("DATA expected, sync %u", sync);
      }
      if (rx_stripe_pos_ < 0 || rx_words_.size() >= 32) {
        error("DATA outside a stripe");
      } else {
        size_t index = rx_words_.size();
        uint64_t want = index < rx_frame_.words.size() ? rx_frame_.words[index] : 0;
        if (value != want) {
          error("stripe %ld word %zu is %016llx, expected %016llx", stripes_received_, index,
                (unsigned long long)value, (unsigned long long)want);
        }
        rx_words_.push_back(value);
        words_checked_++;
      }
      break;
    case TRAILER: {
      if (sync != 1 || type != TYPE_TRAILER) {
        error("TRAILER expected, sync %u payload %016llx", sync, (unsigned long long)value);
      }
      if (rx_words_.size() != 32) {
        error("TRAILER after %zu data blocks", rx_words_.size());
      }
      uint32_t desc = (value >> 8) & 0xFFFFFF;
      uint32_t crc = value >> 32;
      if (desc != rx_frame_.desc) {
        error("stripe %ld descriptor %06x, expected %06x", stripes_received_, desc, rx_frame_.desc);
      }
      if (crc != crc32_bytes(rx_words_)) {
        error("stripe %ld CRC %08x, expected %08x", stripes_received_, crc, crc32_bytes(rx_words_));
      }
      rx_stripe_pos_ = -1;
      stripes_received_++;
      break;
    }
    default:
      error("unexpected command %d", expected);
  }
}

// MAIN LOOP

int Bench::run() {
  long core_time = 0;
  long phy_time = opt_.phy_phase;
  long half_core = opt_.core_period / 2;
  long half_phy = opt_.phy_period / 2;
  bool core_high = false;
  bool phy_high = false;
  long reset_index = 0;
  long drop_index = 0;
  long reset_until = 20;  // PHY cycles of the first reset
  long drop_until = -1;
  long end_cycle = opt_.cycles;
  long drain_limit = opt_.cycles + 200000;

  receiver_reset();

  while (true) {
    // Reset and phy_ready schedule, in PHY cycles
    if (reset_index < (long)opt_.resets.size() && phy_cycle_ == opt_.resets[reset_index]) {
      reset_until = phy_cycle_ + 20;
      reset_index++;
    }
    bool want_reset = phy_cycle_ < reset_until;
    if (drop_index < (long)opt_.drops.size() && phy_cycle_ == opt_.drops[drop_index]) {
      drop_until = phy_cycle_ + 300;
      drop_index++;
    }
    lane_->phy_ready = phy_cycle_ < drop_until ? 0 : 1;

    if (phy_cycle_ >= end_cycle && !draining_) {
      draining_ = true;
    }
    if (draining_) {
      bool idle = pending_transfers_.empty() && stored_frames_.empty() && rx_stripe_pos_ < 0;
      if ((idle && phy_cycle_ > end_cycle + 200) || phy_cycle_ > drain_limit) {
        break;
      }
    }

    if (core_time <= phy_time) {
      core_time += half_core;
      core_high = !core_high;
      if (core_high) {
        // Synchronous reset at the lane's core port
        if (want_reset && !core_reset_) {
          core_reset_ = true;
        } else if (!want_reset && core_reset_) {
          core_reset_ = false;
        }
        core_edge();
        lane_->rst_core_n = core_reset_ ? 0 : 1;
        core_reset_edges_ = core_reset_ ? core_reset_edges_ + 1 : 0;
        core_release_edges_ = core_reset_ ? 0 : core_release_edges_ + 1;
        if (core_reset_) {
          pending_transfers_.clear();
          building_words_.clear();
          space_history_.clear();
        }
        if (core_reset_ && phy_reset_) {
          clear_reference();
        }
        lane_->eval();
      } else {
        lane_->clk_core = 0;
        lane_->eval();
      }
    } else {
      phy_time += half_phy;
      phy_high = !phy_high;
      if (phy_high) {
        if (want_reset && !phy_reset_) {
          phy_reset_ = true;
          rx_ignore_ = 2;
        } else if (!want_reset && phy_reset_) {
          phy_reset_ = false;
          reset_release_phy_ = phy_cycle_;
        }
        phy_edge();
        lane_->rst_phy_n = phy_reset_ ? 0 : 1;
        phy_reset_edges_ = phy_reset_ ? phy_reset_edges_ + 1 : 0;
        phy_release_edges_ = phy_reset_ ? 0 : phy_release_edges_ + 1;
        if (phy_reset_) {
          receiver_reset();
          command_log_.assign(phy_cycle_, PAUSE);
        }
        if (core_reset_ && phy_reset_) {
          clear_reference();
        }
        lane_->eval();
      } else {
        lane_->clk_phy = 0;
        lane_->eval();
      }
    }
  }

  if (!pending_transfers_.empty() || !stored_frames_.empty()) {
    error("drain incomplete: %zu transfers and %zu frames left", pending_transfers_.size(), stored_frames_.size());
  }
  if (latency_ < 0) {
    error("no block was received");
  }
  if (opt_.expect_max_words >= 0 && max_words_ != opt_.expect_max_words) {
    error("peak occupancy %ld words, expected %ld", max_words_, opt_.expect_max_words);
  }
  if (opt_.expect_max_frames >= 0 && max_frames_ != opt_.expect_max_frames) {
    error("peak of %ld stored frames, expected %ld", max_frames_, opt_.expect_max_frames);
  }
  if (max_ready_wait_ > 24) {
    error("bond_stripe_ready came %ld cycles after a complete stripe", max_ready_wait_);
  }

  std::printf("INFO %s lane %u: %ld stripes, %ld words checked, %ld markers, %ld blocks, peak %ld words and %ld frames,"
              " ready within %ld cycles\n",
              opt_.name.c_str(), opt_.lane, stripes_received_, words_checked_, markers_checked_, blocks_received_,
              max_words_, max_frames_, max_ready_wait_);
  if (stripes_received_ == 0) {
    error("no stripe was received");
  }
  std::printf("%s %s (%d errors)\n", errors_ == 0 ? "PASS" : "FAIL", opt_.name.c_str(), errors_);
  return errors_ == 0 ? 0 : 1;
}

std::vector<long> parse_list(const char* text) {
  std::vector<long> values;
  const char* cursor = text;
  while (*cursor) {
    char* end = nullptr;
    values.push_back(std::strtol(cursor, &end, 10));
    cursor = (*end == ',') ? end + 1 : end;
    if (end == cursor && *end != ',') {
      break;
    }
  }
  return values;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    size_t split = arg.find('=');
    if (arg[0] == '+' || split == std::string::npos) {
      continue;
    }
    std::string key = arg.substr(0, split);
    const char* value = argv[i] + split + 1;
    if (key == "name") options.name = value;
    else if (key == "lane") options.lane = std::atoi(value);
    else if (key == "seed") options.seed = std::atoi(value);
    else if (key == "cycles") options.cycles = std::atol(value);
    else if (key == "core_period") options.core_period = std::atoi(value);
    else if (key == "phy_period") options.phy_period = std::atoi(value);
    else if (key == "phy_phase") options.phy_phase = std::atoi(value);
    else if (key == "lag") options.lag = std::atoi(value);
    else if (key == "write_idle") options.write_idle = std::atof(value);
    else if (key == "frames") options.frames = value;
    else if (key == "am_spacing") options.am_spacing = std::atoi(value);
    else if (key == "hold_link") options.hold_link = std::atol(value);
    else if (key == "resets") options.resets = parse_list(value);
    else if (key == "drops") options.drops = parse_list(value);
    else if (key == "expect_words") options.expect_max_words = std::atol(value);
    else if (key == "expect_frames") options.expect_max_frames = std::atol(value);
    else {
      std::printf("unknown option %s\n", key.c_str());
      return 2;
    }
  }
  Bench bench(options);
  return bench.run();
}
