// ----------------------------------------------------------------------------
// generate.cpp   Random and SAT-based pattern generation
// ----------------------------------------------------------------------------
#include "atpg.h"

#include <cadical.hpp>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <random>
#include <stdexcept>
#include <thread>
#include <unordered_map>

namespace {

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// ----------------------------------------------------------------------------
// Fill
// ----------------------------------------------------------------------------

// Free scan cells repeat the nearest care bit toward the scan input, so the
// load shifts few transitions; free inputs take their quiet values.
Pattern fill_cube(const Design &design, const Controls &controls, const Cube &cube) {
  Pattern pattern;
  pattern.bits.assign(controls.size, 0);
  for (int i = 0; i < controls.inputs; i++) pattern.bits[i] = cube.bits[i] < 0 ? 0 : cube.bits[i];
  pattern.bits[controls.reset] = cube.bits[controls.reset] < 0 ? 1 : cube.bits[controls.reset];
  pattern.bits[controls.scan_enable] = cube.bits[controls.scan_enable] < 0 ? 0 : cube.bits[controls.scan_enable];
  int position = controls.inputs + 1;
  for (auto &chain : design.chains) {
    int first = -1;
    for (size_t k = 0; k < chain.cells.size(); k++)
      if (cube.bits[position + k] >= 0) { first = cube.bits[position + k]; break; }
    int last = first < 0 ? 0 : first;
    for (size_t k = 0; k < chain.cells.size(); k++) {
      int8_t bit = cube.bits[position + k];
      if (bit >= 0) last = bit;
      pattern.bits[position + k] = (uint8_t)last;
    }
    position += (int)chain.cells.size();
  }
  pattern.kind = pattern_kind(controls, pattern.bits);
  return pattern;
}

Pattern random_pattern(const Design &design, const Controls &controls, std::mt19937_64 &rng, double toggle,
                       const std::string &kind) {
  Pattern pattern;
  pattern.bits.assign(controls.size, 0);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  for (int i = 0; i < controls.inputs; i++) pattern.bits[i] = rng() & 1;
  pattern.bits[controls.reset] = kind != "reset";
  pattern.bits[controls.scan_enable] = kind == "chain";
  int position = controls.inputs + 1;
  for (auto &chain : design.chains) {
    int bit = rng() & 1;
    for (size_t k = 0; k < chain.cells.size(); k++) {
      if (uniform(rng) < toggle) bit ^= 1;
      pattern.bits[position + k] = (uint8_t)bit;
    }
    position += (int)chain.cells.size();
  }
  pattern.kind = kind;
  return pattern;
}

// ----------------------------------------------------------------------------
// SAT encoding
// ----------------------------------------------------------------------------

struct Lit2 {
  int one, zero;
};

struct Encoder {
  const Design &design;
  const Controls &controls;
  const Constants &constants;
  bool transition;
  bool relaxed;                     // X sources become free variables
  CaDiCaL::Solver solver;
  int vars = 0;
  int T;
  std::unordered_map<int, int> control_var;          // control index to variable
  std::vector<int> control_of_node;                  // node to control index or -1
  std::vector<Lit2> good1, good2, faulty;
  std::vector<uint8_t> have1, have2, have_faulty;
  std::vector<uint8_t> in_cone;
  std::vector<int> relaxed_var;
  bool used_x = false;                // an X reached the encoding

  Encoder(const Design &d, const Controls &c, const Constants &k, bool t, bool r, const std::vector<int> &node_control)
      : design(d), controls(c), constants(k), transition(t), relaxed(r), control_of_node(node_control) {
    T = fresh();
    solver.add(T);
    solver.add(0);
    size_t n = d.nodes.size();
    good1.resize(n); have1.assign(n, 0);
    if (transition) { good2.resize(n); have2.assign(n, 0); }
    faulty.resize(n); have_faulty.assign(n, 0);
    in_cone.assign(n, 0);
  }

  int fresh() { return ++vars; }
  void clause(std::initializer_list<int> lits) {
    for (int l : lits) solver.add(l);
    solver.add(0);
  }

