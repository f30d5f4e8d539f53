#include "Vfls_config.h"
#include "io_common.h"
#include "verilated.h"

#include <algorithm>
#include <cstdlib>

namespace {

struct Inputs {
  bool wr_valid = false;
  uint8_t wr_addr = 0;
  uint32_t wr_data = 0;
  uint8_t rd_addr = 0;
  bool config_drop = false;
  bool format_drop_arrival = false;
  bool format_drop_taken = false;
  bool state_drop = false;
  uint32_t status_in = 0;
  bool pivot_fail = false;
  uint8_t pivot_fail_state = 0;
  uint32_t slot_map = 0x4688;
  uint32_t solve_cycles = 0;
  uint32_t marg_cycles = 0;
  bool phase_done = false;
};

// register file as the interface describes it
struct Model {
  uint32_t floor = 0;
  bool flag = false;
  uint32_t failing = 0;
  bool done = false;
  bool enable = true;
  uint32_t config_drops = 0;
  uint32_t state_drops = 0;
  uint32_t format_drops = 0;

  void reset() { *this = Model(); }

  uint32_t status(const Inputs& in) const {
    return (in.status_in & 0x7) | (flag ? 0x8u : 0u) | (failing << 4) | (in.status_in & 0x1F800);
  }

  bool read(const Inputs& in, uint32_t& value) const {
    value = 0;
    switch (in.rd_addr) {
      case 0x00: value = 0x464C5301; return true;
      case 0x01: value = floor; return true;
      case 0x02: value = status(in); return true;
      case 0x03: value = (enable ? 0x100u : 0u) | (done ? 1u : 0u); return true;
      case 0x04: value = config_drops; return true;
      case 0x05: value = state_drops; return true;
      case 0x06: value = format_drops; return true;
      case 0x07: return true;
      case 0x08: value = in.slot_map; return true;
      case 0x09: value = in.solve_cycles; return true;
      case 0x0A: value = in.marg_cycles; return true;
      default: return false;
    }
  }

  static uint32_t count(uint32_t base, int pulses) { return std::min<uint32_t>(0xFFFF, base + pulses); }

  void update(const Inputs& in) {
    const bool write = in.wr_valid;
    const bool clear_pivot = write && in.wr_addr == 0x07 && (in.wr_data & 1);
    const bool clear_counters = write && in.wr_addr == 0x07 && (in.wr_data & 2);
    if (write && in.wr_addr == 0x01)
      floor = in.wr_data;
    if (clear_pivot) {
      flag = false;
      failing = 0;
    }
    if (in.pivot_fail) {
      if (!flag)
        failing = in.pivot_fail_state;
      flag = true;
    }
    const bool clear_done = write && in.wr_addr == 0x03 && (in.wr_data & 1);
    done = in.phase_done || (done && !clear_done);
    if (write && in.wr_addr == 0x03)
      enable = in.wr_data & 0x100;
    if (clear_counters) {
      config_drops = 0;
      state_drops = 0;
      format_drops = 0;
    }
    config_drops = count(config_drops, in.config_drop);
    state_drops = count(state_drops, in.state_drop);
    format_drops = count(format_drops, in.format_drop_arrival + in.format_drop_taken);
  }
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng(seed) {}

  Vfls_config dut;
  Model model;
  Inputs in;
  io::Result result;
  std::mt19937_64 rng;
  uint64_t cycle = 0;

  void apply() {
    dut.wr_valid = in.wr_valid;
    dut.wr_addr = in.wr_addr;
    dut.wr_data = in.wr_data;
    dut.rd_addr = in.rd_addr;
    dut.config_drop = in.config_drop;
    dut.format_drop_arrival = in.format_drop_arrival;
    dut.format_drop_taken = in.format_drop_taken;
    dut.state_drop = in.state_drop;
    dut.status_in = in.status_in;
    dut.pivot_fail = in.pivot_fail;
    dut.pivot_fail_state = in.pivot_fail_state;
    dut.slot_map = in.slot_map;
    dut.solve_cycles = in.solve_cycles;
    dut.marg_cycles = in.marg_cycles;
    dut.phase_done = in.phase_done;
    dut.scan_en = 0;
  }

