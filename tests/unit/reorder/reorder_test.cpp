// Reorder unit test

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vras_reorder.h"
#include "verilated.h"

namespace {

constexpr int kStrips = 8;
constexpr int kRowsPerBand = 32;
constexpr int kPixels = 32;
constexpr int kResetCycles = 16;

uint64_t mix(uint64_t value) {
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next() {
    state_ = mix(state_);
    return state_;
  }
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool percent(int chance) { return below(100) < chance; }

 private:
  uint64_t state_;
};

struct Segment {
  uint8_t pixel[kPixels];
};

// Give every pixel of every strip, row and traffic run its own value
Segment make_segment(uint64_t seed, int run, int row, int strip) {
  Segment segment;
  uint64_t word = 0;
  for (int pixel = 0; pixel < kPixels; pixel++) {
    if (pixel % 8 == 0) {
      word = mix(seed ^ (static_cast<uint64_t>(run) << 48) ^ (static_cast<uint64_t>(row) << 16) ^
                 (static_cast<uint64_t>(strip) << 8) ^ static_cast<uint64_t>(pixel));
    }
    segment.pixel[pixel] = static_cast<uint8_t>(word >> (8 * (pixel % 8)));
  }
  return segment;
}

struct Case {
  std::string name;
  int bands;
  int row_gap_extra;     // rows start 8 + [0, row_gap_extra] cycles apart
  int band_gap_extra;    // extra idle cycles before a band, at most
  int ready_percent;     // chance of pix_ready in a cycle outside a long stall
  int stall_permille;    // chance that a long stall starts
  int stall_length;      // longest stall in cycles
  bool alternate;        // pix_ready toggles every cycle
  bool valid_in_hold;    // tile valid stays high through hold
  int reset_after_beats; // beats before a reset in mid traffic, or -1
  bool expect_full_rate;
};

struct Traffic {
  std::vector<int> event_at;   // segment index presented in each cycle without hold
  std::vector<Segment> segments;
  std::vector<int> segment_tile;
  std::vector<int> expected;   // segment index of each output beat in order
};

// Schedule the tiles: row g at start time S, tile t presents its strip at S + t
Traffic make_traffic(const Case& test, Random& random, uint64_t seed, int run) {
  Traffic traffic;
  int rows = test.bands * kRowsPerBand;
  int start = 0;
  std::vector<int> first_segment(rows);
  for (int row = 0; row < rows; row++) {
    if (row > 0) {
      start += 8 + (test.row_gap_extra ? random.below(test.row_gap_extra + 1) : 0);
    }
    if (row % kRowsPerBand == 0 && test.band_gap_extra) {
      start += random.below(test.band_gap_extra + 1);
    }
    first_segment[row] = static_cast<int>(traffic.segments.size());
    for (int strip = 0; strip < kStrips; strip++) {
      int time = start + strip;
      if (static_cast<int>(traffic.event_at.size()) <= time) {
        traffic.event_at.resize(time + 1, -1);
      }
      traffic.event_at[time] = static_cast<int>(traffic.segments.size());
      traffic.segments.push_back(make_segment(seed, run, row, strip));
      traffic.segment_tile.push_back(strip);
    }
  }
  for (int band = 0; band < test.bands; band++) {
    for (int strip = 0; strip < kStrips; strip++) {
      for (int row = 0; row < kRowsPerBand; row++) {
        traffic.expected.push_back(first_segment[band * kRowsPerBand + row] + strip);
      }
    }
  }
  return traffic;
}

class Bench {
 public:
  explicit Bench(uint64_t seed) : context_(new VerilatedContext), seed_(seed) {
    context_->randReset(2);
    top_.reset(new Vras_reorder(context_.get()));
  }

