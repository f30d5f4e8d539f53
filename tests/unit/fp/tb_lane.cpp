#include "Vfls_lane.h"
#include "verilated.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

namespace {

struct Operation {
  uint32_t mode;
  uint32_t negate;
  uint32_t a;
  uint32_t b;
  uint32_t c;
  uint32_t expected;
};

constexpr int kLatency = 6;

std::vector<Operation> load(const char* path) {
  std::vector<Operation> operations;
  FILE* file = std::fopen(path, "r");
  if (!file) {
    std::perror(path);
    std::exit(2);
  }
  Operation op;
  while (std::fscanf(file, "%x %x %x %x %x %x", &op.mode, &op.negate, &op.a, &op.b, &op.c, &op.expected) == 6)
    operations.push_back(op);
  std::fclose(file);
  return operations;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s lane.vec [seed]\n", argv[0]);
    return 2;
  }
  const std::vector<Operation> operations = load(argv[1]);
  std::mt19937_64 rng(argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1);

  Vfls_lane dut;
  uint64_t cycle = 0;
  // issued[k] is the operation index sampled at edge k, or -1
  std::deque<long> in_flight;
  long passed = 0;
  long failed = 0;
  long protocol_errors = 0;

  auto drive_idle = [&]() {
    dut.in_valid = 0;
    dut.in_mode = rng() & 3;
    dut.in_negate = rng() & 1;
    dut.in_a = rng();
    dut.in_b = rng();
    dut.in_c = rng();
  };

  auto edge = [&](long issued) {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    cycle++;
    in_flight.push_back(issued);
    long expected_index = -1;
    if (in_flight.size() >= kLatency) {
      expected_index = in_flight.front();
      in_flight.pop_front();
    }
    if (dut.out_valid != (expected_index >= 0)) {
      if (++protocol_errors <= 10)
        std::printf("cycle %" PRIu64 ": out_valid %d, expected %d\n", cycle, dut.out_valid, expected_index >= 0);
      return;
    }
    if (expected_index < 0)
      return;
    const Operation& op = operations[expected_index];
    if (dut.out_result == op.expected) {
      passed++;
    } else if (++failed <= 20) {
      std::printf("MISMATCH op %ld: mode %u negate %u a %08x b %08x c %08x got %08x expected %08x\n",
                  expected_index, op.mode, op.negate, op.a, op.b, op.c, dut.out_result, op.expected);
    }
  };

  auto reset = [&](int cycles) {
    dut.rst_n = 0;
    for (int i = 0; i < cycles; i++) {
      dut.in_valid = rng() & 1;
      dut.clk = 0;
      dut.eval();
      dut.clk = 1;
      dut.eval();
      cycle++;
      if (dut.out_valid && ++protocol_errors <= 10)
        std::printf("cycle %" PRIu64 ": out_valid during reset\n", cycle);
    }
    dut.rst_n = 1;
    in_flight.assign(kLatency - 1, -1);
  };

  dut.scan_en = 0;
  drive_idle();
  reset(4);

  // First half back to back, second half with random bubbles and scan_en
  // toggling, one reset in the middle that drops the operations in flight.
  const size_t half = operations.size() / 2;
  size_t next = 0;
  bool reset_done = false;
  while (next < operations.size()) {
    const bool bursty = next >= half;
    if (bursty && !reset_done && next >= half + 1000) {
      reset_done = true;
      // operations still in flight are lost, so repeat them afterwards
      long oldest = -1;
      for (long index : in_flight)
        if (index >= 0 && (oldest < 0 || index < oldest))
          oldest = index;
      drive_idle();
      reset(3);
      if (oldest >= 0)
        next = oldest;
      continue;
    }
    dut.scan_en = bursty ? ((rng() % 16) == 0) : 0;
    if (bursty && (rng() % 4) == 0) {
      drive_idle();
      edge(-1);
      continue;
    }
    const Operation& op = operations[next];
    dut.in_valid = 1;
    dut.in_mode = op.mode;
    dut.in_negate = op.negate;
    dut.in_a = op.a;
    dut.in_b = op.b;
    dut.in_c = op.c;
    edge(static_cast<long>(next));
    next++;
  }
  dut.scan_en = 0;
  drive_idle();
  for (int i = 0; i < kLatency + 2; i++)
    edge(-1);
  dut.final();

  std::printf("lane: %zu operations, %" PRIu64 " cycles, %ld protocol errors\n", operations.size(), cycle, protocol_errors);
  std::printf("lane: %ld passed, %ld failed\n", passed, failed + protocol_errors);
  return (failed || protocol_errors || passed == 0) ? 1 : 0;
}
