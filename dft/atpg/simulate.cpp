// ----------------------------------------------------------------------------
// simulate.cpp   Parallel-pattern good and fault simulation
// ----------------------------------------------------------------------------
#include "atpg.h"

#include <algorithm>
#include <thread>

namespace {

// a control value of 2 leaves the bit unknown
void set_bit(Tri &t, int k, int value) {
  uint64_t m = 1ull << k;
  t.one &= ~m;
  t.zero &= ~m;
  if (value == 1) t.one |= m;
  if (value == 0) t.zero |= m;
}

void evaluate(const Design &design, std::vector<Tri> &values) {
  Tri in[16];
  for (int g : design.order) {
    const Gate &gate = design.gates[g];
    for (size_t k = 0; k < gate.inputs.size(); k++) in[k] = values[gate.inputs[k].node];
    values[gate.output] = eval_program(design.programs[gate.program], in);
  }
}

}  // namespace

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

void simulate(const Design &design, const Controls &controls, const std::vector<Pattern> &patterns,
              size_t start, FaultModel model, Frames &frames, std::mt19937_64 *x_values) {
  size_t count = std::min<size_t>(64, patterns.size() - start);
  std::vector<Tri> &first = frames.first;
  first.assign(design.nodes.size(), Tri());
  for (auto &c : design.constants) first[design.nets[design.port_net.at(c.first)].node] = tri_const(c.second);
  first[design.nets[design.port_net.at(design.clock_port)].node] = tri_const(0);
  for (size_t p = 0; p < count; p++) {
    const std::vector<uint8_t> &bits = patterns[start + p].bits;
    for (int i = 0; i < controls.inputs; i++) set_bit(first[design.pattern_input_nodes[i]], (int)p, bits[i]);
    set_bit(first[design.scan_enable_node], (int)p, bits[controls.scan_enable]);
    set_bit(first[design.pulse_node], (int)p, bits[controls.reset]);
    for (size_t k = 0; k < design.scan_flops.size(); k++)
      set_bit(first[design.instances[design.scan_flops[k]].state], (int)p, bits[controls.flop_of[k]]);
  }
  if (x_values) {
    for (int node : design.x_sources) {
      uint64_t r = (*x_values)();
      first[node].one = r;
      first[node].zero = ~r;
    }
    for (int f : design.plain_flops) {
      uint64_t r = (*x_values)();
      first[design.instances[f].state].one = r;
      first[design.instances[f].state].zero = ~r;
    }
  }
  evaluate(design, first);
  if (model != TRANSITION) return;

  // launch frame: every flop holds what the first pulse captured
  std::vector<Tri> &second = frames.second;
  second.assign(design.nodes.size(), Tri());
  for (auto &c : design.constants) second[design.nets[design.port_net.at(c.first)].node] = tri_const(c.second);
  second[design.nets[design.port_net.at(design.clock_port)].node] = tri_const(0);
  for (int i = 0; i < controls.inputs; i++) second[design.pattern_input_nodes[i]] = first[design.pattern_input_nodes[i]];
  second[design.scan_enable_node] = first[design.scan_enable_node];
  second[design.pulse_node] = first[design.pulse_node];
  for (int f : design.scan_flops) second[design.instances[f].state] = first[design.instances[f].capture];
  for (int f : design.plain_flops) second[design.instances[f].state] = first[design.instances[f].capture];
  evaluate(design, second);
}

uint64_t output_mask(const Controls &controls, const std::vector<Pattern> &patterns, size_t start) {
  uint64_t mask = 0;
  for (size_t p = start; p < patterns.size() && p < start + 64; p++)
    if (patterns[p].bits[controls.reset]) mask |= 1ull << (p - start);
  return mask;
}

// ----------------------------------------------------------------------------
// Fault machine
// ----------------------------------------------------------------------------

namespace {

struct Worker {
  const Design &design;
  const std::vector<Tri> &good;
  const std::vector<Tri> *launch;      // first frame of a transition pattern
  const std::vector<uint8_t> &observe;
  uint64_t valid, strobe;
  std::vector<Tri> faulty;
  std::vector<uint32_t> node_stamp, gate_stamp;
  uint32_t stamp = 0;
  std::vector<std::vector<int>> buckets;

  Worker(const Design &d, const std::vector<Tri> &g, const std::vector<Tri> *l, const std::vector<uint8_t> &o,
         uint64_t v, uint64_t s)
      : design(d), good(g), launch(l), observe(o), valid(v), strobe(s) {
    faulty.resize(d.nodes.size());
    node_stamp.assign(d.nodes.size(), 0);
    gate_stamp.assign(d.gates.size(), 0);
    buckets.resize(d.levels + 1);
  }

