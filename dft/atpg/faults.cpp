// ----------------------------------------------------------------------------
// faults.cpp   Fault lists, collapsing and structural proofs
// ----------------------------------------------------------------------------
#include "atpg.h"

#include <algorithm>
#include <functional>
#include <numeric>
#include <stdexcept>

std::string class_name(FaultClass klass) {
  switch (klass) {
  case DETECTED: return "detected";
  case UNTESTABLE: return "untestable";
  case ABORTED: return "aborted";
  case UNDETECTED: return "undetected";
  default: return "undecided";
  }
}

std::string proof_name(Proof proof) {
  switch (proof) {
  case PROOF_TIED: return "tied";
  case PROOF_HELD: return "held";
  case PROOF_BLOCKED: return "blocked";
  case PROOF_UNUSED: return "unused";
  case PROOF_REDUNDANT: return "redundant";
  default: return "none";
  }
}

// ----------------------------------------------------------------------------
// Injections
// ----------------------------------------------------------------------------

std::vector<Injection> injections(const Design &design, int site_id, int value) {
  std::vector<Injection> list;
  const Site &site = design.sites[site_id];
  if (site.output) {
    const Net &net = design.nets[site.net];
    Injection logic;
    logic.node = net.node;
    logic.value = value;
    logic.pulse = false;
    list.push_back(logic);
    if (net.pulse >= 0) {
      Injection pulse;
      pulse.node = net.pulse;
      pulse.value = 0;
      pulse.pulse = true;
      list.push_back(pulse);
    }
    return list;
  }
  for (auto &reader : site.readers) {
    Injection in;
    in.gate = reader.first;
    in.input = reader.second;
    in.pulse = design.gates[reader.first].inputs[reader.second].pulse;
    in.value = in.pulse ? 0 : value;
    list.push_back(in);
  }
  return list;
}

// ----------------------------------------------------------------------------
// Fault list and equivalence
// ----------------------------------------------------------------------------

namespace {

struct UnionFind {
  std::vector<int> parent;
  explicit UnionFind(size_t n) : parent(n) { std::iota(parent.begin(), parent.end(), 0); }
  int find(int x) {
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  }
};

// Output value forced by an input pin stuck at a value, or -1 when the output still depends on the rest.
int forced_output(const Design &design, const Gate &gate, int input, int value) {
  const Program &program = design.programs[gate.program];
  int n = (int)gate.inputs.size();
  if (n > 8) return -1;
  int result = -1;
  for (int assignment = 0; assignment < (1 << n); assignment++) {
    if (((assignment >> input) & 1) != value) continue;
    Tri in[8];
    for (int k = 0; k < n; k++) in[k] = tri_const((assignment >> k) & 1);
    Tri out = eval_program(program, in);
    int bit = out.one & 1 ? 1 : out.zero & 1 ? 0 : -1;
    if (bit < 0) return -1;
    if (result < 0) result = bit;
    else if (result != bit) return -1;
  }
  return result;
}

}  // namespace

FaultList make_faults(Design &design, FaultModel model) {
  FaultList list;
  list.model = model;
  for (size_t s = 0; s < design.sites.size(); s++)
    for (int v = 0; v < 2; v++) {
      Fault fault;
      fault.site = (int)s;
      fault.value = v;
      list.faults.push_back(fault);
    }
  UnionFind classes(list.faults.size());
  auto id = [](int site, int value) { return site * 2 + value; };

  // fanout-free nets
  std::vector<bool> port(design.nets.size(), false);
  for (auto &p : design.port_net) port[p.second] = true;
  for (size_t n = 0; n < design.nets.size(); n++) {
    const Net &net = design.nets[n];
    if (net.driver_site < 0 || net.sink_sites.size() != 1) continue;
    for (int v = 0; v < 2; v++) classes.join(id(net.driver_site, v), id(net.sink_sites[0], v));
  }

  // input faults that force a single-output cell's output
  for (auto &instance : design.instances) {
    const LibCell &cell = design.cells[instance.cell];
    if (cell.kind != CELL_COMB) continue;
    int outputs = 0, out_site = -1;
    for (int s : instance.sites)
      if (design.sites[s].output) { outputs++; out_site = s; }
    if (outputs != 1) continue;
    const Net &out_net = design.nets[design.sites[out_site].net];
    const Gate &gate = design.gates[design.nodes[out_net.node].gate];
    for (int s : instance.sites) {
      const Site &site = design.sites[s];
      if (site.output) continue;
      int input = -1;
      for (auto &reader : site.readers)
        if (reader.first == design.nodes[out_net.node].gate) input = reader.second;
      if (input < 0) continue;
      for (int v = 0; v < 2; v++) {
        int forced = forced_output(design, gate, input, v);
        if (forced < 0) continue;
        if (model == TRANSITION && gate.inputs.size() != 1) continue;
        classes.join(id(s, v), id(out_site, forced));
      }
    }
  }

  for (size_t f = 0; f < list.faults.size(); f++) {
    list.faults[f].representative = classes.find((int)f);
    if (list.faults[f].representative == (int)f) list.collapsed.push_back((int)f);
  }
  return list;
}