  int land(int a, int b) {
    if (a == -T || b == -T || a == -b) return -T;
    if (a == T) return b;
    if (b == T || a == b) return a;
    int v = fresh();
    clause({-v, a});
    clause({-v, b});
    clause({v, -a, -b});
    return v;
  }
  int lor(int a, int b) { return -land(-a, -b); }
  int lxor(int a, int b) {
    if (a == T) return -b;
    if (a == -T) return b;
    if (b == T) return -a;
    if (b == -T) return a;
    if (a == b) return -T;
    if (a == -b) return T;
    int v = fresh();
    clause({-v, a, b});
    clause({-v, -a, -b});
    clause({v, -a, b});
    clause({v, a, -b});
    return v;
  }
  int lmux(int s, int a, int b) {
    if (s == T) return b;
    if (s == -T) return a;
    if (a == b) return a;
    int v = fresh();
    clause({s, -a, v});
    clause({s, a, -v});
    clause({-s, -b, v});
    clause({-s, b, -v});
    return v;
  }

  static bool two(const Lit2 &x) { return x.zero == -x.one; }
  Lit2 konst(int value) { return value ? Lit2{T, -T} : Lit2{-T, T}; }
  Lit2 unknown() { return Lit2{-T, -T}; }

  Lit2 tri_and(Lit2 a, Lit2 b) {
    int one = land(a.one, b.one);
    if (two(a) && two(b)) return {one, -one};
    return {one, lor(a.zero, b.zero)};
  }
  Lit2 tri_or(Lit2 a, Lit2 b) {
    int one = lor(a.one, b.one);
    if (two(a) && two(b)) return {one, -one};
    return {one, land(a.zero, b.zero)};
  }
  Lit2 tri_xor(Lit2 a, Lit2 b) {
    if (two(a) && two(b)) {
      int one = lxor(a.one, b.one);
      return {one, -one};
    }
    return {lor(land(a.one, b.zero), land(a.zero, b.one)), lor(land(a.one, b.one), land(a.zero, b.zero))};
  }
  Lit2 tri_mux(Lit2 s, Lit2 a, Lit2 b) {
    if (two(s) && two(a) && two(b)) {
      int one = lmux(s.one, a.one, b.one);
      return {one, -one};
    }
    return {lor(lor(land(s.zero, a.one), land(s.one, b.one)), land(a.one, b.one)),
            lor(lor(land(s.zero, a.zero), land(s.one, b.zero)), land(a.zero, b.zero))};
  }

  Lit2 run(const Program &program, const std::vector<Lit2> &in) {
    Lit2 stack[32];
    int top = 0;
    for (const Instr &instr : program.code) {
      switch (instr.op) {
      case OP_IN: stack[top++] = in[instr.arg]; break;
      case OP_C0: stack[top++] = konst(0); break;
      case OP_C1: stack[top++] = konst(1); break;
      case OP_CX: stack[top++] = unknown(); used_x = true; break;
      case OP_NOT: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
      case OP_AND: { Lit2 b = stack[--top]; stack[top - 1] = tri_and(stack[top - 1], b); break; }
      case OP_OR: { Lit2 b = stack[--top]; stack[top - 1] = tri_or(stack[top - 1], b); break; }
      case OP_XOR: { Lit2 b = stack[--top]; stack[top - 1] = tri_xor(stack[top - 1], b); break; }
      case OP_MUX: {
        Lit2 b = stack[--top]; Lit2 a = stack[--top];
        stack[top - 1] = tri_mux(stack[top - 1], a, b); break;
      }
      }
    }
    return stack[0];
  }

  int control(int index) {
    auto found = control_var.find(index);
    if (found != control_var.end()) return found->second;
    int v = fresh();
    control_var[index] = v;
    return v;
  }

  int free_x(int node) {
    if (relaxed_var.empty()) relaxed_var.assign(design.nodes.size() * (transition ? 2 : 1), 0);
    if (!relaxed_var[node]) relaxed_var[node] = fresh();
    return relaxed_var[node];
  }

