#include "Vfls_ingress.h"
#include "Vfls_ingress___024root.h"
#include "io_common.h"
#include "verilated.h"

#include <cstdlib>
#include <deque>
#include <string>

namespace {

using io::Beat;
using io::Packet;
using io::Word;

enum class Outcome { kGood, kConfigDrop, kFormatDrop };

int popcount(uint32_t value) { return __builtin_popcount(value); }

// Classifies a whole frame (its beats through tlast) by the interface rules.
// The check sequence is compared with the bytes, not tested by residue, so
// the bench does not rely on the residue constant.
Outcome classify(const Packet& packet) {
  const uint32_t type = packet[0].data[0] & 0xFF;
  const size_t length = packet.size();
  if (type == 0x01 || type == 0x02) {
    const uint32_t mask = (packet[0].data[0] >> 8) & 0x1F;
    if (mask == 0)
      return Outcome::kFormatDrop;
    return length == 1 + 4u * popcount(mask) ? Outcome::kGood : Outcome::kFormatDrop;
  }
  if (type >= 0x03 && type <= 0x06)
    return length == 1 ? Outcome::kGood : Outcome::kFormatDrop;
  if (type == 0x10 || type == 0x11) {
    const Word& word = packet[0].data;
    const bool sealed = word[3] == ~io::crc_word(0xFFFFFFFFu, word, 12);
    return length == 1 && sealed ? Outcome::kGood : Outcome::kConfigDrop;
  }
  return Outcome::kFormatDrop;
}

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng_(seed) {}

  Vfls_ingress dut;
  io::Result result;
  uint64_t cycle = 0;

  double valid_probability = 1.0;
  double read_probability = 1.0;
  bool reading = true;

  // statistics
  long frames_sent = 0;
  long good_frames = 0;
  long beats_read = 0;
  long config_pulses = 0;
  long format_pulses = 0;
  long ready_low_cycles = 0;
  int max_committed = 0;
  bool saw_full = false;

  // latency of the last commit, from the edge that accepted the last beat
  uint64_t last_accept_edge = 0;
  long commit_latency = -1;

  void send(const Packet& packet) { frames_.push_back(packet); }

  size_t queued() const { return frames_.size(); }

  std::mt19937_64& rng() { return rng_; }

  bool idle() const {
    return frames_.empty() && expected_.empty() && drops_.empty() && commit_ptr_ == read_ptr_;
  }

  void reset(int cycles) {
    in_reset_ = true;
    for (int i = 0; i < cycles; i++)
      step();
    in_reset_ = false;
    after_reset_ = 0;
  }

  void run(long cycles) {
    for (long i = 0; i < cycles; i++)
      step();
  }

  bool drain(long limit) {
    for (long i = 0; i < limit; i++) {
      if (idle() && quiet_ > 4)
        return true;
      step();
    }
    result.fail(cycle, "no drain in %ld cycles: %zu frames, %zu beats, %zu drops pending", limit, frames_.size(),
                expected_.size(), drops_.size());
    return false;
  }

