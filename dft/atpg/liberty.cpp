// ----------------------------------------------------------------------------
// liberty.cpp   Cell logic and pin directions from Liberty
// ----------------------------------------------------------------------------
#include "model.h"

#include <cctype>
#include <cstring>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

namespace {

// ----------------------------------------------------------------------------
// Tokens
// ----------------------------------------------------------------------------

struct Lexer {
  std::string text;
  size_t at = 0;

  void skip() {
    while (at < text.size()) {
      char c = text[at];
      if (isspace((unsigned char)c)) { at++; continue; }
      if (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) { at += 2; continue; }
      if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
        continue;
      }
      if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') at++;
        continue;
      }
      break;
    }
  }

  // punctuation comes back as a one-character token
  bool next(std::string &token) {
    skip();
    if (at >= text.size()) return false;
    char c = text[at];
    if (c == '"') {
      size_t end = at + 1;
      std::string value;
      while (end < text.size() && text[end] != '"') {
        if (text[end] == '\\' && end + 1 < text.size()) { end += 2; continue; }
        value += text[end++];
      }
      at = end + 1;
      token = "\"" + value;
      return true;
    }
    if (strchr("(){}:;,", c)) { token = std::string(1, c); at++; return true; }
    size_t start = at;
    while (at < text.size() && !isspace((unsigned char)text[at]) && !strchr("(){}:;,\"", text[at])) at++;
    token = text.substr(start, at - start);
    return true;
  }
};

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::unique_ptr<Group>> children;

  std::string attribute(const std::string &name) const {
    for (auto &a : attributes)
      if (a.first == name) return a.second;
    return "";
  }
};

std::string unquote(const std::string &token) {
  return !token.empty() && token[0] == '"' ? token.substr(1) : token;
}

// Reads one statement after its name; returns a group or null for an attribute.
void parse_body(Lexer &lexer, Group &group);

void parse_statement(Lexer &lexer, const std::string &name, Group &parent) {
  std::string token;
  if (!lexer.next(token)) throw std::runtime_error("liberty: end of file after " + name);
  if (token == ":") {
    // a simple attribute ends at its semicolon or, where that is missing, at the line end
    std::string value;
    const std::string &text = lexer.text;
    size_t &at = lexer.at;
    while (at < text.size() && (text[at] == ' ' || text[at] == '\t')) at++;
    bool quoted = false;
    while (at < text.size()) {
      char c = text[at];
      if (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) { at += 2; continue; }
      if (c == '"') { quoted = !quoted; at++; continue; }
      if (!quoted && (c == ';' || c == '\n' || c == '}')) break;
      value += c;
      at++;
    }
    if (at < text.size() && text[at] == ';') at++;
    while (!value.empty() && isspace((unsigned char)value.back())) value.pop_back();
    parent.attributes.emplace_back(name, value);
    return;
  }
  if (token != "(") throw std::runtime_error("liberty: unexpected '" + token + "' after " + name);
  auto group = std::make_unique<Group>();
  group->type = name;
  while (lexer.next(token) && token != ")")
    if (token != ",") group->args.push_back(unquote(token));
  lexer.skip();
  if (lexer.at < lexer.text.size() && lexer.text[lexer.at] == '{') {
    lexer.at++;
    parse_body(lexer, *group);
    parent.children.push_back(std::move(group));
  } else {
    if (lexer.at < lexer.text.size() && lexer.text[lexer.at] == ';') lexer.at++;
    std::string joined;
    for (auto &a : group->args) joined += (joined.empty() ? "" : ",") + a;
    parent.attributes.emplace_back(name, joined);
  }
}

void parse_body(Lexer &lexer, Group &group) {
  std::string token;
  while (lexer.next(token)) {
    if (token == "}") return;
    if (token == ";") continue;
    parse_statement(lexer, token, group);
  }
}

// ----------------------------------------------------------------------------
// Function expressions
// ----------------------------------------------------------------------------

struct ExprParser {
  std::string text;
  size_t at = 0;
  const std::vector<std::string> &names;
  Program program;

  ExprParser(const std::string &t, const std::vector<std::string> &n) : text(t), names(n) {}

  char peek() {
    while (at < text.size() && isspace((unsigned char)text[at])) at++;
    return at < text.size() ? text[at] : 0;
  }
  void emit(Op op, int arg = 0) { program.code.push_back({op, (uint8_t)arg}); }

  void parse_or() {
    parse_and();
    while (peek() == '+' || peek() == '|') { at++; parse_and(); emit(OP_OR); }
  }
  void parse_and() {
    parse_xor();
    for (;;) {
      char c = peek();
      if (c == '*' || c == '&') { at++; parse_xor(); emit(OP_AND); continue; }
      if (c == '!' || c == '(' || isalnum((unsigned char)c) || c == '_') { parse_xor(); emit(OP_AND); continue; }
      return;
    }
  }
  void parse_xor() {
    parse_unary();
    while (peek() == '^') { at++; parse_unary(); emit(OP_XOR); }
  }
  void parse_unary() {
    char c = peek();
    if (c == '!') { at++; parse_unary(); emit(OP_NOT); return; }
    if (c == '(') {
      at++;
      parse_or();
      if (peek() != ')') throw std::runtime_error("function '" + text + "': missing )");
      at++;
    } else {
      size_t start = at;
      while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '[' || text[at] == ']')) at++;
      std::string name = text.substr(start, at - start);
      if (name.empty()) throw std::runtime_error("function '" + text + "': unexpected character");
      if (name == "0") emit(OP_C0);
      else if (name == "1") emit(OP_C1);
      else {
        int index = -1;
        for (size_t i = 0; i < names.size(); i++)
          if (names[i] == name) index = (int)i;
        if (index < 0) throw std::runtime_error("function '" + text + "': unknown name " + name);
        emit(OP_IN, index);
      }
    }
    while (peek() == '\'') { at++; emit(OP_NOT); }
  }
};

