// Curve unit harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vras_curve_unit.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

namespace {

struct Beat {
  unsigned kind = 0;
  unsigned last = 0;
  uint32_t cx[4] = {0, 0, 0, 0};
  uint32_t cy[4] = {0, 0, 0, 0};
  unsigned k = 0;
  unsigned winding = 0;
  unsigned hop = 0;
  unsigned gain = 0;
  unsigned delay = 0;
};

struct Options {
  std::string stimulus;
  std::string result;
  std::string trace;
  unsigned seed = 1;
  unsigned hold_percent = 0;
  unsigned gap_percent = 0;
  unsigned hold_burst = 0;
  unsigned hold_on = 0;
  unsigned hold_off = 0;
  uint64_t max_cycles = 2000000;
  uint64_t reset_at = 0;
  size_t restart_beat = 0;
};

Options parse(int argc, char** argv) {
  Options options;
  for (int index = 1; index + 1 < argc; index += 2) {
    std::string name = argv[index];
    std::string value = argv[index + 1];
    if (name == "--stimulus") options.stimulus = value;
    else if (name == "--result") options.result = value;
    else if (name == "--trace") options.trace = value;
    else if (name == "--seed") options.seed = std::stoul(value);
    else if (name == "--hold") options.hold_percent = std::stoul(value);
    else if (name == "--gap") options.gap_percent = std::stoul(value);
    else if (name == "--burst") options.hold_burst = std::stoul(value);
    else if (name == "--hold-on") options.hold_on = std::stoul(value);
    else if (name == "--hold-off") options.hold_off = std::stoul(value);
    else if (name == "--cycles") options.max_cycles = std::stoull(value);
    else if (name == "--reset-at") options.reset_at = std::stoull(value);
    else if (name == "--restart") options.restart_beat = std::stoul(value);
  }
  return options;
}

std::vector<Beat> load(const std::string& path) {
  std::vector<Beat> beats;
  std::ifstream input(path);
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty()) continue;
    std::istringstream fields(line);
    Beat beat;
    fields >> beat.kind >> beat.last;
    for (auto& value : beat.cx) fields >> value;
    for (auto& value : beat.cy) fields >> value;
    fields >> beat.k >> beat.winding >> beat.hop >> beat.gain;
    if (!(fields >> beat.delay)) beat.delay = 0;
    beats.push_back(beat);
  }
  return beats;
}

// Pack four fields of a given width into a wide port
template <typename Wide>
void pack(Wide& port, const uint32_t* values, unsigned width, unsigned words) {
  for (unsigned word = 0; word < words; word++) port[word] = 0;
  for (unsigned index = 0; index < 4; index++) {
    for (unsigned bit = 0; bit < width; bit++) {
      unsigned position = index * width + bit;
      if ((values[index] >> bit) & 1u) port[position / 32] |= 1u << (position % 32);
    }
  }
}

int64_t signed_field(uint64_t value, unsigned width) {
  uint64_t mask = (uint64_t{1} << width) - 1;
  value &= mask;
  if (value >> (width - 1)) return static_cast<int64_t>(value) - static_cast<int64_t>(mask + 1);
  return static_cast<int64_t>(value);
}

}  // namespace

