// ----------------------------------------------------------------------------
// netlist.cpp   Structural Verilog reader and logic model builder
// ----------------------------------------------------------------------------
#include "model.h"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>
#include <stdexcept>

namespace {

// ----------------------------------------------------------------------------
// Tokens
// ----------------------------------------------------------------------------

struct VerilogLexer {
  std::string text;
  size_t at = 0;
  int line = 1;

  bool next(std::string &token, bool &escaped) {
    escaped = false;
    for (;;) {
      while (at < text.size() && isspace((unsigned char)text[at])) {
        if (text[at] == '\n') line++;
        at++;
      }
      if (at + 1 < text.size() && text[at] == '/' && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') at++;
        continue;
      }
      if (at + 1 < text.size() && text[at] == '/' && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        for (size_t i = at; i < std::min(end, text.size()); i++) line += text[i] == '\n';
        at = end == std::string::npos ? text.size() : end + 2;
        continue;
      }
      if (at < text.size() && text[at] == '(' && at + 1 < text.size() && text[at + 1] == '*') {
        size_t end = text.find("*)", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
        continue;
      }
      break;
    }
    if (at >= text.size()) return false;
    char c = text[at];
    if (c == '\\') {
      size_t start = ++at;
      while (at < text.size() && !isspace((unsigned char)text[at])) at++;
      token = text.substr(start, at - start);
      escaped = true;
      return true;
    }
    if (strchr("(),;.{}[]:#=", c)) { token = std::string(1, c); at++; return true; }
    size_t start = at;
    while (at < text.size() && (isalnum((unsigned char)text[at]) || strchr("_$'", text[at]))) at++;
    if (at == start) throw std::runtime_error("netlist line " + std::to_string(line) + ": unexpected character '" + std::string(1, c) + "'");
    token = text.substr(start, at - start);
    return true;
  }
};

struct Connection {
  std::string pin;
  std::vector<std::string> bits;   // net names, most significant first
};

struct RawInstance {
  std::string cell, name;
  std::vector<Connection> connections;
  int line;
};

struct RawNetlist {
  std::string top;
  std::vector<std::pair<std::string, std::string>> ports;   // direction, net bit
  std::map<std::string, std::pair<int, int>> ranges;
  std::vector<RawInstance> instances;
};

std::string read_file(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read netlist " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  return buffer.str();
}

RawNetlist parse(const std::string &path) {
  VerilogLexer lexer;
  lexer.text = read_file(path);
  RawNetlist raw;
  std::string token;
  bool escaped;
  auto expect = [&](const std::string &want) {
    if (!lexer.next(token, escaped) || token != want)
      throw std::runtime_error("netlist line " + std::to_string(lexer.line) + ": expected '" + want + "', found '" + token + "'");
  };
  auto need = [&]() {
    if (!lexer.next(token, escaped)) throw std::runtime_error("netlist: unexpected end of file");
    return token;
  };

  int modules = 0;
  while (lexer.next(token, escaped)) {
    if (token != "module") throw std::runtime_error("netlist line " + std::to_string(lexer.line) + ": expected module, found " + token);
    if (++modules > 1) throw std::runtime_error("netlist: more than one module, a flat netlist is expected");
    raw.top = need();
    while (need() != ";") {}

    for (;;) {
      std::string word = need();
      int line = lexer.line;
      if (word == "endmodule") break;
      if (word == "input" || word == "output" || word == "wire" || word == "inout") {
        int msb = 0, lsb = 0;
        bool bus = false;
        std::string name = need();
        if (name == "[") {
          msb = std::stoi(need()); expect(":"); lsb = std::stoi(need()); expect("]");
          bus = true;
          name = need();
        }
        for (;;) {
          if (bus) raw.ranges[name] = {msb, lsb};
          if (word != "wire") {
            if (bus) {
              int step = msb >= lsb ? -1 : 1;
              for (int i = msb;; i += step) {
                raw.ports.emplace_back(word, name + "[" + std::to_string(i) + "]");
                if (i == lsb) break;
              }
            } else {
              raw.ports.emplace_back(word, name);
            }
          }
          std::string separator = need();
          if (separator == ";") break;
          if (separator != ",") throw std::runtime_error("netlist line " + std::to_string(line) + ": bad declaration");
          name = need();
        }
        continue;
      }
      if (word == "assign") throw std::runtime_error("netlist line " + std::to_string(line) + ": assign statements are not supported");

      RawInstance instance;
      instance.cell = word;
      instance.line = line;
      instance.name = need();
      if (instance.name == "#") throw std::runtime_error("netlist line " + std::to_string(line) + ": parameters are not supported");
      expect("(");
      std::string t = need();
      while (t != ")") {
        if (t == ",") { t = need(); continue; }
        if (t != ".") throw std::runtime_error("netlist line " + std::to_string(lexer.line) + ": ordered connections are not supported");
        Connection connection;
        connection.pin = need();
        expect("(");
        std::function<void(std::string)> read_item = [&](std::string item) {
          if (item == "{") {
            std::string part = need();
            while (part != "}") {
              if (part != ",") read_item(part);
              part = need();
            }
            return;
          }
          if (item.find('\'') != std::string::npos)
            throw std::runtime_error("netlist line " + std::to_string(lexer.line) + ": constant " + item + " on " + instance.name + " pin " + connection.pin + " (use tie cells)");
          size_t save = lexer.at;
          int save_line = lexer.line;
          bool esc;
          std::string after;
          if (lexer.next(after, esc) && after == "[") {
            std::string index = need();
            std::string close = need();
            if (close == ":") {
              int hi = std::stoi(index), lo = std::stoi(need());
              expect("]");
              int step = hi >= lo ? -1 : 1;
              for (int i = hi;; i += step) {
                connection.bits.push_back(item + "[" + std::to_string(i) + "]");
                if (i == lo) break;
              }
              return;
            }
            connection.bits.push_back(item + "[" + index + "]");
            return;
          }
          lexer.at = save;
          lexer.line = save_line;
          auto range = raw.ranges.find(item);
          if (range != raw.ranges.end()) {
            int hi = range->second.first, lo = range->second.second;
            int step = hi >= lo ? -1 : 1;
            for (int i = hi;; i += step) {
              connection.bits.push_back(item + "[" + std::to_string(i) + "]");
              if (i == lo) break;
            }
            return;
          }
          connection.bits.push_back(item);
        };
        std::string item = need();
        while (item != ")") {
          read_item(item);
          item = need();
        }
        instance.connections.push_back(connection);
        t = need();
      }
      expect(";");
      raw.instances.push_back(instance);
    }
  }
  if (modules == 0) throw std::runtime_error("netlist: no module in " + path);
  return raw;
}

bool filler_name(const std::string &cell) {
  std::string lower;
  for (char c : cell) lower += (char)tolower((unsigned char)c);
  return lower.find("fill") != std::string::npos || lower.find("decap") != std::string::npos ||
         lower.find("corner") != std::string::npos;
}

std::string unit_of(const std::string &name) {
  if (name.rfind("u_pad", 0) == 0) return "pads";
  if (name.rfind("spare_", 0) == 0) return "top.spares";
  if (name.rfind("scan_", 0) == 0) return "top.scan";
  if (name.rfind("clk", 0) == 0 || name.rfind("test_tap_", 0) == 0) return "top.clock_tree";
  if (name.rfind("u_core.", 0) != 0) return "top.buffers";
  size_t first = name.find('.');
  size_t second = name.find('.', first + 1);
  if (second == std::string::npos) return "u_core";
  std::string unit = name.substr(0, second);
  if (unit.find('$') != std::string::npos || unit.find('[') != std::string::npos) return "u_core";

  // numbered copies of one wrapper count as one unit (u_scan_out_mux_0 to _7)
  size_t end = unit.size();
  while (end > 0 && isdigit((unsigned char)unit[end - 1])) end--;
  if (end < unit.size() && end > 0 && unit[end - 1] == '_') unit = unit.substr(0, end - 1);
  return unit;
}

int net_id(Design &design, const std::string &name) {
  auto found = design.net_index.find(name);
  if (found != design.net_index.end()) return found->second;
  int id = (int)design.nets.size();
  design.nets.emplace_back();
  design.nets.back().name = name;
  design.net_index[name] = id;
  return id;
}

}  // namespace

// ----------------------------------------------------------------------------
// Reading
// ----------------------------------------------------------------------------

std::vector<std::string> netlist_cell_names(const std::string &path) {
  RawNetlist raw = parse(path);
  std::set<std::string> names;
  for (auto &instance : raw.instances) names.insert(instance.cell);
  return std::vector<std::string>(names.begin(), names.end());
}

void read_netlist(Design &design, const std::string &path) {
  RawNetlist raw = parse(path);
  design.top = raw.top;
  std::map<std::string, std::string> direction;
  for (auto &port : raw.ports) direction[port.second] = port.first;

  for (auto &rawi : raw.instances) {
    auto cell_found = design.cell_index.find(rawi.cell);
    if (cell_found == design.cell_index.end()) {
      if (rawi.connections.empty() && filler_name(rawi.cell)) {
        design.skipped[rawi.cell]++;
        continue;
      }
      throw std::runtime_error("no model for cell " + rawi.cell + " (instance " + rawi.name + ", netlist line " + std::to_string(rawi.line) + ")");
    }
    const LibCell &cell = design.cells[cell_found->second];
    if (cell.kind == CELL_SKIP) {
      bool signal = false;
      for (auto &c : rawi.connections) signal |= !c.bits.empty();
      if (signal) throw std::runtime_error("no model for cell " + rawi.cell + " with signal connections (instance " + rawi.name + ")");
      design.skipped[rawi.cell]++;
      continue;
    }

    Instance instance;
    instance.name = rawi.name;
    instance.cell = cell_found->second;
    instance.unit = unit_of(rawi.name);
    int id = (int)design.instances.size();
    for (auto &c : rawi.connections) {
      auto pin_found = cell.pin_index.find(c.pin);
      if (pin_found == cell.pin_index.end())
        throw std::runtime_error("cell " + cell.name + " has no pin " + c.pin + " (instance " + rawi.name + ")");
      const LibPin &pin = cell.pins[pin_found->second];
      if (c.bits.empty()) continue;

      // pad-side pins carry the port, the core side is the fault site
      if ((cell.kind == CELL_PAD_IN || cell.kind == CELL_PAD_OUT) && pin.name == "pad") {
        design.port_pad[c.bits[0]] = id;
        continue;
      }
      if ((int)c.bits.size() != pin.width)
        throw std::runtime_error("instance " + rawi.name + " pin " + c.pin + ": " + std::to_string(c.bits.size()) + " bits for a " + std::to_string(pin.width) + "-bit pin");
      for (int k = 0; k < pin.width; k++) {
        Site site;
        site.instance = id;
        site.output = pin.output;
        if (pin.width == 1) site.pin = pin.name;
        else site.pin = pin.name + "[" + std::to_string(pin.msb >= pin.lsb ? pin.msb - k : pin.msb + k) + "]";
        site.net = net_id(design, c.bits[k]);
        int site_id = (int)design.sites.size();
        Net &net = design.nets[site.net];
        if (site.output) {
          if (net.driver_site >= 0)
            throw std::runtime_error("net " + net.name + " has two drivers (" + design.instances[design.sites[net.driver_site].instance].name + ", " + rawi.name + ")");
          net.driver_site = site_id;
        } else {
          net.sink_sites.push_back(site_id);
        }
        design.sites.push_back(site);
        instance.sites.push_back(site_id);
      }
    }
    design.instances.push_back(instance);
  }

  // buffers that placement and timing repair added belong to the unit they drive,
  // or else to the unit that drives them
  for (int pass = 0; pass < 8; pass++) {
    bool changed = false;
    for (auto &instance : design.instances) {
      if (instance.unit != "top.buffers") continue;
      std::string found;
      for (int s : instance.sites) {
        const Site &site = design.sites[s];
        if (!site.output) continue;
        for (int sink : design.nets[site.net].sink_sites) {
          const std::string &unit = design.instances[design.sites[sink].instance].unit;
          if (unit.rfind("u_core", 0) == 0) { found = unit; break; }
        }
      }
      if (found.empty())
        for (int s : instance.sites) {
          const Site &site = design.sites[s];
          int driver = design.nets[site.net].driver_site;
          if (site.output || driver < 0) continue;
          const std::string &unit = design.instances[design.sites[driver].instance].unit;
          if (unit.rfind("u_core", 0) == 0) { found = unit; break; }
        }
      if (!found.empty()) {
        instance.unit = found;
        changed = true;
      }
    }
    if (!changed) break;
  }

  for (auto &port : raw.ports) {
    auto pad = design.port_pad.find(port.second);
    if (pad == design.port_pad.end()) throw std::runtime_error("port " + port.second + " has no pad cell");
    const Instance &instance = design.instances[pad->second];
    const LibCell &cell = design.cells[instance.cell];
    std::string core_pin = cell.kind == CELL_PAD_IN ? "p2c" : "c2p";
    int net = -1;
    for (int s : instance.sites)
      if (design.sites[s].pin == core_pin) net = design.sites[s].net;
    if (net < 0) throw std::runtime_error("pad " + instance.name + " of port " + port.second + " has no " + core_pin + " connection");
    design.port_net[port.second] = net;
    if (port.first == "input") {
      if (cell.kind != CELL_PAD_IN) throw std::runtime_error("input port " + port.second + " on output pad " + instance.name);
      design.input_ports.push_back(port.second);
    } else {
      if (cell.kind != CELL_PAD_OUT) throw std::runtime_error("output port " + port.second + " on input pad " + instance.name);
      design.output_ports.push_back(port.second);
    }
  }
}