  void compare() {
    uint32_t value;
    const bool mapped = model.read(in, value);
    if (dut.rd_data != value || dut.rd_unmapped != !mapped)
      result.fail(cycle, "read %02x: %08x unmapped %d, expected %08x unmapped %d", in.rd_addr, dut.rd_data,
                  dut.rd_unmapped, value, !mapped);
    else
      result.checks++;
    result.expect(dut.pivot_floor == model.floor, cycle, "pivot_floor");
    result.expect(dut.status == model.status(in), cycle, "status");
    result.expect(dut.irq_pending_enabled == (model.done && model.enable), cycle, "irq_pending_enabled");
  }

  // one cycle with the inputs in `in`
  void step(bool reset = false) {
    dut.clk = 0;
    dut.eval();
    dut.rst_n = !reset;
    apply();
    dut.eval();
    if (!reset)
      compare();
    dut.clk = 1;
    dut.eval();
    cycle++;
    if (reset)
      model.reset();
    else
      model.update(in);
  }

  void idle() {
    in.wr_valid = false;
    in.config_drop = false;
    in.format_drop_arrival = false;
    in.format_drop_taken = false;
    in.state_drop = false;
    in.pivot_fail = false;
    in.phase_done = false;
  }

  void write(uint8_t address, uint32_t value) {
    idle();
    in.wr_valid = true;
    in.wr_addr = address;
    in.wr_data = value;
    step();
    idle();
  }

  uint32_t read(uint8_t address, bool& unmapped) {
    idle();
    in.rd_addr = address;
    dut.clk = 0;
    dut.eval();
    apply();
    dut.eval();
    unmapped = dut.rd_unmapped;
    return dut.rd_data;
  }

  void randomize(double pulse, double write_rate, double clear_rate) {
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; };
    in.wr_valid = chance(write_rate);
    in.wr_addr = chance(0.9) ? static_cast<uint8_t>(rng() % 12) : static_cast<uint8_t>(rng());
    if (in.wr_addr == 0x07 && !chance(clear_rate))
      in.wr_addr = 0x01;
    in.wr_data = static_cast<uint32_t>(rng());
    in.rd_addr = chance(0.9) ? static_cast<uint8_t>(rng() % 12) : static_cast<uint8_t>(rng());
    in.config_drop = chance(pulse);
    in.format_drop_arrival = chance(pulse);
    in.format_drop_taken = chance(pulse);
    in.state_drop = chance(pulse);
    in.status_in = static_cast<uint32_t>(rng()) & 0x1FFFF;
    in.pivot_fail = chance(0.02);
    in.pivot_fail_state = static_cast<uint8_t>(rng() % 80);
    in.slot_map = static_cast<uint32_t>(rng()) & 0x7FFF;
    in.solve_cycles = static_cast<uint32_t>(rng());
    in.marg_cycles = static_cast<uint32_t>(rng());
    in.phase_done = chance(0.02);
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  const long count = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 300000;
  Bench bench(seed);
  io::Result& result = bench.result;
  Inputs& in = bench.in;

  // reset from a random state, then every address against the register table
  bench.randomize(0.5, 0.5, 0.5);
  for (int i = 0; i < 8; i++)
    bench.step(true);
  bench.idle();
  in.status_in = 0;
  in.slot_map = 0x4688;
  in.solve_cycles = 0;
  in.marg_cycles = 0;
  const uint32_t reset_values[11] = {0x464C5301, 0, 0, 0x100, 0, 0, 0, 0, 0x4688, 0, 0};
  for (int address = 0; address < 256; address++) {
    bool unmapped;
    const uint32_t value = bench.read(static_cast<uint8_t>(address), unmapped);
    if (address < 11 && (value != reset_values[address] || unmapped))
      result.fail(bench.cycle, "reset value of %02x: %08x, expected %08x", address, value, reset_values[address]);
    else if (address < 11)
      result.checks++;
    else
      result.expect(value == 0 && unmapped, bench.cycle, "unmapped address");
  }
  result.expect(bench.dut.irq_pending_enabled == 0, bench.cycle, "irq_pending_enabled after reset");

