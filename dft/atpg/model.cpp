// ----------------------------------------------------------------------------
// model.cpp   Gate graph, clock planes and scan chain trace
// ----------------------------------------------------------------------------
#include "model.h"

#include <algorithm>
#include <deque>
#include <set>
#include <stdexcept>

namespace {

int pin_site(const Design &design, int instance, const std::string &pin) {
  for (int s : design.instances[instance].sites)
    if (design.sites[s].pin == pin) return s;
  return -1;
}

std::vector<std::string> input_names(const LibCell &cell) {
  std::vector<std::string> names;
  for (auto &pin : cell.pins)
    if (!pin.output && pin.width == 1) names.push_back(pin.name);
  return names;
}

std::vector<Instr> code_of(Design &design, const std::string &function, const std::vector<std::string> &names) {
  int program = compile_function(design, function, names);
  std::vector<Instr> code = design.programs[program].code;
  design.programs.pop_back();
  return code;
}

int add_program(Design &design, const std::vector<Instr> &code) {
  design.programs.push_back(Program{code});
  return (int)design.programs.size() - 1;
}

int add_gate(Design &design, int output, int program, int instance, const std::vector<GateInput> &inputs) {
  Gate gate;
  gate.output = output;
  gate.program = program;
  gate.instance = instance;
  gate.inputs = inputs;
  int id = (int)design.gates.size();
  design.gates.push_back(gate);
  if (design.nodes[output].gate >= 0) throw std::runtime_error("node driven twice");
  design.nodes[output].gate = id;
  for (size_t i = 0; i < inputs.size(); i++) {
    design.nodes[inputs[i].node].fanout.push_back(id);
    if (inputs[i].site >= 0) design.sites[inputs[i].site].readers.push_back({id, (int)i});
  }
  return id;
}

std::string replace_all(std::string text, const std::string &from, const std::string &to) {
  size_t at = 0;
  while ((at = text.find(from, at)) != std::string::npos) {
    text.replace(at, from.size(), to);
    at += to.size();
  }
  return text;
}

// 1 buffer, -1 inverter, 0 anything else
int buffer_kind(Design &design, const LibCell &cell) {
  if (cell.kind != CELL_COMB) return 0;
  std::vector<std::string> inputs = input_names(cell);
  int outputs = 0;
  const LibPin *out = nullptr;
  for (auto &pin : cell.pins)
    if (pin.output) { outputs++; out = &pin; }
  if (inputs.size() != 1 || outputs != 1) return 0;
  int program = compile_function(design, out->function, inputs);
  Tri in[1];
  in[0].one = 2;
  in[0].zero = 1;
  Tri result = eval_program(design.programs[program], in);
  design.programs.pop_back();
  if (result.one == 2 && result.zero == 1) return 1;
  if (result.one == 1 && result.zero == 2) return -1;
  return 0;
}

bool is_mux2(const LibCell &cell) {
  return cell.kind == CELL_COMB && cell.pin_index.count("A0") && cell.pin_index.count("A1") &&
         cell.pin_index.count("S") && cell.pins.size() == 4;
}

}  // namespace

// ----------------------------------------------------------------------------
// Scan chains
// ----------------------------------------------------------------------------

