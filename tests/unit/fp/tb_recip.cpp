#include "Vfls_recip.h"
#include "verilated.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

namespace {

struct Operation {
  uint32_t d;
  uint32_t expected;
};

constexpr int kLatency = 14;

std::vector<Operation> load(const char* path) {
  std::vector<Operation> operations;
  FILE* file = std::fopen(path, "r");
  if (!file) {
    std::perror(path);
    std::exit(2);
  }
  Operation op;
  while (std::fscanf(file, "%x %x", &op.d, &op.expected) == 2)
    operations.push_back(op);
  std::fclose(file);
  return operations;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s recip.vec [seed]\n", argv[0]);
    return 2;
  }
  const std::vector<Operation> operations = load(argv[1]);
  std::mt19937_64 rng(argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1);

  Vfls_recip dut;
  uint64_t cycle = 0;
  long passed = 0;
  long failed = 0;
  long protocol_errors = 0;

  auto error = [&](const char* what, long index) {
    if (++protocol_errors <= 10)
      std::printf("cycle %" PRIu64 ": op %ld: %s\n", cycle, index, what);
  };

  auto edge = [&]() {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    cycle++;
    dut.start = 0;
    dut.d = rng();
  };

  dut.scan_en = 0;
  dut.start = 0;
  dut.rst_n = 0;
  for (int i = 0; i < 3; i++)
    edge();
  dut.rst_n = 1;
  edge();

  // Each start follows done after 0 to 2 idle cycles, where 0 puts the next
  // start in the done cycle itself. r must hold until the next done.
  for (size_t index = 0; index < operations.size(); index++) {
    const Operation& op = operations[index];
    if (dut.busy)
      error("busy before start", index);
    dut.start = 1;
    dut.d = op.d;
    const uint32_t previous = dut.r;
    edge();
    int waited = 1;
    while (!dut.done && waited < kLatency + 4) {
      if (!dut.busy)
        error("busy low before done", index);
      if (index > 0 && dut.r != previous)
        error("r changed before done", index);
      edge();
      waited++;
    }
    if (!dut.done) {
      error("no done", index);
      continue;
    }
    if (waited != kLatency)
      error("wrong latency", index);
    if (dut.busy)
      error("busy high with done", index);
    if (dut.r == op.expected) {
      passed++;
    } else if (++failed <= 20) {
      std::printf("MISMATCH op %zu: d %08x got %08x expected %08x\n", index, op.d, dut.r, op.expected);
    }
    const uint32_t held = dut.r;
    const int idle = rng() % 3;
    for (int i = 0; i < idle; i++) {
      edge();
      if (dut.done)
        error("done longer than one cycle", index);
      if (dut.r != held)
        error("r not held", index);
    }
  }
  dut.final();

  std::printf("recip: %zu operations, %" PRIu64 " cycles, %ld protocol errors\n", operations.size(), cycle, protocol_errors);
  std::printf("recip: %ld passed, %ld failed\n", passed, failed + protocol_errors);
  return (failed || protocol_errors || passed == 0) ? 1 : 0;
}
