// ----------------------------------------------------------------------------
// atpg.h   Faults, patterns, simulation and test generation
// ----------------------------------------------------------------------------
#pragma once

#include "model.h"

#include <random>
#include <string>
#include <vector>

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

enum FaultModel { STUCK_AT, TRANSITION };

enum FaultClass { UNDECIDED, DETECTED, UNTESTABLE, ABORTED, UNDETECTED };

enum Proof { PROOF_NONE, PROOF_TIED, PROOF_HELD, PROOF_BLOCKED, PROOF_UNUSED, PROOF_REDUNDANT };

enum Reach { REACH_OBSERVED, REACH_HIDDEN, REACH_BLOCKED, REACH_NONE };

struct Fault {
  int site;
  int value;               // stuck-at value, or the initial value of a transition
  int representative = -1; // equivalence class head
  FaultClass klass = UNDECIDED;
  Proof proof = PROOF_NONE;
  std::string reason;      // why a fault stays undetected
  int pattern = -1;        // first detecting pattern
};

struct FaultList {
  FaultModel model;
  std::vector<Fault> faults;          // every pin fault, uncollapsed
  std::vector<int> collapsed;         // representatives
};

// one injection: a forced node, or a forced gate input
struct Injection {
  int node = -1;
  int gate = -1, input = -1;
  int value;               // forced value
  bool pulse;              // on the pulse plane
};

std::vector<Injection> injections(const Design &design, int site, int value);
FaultList make_faults(Design &design, FaultModel model);

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

// Control vector: pattern inputs, then scan enable, then scan flops in chain order.
struct Cube {
  std::vector<int8_t> bits;          // 0, 1 or -1 for free
};

struct Pattern {
  std::vector<uint8_t> bits;         // filled control vector
  std::string kind;                  // capture, reset or chain
};

struct Controls {
  int inputs = 0;                    // pattern inputs
  int scan_enable = 0;               // index of scan enable
  int reset = 0;                     // index of the reset input
  int flops = 0;
  int size = 0;
  std::vector<int> flop_of;          // control index of each scan flop (design.scan_flops order)
};

Controls make_controls(const Design &design);
std::string pattern_kind(const Controls &controls, const std::vector<uint8_t> &bits);

// ----------------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------------

struct Frames {
  std::vector<Tri> first, second;    // node values, second only for transition
};

// With a generator, every X source takes random values, as a real device would.
void simulate(const Design &design, const Controls &controls, const std::vector<Pattern> &patterns,
              size_t start, FaultModel model, Frames &frames, std::mt19937_64 *x_values = nullptr);
uint64_t output_mask(const Controls &controls, const std::vector<Pattern> &patterns, size_t start);

// Detects every fault in the list against one batch of up to 64 patterns.
// Returns each target fault with the patterns of the batch that detect it.
std::vector<std::pair<int, uint64_t>> fault_simulate(const Design &design, const FaultList &list,
                                                     const std::vector<int> &targets, const Frames &frames,
                                                     uint64_t valid, uint64_t strobe, int threads);
std::vector<int> open_faults(const FaultList &list);

// ----------------------------------------------------------------------------
// Analysis and generation
// ----------------------------------------------------------------------------

struct Constants {
  std::vector<Tri> value;            // node values with only the held ports known
};

Constants propagate_constants(const Design &design, const Controls &controls);
void classify_structural(Design &design, FaultList &list, const Constants &constants);

struct GenerateOptions {
  int threads = 8;
  int conflicts = 2000;
  uint64_t seed = 1;
  int random_batches = 64;
  double toggle = 0.25;
};

void generate(const Design &design, const Controls &controls, FaultList &list,
              const Constants &constants, const GenerateOptions &options, std::vector<Pattern> &patterns);

void explain_site(const Design &design, const Constants &constants, const std::string &site);
long check_proofs(const Design &design, const Controls &controls, const FaultList &list, int batches,
                  uint64_t seed, int threads);
std::string class_name(FaultClass klass);
std::string proof_name(Proof proof);