  void step() {
    dut.clk = 0;
    dut.eval();

    // source
    if (in_reset_) {
      presenting_ = false;
    } else if (!presenting_ && !frames_.empty() && uniform() < valid_probability) {
      presenting_ = true;
    }
    dut.s_axis_tvalid = presenting_;
    if (presenting_) {
      const Beat& beat = frames_.front()[beat_index_];
      for (int i = 0; i < 4; i++)
        dut.s_axis_tdata[i] = beat.data[i];
      dut.s_axis_tlast = beat.last;
    } else {
      for (int i = 0; i < 4; i++)
        dut.s_axis_tdata[i] = static_cast<uint32_t>(rng_());
      dut.s_axis_tlast = rng_() & 1;
    }
    dut.rst_n = !in_reset_;
    dut.read_ptr = read_ptr_;
    dut.scan_en = 0;
    dut.eval();

    // s_axis_tready comes from a register, so no input moves it within a cycle
    const bool ready = dut.s_axis_tready;
    dut.s_axis_tvalid = !presenting_;
    dut.read_ptr = read_ptr_ + 1;
    dut.eval();
    result.expect(dut.s_axis_tready == ready, cycle, "s_axis_tready depends on an input");
    dut.s_axis_tvalid = presenting_;
    dut.read_ptr = read_ptr_;
    dut.eval();

    const bool transfer = presenting_ && dut.s_axis_tready;
    check_outputs();
    const bool read = !in_reset_ && reading && read_ptr_ != commit_ptr_ && uniform() < read_probability;
    if (read)
      check_read();

    const auto& root = *dut.rootp;
    const bool stalled = root.fls_ingress__DOT__main_valid && !root.fls_ingress__DOT__take;

    dut.clk = 1;
    dut.eval();
    cycle++;

    // bookkeeping after the edge
    if (stalled && !root_full_)
      result.fail(cycle, "parser stalled without full staging");
    stalled_before_ = stalled;

    if (in_reset_) {
      clear_after_reset();
      return;
    }
    after_reset_++;
    if (transfer) {
      last_accept_edge = cycle;
      const Packet& packet = frames_.front();
      if (beat_index_ == 0)
        expect_frame(packet);
      beat_index_++;
      presenting_ = false;
      if (beat_index_ == packet.size()) {
        frames_.pop_front();
        beat_index_ = 0;
      }
    }
    if (read)
      read_ptr_++;
    quiet_ = transfer ? 0 : quiet_ + 1;
  }

 private:
  std::mt19937_64 rng_;
  std::deque<Packet> frames_;
  size_t beat_index_ = 0;
  bool presenting_ = false;
  bool in_reset_ = false;
  long after_reset_ = 100;
  long quiet_ = 0;
  bool stalled_before_ = false;
  bool root_full_ = false;

