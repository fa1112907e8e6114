// Scan shift bench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vanatase_ltc.h"
#include "verilated.h"

namespace {

constexpr int chain_count = 17;

struct Chain {
    int length = 0;
    int inverters = 0;
    int parity = 0;
    std::string clock;
    bool traced = false;
    std::vector<uint8_t> sequence;
    std::vector<uint8_t> seen;
    long compared = 0;
    long mismatches = 0;
    long first_mismatch = -1;
};

// Return the next bit of a 31-bit maximal length LFSR
uint8_t next_bit(uint32_t& state) {
    const uint32_t bit = ((state >> 30) ^ (state >> 27)) & 1u;
    state = ((state << 1) | bit) & 0x7fffffffu;
    return static_cast<uint8_t>(bit);
}

void set_clocks(Vanatase_ltc& top, int level) {
    top.core_clk = level;
    top.rxa_clk = level;
    top.rxb_clk = level;
    top.apb_clk = level;
}

// Find the delay and parity under which a chain's output best matches its input
void best_alignment(const Chain& chain, long cycles, long bits, long& delay, int& parity, long& matches) {
    delay = -1;
    parity = 0;
    matches = -1;
    for (long d = 1; d + bits <= cycles; ++d) {
        long same = 0;
        for (long k = 0; k < bits; ++k) {
            same += chain.seen[d + k] == chain.sequence[k];
        }
        for (int p = 0; p < 2; ++p) {
            const long count = p ? bits - same : same;
            if (count > matches) {
                matches = count;
                delay = d;
                parity = p;
            }
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: scan_shift_bench CHAINS\n");
        return 2;
    }

    // Read the traced chains
    std::vector<Chain> chains(chain_count);
    std::ifstream report(argv[1]);
    if (!report) {
        std::fprintf(stderr, "scan_shift: cannot read %s\n", argv[1]);
        return 2;
    }
    std::string line;
    int read = 0;
    while (std::getline(report, line)) {
        std::istringstream fields(line);
        int index;
        std::string status;
        Chain entry;
        if (!(fields >> index >> entry.length >> entry.inverters >> entry.parity >> entry.clock >> status)
            || index < 0 || index >= chain_count) {
            std::fprintf(stderr, "scan_shift: cannot parse chain line: %s\n", line.c_str());
            return 2;
        }
        entry.traced = status == "ok";
        chains[index] = entry;
        ++read;
    }
    if (read != chain_count) {
        std::fprintf(stderr, "scan_shift: %d chain lines, expected %d\n", read, chain_count);
        return 2;
    }

    // Make a sequence twice the longest chain for every chain
    int longest = 0;
    for (const Chain& chain : chains) {
        longest = std::max(longest, chain.length);
    }
    const long bits = 2L * longest;
    const long cycles = bits + longest;
    for (int index = 0; index < chain_count; ++index) {
        uint32_t state = 0x1234567u + 0x9e3779u * static_cast<uint32_t>(index + 1);
        chains[index].sequence.resize(cycles);
        for (long k = 0; k < cycles; ++k) {
            chains[index].sequence[k] = next_bit(state);
        }
        chains[index].seen.resize(cycles);
    }
    std::printf("scan_shift: shifting %ld bits through %d chains, %ld cycles\n", bits, chain_count, cycles);

    // Enter shift mode with the resets released and the other inputs at 0
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vanatase_ltc>(context.get());
    top->scan_en = 1;
    top->scan_mode = 1;
    top->core_rst_n = 1;
    top->rxa_rst_n = 1;
    top->rxb_rst_n = 1;
    top->apb_presetn = 1;
    set_clocks(*top, 0);
    top->eval();

    // Drive scan_in and sample scan_out while the clocks are low, then raise them
    for (long cycle = 0; cycle < cycles; ++cycle) {
        uint32_t scan_in = 0;
        for (int index = 0; index < chain_count; ++index) {
            scan_in |= static_cast<uint32_t>(chains[index].sequence[cycle]) << index;
        }
        top->scan_in = scan_in;
        set_clocks(*top, 0);
        top->eval();

        const uint32_t scan_out = top->scan_out;
        for (int index = 0; index < chain_count; ++index) {
            Chain& chain = chains[index];
            const uint8_t out = (scan_out >> index) & 1u;
            chain.seen[cycle] = out;
            const long position = cycle - chain.length;
            if (!chain.traced || position < 0 || position >= bits) {
                continue;
            }
            ++chain.compared;
            if (out != (chain.sequence[position] ^ chain.parity)) {
                if (chain.mismatches == 0) {
                    chain.first_mismatch = position;
                }
                ++chain.mismatches;
            }
        }

        set_clocks(*top, 1);
        top->eval();
    }
    top->final();

    // Report each chain
    int failed = 0;
    std::printf("scan_shift: chain  clock     length  inverters  parity  compared  mismatches\n");
    for (int index = 0; index < chain_count; ++index) {
        Chain& chain = chains[index];
        std::printf("scan_shift: %5d  %-8s  %6d  %9d  %6d  %8ld  %10ld\n", index, chain.clock.c_str(),
                    chain.length, chain.inverters, chain.parity, chain.compared, chain.mismatches);
        if (!chain.traced) {
            std::printf("FAIL chain %d: not compared, its trace failed\n", index);
            ++failed;
            continue;
        }
        if (chain.mismatches == 0 && chain.compared == bits) {
            continue;
        }
        ++failed;
        long delay;
        int parity;
        long matches;
        best_alignment(chain, cycles, bits, delay, parity, matches);
        std::printf("FAIL chain %d: %ld of %ld bits wrong, first at bit %ld\n", index, chain.mismatches,
                    chain.compared, chain.first_mismatch);
        if (matches == bits) {
            std::printf("FAIL chain %d: the sequence comes out after %ld flops at parity %d\n", index, delay, parity);
        } else {
            std::printf("FAIL chain %d: the sequence comes out after no delay; at best %ld of %ld bits agree\n",
                        index, matches, bits);
        }
    }
    std::printf("scan_shift: %d of %d chains shift as traced\n", chain_count - failed, chain_count);
    return failed ? 1 : 0;
}