  Tri value(int node) const { return node_stamp[node] == stamp ? faulty[node] : good[node]; }

  uint64_t activation(int node, const Injection &p) const {
    if (!launch) return valid;
    const Tri &a = (*launch)[node], &b = good[node];
    if (p.pulse) return a.one & b.one & valid;
    return (p.value ? (a.one & b.zero) : (a.zero & b.one)) & valid;
  }

  static Tri force(const Tri &good, int value, uint64_t mask) {
    Tri t = good;
    if (value) { t.one |= mask; t.zero &= ~mask; }
    else { t.zero |= mask; t.one &= ~mask; }
    return t;
  }

  void schedule(int gate, int &low, int &high) {
    if (gate_stamp[gate] == stamp) return;
    gate_stamp[gate] = stamp;
    int level = design.nodes[design.gates[gate].output].level;
    buckets[level].push_back(gate);
    low = std::min(low, level);
    high = std::max(high, level);
  }

  uint64_t run(const std::vector<Injection> &points) {
    stamp++;
    int low = design.levels, high = -1;
    uint64_t detected = 0;
    struct Override { int gate, input; Tri value; };
    std::vector<Override> overrides;
    std::vector<int> forced_nodes;
    for (auto &p : points) {
      if (p.node >= 0) {
        uint64_t mask = activation(p.node, p);
        Tri t = force(good[p.node], p.value, mask);
        forced_nodes.push_back(p.node);
        if (t.one == good[p.node].one && t.zero == good[p.node].zero) continue;
        faulty[p.node] = t;
        node_stamp[p.node] = stamp;
        for (int g : design.nodes[p.node].fanout) schedule(g, low, high);
      } else {
        int node = design.gates[p.gate].inputs[p.input].node;
        uint64_t mask = activation(node, p);
        if (!mask) continue;
        overrides.push_back({p.gate, p.input, force(good[node], p.value, mask)});
        schedule(p.gate, low, high);
      }
    }
    Tri in[16];
    for (int level = low; level <= high; level++) {
      std::vector<int> &bucket = buckets[level];
      for (size_t b = 0; b < bucket.size(); b++) {
        int g = bucket[b];
        const Gate &gate = design.gates[g];
        if (std::find(forced_nodes.begin(), forced_nodes.end(), gate.output) != forced_nodes.end()) continue;
        for (size_t k = 0; k < gate.inputs.size(); k++) in[k] = value(gate.inputs[k].node);
        for (auto &o : overrides)
          if (o.gate == g) in[o.input] = o.value;
        Tri out = eval_program(design.programs[gate.program], in);
        const Tri &ref = good[gate.output];
        if (out.one == ref.one && out.zero == ref.zero) continue;
        faulty[gate.output] = out;
        node_stamp[gate.output] = stamp;
        if (observe[gate.output]) {
          uint64_t diff = (ref.one & out.zero) | (ref.zero & out.one);
          detected |= diff & (observe[gate.output] == 2 ? strobe : valid);
        }
        for (int f : design.nodes[gate.output].fanout) schedule(f, low, high);
      }
      bucket.clear();
    }
    return detected;
  }
};

}  // namespace

std::vector<int> open_faults(const FaultList &list) {
  std::vector<int> targets;
  for (int f : list.collapsed)
    if (list.faults[f].klass == UNDECIDED || list.faults[f].klass == ABORTED) targets.push_back(f);
  return targets;
}

std::vector<std::pair<int, uint64_t>> fault_simulate(const Design &design, const FaultList &list,
                                                     const std::vector<int> &targets, const Frames &frames,
                                                     uint64_t valid, uint64_t strobe, int threads) {
  std::vector<uint8_t> observe(design.nodes.size(), 0);
  for (int f : design.scan_flops) observe[design.instances[f].capture] = 1;
  if (list.model == STUCK_AT)
    for (size_t n = 0; n < design.nodes.size(); n++)
      if (design.nodes[n].kind == NODE_OUTPUT) observe[n] = 2;

  bool transition = list.model == TRANSITION;
  const std::vector<Tri> &good = transition ? frames.second : frames.first;
  const std::vector<Tri> *launch = transition ? &frames.first : nullptr;

  std::vector<uint64_t> found(targets.size(), 0);
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      Worker worker(design, good, launch, observe, valid, strobe);
      for (size_t i = t; i < targets.size(); i += threads) {
        const Fault &fault = list.faults[targets[i]];
        found[i] = worker.run(injections(design, fault.site, fault.value));
      }
    });
  }
  for (auto &thread : pool) thread.join();

  std::vector<std::pair<int, uint64_t>> detections;
  for (size_t i = 0; i < targets.size(); i++)
    if (found[i]) detections.emplace_back(targets[i], found[i]);
  return detections;
}