  // sources of either frame
  Lit2 source(int node, int frame) {
    const Node &n = design.nodes[node];
    const Tri &c = constants.value[node];
    if (node == design.pulse_node) {
      if (transition) return konst(1);
      int r = control(controls.reset);
      return {r, -r};
    }
    if (node == design.scan_enable_node) {
      int s = control(controls.scan_enable);
      return {s, -s};
    }
    if (n.kind == NODE_STATE && frame == 2) {
      int capture = design.instances[n.instance].capture;
      return good(capture, 1);
    }
    int index = control_of_node[node];
    if (index >= 0) {
      if (transition && index == controls.reset) return konst(1);
      int v = control(index);
      return {v, -v};
    }
    if ((c.one | c.zero) & 1) return konst((int)(c.one & 1));
    if (relaxed) {
      int v = free_x(node + (frame == 2 ? (int)design.nodes.size() : 0));
      return {v, -v};
    }
    used_x = true;
    return unknown();
  }

  Lit2 good(int node, int frame) {
    std::vector<Lit2> &memo = frame == 1 ? good1 : good2;
    std::vector<uint8_t> &have = frame == 1 ? have1 : have2;
    if (have[node]) return memo[node];
    // iterative descent keeps deep cones off the call stack
    std::vector<std::pair<int, int>> stack{{node, 0}};
    while (!stack.empty()) {
      auto &[current, state] = stack.back();
      if (have[current]) { stack.pop_back(); continue; }
      int g = design.nodes[current].gate;
      if (g < 0) {
        Lit2 value = source(current, frame);
        memo[current] = value;
        have[current] = 1;
        stack.pop_back();
        continue;
      }
      const Gate &gate = design.gates[g];
      if (state == 0) {
        state = 1;
        for (auto &in : gate.inputs)
          if (!have[in.node]) stack.push_back({in.node, 0});
        continue;
      }
      std::vector<Lit2> in;
      for (auto &i : gate.inputs) in.push_back(memo[i.node]);
      Lit2 value = run(design.programs[gate.program], in);
      memo[current] = value;
      have[current] = 1;
      stack.pop_back();
    }
    return memo[node];
  }