  // writes to read-only and unmapped addresses change nothing
  for (int address : {0x00, 0x02, 0x04, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0B, 0x80, 0xFF})
    bench.write(static_cast<uint8_t>(address), 0xFFFFFFFF);
  bench.write(0x01, 0x3F800000);
  bool unmapped;
  result.expect(bench.read(0x00, unmapped) == 0x464C5301, bench.cycle, "ID written");
  result.expect(bench.read(0x01, unmapped) == 0x3F800000, bench.cycle, "PIVOT_FLOOR write");
  result.expect(bench.read(0x04, unmapped) == 0, bench.cycle, "CONFIG_DROPS written");

  // done pending set and cleared in one cycle stays set
  bench.idle();
  in.phase_done = true;
  bench.step();
  result.expect(bench.dut.irq_pending_enabled, bench.cycle, "done pending not set");
  bench.idle();
  in.wr_valid = true;
  in.wr_addr = 0x03;
  in.wr_data = 0x101;
  in.phase_done = true;
  bench.step();
  bench.idle();
  result.expect(bench.read(0x03, unmapped) == 0x101, bench.cycle, "done pending cleared by a coincident write");
  bench.write(0x03, 0x101);
  result.expect(bench.read(0x03, unmapped) == 0x100, bench.cycle, "done pending not cleared");
  bench.write(0x03, 0x000);
  in.phase_done = true;
  bench.step();
  bench.idle();
  result.expect(bench.read(0x03, unmapped) == 0x001 && !bench.dut.irq_pending_enabled, bench.cycle,
                "irq disabled");
  bench.write(0x03, 0x100);
  result.expect(bench.dut.irq_pending_enabled, bench.cycle, "irq enabled with done pending");

  // first failing state, and a failure in the cycle of a clear
  in.pivot_fail = true;
  in.pivot_fail_state = 17;
  bench.step();
  in.pivot_fail_state = 42;
  bench.step();
  bench.idle();
  result.expect(((bench.read(0x02, unmapped) >> 3) & 0xFF) == (17u << 1 | 1), bench.cycle, "first failing state");
  bench.idle();
  in.wr_valid = true;
  in.wr_addr = 0x07;
  in.wr_data = 1;
  in.pivot_fail = true;
  in.pivot_fail_state = 63;
  bench.step();
  bench.idle();
  result.expect(((bench.read(0x02, unmapped) >> 3) & 0xFF) == (63u << 1 | 1), bench.cycle, "failure at a clear");
  bench.write(0x07, 1);
  result.expect(((bench.read(0x02, unmapped) >> 3) & 0xFF) == 0, bench.cycle, "pivot flag not cleared");

  // counters to saturation, format drops two at a time, then a clear with pulses
  bench.idle();
  in.config_drop = true;
  in.state_drop = true;
  in.format_drop_arrival = true;
  in.format_drop_taken = true;
  for (int i = 0; i < 70000; i++)
    bench.step();
  bench.idle();
  result.expect(bench.read(0x04, unmapped) == 0xFFFF && bench.read(0x05, unmapped) == 0xFFFF &&
                    bench.read(0x06, unmapped) == 0xFFFF,
                bench.cycle, "counters not saturated");
  in.wr_valid = true;
  in.wr_addr = 0x07;
  in.wr_data = 2;
  in.config_drop = true;
  in.format_drop_arrival = true;
  in.format_drop_taken = true;
  bench.step();
  bench.idle();
  result.expect(bench.read(0x04, unmapped) == 1 && bench.read(0x05, unmapped) == 0 &&
                    bench.read(0x06, unmapped) == 2,
                bench.cycle, "clear with coincident pulses");

  // random cycles against the model, with epochs of heavy and light traffic
  long resets = 0;
  double pulse = 0.1;
  double clear = 0.05;
  for (long n = 0; n < count; n++) {
    if (n % 5000 == 0) {
      pulse = (bench.rng() % 3 == 0) ? 0.9 : 0.1;
      clear = (bench.rng() % 4 == 0) ? 0.0 : 0.05;
    }
    bench.randomize(pulse, 0.2, clear);
    const bool reset = bench.rng() % 20000 == 0;
    resets += reset;
    bench.step(reset);
  }
  std::printf("random cycles %ld with %ld resets\n", count, resets);
  return result.finish("fls_config");
}