void trace_chains(Design &design) {
  std::vector<int> kind(design.cells.size());
  for (size_t c = 0; c < design.cells.size(); c++) kind[c] = buffer_kind(design, design.cells[c]);

  for (int n = 0; n < design.chain_count; n++) {
    Chain chain;
    chain.index = n;
    chain.scan_in = design.scan_in_bus + "[" + std::to_string(n) + "]";
    chain.scan_out = design.scan_out_bus + "[" + std::to_string(n) + "]";
    if (!design.port_net.count(chain.scan_in) || !design.port_net.count(chain.scan_out))
      throw std::runtime_error("chain " + std::to_string(n) + ": no port " + chain.scan_in + " or " + chain.scan_out);
    int end_net = design.port_net[chain.scan_out];
    int net = design.port_net[chain.scan_in];
    bool invert = false;
    std::set<int> seen;

    for (;;) {
      // search forward through buffers, inverters and muxes
      struct Hit { int site; bool invert; bool end; };
      std::vector<Hit> hits;
      std::deque<std::pair<int, bool>> queue{{net, invert}};
      std::set<int> visited{net};
      while (!queue.empty()) {
        auto [current, parity] = queue.front();
        queue.pop_front();
        if (current == end_net) { hits.push_back({-1, parity, true}); continue; }
        for (int s : design.nets[current].sink_sites) {
          const Site &site = design.sites[s];
          const Instance &instance = design.instances[site.instance];
          const LibCell &cell = design.cells[instance.cell];
          if (cell.kind == CELL_FLOP && site.pin == "SCD") { hits.push_back({s, parity, false}); continue; }
          if (cell.kind == CELL_LATCH && site.pin == cell.data_in) { hits.push_back({s, parity, false}); continue; }
          bool through = kind[instance.cell] != 0 || (is_mux2(cell) && site.pin != "S");
          if (!through) continue;
          bool flip = kind[instance.cell] < 0;
          for (int o : instance.sites)
            if (design.sites[o].output && !visited.count(design.sites[o].net)) {
              visited.insert(design.sites[o].net);
              queue.push_back({design.sites[o].net, parity != flip});
            }
        }
      }
      // the scan path wins over a functional path that also reaches the scan-out pad
      std::vector<Hit> scan_hits;
      for (auto &h : hits)
        if (!h.end) scan_hits.push_back(h);
      if (scan_hits.size() > 1) {
        std::string names;
        for (auto &h : scan_hits) names += " " + design.instances[design.sites[h.site].instance].name;
        throw std::runtime_error("chain " + std::to_string(n) + ": net " + design.nets[net].name + " reaches several scan inputs:" + names);
      }
      if (scan_hits.empty()) {
        if (hits.empty()) throw std::runtime_error("chain " + std::to_string(n) + ": trace stops at net " + design.nets[net].name);
        break;
      }
      const Hit &hit = scan_hits[0];
      int instance = design.sites[hit.site].instance;
      if (seen.count(instance)) throw std::runtime_error("chain " + std::to_string(n) + ": loop at " + design.instances[instance].name);
      seen.insert(instance);
      const LibCell &cell = design.cells[design.instances[instance].cell];
      invert = hit.invert;
      int next = -1;
      for (int o : design.instances[instance].sites) {
        const Site &site = design.sites[o];
        if (!site.output) continue;
        const LibPin &pin = cell.pins[cell.pin_index.at(site.pin)];
        if (pin.function == "IQ") next = site.net;
        else if (pin.function == "IQN" && next < 0) { next = site.net; }
      }
      if (next < 0) throw std::runtime_error("chain " + std::to_string(n) + ": " + design.instances[instance].name + " has no connected output");
      if (cell.kind == CELL_FLOP) {
        chain.cells.push_back({instance, invert});
        design.instances[instance].scan = true;
      } else {
        chain.lockups.push_back(instance);
      }
      for (int o : design.instances[instance].sites) {
        const Site &site = design.sites[o];
        if (site.output && site.net == next && cell.pins[cell.pin_index.at(site.pin)].function == "IQN") invert = !invert;
      }
      net = next;
    }
    design.chains.push_back(chain);
  }
}

// ----------------------------------------------------------------------------
// Gate graph
// ----------------------------------------------------------------------------