int main(int argc, char** argv) {
  Options options = parse(argc, argv);
  std::vector<Beat> beats = load(options.stimulus);
  std::mt19937 random(options.seed);
  std::uniform_int_distribution<unsigned> percent(0, 99);

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  auto dut = std::make_unique<Vras_curve_unit>(context.get());
  std::ofstream result(options.result);
#if VM_TRACE
  VerilatedVcdC* trace = nullptr;
  if (!options.trace.empty()) {
    context->traceEverOn(true);
    trace = new VerilatedVcdC;
    dut->trace(trace, 99);
    trace->open(options.trace.c_str());
  }
  uint64_t trace_time = 0;
#define TRACE_DUMP() if (trace) trace->dump(trace_time++)
#else
#define TRACE_DUMP()
#endif

  // Reset with every gate open
  dut->clk = 0;
  dut->rst_n = 0;
  dut->scan_en = 0;
  dut->hold = 0;
  dut->dec_valid = 0;
  for (int cycle = 0; cycle < 20; cycle++) {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  }
  dut->rst_n = 1;

  size_t next = 0;
  uint64_t cycle = 0;
  uint64_t rows = 0;
  uint64_t unheld = 0;
  uint64_t idle_cycles = 0;
  unsigned burst_left = 0;
  bool offered = false;
  unsigned waited = 0;
  std::ostringstream row_text;
  int64_t first_beat = -1;

  std::cout << "harness: " << beats.size() << " beats, hold " << options.hold_percent
            << "%, input gaps " << options.gap_percent << "%";
  if (options.hold_on) std::cout << ", hold pattern " << options.hold_on << " on " << options.hold_off << " off";
  std::cout << std::endl;

  while (cycle < options.max_cycles) {
    dut->clk = 0;

    // Reset in mid-traffic, then go on with the second stream
    if (options.reset_at && cycle == options.reset_at) {
      std::cout << "harness: reset at cycle " << cycle << std::endl;
      result << "reset " << cycle << "\n";
      dut->rst_n = 0;
      dut->dec_valid = 0;
      dut->hold = 0;
      for (int count = 0; count < 16; count++) {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycle++;
      }
      dut->clk = 0;
      dut->rst_n = 1;
      next = options.restart_beat;
      offered = false;
      rows = 0;
      row_text.str("");
      first_beat = -1;
      burst_left = 0;
      unheld = 0;
    }

    // Raster hold: a fixed on and off pattern, single cycles or bursts
    bool hold = false;
    if (options.hold_on) {
      hold = cycle % (options.hold_on + options.hold_off) < options.hold_on;
    } else if (burst_left > 0) {
      hold = true;
      burst_left--;
    } else if (options.hold_percent && percent(random) < options.hold_percent) {
      hold = true;
      if (options.hold_burst) burst_left = random() % options.hold_burst;
    }
    dut->hold = hold;

    // Input beat after its own idle cycles, with random gaps; an offered beat stays until taken
    if (next < beats.size() && !offered && waited < beats[next].delay) {
      waited++;
      dut->dec_valid = 0;
    } else if (next < beats.size() && (offered || percent(random) >= options.gap_percent)) {
      const Beat& beat = beats[next];
      dut->dec_valid = 1;
      dut->dec_kind = beat.kind;
      dut->dec_last = beat.last;
      pack(dut->dec_cx, beat.cx, 17, 3);
      pack(dut->dec_cy, beat.cy, 19, 3);
      dut->dec_k = beat.k;
      dut->dec_winding = beat.winding;
      dut->dec_cfg_hop = beat.hop;
      dut->dec_cfg_gain = beat.gain;
      offered = true;
    } else {
      dut->dec_valid = 0;
    }
    dut->eval();

    // Lanes count only in cycles the tile is not held
    if (!hold) {
      for (unsigned lane = 0; lane < 2; lane++) {
        if ((dut->lane_valid >> lane) & 1u) {
          int64_t x0 = signed_field(dut->lane_x0 >> (18 * lane), 18);
          int64_t x1 = signed_field(dut->lane_x1 >> (18 * lane), 18);
          unsigned y0 = (dut->lane_y0 >> (9 * lane)) & 0x1ff;
          unsigned y1 = (dut->lane_y1 >> (9 * lane)) & 0x1ff;
          unsigned slope = (dut->lane_slope >> (17 * lane)) & 0x1ffff;
          unsigned winding = (dut->lane_winding >> lane) & 1u;
          row_text << " " << lane << ":" << x0 << "," << y0 << "," << x1 << "," << y1 << ","
                   << slope << "," << winding;
          if (first_beat < 0) first_beat = static_cast<int64_t>(cycle);
        }
      }
      if (dut->row_end) {
        result << "row " << rows << " " << cycle << " " << first_beat << " " << unsigned(dut->row_apply)
               << " " << unheld << row_text.str() << "\n";
        row_text.str("");
        first_beat = -1;
        rows++;
        if (rows % 256 == 0) std::cout << "harness: " << rows << " rows at cycle " << cycle << std::endl;
      }
    }
    if (!hold) unheld++;
    if (dut->cfg_valid) {
      result << "cfg " << cycle << " " << unsigned(dut->cfg_hop) << " " << unsigned(dut->cfg_data) << "\n";
    }
    if (dut->drop_overflow) result << "drop " << cycle << "\n";
    if (dut->overflow) result << "overflow " << cycle << "\n";

    // Transfer on the rising edge
    if (dut->dec_valid && dut->dec_ready) {
      if (beats[next].kind == 2) result << "marker " << cycle << "\n";
      next++;
      offered = false;
      waited = 0;
    }
    TRACE_DUMP();
    dut->clk = 1;
    dut->eval();
    TRACE_DUMP();
    cycle++;

    // Stop once every beat is in and the unit has gone idle
    if (next == beats.size() && dut->idle) {
      idle_cycles++;
      if (idle_cycles > 16) break;
    } else {
      idle_cycles = 0;
    }
  }

  result << "end " << cycle << " " << next << " " << rows << "\n";
  std::cout << "harness: stopped at cycle " << cycle << " with " << next << " of " << beats.size()
            << " beats taken and " << rows << " rows" << std::endl;
  dut->final();
#if VM_TRACE
  if (trace) trace->close();
#endif
  return 0;
}
