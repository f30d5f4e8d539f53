#include "Vfls_egress.h"
#include "Vfls_egress___024root.h"
#include "io_common.h"
#include "verilated.h"

#include <cstdlib>
#include <deque>

namespace {

constexpr int kFifoDepth = 16;

using io::Beat;
using io::Word;

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng(seed) {}

  Vfls_egress dut;
  io::Result result;
  std::mt19937_64 rng;
  uint64_t cycle = 0;

  // producer: a push decided now lands `delay` cycles later, and a decision
  // needs free_slots above the pushes still on their way, as the sequencer
  // reserves room for its ops in flight
  int delay = 9;
  double push_probability = 1.0;
  double ready_probability = 1.0;
  bool producing = true;

  long pushes = 0;
  long transfers = 0;
  long waits = 0;
  int max_occupancy = 0;
  uint64_t last_push_cycle = 0;
  long tvalid_latency = -1;

  void step(bool reset = false) {
    dut.clk = 0;
    dut.eval();

    // producer
    bool push = false;
    Beat beat;
    if (!reset && !in_flight_.empty() && in_flight_.front().first == cycle) {
      push = true;
      beat = in_flight_.front().second;
      in_flight_.pop_front();
    }
    const int reserved = static_cast<int>(in_flight_.size()) + (push ? 1 : 0);
    if (!reset && producing && dut.free_slots > reserved && uniform() < push_probability) {
      Beat next{io::random_word(rng), rng() % 5 == 0};
      if (delay == 0) {
        result.expect(!push, cycle, "two pushes in one cycle");
        push = true;
        beat = next;
      } else {
        in_flight_.push_back({cycle + delay, next});
      }
    }
    dut.push_valid = push;
    for (int i = 0; i < 4; i++)
      dut.push_data[i] = push ? beat.data[i] : static_cast<uint32_t>(rng());
    dut.push_last = push ? beat.last : rng() & 1;

    // consumer and interrupt
    const bool ready = uniform() < ready_probability;
    dut.m_axis_tready = ready;
    const bool irq = rng() & 1;
    dut.irq_in = irq;
    dut.rst_n = !reset;
    dut.scan_en = 0;
    dut.eval();

    if (!reset)
      independent_of_ready(ready);
    if (!reset)
      check(ready);
    else if (reset_edges_ > 0)
      result.expect(!dut.m_axis_tvalid && !dut.m_axis_tlast && !dut.irq_done && dut.free_slots == 0, cycle,
                    "outputs not low in reset");

    dut.clk = 1;
    dut.eval();
    cycle++;

    reset_edges_ = reset ? reset_edges_ + 1 : 0;
    if (reset) {
      in_flight_.clear();
      expected_.clear();
      waiting_ = false;
      first_after_reset_ = true;
    } else {
      first_after_reset_ = false;
      if (push) {
        expected_.push_back(beat);
        pushes++;
        last_push_cycle = cycle;
      }
      result.expect(dut.irq_done == irq, cycle, "irq_done is not irq_in one cycle later");
    }
  }

  bool drain(long limit) {
    const bool was = producing;
    producing = false;
    for (long i = 0; i < limit; i++) {
      if (in_flight_.empty() && expected_.empty() && !dut.m_axis_tvalid) {
        producing = was;
        return true;
      }
      step();
    }
    producing = was;
    result.fail(cycle, "no drain in %ld cycles", limit);
    return false;
  }

