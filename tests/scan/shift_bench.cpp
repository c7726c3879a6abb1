// Scan shift testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vprc_chip.h"
#include "verilated.h"

namespace {

constexpr int kChains = 8;
constexpr unsigned kScanSetup = 0x2;

struct Chain {
  int cycles = 0;
  int inverted = 0;
};

Vprc_chip* chip = nullptr;

// One TCK cycle: TMS and TDI change while TCK is low, TDO is read before the rising edge.
int jtag_clock(int tms, int tdi) {
  chip->tms = tms;
  chip->tdi = tdi;
  chip->eval();
  const int tdo = chip->tdo;
  chip->tck = 1;
  chip->eval();
  chip->tck = 0;
  chip->eval();
  return tdo;
}

// Shift a data register from Run-Test/Idle and return to it, reading TDO bit by bit.
unsigned jtag_shift(bool instruction, unsigned value, int bits) {
  jtag_clock(1, 0);
  if (instruction) jtag_clock(1, 0);
  jtag_clock(0, 0);
  jtag_clock(0, 0);
  unsigned read = 0;
  for (int bit = 0; bit < bits; ++bit) {
    const int last = bit == bits - 1;
    read |= static_cast<unsigned>(jtag_clock(last, (value >> bit) & 1)) << bit;
  }
  jtag_clock(1, 0);
  jtag_clock(0, 0);
  return read;
}

void core_clock(int cycles) {
  for (int cycle = 0; cycle < cycles; ++cycle) {
    chip->clk = 1;
    chip->eval();
    chip->clk = 0;
    chip->eval();
  }
}

}  // namespace

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s CHAIN_FILE SEED\n", argv[0]);
    return 2;
  }

  // Read the shift cycles and polarity of each chain.
  std::vector<Chain> chains(kChains);
  std::ifstream spec(argv[1]);
  int index, cycles, inverted;
  int longest = 0;
  int listed = 0;
  while (spec >> index >> cycles >> inverted) {
    if (index < 0 || index >= kChains) return 2;
    chains[index] = {cycles, inverted};
    longest = std::max(longest, cycles);
    ++listed;
  }
  if (listed != kChains) {
    std::fprintf(stderr, "shift: %d chains listed, not %d\n", listed, kChains);
    return 2;
  }
  std::mt19937 random(std::strtoul(argv[2], nullptr, 0));

  Vprc_chip top{context.get()};
  chip = &top;
  chip->clk = 0;
  chip->rx_clk = 0;
  chip->rx_valid = 0;
  chip->rx_data = 0;
  chip->scan_en = 0;
  chip->tck = 0;
  chip->tms = 1;
  chip->tdi = 0;

  // Reset the chip and the TAP, then release both with the clocks running.
  chip->rst_n = 0;
  chip->trst_n = 0;
  chip->eval();
  core_clock(8);
  chip->rst_n = 1;
  chip->trst_n = 1;
  core_clock(8);
  for (int cycle = 0; cycle < 5; ++cycle) jtag_clock(1, 0);
  jtag_clock(0, 0);

  // Set TEST_MODE through SCAN_SETUP and read it back.
  jtag_shift(true, kScanSetup, 4);
  jtag_shift(false, 1, 1);
  const unsigned test_mode = jtag_shift(false, 1, 1);
  std::printf("shift: SCAN_SETUP written, TEST_MODE reads back %u\n", test_mode);
  if (test_mode != 1) {
    std::printf("shift: FAIL, TEST_MODE not set\n");
    return 1;
  }

  // Shift a random pattern into every chain: scan data changes after the rising edge and the outputs
  // are read at the end of the cycle, before the next one.
  const int pattern_length = 2 * longest + 64;
  const int total = pattern_length + longest;
  std::vector<std::vector<int>> pattern(kChains, std::vector<int>(total));
  std::vector<std::vector<int>> seen(kChains, std::vector<int>(total));
  for (auto& bits : pattern) {
    for (int cycle = 0; cycle < total; ++cycle) bits[cycle] = cycle < pattern_length ? random() & 1 : 0;
  }
  chip->scan_en = 1;
  std::printf("shift: %d cycles with scan_en high\n", total);
  for (int cycle = 0; cycle < total; ++cycle) {
    chip->clk = 1;
    chip->eval();
    uint8_t scan_in = 0;
    for (int chain = 0; chain < kChains; ++chain) scan_in |= pattern[chain][cycle] << chain;
    chip->rx_data = scan_in;
    chip->eval();
    chip->clk = 0;
    chip->eval();
    for (int chain = 0; chain < kChains; ++chain) seen[chain][cycle] = (chip->tx_data >> chain) & 1;
  }

  // Each output must repeat its pattern exactly the chain's shift cycles later.
  int failures = 0;
  for (int chain = 0; chain < kChains; ++chain) {
    const Chain& expect = chains[chain];
    auto matches = [&](int delay) {
      for (int cycle = delay; cycle < delay + pattern_length && cycle < total; ++cycle) {
        if (seen[chain][cycle] != (pattern[chain][cycle - delay] ^ expect.inverted)) return false;
      }
      return true;
    };
    int found = -1;
    for (int delay = 0; delay <= longest + 16 && found < 0; ++delay) {
      if (matches(delay)) found = delay;
    }
    const bool pass = found == expect.cycles;
    if (!pass) ++failures;
    if (found < 0) {
      std::printf("shift: chain %d tx_data[%d] never shows the pattern, expected after %d cycles: FAIL\n", chain,
                  chain, expect.cycles);
    } else {
      std::printf("shift: chain %d tx_data[%d] shows the pattern after %d cycles, expected %d: %s\n", chain, chain,
                  found, expect.cycles, pass ? "ok" : "FAIL");
    }
  }

  chip->final();
  if (failures) {
    std::printf("shift: FAILED, %d chains\n", failures);
    return 1;
  }
  std::printf("shift: PASSED\n");
  return 0;
}
