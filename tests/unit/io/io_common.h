#pragma once

#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <random>
#include <vector>

namespace io {

using Word = std::array<uint32_t, 4>;

struct Beat {
  Word data{};
  bool last = false;
};

using Packet = std::vector<Beat>;

inline uint8_t byte_of(const Word& word, int index) {
  return static_cast<uint8_t>(word[index / 4] >> (8 * (index % 4)));
}

inline void flip_bit(Word& word, int bit) { word[bit / 32] ^= 1u << (bit % 32); }

// reflected crc-32 of IEEE 802.3, clause 3.2.9, one bit at a time
inline uint32_t crc_bits(uint32_t crc, const uint8_t* bytes, int count) {
  for (int b = 0; b < count; b++) {
    for (int i = 0; i < 8; i++) {
      const uint32_t feedback = (crc ^ (bytes[b] >> i)) & 1u;
      crc = (crc >> 1) ^ (feedback ? 0xEDB88320u : 0u);
    }
  }
  return crc;
}

inline uint32_t crc_word(uint32_t crc, const Word& word, int bytes) {
  uint8_t buffer[16];
  for (int i = 0; i < 16; i++)
    buffer[i] = byte_of(word, i);
  return crc_bits(crc, buffer, bytes);
}

// Register after all 16 bytes, check sequence included, before complement.
inline uint32_t residue_of(const Word& word) { return crc_word(0xFFFFFFFFu, word, 16); }

inline void seal(Word& word) { word[3] = ~crc_word(0xFFFFFFFFu, word, 12); }

inline Word random_word(std::mt19937_64& rng) {
  Word word;
  for (auto& entry : word)
    entry = static_cast<uint32_t>(rng());
  return word;
}

struct Result {
  long checks = 0;
  long failures = 0;

  template <typename... Args>
  void fail(uint64_t cycle, const char* format, Args... args) {
    failures++;
    if (failures <= 20) {
      std::printf("FAIL cycle %" PRIu64 ": ", cycle);
      std::printf(format, args...);
      std::printf("\n");
    }
  }

  void expect(bool condition, uint64_t cycle, const char* what) {
    checks++;
    if (!condition)
      fail(cycle, "%s", what);
  }

  int finish(const char* name) const {
    std::printf("%s: %ld checks, %ld failures: %s\n", name, checks, failures, failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
  }
};

}  // namespace io