// ----------------------------------------------------------------------------
// Controls
// ----------------------------------------------------------------------------

Controls make_controls(const Design &design) {
  Controls controls;
  controls.inputs = (int)design.pattern_inputs.size();
  controls.scan_enable = controls.inputs;
  for (size_t i = 0; i < design.pattern_inputs.size(); i++)
    if (design.pattern_inputs[i] == design.reset_port) controls.reset = (int)i;
  std::map<int, int> scan_index;
  for (size_t k = 0; k < design.scan_flops.size(); k++) scan_index[design.scan_flops[k]] = (int)k;
  controls.flop_of.assign(design.scan_flops.size(), -1);
  int next = controls.inputs + 1;
  for (auto &chain : design.chains)
    for (auto &cell : chain.cells) {
      int k = scan_index.at(cell.instance);
      controls.flop_of[k] = next++;
    }
  controls.flops = (int)design.scan_flops.size();
  controls.size = next;
  return controls;
}

std::string pattern_kind(const Controls &controls, const std::vector<uint8_t> &bits) {
  if (!bits[controls.reset]) return "reset";
  if (bits[controls.scan_enable]) return "chain";
  return "capture";
}

// ----------------------------------------------------------------------------
// Test-mode constants
// ----------------------------------------------------------------------------

Constants propagate_constants(const Design &design, const Controls &) {
  Constants constants;
  constants.value.assign(design.nodes.size(), Tri());
  for (auto &c : design.constants) constants.value[design.nets[design.port_net.at(c.first)].node] = tri_const(c.second);
  constants.value[design.nets[design.port_net.at(design.clock_port)].node] = tri_const(0);
  std::vector<Tri> in;
  for (int g : design.order) {
    const Gate &gate = design.gates[g];
    in.resize(gate.inputs.size());
    for (size_t k = 0; k < gate.inputs.size(); k++) in[k] = constants.value[gate.inputs[k].node];
    constants.value[gate.output] = eval_program(design.programs[gate.program], in.data());
  }
  return constants;
}

// ----------------------------------------------------------------------------
// Structural classification
// ----------------------------------------------------------------------------

