// Shift a pattern through every scan chain of the netlist and time its return

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vhdmb.h"
#include "verilated.h"

static const int chains = 16;

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* chain_file = argc > 1 ? argv[argc - 1] : "";

  // Chain lengths from the chain list
  std::vector<int> lengths(chains, -1);
  std::ifstream list(chain_file);
  std::string line;
  while (std::getline(list, line)) {
    std::istringstream words(line);
    std::string word, clock_word, clock, length_word;
    int chain, length;
    if (words >> word >> chain >> clock_word >> clock >> length_word >> length && word == "chain" &&
        chain >= 0 && chain < chains) {
      lengths[chain] = length;
    }
  }
  int longest = 0;
  for (int chain = 0; chain < chains; chain++) {
    if (lengths[chain] < 1) {
      printf("FAIL chain %d missing from %s\n", chain, chain_file);
      return 1;
    }
    longest = std::max(longest, lengths[chain]);
  }

  // Patterns
  // Each chain gets its own pattern: a lone 1 at its own offset in zeros, then a 23-bit LFSR
  // sequence from its own seed, so that crossed chains cannot pass.
  const int lead = 2 * chains + 8;
  const int pattern_length = lead + 2 * longest;
  std::vector<std::vector<int>> patterns(chains, std::vector<int>(pattern_length, 0));
  for (int chain = 0; chain < chains; chain++) {
    patterns[chain][4 + 2 * chain] = 1;
    uint32_t lfsr = 0x5a5a5 + 7919 * chain;
    for (int bit = lead; bit < pattern_length; bit++) {
      uint32_t feedback = ((lfsr >> 22) ^ (lfsr >> 17)) & 1;
      lfsr = ((lfsr << 1) | feedback) & 0x7fffff;
      patterns[chain][bit] = feedback;
    }
  }

  // Shift mode
  // Resets stay high, which the synchronizers pass straight through in test mode.
  Vhdmb* top = new Vhdmb;
  top->scan_en = 1;
  top->test_mode = 1;
  top->core_rst_n = 1;
  top->cfg_rst_n = 1;
  top->core_clk = 0;
  top->cfg_clk = 0;
  top->eval();

  // Both clocks at 100 MHz, cfg_clk a quarter period behind
  const int cycles = pattern_length + longest + 8;
  std::vector<std::vector<int>> outputs(chains, std::vector<int>(cycles, 0));
  for (int cycle = 0; cycle < cycles; cycle++) {
    uint32_t scan_in = 0;
    for (int chain = 0; chain < chains; chain++) {
      if (cycle < pattern_length && patterns[chain][cycle]) {
        scan_in |= 1u << chain;
      }
    }
    top->scan_in = scan_in;
    top->eval();
    top->core_clk = 1;
    top->eval();
    top->cfg_clk = 1;
    top->eval();
    top->core_clk = 0;
    top->eval();
    top->cfg_clk = 0;
    top->eval();
    for (int chain = 0; chain < chains; chain++) {
      outputs[chain][cycle] = (top->scan_out >> chain) & 1;
    }
  }

  // Delay and polarity of each chain
  // After edge k a chain of n flops shows the bit that entered at edge k - n + 1.
  int failures = 0;
  for (int chain = 0; chain < chains; chain++) {
    int found = 0;
    int inverted = 0;
    for (int delay = 1; delay <= longest + 8 && !found; delay++) {
      for (int polarity = 0; polarity < 2 && !found; polarity++) {
        bool match = true;
        for (int bit = 0; bit < pattern_length && match; bit++) {
          match = outputs[chain][bit + delay - 1] == (patterns[chain][bit] ^ polarity);
        }
        if (match) {
          found = delay;
          inverted = polarity;
        }
      }
    }
    if (found == lengths[chain] && !inverted) {
      printf("PASS chain %2d: %d flops, pattern returned after %d cycles, not inverted\n", chain,
             lengths[chain], found);
      continue;
    }
    failures++;
    if (found) {
      printf("FAIL chain %d: pattern returned after %d cycles%s, the chain list gives %d flops\n", chain,
             found, inverted ? " inverted" : "", lengths[chain]);
      continue;
    }
    int source = -1;
    for (int other = 0; other < chains && source < 0; other++) {
      for (int delay = 1; delay <= longest + 8 && source < 0; delay++) {
        bool match = true;
        for (int bit = 0; bit < pattern_length && match; bit++) {
          match = (outputs[chain][bit + delay - 1] ^ patterns[other][bit]) ==
                  (outputs[chain][delay - 1] ^ patterns[other][0]);
        }
        if (match && other != chain) {
          source = other;
        }
      }
    }
    if (source >= 0) {
      printf("FAIL chain %d: scan_out[%d] carries the pattern of scan_in[%d]\n", chain, chain, source);
    } else {
      printf("FAIL chain %d: scan_out[%d] never returns the pattern of scan_in[%d]\n", chain, chain, chain);
    }
  }

  delete top;
  if (failures) {
    printf("scan shift failed on %d of %d chains\n", failures, chains);
    return 1;
  }
  printf("scan shift passed on %d chains, %d cycles\n", chains, cycles);
  return 0;
}
