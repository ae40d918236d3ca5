// Tile test harness

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vras_tile.h"
#include "verilated.h"

static void set_wide(VlWide<8>& target, const std::string& hex) {
    for (int word = 0; word < 8; word++) {
        size_t end = hex.size() - 8 * word;
        target[word] = static_cast<uint32_t>(std::stoul(hex.substr(end - 8, 8), nullptr, 16));
    }
}

static std::string wide_hex(const VlWide<8>& source) {
    char text[65];
    for (int word = 7; word >= 0; word--)
        std::snprintf(text + 8 * (7 - word), 9, "%08x", source[word]);
    return std::string(text, 64);
}

static uint64_t field(std::istringstream& line) {
    std::string token;
    line >> token;
    return std::stoull(token, nullptr, 16);
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS TRACE [+verilator+...]\n", argv[0]);
        return 2;
    }
    std::ifstream stimulus(argv[1]);
    std::FILE* trace = std::fopen(argv[2], "w");
    if (!stimulus || !trace) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    Vras_tile tile;
    tile.clk = 0;
    tile.scan_en = 0;
    tile.west_scan = 0;
    tile.eval();

    std::string text;
    long cycle = 0;
    while (std::getline(stimulus, text)) {
        if (text.empty())
            continue;
        std::istringstream line(text);

        // Drive the inputs for this cycle
        tile.rst_n = field(line);
        tile.hold = field(line);
        tile.west_cmap_valid = field(line);
        std::string cmap;
        line >> cmap;
        set_wide(tile.west_cmap_data, cmap);
        tile.west_lane_valid = field(line);
        tile.west_lane_winding = field(line);
        tile.west_lane_x0 = field(line);
        tile.west_lane_y0 = field(line);
        tile.west_lane_x1 = field(line);
        tile.west_lane_y1 = field(line);
        tile.west_lane_slope = field(line);
        tile.west_row_end = field(line);
        tile.west_row_apply = field(line);
        tile.west_carry = field(line);
        tile.west_cfg_valid = field(line);
        tile.west_cfg_hop = field(line);
        tile.west_cfg_data = field(line);
        tile.eval();

        // Record the outputs seen before the rising edge
        std::fprintf(trace, "%x %s %x %s %x %x %09llx %05x %09llx %05x %09llx %x %x %04x %x %x %02x %x\n",
                     tile.pix_valid, wide_hex(tile.pix_data).c_str(),
                     tile.east_cmap_valid, wide_hex(tile.east_cmap_data).c_str(),
                     tile.east_lane_valid, tile.east_lane_winding,
                     static_cast<unsigned long long>(tile.east_lane_x0), tile.east_lane_y0,
                     static_cast<unsigned long long>(tile.east_lane_x1), tile.east_lane_y1,
                     static_cast<unsigned long long>(tile.east_lane_slope),
                     tile.east_row_end, tile.east_row_apply, tile.east_carry,
                     tile.east_cfg_valid, tile.east_cfg_hop, tile.east_cfg_data, tile.east_scan);

        tile.clk = 1;
        tile.eval();
        tile.clk = 0;
        tile.eval();
        cycle++;
    }

    tile.final();
    std::fclose(trace);
    std::printf("harness: %ld cycles\n", cycle);
    return 0;
}