int bus_width(const Group &library, const std::string &type, int &msb, int &lsb) {
  for (auto &child : library.children)
    if (child->type == "type" && !child->args.empty() && child->args[0] == type) {
      msb = std::stoi(child->attribute("bit_from"));
      lsb = std::stoi(child->attribute("bit_to"));
      return std::stoi(child->attribute("bit_width"));
    }
  throw std::runtime_error("liberty: no bus type " + type);
}

void add_pin(LibCell &cell, const Group &group, const Group &library, bool bus) {
  LibPin pin;
  pin.name = group.args.at(0);
  std::string direction = group.attribute("direction");
  if (direction == "internal") return;
  pin.output = direction == "output" || direction == "inout";
  pin.function = group.attribute("function");
  if (bus) pin.width = bus_width(library, group.attribute("bus_type"), pin.msb, pin.lsb);
  cell.pin_index[pin.name] = (int)cell.pins.size();
  cell.pins.push_back(pin);
}

LibCell make_cell(const Group &group, const Group &library) {
  LibCell cell;
  cell.name = group.args.at(0);
  bool memory = false, pad = group.attribute("pad_cell") == "true";
  const Group *ff = nullptr, *latch = nullptr, *table = nullptr;
  for (auto &child : group.children) {
    if (child->type == "pin") add_pin(cell, *child, library, false);
    else if (child->type == "bus") add_pin(cell, *child, library, true);
    else if (child->type == "memory") memory = true;
    else if (child->type == "ff") ff = child.get();
    else if (child->type == "latch") latch = child.get();
    else if (child->type == "statetable") table = child.get();
  }
  bool outputs = false;
  for (auto &pin : cell.pins) outputs |= pin.output;

  if (cell.pins.empty()) {
    cell.kind = CELL_SKIP;
  } else if (memory) {
    cell.kind = CELL_MACRO;
  } else if (pad) {
    cell.kind = CELL_SKIP;
    for (auto &pin : cell.pins) {
      if (pin.name == "p2c") cell.kind = CELL_PAD_IN;
      if (pin.name == "c2p" && cell.kind != CELL_PAD_IN) cell.kind = CELL_PAD_OUT;
    }
    if (cell.pin_index.count("c2p_en")) throw std::runtime_error("no model for bidirectional pad " + cell.name);
  } else if (!group.attribute("clock_gating_integrated_cell").empty()) {
    cell.kind = CELL_GATE;
    for (auto &child : group.children) {
      if (child->type != "pin") continue;
      std::string name = child->args.at(0);
      if (child->attribute("clock_gate_clock_pin") == "true") cell.gate_clock = name;
      if (child->attribute("clock_gate_enable_pin") == "true") cell.gate_enable = name;
      if (child->attribute("clock_gate_test_pin") == "true") cell.gate_test = name;
      if (child->attribute("clock_gate_out_pin") == "true") cell.gate_out = name;
    }
    if (cell.gate_clock.empty() || cell.gate_enable.empty() || cell.gate_out.empty())
      throw std::runtime_error("no model for clock gate " + cell.name);
  } else if (ff) {
    cell.kind = CELL_FLOP;
    cell.next_state = ff->attribute("next_state");
    cell.clocked_on = ff->attribute("clocked_on");
    cell.clear = ff->attribute("clear");
    cell.preset = ff->attribute("preset");
    if (!cell.pin_index.count(cell.clocked_on)) throw std::runtime_error("no model for flop " + cell.name + " clocked on " + cell.clocked_on);
  } else if (latch) {
    cell.kind = CELL_LATCH;
    cell.data_in = latch->attribute("data_in");
    cell.enable = latch->attribute("enable");
    cell.clear = latch->attribute("clear");
    cell.preset = latch->attribute("preset");
  } else if (table) {
    throw std::runtime_error("no model for state table cell " + cell.name);
  } else if (!outputs) {
    cell.kind = CELL_SINK;
  } else {
    cell.kind = CELL_COMB;
    for (auto &pin : cell.pins)
      if (pin.output && pin.function.empty()) throw std::runtime_error("no model for " + cell.name + " pin " + pin.name);
  }
  return cell;
}

}  // namespace

// ----------------------------------------------------------------------------
// Entry points
// ----------------------------------------------------------------------------

int compile_function(Design &design, const std::string &function, const std::vector<std::string> &names) {
  ExprParser parser(function, names);
  parser.parse_or();
  if (parser.peek() != 0) throw std::runtime_error("function '" + function + "': trailing text");
  design.programs.push_back(parser.program);
  return (int)design.programs.size() - 1;
}

void read_liberty(Design &design, const std::string &path, const std::vector<std::string> &wanted) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read library " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  Lexer lexer;
  lexer.text = buffer.str();
  Group root;
  parse_body(lexer, root);
  std::set<std::string> want(wanted.begin(), wanted.end());
  for (auto &library : root.children) {
    if (library->type != "library") continue;
    for (auto &group : library->children) {
      if (group->type != "cell" || group->args.empty()) continue;
      if (!want.count(group->args[0]) || design.cell_index.count(group->args[0])) continue;
      LibCell cell = make_cell(*group, *library);
      design.cell_index[cell.name] = (int)design.cells.size();
      design.cells.push_back(cell);
    }
  }
}