 private:
  std::deque<std::pair<uint64_t, Beat>> in_flight_;
  std::deque<Beat> expected_;
  bool waiting_ = false;
  Word waiting_data_{};
  bool waiting_last_ = false;
  bool first_after_reset_ = false;
  int reset_edges_ = 0;

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng); }

  // m_axis_tready may steer the output registers only, never the fifo
  void independent_of_ready(bool ready) {
    const auto& root = *dut.rootp;
    const bool pop = root.fls_egress__DOT__pop;
    const int read_next = root.fls_egress__DOT__read_ptr_next;
    const int occupancy_next = root.fls_egress__DOT__occupancy_next;
    dut.m_axis_tready = !ready;
    dut.eval();
    const bool same = pop == root.fls_egress__DOT__pop && read_next == root.fls_egress__DOT__read_ptr_next &&
                      occupancy_next == root.fls_egress__DOT__occupancy_next;
    result.expect(same, cycle, "m_axis_tready reaches the fifo pointers");
    dut.m_axis_tready = ready;
    dut.eval();
  }

  void check(bool ready) {
    const auto& root = *dut.rootp;
    const int occupancy = (root.fls_egress__DOT__write_ptr - root.fls_egress__DOT__read_ptr) & (2 * kFifoDepth - 1);
    result.expect(occupancy <= kFifoDepth, cycle, "fifo overflow");
    if (occupancy > max_occupancy)
      max_occupancy = occupancy;
    if (first_after_reset_)
      result.expect(dut.free_slots == 0 && !dut.m_axis_tvalid && !dut.irq_done, cycle,
                    "outputs not low in the first cycle after reset");
    else
      result.expect(dut.free_slots == kFifoDepth - occupancy, cycle, "free_slots is not the free entries");

    const Word data{dut.m_axis_tdata[0], dut.m_axis_tdata[1], dut.m_axis_tdata[2], dut.m_axis_tdata[3]};
    if (waiting_) {
      result.expect(dut.m_axis_tvalid, cycle, "tvalid withdrawn while a beat waits");
      result.expect(data == waiting_data_ && dut.m_axis_tlast == waiting_last_, cycle,
                    "beat changed while waiting");
    }
    if (dut.m_axis_tvalid && !waiting_ && tvalid_latency < 0 && pushes == 1)
      tvalid_latency = static_cast<long>(cycle - last_push_cycle) + 1;
    waiting_ = dut.m_axis_tvalid && !ready;
    waiting_data_ = data;
    waiting_last_ = dut.m_axis_tlast;
    if (waiting_)
      waits++;

    if (dut.m_axis_tvalid && ready) {
      transfers++;
      if (expected_.empty()) {
        result.fail(cycle, "beat sent with nothing pushed");
      } else {
        const Beat& want = expected_.front();
        if (data != want.data || dut.m_axis_tlast != want.last)
          result.fail(cycle, "beat %ld out of order or wrong", transfers);
        else
          result.checks++;
        expected_.pop_front();
      }
    }
  }

};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  const long count = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 200000;
  Bench bench(seed);
  io::Result& result = bench.result;

  for (int i = 0; i < 8; i++)
    bench.step(true);

  // latency of one push into an empty fifo
  bench.producing = false;
  bench.step();
  bench.delay = 0;
  bench.producing = true;
  bench.push_probability = 1.0;
  bench.step();
  bench.producing = false;
  bench.drain(20);
  std::printf("latency, push to m_axis_tvalid: %ld cycles\n", bench.tvalid_latency);
  result.expect(bench.tvalid_latency == 2, bench.cycle, "push to tvalid is not 2 cycles");

  // full rate with tready high and a push every cycle
  bench.producing = true;
  bench.delay = 0;
  bench.step();
  bench.step();
  bench.step();
  const long start = bench.transfers;
  for (int i = 0; i < 1000; i++)
    bench.step();
  std::printf("full rate: %ld beats in 1000 cycles\n", bench.transfers - start);
  result.expect(bench.transfers - start == 1000, bench.cycle, "egress below one beat a cycle");
  bench.drain(100);

  // reset with beats waiting, then pushes from the first cycle that free_slots allows
  bench.delay = 0;
  bench.ready_probability = 0.0;
  bench.push_probability = 1.0;
  for (int i = 0; i < 20; i++)
    bench.step();
  for (int i = 0; i < 8; i++)
    bench.step(true);
  bench.ready_probability = 1.0;
  const long pushes_before = bench.pushes;
  bench.step();
  result.expect(bench.pushes == pushes_before, bench.cycle, "push allowed in the first cycle after reset");
  bench.step();
  result.expect(bench.pushes == pushes_before + 1, bench.cycle, "no push in the second cycle after reset");
  bench.drain(100);

  // random tready and push rates, with the sequencer's push delay
  long resets = 0;
  for (long n = 0; n < count; n++) {
    if (n % 3000 == 0) {
      // pushes already on their way keep their delay
      bench.drain(5000);
      const double rates[] = {0.05, 0.3, 0.7, 1.0};
      bench.ready_probability = rates[bench.rng() % 4];
      bench.push_probability = rates[bench.rng() % 4];
      bench.delay = static_cast<int>(bench.rng() % 11);
    }
    if (bench.rng() % 10000 == 0) {
      resets++;
      for (int i = 0; i < 8; i++)
        bench.step(true);
    } else {
      bench.step();
    }
  }
  bench.drain(1000);
  std::printf("pushes %ld, beats %ld, cycles waiting %ld, most entries used %d, resets %ld\n", bench.pushes,
              bench.transfers, bench.waits, bench.max_occupancy, resets);
  return result.finish("fls_egress");
}
