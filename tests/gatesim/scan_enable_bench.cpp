// Scan enable testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vprc_chip.h"
#include "verilated.h"

// Drive a pin of both chips alike
#define DRIVE(pin, value) \
  for (Run& run : runs) run.chip->pin = (value)

namespace {

// Times are in ps: clk at 120 MHz, rx_clk at 100 MHz, tck at 10 MHz.
constexpr int64_t kClkPeriod = 8333;
constexpr int64_t kRxPeriod = 10000;
constexpr int64_t kTckPeriod = 100000;
constexpr int64_t kRxDriveDelay = 2500;
constexpr int64_t kTdoStrobeLead = 1000;

// The resets follow the chip testbench's power-up: rst_n pulsed twice, trst_n released between them.
constexpr int kFirstRelease = 8;
constexpr int kSecondAssert = 12;
constexpr int kTrstRelease = 20;
constexpr int kFinalRelease = 32;
// Outputs are compared from the eighth clk edge after the final release, once the transmit divider
// has been cleared and the transmit registers have taken their reset.
constexpr int kSettleCycles = 8;
constexpr int kFirstByteEdge = 10;
constexpr int kPacketBytes = 10;
constexpr int kEndWait = 6000;
constexpr int kTailCycles = 400;
constexpr int kReportLimit = 10;

// both instruction loads capture 0101
constexpr unsigned kIrCaptures = 0x55;
constexpr unsigned kIrIdcode = 0x1;
constexpr unsigned kIrStatus = 0x5;
constexpr uint32_t kIdcodeFixedMask = 0x0FFFFFFF;
constexpr uint32_t kIdcodeFixed = 0x05052001;

const char* const kPins[] = {"tx_clk", "tx_valid", "tx_mark", "tx_fault", "tx_data", "tdo"};
constexpr int kPinCount = 6;

struct Stimulus {
  std::vector<int> bytes;
  std::vector<std::string> packets;
  int errors = -1;
  int skipped = -1;
  int closed = -1;
};

struct Packet {
  int64_t cycle = 0;
  std::string bytes;
};

struct Run {
  std::unique_ptr<Vprc_chip> chip;
  std::string name;
  int scan_en = 0;
  int seed = 0;
  int previous_tx_clk = 0;
  std::string packet;
  int64_t packet_cycle = 0;
  std::vector<Packet> packets;
  int marks = 0;
  std::vector<int> tdo_bits;
};

// one TCK cycle of the probe, with the TDO bit it reads kept under a name
struct TapStep {
  int tms;
  int tdi;
  int record;
};

enum Record { kNone = -1, kIrShift = 0, kIdcode = 1, kStatus = 2 };

bool read_stimulus(const char* path, Stimulus& stimulus) {
  std::ifstream text(path);
  if (!text) return false;
  std::string line;
  while (std::getline(text, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string key;
    fields >> key;
    if (key == "packet") {
      std::string bytes;
      fields >> bytes;
      stimulus.packets.push_back(bytes);
    } else if (key == "errors") {
      fields >> stimulus.errors;
    } else if (key == "skipped") {
      fields >> stimulus.skipped;
    } else if (key == "closed") {
      fields >> stimulus.closed;
    } else if (key == "--") {
      stimulus.bytes.push_back(-1);
    } else {
      stimulus.bytes.push_back(static_cast<int>(std::strtol(key.c_str(), nullptr, 16)));
    }
  }
  return true;
}

// Add an instruction load and a data scan from Run-Test/Idle back to Run-Test/Idle, LSB first.
void queue_read(std::deque<TapStep>& steps, unsigned instruction, int bits, Record record) {
  for (int tms : {1, 1, 0, 0}) steps.push_back({tms, 0, kNone});
  for (int bit = 0; bit < 4; ++bit) steps.push_back({bit == 3, static_cast<int>(instruction >> bit & 1), kIrShift});
  for (int tms : {1, 0}) steps.push_back({tms, 0, kNone});
  for (int tms : {1, 0, 0}) steps.push_back({tms, 0, kNone});
  for (int bit = 0; bit < bits; ++bit) steps.push_back({bit == bits - 1, 0, record});
  for (int tms : {1, 0}) steps.push_back({tms, 0, kNone});
}

uint32_t outputs(const Vprc_chip& chip) {
  return static_cast<uint32_t>(chip.tx_clk) | static_cast<uint32_t>(chip.tx_valid) << 1 |
         static_cast<uint32_t>(chip.tx_mark) << 2 | static_cast<uint32_t>(chip.tx_fault) << 3 |
         static_cast<uint32_t>(chip.tx_data) << 4 | static_cast<uint32_t>(chip.tdo) << 12;
}

uint32_t pin_value(uint32_t vector, int pin) {
  if (pin < 4) return vector >> pin & 1;
  if (pin == 4) return vector >> 4 & 0xFF;
  return vector >> 12 & 1;
}

std::string value_text(uint32_t value, int pin) {
  char text[8];
  std::snprintf(text, sizeof text, pin == 4 ? "%02x" : "%u", value);
  return text;
}

uint32_t bits_value(const std::vector<int>& bits, size_t first, int count) {
  uint32_t value = 0;
  for (int bit = 0; bit < count && first + bit < bits.size(); ++bit) {
    value |= static_cast<uint32_t>(bits[first + bit]) << bit;
  }
  return value;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 5) {
    std::fprintf(stderr, "usage: %s STIMULUS SCAN_EN SEED_FIRST SEED_SECOND\n", argv[0]);
    return 2;
  }
  Stimulus stimulus;
  if (!read_stimulus(argv[1], stimulus) || stimulus.bytes.empty()) {
    std::printf("scan_enable: cannot read the stimulus %s: FAILED\n", argv[1]);
    return 2;
  }

  // Build both chips with their own random start values, so that an output that depends on an
  // unreset register also differs between the runs.
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randReset(2);
  Run runs[2];
  runs[0].scan_en = 0;
  runs[1].scan_en = std::atoi(argv[2]);
  runs[0].seed = std::atoi(argv[3]);
  runs[1].seed = std::atoi(argv[4]);
  for (Run& run : runs) {
    run.name = std::string(&run == runs ? "first" : "second") + " run (scan_en " + std::to_string(run.scan_en) + ")";
    context->randSeed(run.seed);
    run.chip = std::make_unique<Vprc_chip>(context.get(), run.scan_en ? "scan_en_high" : "scan_en_low");
    Vprc_chip& chip = *run.chip;
    chip.clk = 0;
    chip.rst_n = 1;
    chip.trst_n = 1;
    chip.scan_en = run.scan_en;
    chip.rx_clk = 0;
    chip.rx_valid = 0;
    chip.rx_data = 0;
    chip.tck = 0;
    chip.tms = 1;
    chip.tdi = 0;
  }
  std::printf("scan_enable: first run scan_en 0, seed %d; second run scan_en %d, seed %d\n", runs[0].seed,
              runs[1].scan_en, runs[1].seed);
  std::printf("scan_enable: %zu receive cycles, %zu packets expected\n", stimulus.bytes.size(),
              stimulus.packets.size());

  std::deque<TapStep> tap;
  for (int step = 0; step < 5; ++step) tap.push_back({1, 0, kNone});
  for (int step = 0; step < 4; ++step) tap.push_back({0, 0, kNone});

  int64_t now = 0;
  int64_t next_clk = kClkPeriod / 2;
  int clk_level = 0;
  int64_t clk_edges = 0;
  int64_t cycle = 0;
  int64_t next_rx = kRxPeriod / 2;
  int rx_level = 0;
  int64_t rx_drive = -1;
  int64_t rx_edges_after_release = -1;
  size_t byte_index = 0;
  bool playing = false;
  bool played = false;
  int64_t next_tck = -1;
  int tck_level = 0;
  int64_t tdo_strobe = -1;
  TapStep current{1, 0, kNone};
  bool status_queued = false;
  int64_t release_cycle = -1;
  int64_t compare_from = -1;
  int64_t played_cycle = -1;
  int64_t end_cycle = -1;
  bool timed_out = false;

  int64_t samples = 0;
  int64_t differing = 0;
  int64_t first_difference[kPinCount];
  int64_t differences[kPinCount];
  for (int pin = 0; pin < kPinCount; ++pin) {
    first_difference[pin] = -1;
    differences[pin] = 0;
  }
  int reported = 0;
  std::vector<int> tap_records;

  // Assert both resets after the first evaluation. The flop models reset on the falling edge of
  // RESET_B, so a reset held low from the start would leave TEST_MODE at its random start value.
  for (Run& run : runs) run.chip->eval();
  DRIVE(rst_n, 0);
  DRIVE(trst_n, 0);
  for (Run& run : runs) run.chip->eval();

  while (end_cycle < 0 || cycle < end_cycle) {
    // Take the earliest event
    int64_t next = next_clk;
    if (next_rx < next) next = next_rx;
    if (rx_drive >= 0 && rx_drive < next) next = rx_drive;
    if (next_tck >= 0 && next_tck < next) next = next_tck;
    if (tdo_strobe >= 0 && tdo_strobe < next) next = tdo_strobe;
    now = next;

    if (now == tdo_strobe) {
      for (Run& run : runs) run.tdo_bits.push_back(run.chip->tdo);
      tap_records.push_back(current.record);
      tdo_strobe = -1;
    }

    if (now == next_clk) {
      clk_level ^= 1;
      ++clk_edges;
      next_clk = (clk_edges + 1) * kClkPeriod / 2;
      DRIVE(clk, clk_level);
      if (clk_level) {
        ++cycle;
        for (Run& run : runs) run.chip->eval();

        // Step the resets at their core cycles
        if (cycle == kFirstRelease) DRIVE(rst_n, 1);
        if (cycle == kSecondAssert) DRIVE(rst_n, 0);
        if (cycle == kTrstRelease) {
          DRIVE(trst_n, 1);
          next_tck = now + kTckPeriod / 2;
        }
        if (cycle == kFinalRelease) {
          DRIVE(rst_n, 1);
          release_cycle = cycle;
          compare_from = cycle + kSettleCycles;
          rx_edges_after_release = 0;
          queue_read(tap, kIrIdcode, 32, kIdcode);
          std::printf("scan_enable: resets released at cycle %lld, outputs compared from cycle %lld\n",
                      static_cast<long long>(release_cycle), static_cast<long long>(compare_from));
        }
      }
    }

    if (now == next_rx) {
      rx_level ^= 1;
      next_rx += kRxPeriod / 2;
      DRIVE(rx_clk, rx_level);
      if (rx_level) {
        if (rx_edges_after_release >= 0) ++rx_edges_after_release;
        rx_drive = now + kRxDriveDelay;
      }
    }

    // Play one receive byte or idle cycle after each rising edge of rx_clk
    if (now == rx_drive) {
      rx_drive = -1;
      if (!playing && !played && rx_edges_after_release == kFirstByteEdge - 1) {
        playing = true;
        std::printf("scan_enable: stimulus starts at cycle %lld\n", static_cast<long long>(cycle));
      }
      int value = -1;
      if (playing) {
        value = stimulus.bytes[byte_index++];
        if (byte_index == stimulus.bytes.size()) {
          playing = false;
          played = true;
          played_cycle = cycle;
          std::printf("scan_enable: stimulus ends at cycle %lld\n", static_cast<long long>(cycle));
        }
      }
      DRIVE(rx_valid, value >= 0);
      DRIVE(rx_data, value >= 0 ? value : 0);
    }

    // Run the TAP: TMS and TDI change on the falling edge of tck, TDO is read 1 ns before the next one.
    if (now == next_tck) {
      tck_level ^= 1;
      next_tck += kTckPeriod / 2;
      DRIVE(tck, tck_level);
      if (tck_level) {
        tdo_strobe = now + kTckPeriod / 2 - kTdoStrobeLead;
      } else {
        for (Run& run : runs) run.chip->eval();
        current = TapStep{0, 0, kNone};
        if (!tap.empty()) {
          current = tap.front();
          tap.pop_front();
        }
        DRIVE(tms, current.tms);
        DRIVE(tdi, current.tdi);
      }
    }

    for (Run& run : runs) run.chip->eval();

    // Compare every output of the two runs after each event
    if (compare_from >= 0 && cycle >= compare_from) {
      ++samples;
      const uint32_t first = outputs(*runs[0].chip);
      const uint32_t second = outputs(*runs[1].chip);
      if (first != second) {
        ++differing;
        for (int pin = 0; pin < kPinCount; ++pin) {
          const uint32_t a = pin_value(first, pin);
          const uint32_t b = pin_value(second, pin);
          if (a == b) continue;
          ++differences[pin];
          if (first_difference[pin] < 0) first_difference[pin] = cycle;
          if (reported < kReportLimit) {
            ++reported;
            std::printf("scan_enable: cycle %lld (%.3f ns): %s reads %s in the %s and %s in the %s\n",
                        static_cast<long long>(cycle), now / 1000.0, kPins[pin], value_text(a, pin).c_str(),
                        runs[0].name.c_str(), value_text(b, pin).c_str(), runs[1].name.c_str());
          }
        }
      }

      // Collect the packets and marks as the drive samples them, on the rising edge of tx_clk
      for (Run& run : runs) {
        const Vprc_chip& chip = *run.chip;
        if (chip.tx_clk && !run.previous_tx_clk) {
          if (chip.tx_mark) ++run.marks;
          if (chip.tx_valid) {
            if (run.packet.empty()) run.packet_cycle = cycle;
            char text[4];
            std::snprintf(text, sizeof text, "%02x", chip.tx_data);
            run.packet += text;
          } else if (!run.packet.empty()) {
            run.packets.push_back({run.packet_cycle, run.packet});
            run.packet.clear();
          }
        }
        run.previous_tx_clk = chip.tx_clk;
      }
    }

    // Read STATUS once the first run has sent every expected packet, then stop a little later.
    if (played && end_cycle < 0) {
      const bool all_sent = runs[0].packets.size() >= stimulus.packets.size() && runs[0].packet.empty();
      if (all_sent && !status_queued) {
        status_queued = true;
        queue_read(tap, kIrStatus, 32, kStatus);
        std::printf("scan_enable: %zu packets sent by cycle %lld, reading STATUS\n", runs[0].packets.size(),
                    static_cast<long long>(cycle));
      }
      if (status_queued && tap.empty() && current.record == kNone && tdo_strobe < 0) {
        end_cycle = cycle + kTailCycles;
      } else if (cycle > played_cycle + kEndWait) {
        timed_out = true;
        end_cycle = cycle;
      }
    }
  }

  // Gather the TAP reads of each run
  int failures = 0;
  auto fail = [&](const std::string& message) {
    ++failures;
    std::printf("scan_enable: %s\n", message.c_str());
  };
  uint32_t read[2][3] = {};
  for (int index = 0; index < 2; ++index) {
    std::vector<int> bits[3];
    for (size_t sample = 0; sample < tap_records.size(); ++sample) {
      if (tap_records[sample] >= 0) bits[tap_records[sample]].push_back(runs[index].tdo_bits[sample]);
    }
    read[index][kIrShift] = bits_value(bits[kIrShift], 0, 8);
    read[index][kIdcode] = bits_value(bits[kIdcode], 0, 32);
    read[index][kStatus] = bits_value(bits[kStatus], 0, 32);
    const Run& run = runs[index];
    std::printf("scan_enable: %s: IR captures %02x, IDCODE %08x, STATUS %08x (errors %u, closed %u, "
                "skipped %u, test mode %u), %d marks, %zu packets\n",
                run.name.c_str(), read[index][kIrShift], read[index][kIdcode], read[index][kStatus],
                read[index][kStatus] & 0xFF, read[index][kStatus] >> 8 & 0xFF, read[index][kStatus] >> 16 & 0xF,
                read[index][kStatus] >> 20 & 1, run.marks, run.packets.size());
    for (size_t number = 0; number < run.packets.size(); ++number) {
      std::printf("scan_enable: %s: packet %zu from cycle %lld: %s\n", run.name.c_str(), number,
                  static_cast<long long>(run.packets[number].cycle), run.packets[number].bytes.c_str());
    }
  }

  // Judge the comparison
  std::printf("scan_enable: %lld samples compared from cycle %lld to %lld, %lld differ\n",
              static_cast<long long>(samples), static_cast<long long>(compare_from), static_cast<long long>(cycle),
              static_cast<long long>(differing));
  if (differing) {
    int64_t earliest = -1;
    for (int pin = 0; pin < kPinCount; ++pin) {
      if (first_difference[pin] >= 0 && (earliest < 0 || first_difference[pin] < earliest)) {
        earliest = first_difference[pin];
      }
    }
    std::string pins;
    for (int pin = 0; pin < kPinCount; ++pin) {
      if (first_difference[pin] == earliest) pins += std::string(pins.empty() ? "" : ", ") + kPins[pin];
    }
    std::printf("scan_enable: first difference at cycle %lld, %lld cycles after the release, on %s\n",
                static_cast<long long>(earliest), static_cast<long long>(earliest - release_cycle), pins.c_str());
  }
  for (int pin = 0; pin < kPinCount; ++pin) {
    if (differences[pin]) {
      fail(std::string(kPins[pin]) + " first differs at cycle " + std::to_string(first_difference[pin]) + ", in " +
           std::to_string(differences[pin]) + " samples");
    }
  }
  if (timed_out) {
    fail("time-out: " + std::to_string(runs[0].packets.size()) + " of " + std::to_string(stimulus.packets.size()) +
         " packets in the " + runs[0].name + " " + std::to_string(kEndWait) + " cycles after the stimulus ended");
  }

  // Require a whole packet from both runs, and the case file's packets and counts from the first
  for (const Run& run : runs) {
    int whole = 0;
    for (const Packet& packet : run.packets) whole += static_cast<int>(packet.bytes.size()) == 2 * kPacketBytes;
    if (whole == 0 || run.marks == 0) {
      fail("the " + run.name + " sent " + std::to_string(whole) +
           " packets of " + std::to_string(kPacketBytes) + " bytes and " + std::to_string(run.marks) + " marks");
    }
  }
  const Run& reference = runs[0];
  for (size_t number = 0; number < stimulus.packets.size() || number < reference.packets.size(); ++number) {
    const std::string seen = number < reference.packets.size() ? reference.packets[number].bytes : "none";
    const std::string expected = number < stimulus.packets.size() ? stimulus.packets[number] : "none";
    if (seen != expected) {
      fail(reference.name + ": packet " + std::to_string(number) + " is " + seen + ", the case file expects " +
           expected);
    } else if (static_cast<int>(seen.size()) != 2 * kPacketBytes) {
      fail(reference.name + ": packet " + std::to_string(number) + " is not " + std::to_string(kPacketBytes) +
           " bytes");
    }
  }
  if (read[0][kIrShift] != kIrCaptures) fail(reference.name + ": the two instruction loads do not both capture 0101");
  if ((read[0][kIdcode] & kIdcodeFixedMask) != kIdcodeFixed) {
    char text[64];
    std::snprintf(text, sizeof text, ": IDCODE %08x, bits 27:0 not %07x", read[0][kIdcode], kIdcodeFixed);
    fail(reference.name + text);
  }
  const uint32_t status = read[0][kStatus];
  const int counts[3][2] = {{static_cast<int>(status & 0xFF), stimulus.errors},
                            {static_cast<int>(status >> 16 & 0xF), stimulus.skipped},
                            {static_cast<int>(status >> 8 & 0xFF), stimulus.closed}};
  const char* const names[3] = {"errors", "skipped", "closed"};
  for (int count = 0; count < 3; ++count) {
    if (counts[count][1] >= 0 && counts[count][0] != counts[count][1]) {
      fail(reference.name + ": STATUS counts " + std::to_string(counts[count][0]) + " " + names[count] +
           ", the case file " + std::to_string(counts[count][1]));
    }
  }
  for (int index = 0; index < 2; ++index) {
    if (read[index][kStatus] >> 20 & 1) fail(runs[index].name + ": TEST_MODE reads 1");
  }

  for (Run& run : runs) run.chip->final();
  if (failures) {
    std::printf("scan_enable: FAILED, %d findings\n", failures);
    return 1;
  }
  std::printf("scan_enable: PASSED\n");
  return 0;
}