  // node values of the frame that carries the fault
  int fault_frame() const { return transition ? 2 : 1; }
  Lit2 good_f(int node) { return good(node, fault_frame()); }
};

struct Outcome {
  int status = 0;          // 10 sat, 20 unsat, 0 limit
  bool used_x = false;
  Cube cube;
};

Outcome solve_fault(const Design &design, const Controls &controls, const Constants &constants,
                    const std::vector<int> &node_control, const FaultList &list, int fault_id, bool relaxed,
                    int conflicts) {
  const Fault &fault = list.faults[fault_id];
  bool transition = list.model == TRANSITION;
  Encoder e(design, controls, constants, transition, relaxed, node_control);
  std::vector<Injection> points = injections(design, fault.site, fault.value);

  // faulty cone
  std::vector<int> cone_gates;
  std::vector<uint8_t> forced(design.nodes.size(), 0);
  std::vector<int> frontier;
  std::vector<uint8_t> gate_in(design.gates.size(), 0);
  for (auto &p : points) {
    if (p.node >= 0) {
      forced[p.node] = 1;
      e.in_cone[p.node] = 1;
      for (int g : design.nodes[p.node].fanout) frontier.push_back(g);
    } else {
      frontier.push_back(p.gate);
    }
  }
  while (!frontier.empty()) {
    int g = frontier.back();
    frontier.pop_back();
    if (gate_in[g]) continue;
    gate_in[g] = 1;
    int out = design.gates[g].output;
    if (forced[out]) continue;
    cone_gates.push_back(g);
    e.in_cone[out] = 1;
    for (int f : design.nodes[out].fanout) frontier.push_back(f);
  }
  std::sort(cone_gates.begin(), cone_gates.end(), [&](int a, int b) {
    return design.nodes[design.gates[a].output].level < design.nodes[design.gates[b].output].level;
  });

  // injected values, each active only where a transition is launched
  std::vector<Lit2> injected(points.size());
  for (size_t i = 0; i < points.size(); i++) {
    const Injection &p = points[i];
    int node = p.node >= 0 ? p.node : design.gates[p.gate].inputs[p.input].node;
    Lit2 good = e.good_f(node);
    Lit2 stuck = e.konst(p.value);
    if (!transition) { injected[i] = stuck; continue; }
    Lit2 before = e.good(node, 1);
    int act = p.pulse ? e.land(before.one, good.one)
                      : (p.value ? e.land(before.one, good.zero) : e.land(before.zero, good.one));
    injected[i] = {e.lor(e.land(act, stuck.one), e.land(-act, good.one)),
                   e.lor(e.land(act, stuck.zero), e.land(-act, good.zero))};
  }
  for (size_t i = 0; i < points.size(); i++)
    if (points[i].node >= 0) {
      e.faulty[points[i].node] = injected[i];
      e.have_faulty[points[i].node] = 1;
    }

  auto faulty_of = [&](int node) -> Lit2 {
    if (e.have_faulty[node]) return e.faulty[node];
    return e.good_f(node);
  };
  std::vector<int> detect;
  for (int g : cone_gates) {
    const Gate &gate = design.gates[g];
    std::vector<Lit2> in;
    for (size_t k = 0; k < gate.inputs.size(); k++) {
      Lit2 value = faulty_of(gate.inputs[k].node);
      for (size_t i = 0; i < points.size(); i++)
        if (points[i].gate == g && points[i].input == (int)k) value = injected[i];
      in.push_back(value);
    }
    Lit2 value = e.run(design.programs[gate.program], in);
    e.faulty[gate.output] = value;
    e.have_faulty[gate.output] = 1;
    const Node &out = design.nodes[gate.output];
    bool observed = (out.kind == NODE_CAPTURE && design.instances[out.instance].scan) ||
                    (out.kind == NODE_OUTPUT && !transition);
    if (!observed) continue;
    Lit2 good = e.good_f(gate.output);
    int diff = e.lor(e.land(good.one, value.zero), e.land(good.zero, value.one));
    if (out.kind == NODE_OUTPUT) diff = e.land(diff, e.control(controls.reset));
    if (diff != -e.T) detect.push_back(diff);
  }
  Outcome outcome;
  outcome.used_x = e.used_x;
  if (detect.empty()) { outcome.status = 40; return outcome; }
  for (int d : detect) e.solver.add(d);
  e.solver.add(0);

  // protocol: a chain pattern keeps reset released
  if (!transition) e.clause({-e.control(controls.scan_enable), e.control(controls.reset)});

  e.solver.limit("conflicts", conflicts);
  outcome.status = e.solver.solve();
  outcome.used_x = e.used_x;
  if (outcome.status == 10) {
    outcome.cube.bits.assign(controls.size, -1);
    for (auto &cv : e.control_var) outcome.cube.bits[cv.first] = e.solver.val(cv.second) > 0 ? 1 : 0;
    if (transition) outcome.cube.bits[controls.reset] = 1;
  }
  return outcome;
}

// ----------------------------------------------------------------------------
// Cube reduction
// ----------------------------------------------------------------------------

// Three-valued detection is monotone, so a care bit that can turn X while the
// fault stays detected is free in every completion of the cube.
Cube reduce_cube(const Design &design, const Controls &controls, const FaultList &list, int fault, Cube cube) {
  auto to_pattern = [&](const Cube &c) {
    Pattern p;
    p.bits.resize(controls.size);
    for (int i = 0; i < controls.size; i++) p.bits[i] = c.bits[i] < 0 ? 2 : (uint8_t)c.bits[i];
    return p;
  };
  auto detects = [&](const std::vector<Pattern> &batch) {
    Frames frames;
    simulate(design, controls, batch, 0, list.model, frames);
    uint64_t valid = batch.size() >= 64 ? ~0ull : ((1ull << batch.size()) - 1);
    uint64_t strobe = list.model == STUCK_AT ? output_mask(controls, batch, 0) : 0;
    auto found = fault_simulate(design, list, {fault}, frames, valid, strobe, 1);
    return found.empty() ? 0ull : found[0].second;
  };
  for (int round = 0; round < 3; round++) {
    std::vector<int> care;
    for (int i = 0; i < controls.size; i++)
      if (cube.bits[i] >= 0 && i != controls.reset && i != controls.scan_enable) care.push_back(i);
    if (care.empty()) break;
    int groups = std::min<int>(63, (int)care.size());
    std::vector<Pattern> batch{to_pattern(cube)};
    for (int g = 0; g < groups; g++) {
      Cube trial = cube;
      for (size_t k = care.size() * g / groups; k < care.size() * (g + 1) / groups; k++) trial.bits[care[k]] = -1;
      batch.push_back(to_pattern(trial));
    }
    uint64_t found = detects(batch);
    if (!(found & 1)) break;
    std::vector<int> free_groups;
    for (int g = 0; g < groups; g++)
      if (found >> (g + 1) & 1) free_groups.push_back(g);
    if (free_groups.empty()) break;

    // drop the longest run of free groups that still detects
    std::vector<Cube> trials;
    batch.clear();
    Cube trial = cube;
    for (size_t j = 0; j < free_groups.size() && j < 64; j++) {
      int g = free_groups[j];
      for (size_t k = care.size() * g / groups; k < care.size() * (g + 1) / groups; k++) trial.bits[care[k]] = -1;
      trials.push_back(trial);
      batch.push_back(to_pattern(trial));
    }
    found = detects(batch);
    if (!found) break;
    cube = trials[63 - __builtin_clzll(found)];
  }
  return cube;
}

bool merge(Cube &into, const Cube &cube) {
  for (size_t i = 0; i < cube.bits.size(); i++)
    if (cube.bits[i] >= 0 && into.bits[i] >= 0 && into.bits[i] != cube.bits[i]) return false;
  for (size_t i = 0; i < cube.bits.size(); i++)
    if (cube.bits[i] >= 0) into.bits[i] = cube.bits[i];
  return true;
}

}  // namespace

