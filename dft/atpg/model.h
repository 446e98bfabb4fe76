// ----------------------------------------------------------------------------
// model.h   Netlist model for fault simulation and test generation
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

// ----------------------------------------------------------------------------
// Three-valued words
// ----------------------------------------------------------------------------

// One bit per pattern. A bit set in one means 1, in zero means 0, in neither X.
struct Tri {
  uint64_t one = 0;
  uint64_t zero = 0;
};

inline Tri tri_const(int value) {
  Tri t;
  if (value == 1) t.one = ~0ull;
  if (value == 0) t.zero = ~0ull;
  return t;
}

// ----------------------------------------------------------------------------
// Cell functions
// ----------------------------------------------------------------------------

enum Op : uint8_t { OP_IN, OP_C0, OP_C1, OP_CX, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_MUX };

struct Instr {
  Op op;
  uint8_t arg;
};

struct Program {
  std::vector<Instr> code;
};

// ----------------------------------------------------------------------------
// Library cells
// ----------------------------------------------------------------------------

enum CellKind { CELL_COMB, CELL_FLOP, CELL_LATCH, CELL_GATE, CELL_MACRO, CELL_PAD_IN, CELL_PAD_OUT,
                CELL_SKIP, CELL_SINK };

struct LibPin {
  std::string name;
  bool output = false;
  int width = 1;             // bus width, 1 for a plain pin
  int msb = 0, lsb = 0;
  std::string function;      // output function as written in the library
};

struct LibCell {
  std::string name;
  CellKind kind = CELL_SKIP;
  std::vector<LibPin> pins;
  std::map<std::string, int> pin_index;
  // flop and latch
  std::string next_state, clocked_on, clear, preset, data_in, enable;
  // clock gate
  std::string gate_clock, gate_enable, gate_test, gate_out;
};

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

enum NodeKind { NODE_NET, NODE_PULSE, NODE_STATE, NODE_CAPTURE, NODE_OUTPUT, NODE_TEMP };

struct Node {
  NodeKind kind = NODE_NET;
  int gate = -1;             // driving gate, -1 for a source
  int level = 0;
  int net = -1;              // net of a NET or PULSE node
  int instance = -1;         // flop of a STATE or CAPTURE node, pad of an OUTPUT node
  std::vector<int> fanout;   // gates reading this node
  bool maybe_x = false;      // can be X with every controllable input known
};

struct GateInput {
  int node;
  int site;                  // fault site of the cell pin read here, -1 for internal reads
  bool pulse;                // reads the pulse plane of a clock net
};

struct Gate {
  int output;
  int program;
  int instance;
  std::vector<GateInput> inputs;
};

struct Net {
  std::string name;
  int driver_site = -1;      // output pin site driving the net
  std::vector<int> sink_sites;
  int node = -1;
  int pulse = -1;            // pulse node when the net carries a clock
  bool clock = false;
};

struct Instance {
  std::string name;
  int cell;
  std::vector<int> sites;    // one per connected pin bit
  std::string unit;
  int state = -1;            // state node of a flop
  int capture = -1;          // capture node of a flop
  bool scan = false;
};

struct Site {
  int instance;
  std::string pin;
  int net = -1;
  bool output = false;
  std::vector<std::pair<int, int>> readers;  // (gate, input index)
};

struct ChainCell {
  int instance;
  bool invert;
};

struct Chain {
  int index;
  std::string scan_in, scan_out;
  std::vector<ChainCell> cells;
  std::vector<int> lockups;  // lockup latch instances in chain order
};

struct Design {
  std::string top;
  std::vector<LibCell> cells;
  std::map<std::string, int> cell_index;
  std::vector<Program> programs;
  std::vector<Net> nets;
  std::map<std::string, int> net_index;
  std::vector<Instance> instances;
  std::vector<Site> sites;
  std::vector<Node> nodes;
  std::vector<Gate> gates;
  std::vector<int> order;            // gates in level order
  int levels = 0;

  // ports
  std::vector<std::string> input_ports, output_ports;
  std::map<std::string, int> port_net;        // core-side net of each pad
  std::map<std::string, int> port_pad;        // pad instance of each port
  std::vector<std::pair<std::string, int>> constants;  // held ports
  std::vector<std::string> pattern_inputs;    // ports set by each pattern
  std::vector<int> pattern_input_nodes;
  int scan_enable_node = -1, reset_node = -1, pulse_node = -1;
  std::string scan_enable_port = "scan_en", reset_port = "rst_n", clock_port = "core_clk";
  std::vector<std::string> clock_ports;       // ports whose pad nets carry clocks
  std::string scan_in_bus = "link_data", scan_out_bus = "pnl_data";
  int chain_count = 8;
  int floating_node = -1, zero_node = -1;
  std::vector<std::string> notes;             // model warnings for the report

  // sequential elements
  std::vector<int> scan_flops, plain_flops, latches, macros;
  std::vector<Chain> chains;
  std::vector<int> x_sources;        // nodes that are X in every pattern
  std::map<std::string, int> skipped;

  int add_node(NodeKind kind) {
    nodes.emplace_back();
    nodes.back().kind = kind;
    return (int)nodes.size() - 1;
  }
};

// ----------------------------------------------------------------------------
// Library and netlist readers
// ----------------------------------------------------------------------------

void read_liberty(Design &design, const std::string &path, const std::vector<std::string> &wanted);
std::vector<std::string> netlist_cell_names(const std::string &path);
void read_netlist(Design &design, const std::string &path);
int compile_function(Design &design, const std::string &function,
                     const std::vector<std::string> &names);
void build_model(Design &design);
void trace_chains(Design &design);

// ----------------------------------------------------------------------------
// Evaluation
// ----------------------------------------------------------------------------

inline Tri eval_program(const Program &program, const Tri *in) {
  Tri stack[32];
  int top = 0;
  for (const Instr &instr : program.code) {
    switch (instr.op) {
    case OP_IN: stack[top++] = in[instr.arg]; break;
    case OP_C0: stack[top++] = tri_const(0); break;
    case OP_C1: stack[top++] = tri_const(1); break;
    case OP_CX: stack[top++] = Tri(); break;
    case OP_NOT: { Tri &a = stack[top - 1]; std::swap(a.one, a.zero); break; }
    case OP_AND: {
      Tri b = stack[--top]; Tri &a = stack[top - 1];
      a.one &= b.one; a.zero |= b.zero; break;
    }
    case OP_OR: {
      Tri b = stack[--top]; Tri &a = stack[top - 1];
      a.one |= b.one; a.zero &= b.zero; break;
    }
    case OP_XOR: {
      Tri b = stack[--top]; Tri &a = stack[top - 1];
      Tri r;
      r.one = (a.one & b.zero) | (a.zero & b.one);
      r.zero = (a.one & b.one) | (a.zero & b.zero);
      a = r; break;
    }
    case OP_MUX: {
      // select, then the value for 0, then the value for 1
      Tri b = stack[--top]; Tri a = stack[--top]; Tri &s = stack[top - 1];
      Tri r;
      r.one = (s.zero & a.one) | (s.one & b.one) | (a.one & b.one);
      r.zero = (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero);
      s = r; break;
    }
    }
  }
  return stack[0];
}