  bool run(const Case& test, int case_index) {
    Random random(mix(seed_ ^ (static_cast<uint64_t>(case_index) << 32)));
    failures_ = 0;
    traffic_ = make_traffic(test, random, seed_, case_index * 2);
    reset_traffic();
    apply_reset();

    int stall_left = 0;
    int cycle = 0;
    int first_beat_cycle = -1;
    int last_beat_cycle = -1;
    int hold_cycles = 0;
    int delivered_total = 0;
    bool reset_done = test.reset_after_beats < 0;
    int limit = 600 * (test.bands + 2) * (test.stall_length + 10);

    while (next_beat_ < static_cast<int>(traffic_.expected.size()) && cycle < limit) {
      bool hold = top_->hold;
      hold_cycles += hold;

      // Reset in mid traffic, then start a fresh run in the first cycle after it
      if (!reset_done && delivered_total >= test.reset_after_beats) {
        std::printf("  reset after %d beats, cycle %d\n", delivered_total, cycle);
        reset_done = true;
        Random run_random(mix(seed_ ^ 0x5a5aull ^ static_cast<uint64_t>(case_index)));
        Traffic fresh = make_traffic(test, run_random, seed_, case_index * 2 + 1);
        apply_reset_mid(fresh);
        cycle += kResetCycles;
        continue;
      }

      // Drive the tiles, which freeze while hold is high
      int event = time_ < static_cast<int>(traffic_.event_at.size()) ? traffic_.event_at[time_] : -1;
      bool present = event >= 0 && (!hold || test.valid_in_hold);
      drive_tiles(present ? event : -1);

      // Drive pix_ready
      bool ready;
      if (test.alternate) {
        ready = (cycle & 1) != 0;
      } else if (stall_left > 0) {
        stall_left--;
        ready = false;
      } else if (test.stall_permille && random.below(1000) < test.stall_permille) {
        stall_left = 1 + random.below(test.stall_length);
        ready = false;
      } else {
        ready = random.percent(test.ready_percent);
      }
      top_->pix_ready = ready;
      top_->clk = 0;
      top_->eval();

      // Check the beat taken at this edge
      if (top_->pix_valid && ready) {
        check_beat(cycle);
        delivered_total++;
        if (first_beat_cycle < 0) {
          first_beat_cycle = cycle;
        }
        last_beat_cycle = cycle;
      }

      // Check idle against the segments in flight
      if (captured_ > next_beat_ && top_->idle) {
        fail(cycle, "idle asserted with segments in flight");
      }

      top_->clk = 1;
      top_->eval();
      if (present && !hold) {
        captured_++;
      }
      if (!hold) {
        time_++;
      }
      cycle++;
      if (failures_ > 8) {
        break;
      }
    }

    // Let the block settle, then expect idle and no further beat
    top_->tile_pix_valid = 0;
    for (int extra = 0; extra < 8; extra++) {
      top_->pix_ready = 1;
      top_->clk = 0;
      top_->eval();
      if (top_->pix_valid) {
        fail(cycle, "beat beyond the expected sequence");
      }
      top_->clk = 1;
      top_->eval();
      cycle++;
    }
    if (!top_->idle) {
      fail(cycle, "idle not asserted after the last beat");
    }
    if (next_beat_ != static_cast<int>(traffic_.expected.size())) {
      std::printf("  lost beats: %d of %zu delivered in %d cycles\n", next_beat_, traffic_.expected.size(),
                  cycle);
      failures_++;
    }
    if (test.expect_full_rate) {
      int span = last_beat_cycle - first_beat_cycle + 1;
      if (hold_cycles != 0 || span != delivered_total) {
        std::printf("  not at full rate: %d beats over %d cycles, %d cycles of hold\n", delivered_total, span,
                    hold_cycles);
        failures_++;
      }
    }
    std::printf("  %d beats, %d cycles, %d cycles of hold\n", delivered_total, cycle, hold_cycles);
    return failures_ == 0;
  }

 private:
  void reset_traffic() {
    time_ = 0;
    next_beat_ = 0;
    captured_ = 0;
  }

  void drive_tiles(int segment) {
    top_->tile_pix_valid = 0;
    for (int word = 0; word < 64; word++) {
      top_->tile_pix_data[word] = 0;
    }
    if (segment < 0) {
      return;
    }
    int tile = traffic_.segment_tile[segment];
    top_->tile_pix_valid = 1u << tile;
    const Segment& data = traffic_.segments[segment];
    for (int pixel = 0; pixel < kPixels; pixel++) {
      int bit = 256 * tile + 8 * pixel;
      top_->tile_pix_data[bit / 32] |= static_cast<uint32_t>(data.pixel[pixel]) << (bit % 32);
    }
  }