// ----------------------------------------------------------------------------
// Flow
// ----------------------------------------------------------------------------

void generate(const Design &design, const Controls &controls, FaultList &list, const Constants &constants,
              const GenerateOptions &options, std::vector<Pattern> &patterns) {
  auto start = std::chrono::steady_clock::now();
  const char *model = list.model == STUCK_AT ? "stuck-at" : "transition";
  std::mt19937_64 rng(options.seed);

  auto apply = [&](std::vector<Pattern> &batch) {
    // simulate a batch, keep the patterns that detect a fault first
    std::vector<int> keep;
    size_t detected = 0;
    Frames frames;
    simulate(design, controls, batch, 0, list.model, frames);
    uint64_t valid = batch.size() >= 64 ? ~0ull : ((1ull << batch.size()) - 1);
    uint64_t strobe = list.model == STUCK_AT ? output_mask(controls, batch, 0) : 0;
    std::vector<int> targets = open_faults(list);
    auto detections = fault_simulate(design, list, targets, frames, valid, strobe, options.threads);
    uint64_t first_bits = 0;
    for (auto &d : detections) first_bits |= 1ull << __builtin_ctzll(d.second);
    std::vector<int> index(64, -1);
    for (size_t k = 0; k < batch.size(); k++)
      if (first_bits >> k & 1) {
        index[k] = (int)patterns.size();
        patterns.push_back(batch[k]);
      }
    for (auto &d : detections) {
      Fault &fault = list.faults[d.first];
      fault.klass = DETECTED;
      fault.pattern = index[__builtin_ctzll(d.second)];
      detected++;
    }
    return detected;
  };

  // random patterns
  for (int b = 0; b < options.random_batches; b++) {
    std::vector<Pattern> batch;
    for (int k = 0; k < 64; k++) {
      std::string kind = "capture";
      if (list.model == STUCK_AT && b == 0 && k < 4) kind = "reset";
      else if (b == 0 && k < 12) kind = "chain";
      batch.push_back(random_pattern(design, controls, rng, options.toggle, kind));
    }
    size_t before = patterns.size();
    size_t detected = apply(batch);
    fprintf(stderr, "%s random batch %d: %zu detected, %zu patterns kept, %zu open, %.1f s\n", model, b, detected,
            patterns.size() - before, open_faults(list).size(), seconds_since(start));
    if (detected < 32) break;
  }

  // deterministic patterns
  std::vector<int> node_control(design.nodes.size(), -1);
  for (int i = 0; i < controls.inputs; i++) node_control[design.pattern_input_nodes[i]] = i;
  for (size_t k = 0; k < design.scan_flops.size(); k++)
    node_control[design.instances[design.scan_flops[k]].state] = controls.flop_of[k];

  // targets spread over the design merge into fewer patterns than neighbours do
  std::vector<int> queue;
  for (int f : open_faults(list))
    if (list.faults[f].klass == UNDECIDED) queue.push_back(f);
  std::shuffle(queue.begin(), queue.end(), rng);
  size_t round = (size_t)options.threads * 128, next = 0;
  int proved = 0, aborted = 0, blocked = 0, disagreements = 0;
  int conflicts = options.conflicts;
  bool retried = false;
  for (;;) {
    // a second pass gives the aborted faults ten times the conflict limit
    if (next >= queue.size()) {
      if (retried) break;
      retried = true;
      conflicts = options.conflicts * 10;
      queue.clear();
      next = 0;
      for (int f : list.collapsed)
        if (list.faults[f].klass == ABORTED && list.faults[f].reason == "conflict limit") {
          list.faults[f].klass = UNDECIDED;
          queue.push_back(f);
        }
      aborted = 0;
      fprintf(stderr, "%s: %zu aborted faults again with %d conflicts\n", model, queue.size(), conflicts);
      if (queue.empty()) break;
    }
    std::vector<int> targets;
    while (next < queue.size() && targets.size() < round) {
      int f = queue[next++];
      if (list.faults[f].klass == UNDECIDED) targets.push_back(f);
    }
    if (targets.empty()) continue;

    std::vector<Outcome> outcomes(targets.size());
    std::vector<std::thread> pool;
    for (int t = 0; t < options.threads; t++)
      pool.emplace_back([&, t]() {
        for (size_t i = t; i < targets.size(); i += options.threads) {
          outcomes[i] = solve_fault(design, controls, constants, node_control, list, targets[i], false,
                                    conflicts);
          if (outcomes[i].status == 10)
            outcomes[i].cube = reduce_cube(design, controls, list, targets[i], outcomes[i].cube);
          if (outcomes[i].status == 20 && outcomes[i].used_x) {
            // unknown values may hide a test; the proof takes them as free inputs
            Outcome relaxed = solve_fault(design, controls, constants, node_control, list, targets[i], true,
                                          conflicts);
            outcomes[i].status = relaxed.status == 20 ? 20 : relaxed.status == 10 ? 30 : 0;
          }
        }
      });
    for (auto &thread : pool) thread.join();

    long care_bits = 0, cubes = 0;
    for (auto &o : outcomes)
      if (o.status == 10) {
        cubes++;
        for (auto b : o.cube.bits) care_bits += b >= 0;
      }
    std::vector<Cube> merged;
    std::vector<std::vector<int>> owners;
    for (size_t i = 0; i < targets.size(); i++) {
      Fault &fault = list.faults[targets[i]];
      if (outcomes[i].status == 20) {
        fault.klass = UNTESTABLE;
        fault.proof = PROOF_REDUNDANT;
        proved++;
        continue;
      }
      if (outcomes[i].status == 40) {
        fault.klass = UNDETECTED;
        fault.reason = "no scan observation (macro or non-scan flop only)";
        continue;
      }
      if (outcomes[i].status == 30) {
        fault.klass = UNDETECTED;
        fault.reason = "needs a value from an X source";
        blocked++;
        continue;
      }
      if (outcomes[i].status != 10) {
        fault.klass = ABORTED;
        fault.reason = "conflict limit";
        aborted++;
        continue;
      }
      bool placed = false;
      for (size_t m = 0; m < merged.size() && !placed; m++)
        if (merge(merged[m], outcomes[i].cube)) { owners[m].push_back(targets[i]); placed = true; }
      if (!placed) {
        merged.push_back(outcomes[i].cube);
        owners.push_back({targets[i]});
      }
    }

    std::vector<Pattern> batch;
    size_t detected = 0, before = patterns.size();
    for (size_t m = 0; m < merged.size(); m++) {
      batch.push_back(fill_cube(design, controls, merged[m]));
      if (batch.size() == 64 || m + 1 == merged.size()) {
        detected += apply(batch);
        batch.clear();
      }
    }
    for (auto &group : owners)
      for (int f : group)
        if (list.faults[f].klass != DETECTED) {
          list.faults[f].klass = ABORTED;
          list.faults[f].reason = "test did not simulate";
          disagreements++;
        }
    fprintf(stderr, "%s SAT round: %ld cubes of %.0f care bits on average\n", model, cubes,
            cubes ? (double)care_bits / cubes : 0.0);
    fprintf(stderr, "%s SAT round: %zu targets, %zu detected, %zu patterns kept, %d redundant, %d X-limited, %d aborted, %zu open, %.1f s\n",
            model, targets.size(), detected, patterns.size() - before, proved, blocked, aborted,
            open_faults(list).size(), seconds_since(start));
  }
  // reverse-order pass drops patterns whose faults later patterns also detect
  {
    FaultList again = list;
    for (int f : again.collapsed)
      if (again.faults[f].klass == DETECTED) again.faults[f].klass = UNDECIDED;
      else if (again.faults[f].klass == ABORTED) again.faults[f].klass = UNDETECTED;
    std::vector<Pattern> reversed(patterns.rbegin(), patterns.rend());
    std::vector<Pattern> kept;
    for (size_t start = 0; start < reversed.size(); start += 64) {
      std::vector<Pattern> batch(reversed.begin() + start, reversed.begin() + std::min(reversed.size(), start + 64));
      Frames frames;
      simulate(design, controls, batch, 0, list.model, frames);
      uint64_t valid = batch.size() >= 64 ? ~0ull : ((1ull << batch.size()) - 1);
      uint64_t strobe = list.model == STUCK_AT ? output_mask(controls, batch, 0) : 0;
      std::vector<int> targets;
      for (int f : again.collapsed)
        if (again.faults[f].klass == UNDECIDED) targets.push_back(f);
      auto detections = fault_simulate(design, again, targets, frames, valid, strobe, options.threads);
      uint64_t first_bits = 0;
      for (auto &d : detections) first_bits |= 1ull << __builtin_ctzll(d.second);
      std::vector<int> index(64, -1);
      for (size_t k = 0; k < batch.size(); k++)
        if (first_bits >> k & 1) {
          index[k] = (int)kept.size();
          kept.push_back(batch[k]);
        }
      for (auto &d : detections) {
        again.faults[d.first].klass = DETECTED;
        again.faults[d.first].pattern = index[__builtin_ctzll(d.second)];
      }
    }
    long lost = 0;
    for (int f : list.collapsed)
      if (list.faults[f].klass == DETECTED) {
        if (again.faults[f].klass != DETECTED) lost++;
        else list.faults[f].pattern = again.faults[f].pattern;
      }
    if (lost) throw std::runtime_error("reverse-order pass lost " + std::to_string(lost) + " detections");
    fprintf(stderr, "%s reverse-order pass: %zu of %zu patterns kept, %.1f s\n", model, kept.size(), patterns.size(),
            seconds_since(start));
    patterns = kept;
  }
  if (disagreements)
    fprintf(stderr, "%s: %d tests from the solver did not detect their fault in simulation\n", model, disagreements);
}