void classify_structural(Design &design, FaultList &list, const Constants &constants) {
  auto known = [&](int node) { return (constants.value[node].one | constants.value[node].zero) & 1; };
  auto bit = [&](int node) { return (int)(constants.value[node].one & 1); };

  // blocked gate inputs
  std::vector<std::vector<bool>> blocked(design.gates.size());
  std::vector<Tri> in;
  for (size_t g = 0; g < design.gates.size(); g++) {
    const Gate &gate = design.gates[g];
    blocked[g].assign(gate.inputs.size(), false);
    in.resize(gate.inputs.size());
    for (size_t k = 0; k < gate.inputs.size(); k++) in[k] = constants.value[gate.inputs[k].node];
    // an input is blocked when the output ignores it for every value of the
    // other free inputs, each assignment taking one bit of the word
    std::vector<int> free_inputs;
    for (size_t k = 0; k < gate.inputs.size(); k++)
      if (!known(gate.inputs[k].node)) free_inputs.push_back((int)k);
    for (size_t k = 0; k < gate.inputs.size(); k++) {
      std::vector<Tri> trial = in;
      int others = 0;
      for (int f : free_inputs)
        if (f != (int)k) others++;
      if (others <= 6) {
        int bit_index = 0;
        for (int f : free_inputs) {
          if (f == (int)k) continue;
          uint64_t pattern = 0;
          for (int a = 0; a < 64; a++)
            if (a >> bit_index & 1) pattern |= 1ull << a;
          trial[f].one = pattern;
          trial[f].zero = ~pattern;
          bit_index++;
        }
      }
      trial[k] = tri_const(0);
      Tri low = eval_program(design.programs[gate.program], trial.data());
      trial[k] = tri_const(1);
      Tri high = eval_program(design.programs[gate.program], trial.data());
      bool all_known = ((low.one | low.zero) & (high.one | high.zero)) == ~0ull;
      blocked[g][k] = all_known && low.one == high.one;
    }
  }

  // A macro whose every enable pin the test-mode constants hold at 0 does no
  // access in shift or capture, so its inputs reach nothing and its outputs
  // hold. Its input pins then observe nothing.
  std::vector<uint8_t> quiet(design.instances.size(), 0);
  int quiet_count = 0;
  for (size_t i = 0; i < design.instances.size(); i++) {
    const Instance &instance = design.instances[i];
    if (design.cells[instance.cell].kind != CELL_MACRO) continue;
    int enables = 0;
    bool held = true;
    for (int s : instance.sites) {
      const Site &site = design.sites[s];
      if (site.output || site.pin.size() < 3 || site.pin.compare(site.pin.size() - 3, 3, "MEN") != 0) continue;
      enables++;
      int node = design.nets[site.net].node;
      if (!known(node) || bit(node) != 0) held = false;
    }
    if (enables > 0 && held) {
      quiet[i] = 1;
      quiet_count++;
    }
  }
  if (list.model == STUCK_AT) printf("classify: %d macros held quiet by the test-mode constants\n", quiet_count);

  // reach: 0 none, 1 structural only, 2 hidden sink, 3 observed
  std::vector<int> reach(design.nodes.size(), 0);
  std::vector<int> structural(design.nodes.size(), 0);
  for (size_t n = 0; n < design.nodes.size(); n++) {
    const Node &node = design.nodes[n];
    if (node.kind == NODE_CAPTURE) {
      const Instance &flop = design.instances[node.instance];
      // a non-scan flop passes a fault on only through a connected output
      bool used = flop.scan;
      for (int s : flop.sites)
        if (design.sites[s].output && !design.nets[design.sites[s].net].sink_sites.empty()) used = true;
      reach[n] = flop.scan ? 3 : used ? 2 : 0;
      structural[n] = used;
    }
    if (node.kind == NODE_OUTPUT) {
      reach[n] = list.model == STUCK_AT ? 3 : 2;
      structural[n] = 1;
    }
  }
  for (size_t n = 0; n < design.nets.size(); n++)
    for (int s : design.nets[n].sink_sites)
      if (design.cells[design.instances[design.sites[s].instance].cell].kind == CELL_MACRO) {
        if (!quiet[design.sites[s].instance])
          reach[design.nets[n].node] = std::max(reach[design.nets[n].node], 2);
        structural[design.nets[n].node] = 1;
      }
  for (auto it = design.order.rbegin(); it != design.order.rend(); ++it) {
    const Gate &gate = design.gates[*it];
    for (size_t k = 0; k < gate.inputs.size(); k++) {
      int node = gate.inputs[k].node;
      structural[node] |= structural[gate.output];
      if (!blocked[*it][k]) reach[node] = std::max(reach[node], reach[gate.output]);
    }
  }

  // nodes that can change between the two capture frames depend on a flop or
  // on an unknown source such as a clocked SRAM output
  std::vector<uint8_t> moving(design.nodes.size(), 0);
  for (size_t n = 0; n < design.nodes.size(); n++)
    if (design.nodes[n].kind == NODE_STATE) moving[n] = 1;
  for (int n : design.x_sources) moving[n] = 1;
  for (int g : design.order) {
    const Gate &gate = design.gates[g];
    if (known(gate.output)) continue;
    for (size_t k = 0; k < gate.inputs.size(); k++)
      if (!blocked[g][k]) moving[gate.output] |= moving[gate.inputs[k].node];
  }

  for (int f : list.collapsed) {
    Fault &fault = list.faults[f];
    const Site &site = design.sites[fault.site];
    std::vector<Injection> points = injections(design, fault.site, fault.value);

    // tied
    bool inactive = true, site_constant = true;
    for (auto &p : points) {
      int node = p.node >= 0 ? p.node : design.gates[p.gate].inputs[p.input].node;
      if (!known(node)) { inactive = false; site_constant = false; continue; }
      if (list.model == STUCK_AT ? bit(node) != p.value : (p.pulse && bit(node) != 0)) inactive = false;
    }
    if (points.empty()) site_constant = false;
    if (inactive && !points.empty()) {
      fault.klass = UNTESTABLE;
      fault.proof = PROOF_TIED;
      continue;
    }

    // held inputs alone give the same value in both frames, so no transition launches
    if (list.model == TRANSITION && !points.empty()) {
      bool still = true;
      for (auto &p : points) {
        int node = p.node >= 0 ? p.node : design.gates[p.gate].inputs[p.input].node;
        if (p.pulse ? !(known(node) && bit(node) == 0) : (bool)moving[node]) still = false;
      }
      if (still) {
        fault.klass = UNTESTABLE;
        fault.proof = PROOF_HELD;
        continue;
      }
    }

    // observation paths
    int best = 0;
    bool any_structural = false;
    for (auto &p : points) {
      if (p.node >= 0) {
        best = std::max(best, reach[p.node]);
        any_structural |= structural[p.node] != 0;
      } else {
        const Gate &gate = design.gates[p.gate];
        any_structural |= structural[gate.output] != 0;
        if (!blocked[p.gate][p.input]) best = std::max(best, reach[gate.output]);
      }
    }
    if (!site.output && site.readers.empty() &&
        design.cells[design.instances[site.instance].cell].kind == CELL_MACRO) {
      if (!quiet[site.instance]) best = std::max(best, 2);
      any_structural = true;
    }
    if (best == 3) continue;
    if (best == 2) {
      fault.klass = UNDETECTED;
      fault.reason = "no scan observation (macro or non-scan flop only)";
      continue;
    }
    if (!any_structural) {
      fault.klass = UNTESTABLE;
      fault.proof = PROOF_UNUSED;
      continue;
    }
    // blocking holds only while the fault leaves the constants alone
    if (site_constant) continue;
    fault.klass = UNTESTABLE;
    fault.proof = PROOF_BLOCKED;
  }
}