  // staging model and expected contents
  Word staging_[128]{};
  bool written_[128]{};
  uint64_t written_cycle_[128]{};
  uint8_t read_ptr_ = 0;
  uint8_t commit_ptr_ = 0;
  std::deque<Word> expected_;
  std::deque<Outcome> drops_;

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }

  void expect_frame(const Packet& packet) {
    frames_sent++;
    const Outcome outcome = classify(packet);
    if (outcome == Outcome::kGood) {
      good_frames++;
      for (const Beat& beat : packet)
        expected_.push_back(beat.data);
    } else {
      drops_.push_back(outcome);
    }
  }

  void clear_after_reset() {
    // the stream source and the reader are reset with the block
    if (beat_index_ != 0) {
      frames_.pop_front();
      beat_index_ = 0;
    }
    presenting_ = false;
    expected_.clear();
    drops_.clear();
    read_ptr_ = 0;
    commit_ptr_ = 0;
    for (bool& flag : written_)
      flag = false;
  }

  void check_outputs() {
    const auto& root = *dut.rootp;
    root_full_ = root.fls_ingress__DOT__full;
    const uint8_t commit_ptr = dut.commit_ptr;
    const int committed = static_cast<uint8_t>(commit_ptr_ - read_ptr_);

    if (in_reset_) {
      after_reset_ = 0;
      return;
    }

    // tready is low only in the cycle after reset or behind a stall on full staging
    if (!dut.s_axis_tready) {
      ready_low_cycles++;
      if (after_reset_ > 0 && !stalled_before_)
        result.fail(cycle, "tready low without a stall in the cycle before");
    }
    if (after_reset_ == 0) {
      result.expect(!dut.s_axis_tready && !dut.stage_wr_valid && !dut.config_drop && !dut.format_drop &&
                        dut.commit_ptr == 0,
                    cycle, "outputs not cleared in the first cycle after reset");
    }
    if (root_full_)
      saw_full = true;

    // staging writes never touch a committed, unread entry
    if (dut.stage_wr_valid) {
      const int offset = (dut.stage_wr_addr - read_ptr_) & 127;
      result.expect(committed < 128 && offset >= committed, cycle, "write into committed staging");
      staging_[dut.stage_wr_addr] = {dut.stage_wr_data[0], dut.stage_wr_data[1], dut.stage_wr_data[2],
                                     dut.stage_wr_data[3]};
      written_[dut.stage_wr_addr] = true;
      written_cycle_[dut.stage_wr_addr] = cycle;
    }

    // every beat covered by a new commit was written in an earlier cycle
    if (commit_ptr != commit_ptr_) {
      const int advance = static_cast<uint8_t>(commit_ptr - commit_ptr_);
      result.expect(advance <= 21, cycle, "commit_ptr moved by more than one packet");
      for (int i = 0; i < advance; i++) {
        const int index = (commit_ptr_ + i) & 127;
        result.expect(written_[index] && written_cycle_[index] < cycle, cycle, "commit before the write");
      }
      commit_latency = static_cast<long>(cycle - last_accept_edge);
      commit_ptr_ = commit_ptr;
    }
    const int now_committed = static_cast<uint8_t>(commit_ptr_ - read_ptr_);
    result.expect(now_committed <= 128, cycle, "more than 128 committed beats");
    if (now_committed > max_committed)
      max_committed = now_committed;

    // drop pulses, once per dropped frame and in stream order
    result.expect(!(dut.config_drop && dut.format_drop), cycle, "two drop pulses in one cycle");
    if (dut.config_drop || dut.format_drop) {
      const Outcome seen = dut.config_drop ? Outcome::kConfigDrop : Outcome::kFormatDrop;
      config_pulses += dut.config_drop;
      format_pulses += dut.format_drop;
      if (drops_.empty())
        result.fail(cycle, "unexpected %s pulse", dut.config_drop ? "config_drop" : "format_drop");
      else if (drops_.front() != seen)
        result.fail(cycle, "%s pulse where the other was expected", dut.config_drop ? "config_drop" : "format_drop");
      else
        result.checks++;
      if (!drops_.empty())
        drops_.pop_front();
    }
  }

  void check_read() {
    const int index = read_ptr_ & 127;
    if (expected_.empty()) {
      result.fail(cycle, "staging entry %d committed with nothing expected", index);
      return;
    }
    const Word& want = expected_.front();
    result.expect(written_[index], cycle, "read of an unwritten staging entry");
    if (staging_[index] != want)
      result.fail(cycle, "staging entry %d: %08x%08x%08x%08x, expected %08x%08x%08x%08x", index, staging_[index][3],
                  staging_[index][2], staging_[index][1], staging_[index][0], want[3], want[2], want[1], want[0]);
    else
      result.checks++;
    expected_.pop_front();
    beats_read++;
  }
};

// frame builders

Packet frame(const std::vector<Word>& words) {
  Packet packet;
  for (const Word& word : words)
    packet.push_back({word, false});
  packet.back().last = true;
  return packet;
}

uint32_t mask_with(std::mt19937_64& rng, int blocks) {
  while (true) {
    const uint32_t mask = rng() & 0x1F;
    if (popcount(mask) == blocks)
      return mask;
  }
}

Packet row(std::mt19937_64& rng, int blocks, int length_error) {
  Word header = io::random_word(rng);
  header[0] = (header[0] & ~0x1FFFu) | (mask_with(rng, blocks) << 8) | (rng() & 1 ? 0x01 : 0x02);
  std::vector<Word> words{header};
  const int length = 1 + 4 * blocks + length_error;
  for (int i = 1; i < length; i++)
    words.push_back(io::random_word(rng));
  return frame(words);
}

Packet command(std::mt19937_64& rng, uint32_t type, int length) {
  std::vector<Word> words;
  for (int i = 0; i < length; i++)
    words.push_back(io::random_word(rng));
  words[0][0] = (words[0][0] & ~0xFFu) | type;
  return frame(words);
}

