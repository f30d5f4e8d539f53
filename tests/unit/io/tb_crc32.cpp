#include "Vfls_crc32.h"
#include "io_common.h"
#include "verilated.h"

#include <cstdlib>
#include <cstring>

namespace {

using io::Word;

constexpr uint32_t kReflected = 0xEDB88320u;

// State that 56 zero bits carry to the preset, by running the zero-input step
// backwards. With it, a 16-byte step can start a 9-byte message at byte 7.
uint32_t before_zero_bits(uint32_t crc, int bits) {
  for (int i = 0; i < bits; i++) {
    const uint32_t feedback = crc >> 31;
    crc = ((crc ^ (feedback ? kReflected : 0u)) << 1) | feedback;
  }
  return crc;
}

void drive(Vfls_crc32& dut, uint32_t crc, const Word& data) {
  dut.crc_in = crc;
  for (int i = 0; i < 4; i++)
    dut.data[i] = data[i];
  dut.eval();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  const long count = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 200000;
  std::mt19937_64 rng(seed);
  Vfls_crc32 dut;
  io::Result result;

  // random register and data against the bitwise reference
  for (long n = 0; n < count; n++) {
    const uint32_t crc = static_cast<uint32_t>(rng());
    const Word data = io::random_word(rng);
    drive(dut, crc, data);
    const uint32_t expected = io::crc_word(crc, data, 16);
    result.checks++;
    if (dut.crc_out != expected)
      result.fail(n, "crc_in %08x: crc_out %08x, reference %08x", crc, dut.crc_out, expected);
  }

  // check value of "123456789"
  {
    const char* text = "123456789";
    uint8_t bytes[16] = {};
    std::memcpy(bytes + 7, text, 9);
    Word data{};
    for (int i = 0; i < 16; i++)
      data[i / 4] |= static_cast<uint32_t>(bytes[i]) << (8 * (i % 4));
    const uint32_t start = before_zero_bits(0xFFFFFFFFu, 56);
    result.expect(io::crc_word(start, Word{}, 7) == 0xFFFFFFFFu, 0, "zero bits do not return to the preset");
    drive(dut, start, data);
    const uint32_t check = ~dut.crc_out;
    std::printf("check value of \"123456789\": %08x\n", check);
    result.expect(check == 0xCBF43926u, 0, "check value of \"123456789\" is not 0xCBF43926");
    result.expect(~io::crc_bits(0xFFFFFFFFu, bytes + 7, 9) == 0xCBF43926u, 0, "reference check value");
  }

  // residue of sealed beats and every single-bit error
  long detected = 0;
  for (int n = 0; n < 2000; n++) {
    Word data = io::random_word(rng);
    io::seal(data);
    drive(dut, 0xFFFFFFFFu, data);
    result.expect(dut.crc_out == 0xDEBB20E3u, n, "sealed beat does not leave 0xDEBB20E3");
    result.expect(dut.residue_match, n, "sealed beat fails the residue check");
    const int bit = static_cast<int>(rng() % 128);
    Word broken = data;
    io::flip_bit(broken, bit);
    drive(dut, 0xFFFFFFFFu, broken);
    result.expect(!dut.residue_match, n, "single-bit error passes the residue check");
    detected += !dut.residue_match;
  }
  {
    Word data = io::random_word(rng);
    io::seal(data);
    for (int bit = 0; bit < 128; bit++) {
      Word broken = data;
      io::flip_bit(broken, bit);
      drive(dut, 0xFFFFFFFFu, broken);
      result.expect(!dut.residue_match, bit, "single-bit error passes the residue check");
    }
  }

  // residue_match against the reference on unsealed beats
  for (int n = 0; n < 20000; n++) {
    const Word data = io::random_word(rng);
    drive(dut, 0xFFFFFFFFu, data);
    result.expect(dut.residue_match == (io::residue_of(data) == 0xDEBB20E3u), n, "residue_match disagrees");
  }

  std::printf("single-bit errors detected: %ld of 2000\n", detected);
  return result.finish("fls_crc32");
}