  void check_beat(int cycle) {
    if (next_beat_ >= static_cast<int>(traffic_.expected.size())) {
      fail(cycle, "beat beyond the expected sequence");
      return;
    }
    const Segment& data = traffic_.segments[traffic_.expected[next_beat_]];
    for (int pixel = 0; pixel < kPixels; pixel++) {
      int bit = 8 * pixel;
      uint8_t seen = static_cast<uint8_t>(top_->pix_data[bit / 32] >> (bit % 32));
      if (seen != data.pixel[pixel]) {
        int band = next_beat_ / (kStrips * kRowsPerBand);
        int index = next_beat_ % (kStrips * kRowsPerBand);
        char text[160];
        std::snprintf(text, sizeof text, "beat %d (band %d strip %d row %d) pixel %d is %02x, expected %02x",
                      next_beat_, band, index / kRowsPerBand, index % kRowsPerBand, pixel, seen,
                      data.pixel[pixel]);
        fail(cycle, text);
        break;
      }
    }
    next_beat_++;
  }

  void fail(int cycle, const std::string& text) {
    std::printf("  cycle %d: %s\n", cycle, text.c_str());
    failures_++;
  }

  void apply_reset() {
    top_->rst_n = 0;
    top_->scan_en = 0;
    top_->pix_ready = 0;
    drive_tiles(-1);
    for (int cycle = 0; cycle < kResetCycles; cycle++) {
      top_->clk = 0;
      top_->eval();
      top_->clk = 1;
      top_->eval();
    }
    top_->rst_n = 1;
  }

  // Take a beat presented in the first cycle of reset as the last of the old run
  void apply_reset_mid(const Traffic& fresh) {
    top_->rst_n = 0;
    drive_tiles(-1);
    for (int cycle = 0; cycle < kResetCycles; cycle++) {
      top_->pix_ready = 1;
      top_->clk = 0;
      top_->eval();
      if (top_->pix_valid) {
        if (cycle == 0) {
          check_beat(cycle);
        } else {
          fail(cycle, "pix_valid high after the first cycle of reset");
        }
      }
      top_->clk = 1;
      top_->eval();
    }
    top_->rst_n = 1;
    traffic_ = fresh;
    reset_traffic();
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vras_reorder> top_;
  uint64_t seed_;
  Traffic traffic_;
  int time_ = 0;
  int next_beat_ = 0;
  int captured_ = 0;
  int failures_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;

  // name, bands, row gap, band gap, ready %, stall permille, stall length, alternate, valid in hold, reset, full rate
  const std::vector<Case> cases = {
      {"full rate, pix_ready high", 4, 0, 0, 100, 0, 1, false, false, -1, true},
      {"full rate, random pix_ready", 4, 0, 0, 70, 0, 1, false, false, -1, false},
      {"full rate, random pix_ready, valid kept in hold", 4, 0, 0, 70, 0, 1, false, true, -1, false},
      {"full rate, pix_ready alternating", 3, 0, 0, 100, 0, 1, true, false, -1, false},
      {"full rate, long stalls", 4, 0, 0, 95, 10, 300, false, true, -1, false},
      {"full rate, one-cycle stalls", 4, 0, 0, 95, 0, 1, false, false, -1, false},
      {"slow rows, random pix_ready", 3, 12, 0, 60, 2, 40, false, true, -1, false},
      {"gaps between bands, random pix_ready", 4, 2, 600, 80, 3, 100, false, false, -1, false},
      {"pix_ready mostly low", 2, 0, 0, 10, 0, 1, false, true, -1, false},
      {"reset in mid traffic", 4, 0, 0, 75, 5, 30, false, false, 300, false},
      {"reset in a stall", 3, 0, 0, 50, 20, 200, false, true, 100, false},
  };

  int passed = 0;
  int failed = 0;
  Bench bench(seed);
  std::printf("reorder test, seed %llu\n", static_cast<unsigned long long>(seed));
  for (size_t index = 0; index < cases.size(); index++) {
    std::printf("case %zu: %s\n", index, cases[index].name.c_str());
    bool ok = bench.run(cases[index], static_cast<int>(index));
    std::printf("  %s\n", ok ? "pass" : "FAIL");
    if (ok) {
      passed++;
    } else {
      failed++;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