Packet config(std::mt19937_64& rng, int flipped_byte, int length) {
  Word word = io::random_word(rng);
  word[0] = (word[0] & ~0xFFu) | (rng() & 1 ? 0x10 : 0x11);
  io::seal(word);
  // in byte 0 only bit 0 keeps a configuration type
  if (flipped_byte == 0)
    io::flip_bit(word, 0);
  else if (flipped_byte > 0)
    io::flip_bit(word, 8 * flipped_byte + static_cast<int>(rng() % 8));
  std::vector<Word> words{word};
  for (int i = 1; i < length; i++)
    words.push_back(io::random_word(rng));
  return frame(words);
}

Packet unknown(std::mt19937_64& rng, uint32_t type, int length) { return command(rng, type, length); }

Packet empty_mask(std::mt19937_64& rng, int length) {
  Packet packet = command(rng, rng() & 1 ? 0x01 : 0x02, length);
  packet[0].data[0] &= ~0x1F00u;
  return packet;
}

Packet random_frame(std::mt19937_64& rng) {
  const int pick = static_cast<int>(rng() % 100);
  if (pick < 40) {
    const int error = rng() % 4 == 0 ? static_cast<int>(rng() % 5) - 2 : 0;
    const int blocks = 1 + static_cast<int>(rng() % 5);
    if (1 + 4 * blocks + error < 1)
      return row(rng, blocks, 0);
    return row(rng, blocks, error);
  }
  if (pick < 60)
    return command(rng, 0x03 + rng() % 4, rng() % 8 == 0 ? 2 : 1);
  if (pick < 85)
    return config(rng, rng() % 4 == 0 ? static_cast<int>(rng() % 16) : -1, rng() % 10 == 0 ? 2 : 1);
  if (pick < 93) {
    uint32_t type;
    do
      type = rng() & 0xFF;
    while ((type >= 0x01 && type <= 0x06) || type == 0x10 || type == 0x11);
    return unknown(rng, type, 1 + static_cast<int>(rng() % 3));
  }
  return empty_mask(rng, 1 + static_cast<int>(rng() % 3));
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  const long random_frames = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 20000;
  Bench bench(seed);
  auto& rng = bench.rng();
  io::Result& result = bench.result;

  bench.reset(8);
  bench.run(4);

  // latency of one command and of a row's last beat on an idle input
  bench.send(command(rng, 0x04, 1));
  bench.drain(100);
  const long command_latency = bench.commit_latency;
  bench.send(row(rng, 3, 0));
  bench.drain(100);
  const long row_latency = bench.commit_latency;
  bench.send(config(rng, -1, 1));
  bench.drain(100);
  const long config_latency = bench.commit_latency;
  std::printf("latency, last beat accepted to commit_ptr: command %ld, row %ld, configuration %ld cycles\n",
              command_latency, row_latency, config_latency);
  result.expect(command_latency == 2 && row_latency == 2 && config_latency == 2, bench.cycle,
                "commit latency is not 2 cycles");

  // check sequence: good, then one flipped bit in each byte position
  long config_before = bench.config_pulses;
  for (int byte = -1; byte < 16; byte++)
    bench.send(config(rng, byte, 1));
  bench.drain(1000);
  result.expect(bench.config_pulses - config_before == 16, bench.cycle, "bad check sequences not all dropped");

  // configuration without tlast on its first beat, 2 and 140 beats, with
  // reads stopped so that the long one must pass without staging space
  for (int length : {2, 140}) {
    config_before = bench.config_pulses;
    bench.reading = false;
    bench.send(config(rng, -1, length));
    bench.send(command(rng, 0x03, 1));
    const uint64_t start = bench.cycle;
    const long low_before = bench.ready_low_cycles;
    bench.run(length + 10);
    result.expect(bench.ready_low_cycles == low_before, bench.cycle, "long configuration stalled the input");
    bench.reading = true;
    bench.drain(1000);
    std::printf("configuration of %d beats without tlast: %ld drop, %" PRIu64 " cycles\n", length,
                bench.config_pulses - config_before, bench.cycle - start);
    result.expect(bench.config_pulses - config_before == 1, bench.cycle, "long configuration not counted once");
  }

  // rows of 1 to 5 blocks, correct and wrong lengths
  long format_before = bench.format_pulses;
  int malformed = 0;
  for (int blocks = 1; blocks <= 5; blocks++) {
    for (int error : {0, -1, -4 * blocks, 1, 4, -2}) {
      bench.send(row(rng, blocks, error));
      malformed += error != 0;
    }
  }
  bench.drain(5000);
  result.expect(bench.format_pulses - format_before == malformed, bench.cycle, "malformed rows not counted");

  // unknown types, empty slot masks and long commands
  format_before = bench.format_pulses;
  malformed = 0;
  for (uint32_t type : {0x00u, 0x07u, 0x0Fu, 0x12u, 0x81u, 0xFFu}) {
    for (int length : {1, 3}) {
      bench.send(unknown(rng, type, length));
      malformed++;
    }
  }
  for (int length : {1, 2, 5}) {
    bench.send(empty_mask(rng, length));
    malformed++;
  }
  for (uint32_t type = 0x03; type <= 0x06; type++) {
    bench.send(command(rng, type, 2));
    malformed++;
  }
  bench.drain(5000);
  result.expect(bench.format_pulses - format_before == malformed, bench.cycle, "malformed frames not counted");

  // full staging: reads stopped, then slow, with rows streaming in
  bench.reading = false;
  for (int i = 0; i < 60; i++)
    bench.send(row(rng, 1 + static_cast<int>(rng() % 5), 0));
  bench.run(400);
  const bool full_seen = bench.saw_full;
  const int committed_at_stop = bench.max_committed;
  result.expect(full_seen, bench.cycle, "staging never filled");
  result.expect(bench.ready_low_cycles > 0, bench.cycle, "tready never fell");
  bench.reading = true;
  bench.read_probability = 0.1;
  bench.drain(20000);
  bench.read_probability = 1.0;
  std::printf("full staging: %d committed beats at most, tready low in %ld cycles\n", committed_at_stop,
              bench.ready_low_cycles);

  // reset in every beat of a row, then a good packet from the first cycle after reset
  for (int beat = 0; beat < 21; beat++) {
    bench.send(row(rng, 5, 0));
    bench.run(2 + beat);
    bench.reset(8);
    bench.send(config(rng, -1, 1));
    bench.send(row(rng, 2, 0));
    const long good_before = bench.good_frames;
    bench.drain(1000);
    result.expect(bench.good_frames - good_before == 2, bench.cycle, "packets after reset lost");
  }

  // random traffic with random gaps, reader speeds and resets
  for (long n = 0; n < random_frames; n++) {
    bench.send(random_frame(rng));
    if (n % 200 == 0) {
      bench.valid_probability = 0.3 + 0.7 * (rng() % 4) / 3.0;
      bench.read_probability = (rng() % 4 == 0) ? 0.05 : 1.0;
    }
    if (rng() % 4 == 0)
      bench.run(static_cast<long>(rng() % 30));
    while (bench.queued() > 8)
      bench.step();
    if (rng() % 2000 == 0) {
      bench.reset(8);
      bench.send(random_frame(rng));
    }
  }
  bench.valid_probability = 1.0;
  bench.read_probability = 1.0;
  bench.drain(200000);

  std::printf("frames %ld, good %ld, beats read %ld, config_drop %ld, format_drop %ld, most committed %d\n",
              bench.frames_sent, bench.good_frames, bench.beats_read, bench.config_pulses, bench.format_pulses,
              bench.max_committed);
  return result.finish("fls_ingress");
}