// ----------------------------------------------------------------------------
// Proof check
// ----------------------------------------------------------------------------

// Random patterns with random values on every X source must never detect a
// fault that a proof calls untestable.
long check_proofs(const Design &design, const Controls &controls, const FaultList &list, int batches,
                  uint64_t seed, int threads) {
  std::vector<int> targets;
  for (int f : list.collapsed)
    if (list.faults[f].klass == UNTESTABLE) targets.push_back(f);
  std::mt19937_64 rng(seed), x_values(seed + 1);
  long wrong = 0;
  for (int b = 0; b < batches && !targets.empty(); b++) {
    std::vector<Pattern> batch;
    for (int k = 0; k < 64; k++) {
      std::string kind = list.model == STUCK_AT && k < 4 ? "reset" : k < 12 ? "chain" : "capture";
      batch.push_back(random_pattern(design, controls, rng, 0.5, kind));
    }
    Frames frames;
    simulate(design, controls, batch, 0, list.model, frames, &x_values);
    uint64_t strobe = list.model == STUCK_AT ? output_mask(controls, batch, 0) : 0;
    auto detections = fault_simulate(design, list, targets, frames, ~0ull, strobe, threads);
    for (auto &d : detections) {
      const Fault &fault = list.faults[d.first];
      if (wrong++ < 10)
        fprintf(stderr, "proof check: %s/%s value %d (%s) detected by a random pattern\n",
                design.instances[design.sites[fault.site].instance].name.c_str(),
                design.sites[fault.site].pin.c_str(), fault.value, proof_name(fault.proof).c_str());
    }
  }
  return wrong;
}
