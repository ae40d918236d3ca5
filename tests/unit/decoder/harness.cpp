// Contour decoder harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "Vras_contour_decoder.h"
#include "verilated.h"

struct Transfer {
    unsigned type;
    uint32_t word[4];
};

static std::vector<Transfer> read_stimulus(const char* path) {
    std::vector<Transfer> transfers;
    FILE* file = std::fopen(path, "r");
    if (!file) {
        std::perror(path);
        std::exit(2);
    }
    Transfer transfer;
    while (std::fscanf(file, "%u %8x %8x %8x %8x", &transfer.type, &transfer.word[3],
                       &transfer.word[2], &transfer.word[1], &transfer.word[0]) == 5) {
        transfers.push_back(transfer);
    }
    std::fclose(file);
    return transfers;
}

// Print a wide output as one hex number, most significant word first
static void print_wide(FILE* file, const uint32_t* words, int count) {
    for (int index = count - 1; index >= 0; index--) {
        std::fprintf(file, "%08x", words[index]);
    }
}

int main(int argc, char** argv) {
    if (argc != 6) {
        std::fprintf(stderr, "usage: %s STIMULUS RESULT SEED VALID_PERCENT READY_PERCENT\n", argv[0]);
        return 2;
    }
    std::vector<Transfer> transfers = read_stimulus(argv[1]);
    FILE* result = std::fopen(argv[2], "w");
    if (!result) {
        std::perror(argv[2]);
        return 2;
    }
    std::mt19937 random(std::atoi(argv[3]));
    std::uniform_int_distribution<int> percent(0, 99);
    const int valid_percent = std::atoi(argv[4]);
    const int ready_percent = std::atoi(argv[5]);

    // Start every flop at a random value, as the data flops have no reset
    auto* context = new VerilatedContext;
    context->randReset(2);
    context->randSeed(std::atoi(argv[3]));
    auto* dut = new Vras_contour_decoder{context};

    // Hold reset for a few cycles
    dut->rst_n = 0;
    dut->scan_en = 0;
    dut->in_valid = 0;
    dut->out_ready = 0;
    for (int cycle = 0; cycle < 4; cycle++) {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    }
    dut->rst_n = 1;

    size_t next = 0;
    bool offered = false;
    long cycle = 0;
    long quiet = 0;
    long first_accept = -1;
    long last_beat = -1;
    long beats = 0;
    while (quiet < 64 && cycle < 50000000L) {
        dut->clk = 0;

        // Offer the next transfer and hold it until taken
        if (!offered && next < transfers.size() && percent(random) < valid_percent) {
            offered = true;
        }
        dut->in_valid = offered;
        if (offered) {
            dut->in_type = transfers[next].type;
            for (int index = 0; index < 4; index++) {
                dut->in_data[index] = transfers[next].word[index];
            }
        }
        dut->out_ready = percent(random) < ready_percent;
        dut->eval();

        // Log what the edge will take
        if (dut->out_valid && dut->out_ready) {
            std::fprintf(result, "beat %u %u ", dut->out_kind, dut->out_last);
            print_wide(result, dut->out_cx.data(), 3);
            std::fputc(' ', result);
            print_wide(result, dut->out_cy.data(), 3);
            std::fprintf(result, " %u %u %u %u\n", dut->out_k, dut->out_winding,
                         dut->out_cfg_hop, dut->out_cfg_gain);
            beats++;
            last_beat = cycle;
        }
        if (dut->drop_contract) {
            std::fprintf(result, "drop %ld\n", cycle);
        }
        if (offered && dut->in_ready) {
            if (first_accept < 0) {
                first_accept = cycle;
            }
            offered = false;
            next++;
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
        bool busy = next < transfers.size() || !dut->idle;
        quiet = busy ? 0 : quiet + 1;
    }
    std::fprintf(result, "end %zu %ld %ld %ld\n", next, beats, first_accept, last_beat);
    std::fclose(result);
    dut->final();
    delete dut;
    delete context;
    return 0;
}