// ----------------------------------------------------------------------------
// Fault cone listing
// ----------------------------------------------------------------------------

void explain_site(const Design &design, const Constants &constants, const std::string &name) {
  auto show = [&](int node) {
    const Tri &c = constants.value[node];
    const Node &n = design.nodes[node];
    std::string text = n.net >= 0 ? design.nets[n.net].name : "node" + std::to_string(node);
    if (n.kind == NODE_PULSE) text += " (pulse)";
    if (n.kind == NODE_CAPTURE) text += " (capture " + design.instances[n.instance].name + ")";
    if (n.kind == NODE_OUTPUT) text += " (output " + design.instances[n.instance].name + ")";
    text += (c.one & 1) ? " const 1" : (c.zero & 1) ? " const 0" : " free";
    if (n.maybe_x) text += " maybe-X";
    return text;
  };
  for (size_t s = 0; s < design.sites.size(); s++) {
    const Site &site = design.sites[s];
    if (design.instances[site.instance].name + "/" + site.pin != name) continue;
    for (auto &p : injections(design, (int)s, 0)) {
      int node = p.node >= 0 ? p.node : design.gates[p.gate].inputs[p.input].node;
      printf("injection at %s%s\n", show(node).c_str(), p.gate >= 0 ? " (gate input)" : "");
      std::vector<int> frontier;
      if (p.node >= 0) frontier = design.nodes[p.node].fanout;
      else frontier.push_back(p.gate);
      std::vector<uint8_t> seen(design.gates.size(), 0);
      int shown = 0, gates = 0;
      while (!frontier.empty()) {
        int g = frontier.back();
        frontier.pop_back();
        if (seen[g]) continue;
        seen[g] = 1;
        gates++;
        int out = design.gates[g].output;
        const Node &n = design.nodes[out];
        if ((n.kind == NODE_CAPTURE || n.kind == NODE_OUTPUT) && shown < 12) {
          shown++;
          printf("  reaches %s\n", show(out).c_str());
          for (auto &in : design.gates[g].inputs) printf("    input %s\n", show(in.node).c_str());
        }
        for (int f : n.fanout) frontier.push_back(f);
      }
      printf("  cone of %d gates\n", gates);
    }
    return;
  }
  printf("no site %s\n", name.c_str());
}