void build_model(Design &design) {
  for (size_t n = 0; n < design.nets.size(); n++) {
    design.nets[n].node = design.add_node(NODE_NET);
    design.nodes[design.nets[n].node].net = (int)n;
  }
  design.floating_node = design.add_node(NODE_TEMP);
  design.nodes[design.floating_node].maybe_x = true;
  design.x_sources.push_back(design.floating_node);
  design.zero_node = design.add_node(NODE_TEMP);
  add_gate(design, design.zero_node, add_program(design, {{OP_C0, 0}}), -1, {});

  std::vector<int> kind(design.cells.size());
  for (size_t c = 0; c < design.cells.size(); c++) kind[c] = buffer_kind(design, design.cells[c]);

  // clock nets
  std::deque<int> queue;
  for (auto &port : design.clock_ports) {
    if (!design.port_net.count(port)) throw std::runtime_error("no clock port " + port);
    int net = design.port_net[port];
    design.nets[net].clock = true;
    queue.push_back(net);
  }
  std::set<std::string> data_uses;
  while (!queue.empty()) {
    int net = queue.front();
    queue.pop_front();
    for (int s : design.nets[net].sink_sites) {
      const Site &site = design.sites[s];
      const Instance &instance = design.instances[site.instance];
      const LibCell &cell = design.cells[instance.cell];
      bool through = kind[instance.cell] != 0 || (is_mux2(cell) && site.pin != "S") ||
                     (cell.kind == CELL_GATE && site.pin == cell.gate_clock);
      bool end = (cell.kind == CELL_FLOP && site.pin == cell.clocked_on) || cell.kind == CELL_LATCH ||
                 cell.kind == CELL_PAD_OUT || cell.kind == CELL_MACRO;
      if (!through) {
        if (!end) data_uses.insert(cell.name + "." + site.pin);
        continue;
      }
      for (int o : instance.sites) {
        const Site &out = design.sites[o];
        if (out.output && !design.nets[out.net].clock) {
          design.nets[out.net].clock = true;
          queue.push_back(out.net);
        }
      }
    }
  }
  for (auto &use : data_uses) design.notes.push_back("clock net read as data at " + use);
  for (auto &net : design.nets)
    if (net.clock) net.pulse = design.add_node(NODE_PULSE);
  for (size_t n = 0; n < design.nets.size(); n++)
    if (design.nets[n].pulse >= 0) design.nodes[design.nets[n].pulse].net = (int)n;

  auto logic = [&](int instance, const std::string &pin) -> GateInput {
    int s = pin_site(design, instance, pin);
    if (s < 0) return {design.floating_node, -1, false};
    return {design.nets[design.sites[s].net].node, s, false};
  };
  auto pulse = [&](int instance, const std::string &pin, bool missing_is_x) -> GateInput {
    int s = pin_site(design, instance, pin);
    if (s < 0) return {missing_is_x ? design.floating_node : design.zero_node, -1, true};
    int node = design.nets[design.sites[s].net].pulse;
    if (node < 0) node = missing_is_x ? design.floating_node : design.zero_node;
    return {node, s, true};
  };
  auto output_node = [&](int instance, const std::string &pin) -> int {
    int s = pin_site(design, instance, pin);
    return s < 0 ? -1 : design.nets[design.sites[s].net].node;
  };

  int unclocked = 0;
  for (size_t i = 0; i < design.instances.size(); i++) {
    int id = (int)i;
    Instance &instance = design.instances[i];
    const LibCell &cell = design.cells[instance.cell];
    std::vector<std::string> names = input_names(cell);

    switch (cell.kind) {
    case CELL_COMB: {
      std::vector<GateInput> inputs;
      for (auto &name : names) inputs.push_back(logic(id, name));
      for (auto &pin : cell.pins) {
        if (!pin.output) continue;
        int out = output_node(id, pin.name);
        if (out < 0) continue;
        add_gate(design, out, compile_function(design, pin.function, names), id, inputs);
        int out_net = design.nodes[out].net;
        if (design.nets[out_net].pulse < 0) continue;
        if (kind[instance.cell] != 0) {
          add_gate(design, design.nets[out_net].pulse, add_program(design, {{OP_IN, 0}}), id, {pulse(id, names[0], false)});
        } else if (is_mux2(cell)) {
          std::vector<GateInput> pulse_inputs;
          for (auto &name : names) pulse_inputs.push_back(name == "S" ? logic(id, name) : pulse(id, name, false));
          add_gate(design, design.nets[out_net].pulse, compile_function(design, pin.function, names), id, pulse_inputs);
        }
      }
      break;
    }
    case CELL_FLOP: {
      instance.state = design.add_node(NODE_STATE);
      design.nodes[instance.state].instance = id;
      if (instance.scan) {
        design.scan_flops.push_back(id);
      } else {
        design.plain_flops.push_back(id);
        design.nodes[instance.state].maybe_x = true;
      }
      for (auto &pin : cell.pins) {
        if (!pin.output) continue;
        int out = output_node(id, pin.name);
        if (out < 0) continue;
        std::string function = replace_all(pin.function, "IQN", "(!IQ)");
        add_gate(design, out, compile_function(design, function, {"IQ"}), id, {{instance.state, -1, false}});
      }
      std::vector<std::string> capture_names = names;
      capture_names.push_back("IQ");
      std::vector<GateInput> inputs;
      int clock_index = -1;
      for (size_t k = 0; k < names.size(); k++) {
        if (names[k] == cell.clocked_on) {
          clock_index = (int)k;
          inputs.push_back(pulse(id, names[k], true));
          if (inputs.back().node == design.floating_node) unclocked++;
        } else {
          inputs.push_back(logic(id, names[k]));
        }
      }
      inputs.push_back({instance.state, -1, false});
      std::vector<Instr> code{{OP_IN, (uint8_t)clock_index}, {OP_IN, (uint8_t)names.size()}};
      for (auto &instr : code_of(design, cell.next_state, capture_names)) code.push_back(instr);
      code.push_back({OP_MUX, 0});
      if (!cell.preset.empty()) {
        for (auto &instr : code_of(design, cell.preset, capture_names)) code.push_back(instr);
        code.push_back({OP_OR, 0});
      }
      if (!cell.clear.empty()) {
        for (auto &instr : code_of(design, "!(" + cell.clear + ")", capture_names)) code.push_back(instr);
        code.push_back({OP_AND, 0});
      }
      instance.capture = design.add_node(NODE_CAPTURE);
      design.nodes[instance.capture].instance = id;
      add_gate(design, instance.capture, add_program(design, code), id, inputs);
      break;
    }
    case CELL_LATCH: {
      design.latches.push_back(id);
      instance.state = design.add_node(NODE_TEMP);
      std::vector<GateInput> inputs;
      for (auto &name : names) inputs.push_back(logic(id, name));
      std::vector<Instr> code = code_of(design, cell.enable, names);
      code.push_back({OP_CX, 0});
      for (auto &instr : code_of(design, cell.data_in, names)) code.push_back(instr);
      code.push_back({OP_MUX, 0});
      if (!cell.preset.empty()) {
        for (auto &instr : code_of(design, cell.preset, names)) code.push_back(instr);
        code.push_back({OP_OR, 0});
      }
      if (!cell.clear.empty()) {
        for (auto &instr : code_of(design, "!(" + cell.clear + ")", names)) code.push_back(instr);
        code.push_back({OP_AND, 0});
      }
      add_gate(design, instance.state, add_program(design, code), id, inputs);
      for (auto &pin : cell.pins) {
        if (!pin.output) continue;
        int out = output_node(id, pin.name);
        if (out < 0) continue;
        std::string function = replace_all(pin.function, "IQN", "(!IQ)");
        add_gate(design, out, compile_function(design, function, {"IQ"}), id, {{instance.state, -1, false}});
      }
      break;
    }
    case CELL_GATE: {
      int out = output_node(id, cell.gate_out);
      if (out < 0) break;
      std::vector<Instr> code{{OP_IN, 0}, {OP_IN, 1}};
      std::vector<GateInput> inputs{logic(id, cell.gate_clock), logic(id, cell.gate_enable)};
      if (!cell.gate_test.empty()) {
        code.push_back({OP_IN, 2});
        code.push_back({OP_OR, 0});
        inputs.push_back(logic(id, cell.gate_test));
      }
      code.push_back({OP_AND, 0});
      int program = add_program(design, code);
      add_gate(design, out, program, id, inputs);
      int out_pulse = design.nets[design.nodes[out].net].pulse;
      if (out_pulse >= 0) {
        inputs[0] = pulse(id, cell.gate_clock, false);
        add_gate(design, out_pulse, program, id, inputs);
      }
      break;
    }
    case CELL_PAD_OUT: {
      int node = design.add_node(NODE_OUTPUT);
      design.nodes[node].instance = id;
      add_gate(design, node, add_program(design, {{OP_IN, 0}}), id, {logic(id, "c2p")});
      break;
    }
    case CELL_MACRO:
      design.macros.push_back(id);
      for (int s : instance.sites)
        if (design.sites[s].output) {
          int node = design.nets[design.sites[s].net].node;
          design.nodes[node].maybe_x = true;
          design.x_sources.push_back(node);
        }
      break;
    default:
      break;
    }
  }
  if (unclocked) design.notes.push_back(std::to_string(unclocked) + " flops have no traced clock and capture X");

  // primary inputs and held clocks
  for (auto &port : design.input_ports) {
    int net = design.port_net[port];
    int pulse_node = design.nets[net].pulse;
    if (pulse_node < 0) continue;
    if (port == design.clock_port) design.pulse_node = pulse_node;
    else add_gate(design, pulse_node, add_program(design, {{OP_C0, 0}}), -1, {});
  }
  if (design.pulse_node < 0) throw std::runtime_error("capture clock " + design.clock_port + " is not among the clock ports");

  // undriven nets
  std::set<int> inputs;
  for (auto &port : design.input_ports) inputs.insert(design.port_net[port]);
  int undriven = 0;
  for (size_t n = 0; n < design.nets.size(); n++) {
    Net &net = design.nets[n];
    if (net.driver_site >= 0 || inputs.count((int)n) || net.sink_sites.empty()) continue;
    design.nodes[net.node].maybe_x = true;
    design.x_sources.push_back(net.node);
    if (net.pulse >= 0 && design.nodes[net.pulse].gate < 0) design.x_sources.push_back(net.pulse);
    undriven++;
  }
  if (undriven) design.notes.push_back(std::to_string(undriven) + " nets have no driver and are X");
  for (auto &n : design.nodes)
    if (n.kind == NODE_PULSE && n.gate < 0 && &n != &design.nodes[design.pulse_node]) {
      n.maybe_x = true;
    }

  int open_inputs = 0;
  for (auto &gate : design.gates)
    for (auto &in : gate.inputs)
      if (in.node == design.floating_node && !in.pulse && gate.instance >= 0) open_inputs++;
  if (open_inputs) throw std::runtime_error(std::to_string(open_inputs) + " cell inputs are unconnected");

  // levels
  std::vector<int> pending(design.gates.size(), 0);
  for (size_t g = 0; g < design.gates.size(); g++)
    for (auto &in : design.gates[g].inputs)
      if (design.nodes[in.node].gate >= 0) pending[g]++;
  std::deque<int> ready;
  for (size_t g = 0; g < design.gates.size(); g++)
    if (!pending[g]) ready.push_back((int)g);
  while (!ready.empty()) {
    int g = ready.front();
    ready.pop_front();
    design.order.push_back(g);
    Gate &gate = design.gates[g];
    int level = 0;
    bool x = design.programs[gate.program].code.end() !=
             std::find_if(design.programs[gate.program].code.begin(), design.programs[gate.program].code.end(),
                          [](const Instr &i) { return i.op == OP_CX; });
    for (auto &in : gate.inputs) {
      level = std::max(level, design.nodes[in.node].level + 1);
      x |= design.nodes[in.node].maybe_x;
    }
    Node &out = design.nodes[gate.output];
    out.level = level;
    out.maybe_x = x;
    design.levels = std::max(design.levels, level + 1);
    for (int f : out.fanout)
      if (--pending[f] == 0) ready.push_back(f);
  }
  if (design.order.size() != design.gates.size()) {
    std::string names;
    int shown = 0;
    for (size_t g = 0; g < design.gates.size() && shown < 5; g++)
      if (pending[g] && design.gates[g].instance >= 0) {
        names += " " + design.instances[design.gates[g].instance].name;
        shown++;
      }
    throw std::runtime_error("combinational loop through" + names);
  }

  // pattern controls
  std::map<std::string, int> held;
  for (auto &c : design.constants) held[c.first] = c.second;
  for (auto &port : design.input_ports) {
    if (held.count(port) || port == design.clock_port) continue;
    if (port == design.scan_enable_port) { design.scan_enable_node = design.nets[design.port_net[port]].node; continue; }
    if (port == design.reset_port) design.reset_node = design.nets[design.port_net[port]].node;
    design.pattern_inputs.push_back(port);
    design.pattern_input_nodes.push_back(design.nets[design.port_net[port]].node);
  }
  for (auto &c : design.constants)
    if (!design.port_net.count(c.first)) throw std::runtime_error("no port " + c.first + " to hold");
  if (design.scan_enable_node < 0) throw std::runtime_error("no scan enable port " + design.scan_enable_port);
  if (design.reset_node < 0) throw std::runtime_error("no reset port " + design.reset_port);
}
