// ----------------------------------------------------------------------------
// output.cpp   Pattern files, STIL, coverage reports and verification
// ----------------------------------------------------------------------------
#include "output.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

std::string file_sha256(const std::string &path) {
  std::string command = "sha256sum '" + path + "'";
  FILE *pipe = popen(command.c_str(), "r");
  if (!pipe) throw std::runtime_error("cannot run sha256sum");
  char buffer[256] = {0};
  std::string out;
  while (fgets(buffer, sizeof buffer, pipe)) out += buffer;
  if (pclose(pipe) != 0 || out.size() < 64) throw std::runtime_error("sha256sum failed on " + path);
  return out.substr(0, 64);
}

namespace {

char tri_char(const Tri &t, int k) {
  if (t.one >> k & 1) return '1';
  if (t.zero >> k & 1) return '0';
  return 'X';
}

std::string site_name(const Design &design, int site) {
  return design.instances[design.sites[site].instance].name + "/" + design.sites[site].pin;
}

// ----------------------------------------------------------------------------
// Site categories
// ----------------------------------------------------------------------------

std::string category(const Design &design, int site_id) {
  const Site &site = design.sites[site_id];
  const Instance &instance = design.instances[site.instance];
  const LibCell &cell = design.cells[instance.cell];
  const std::string &name = instance.name;
  if (name.find("divider") != std::string::npos) return "clock divider";
  switch (cell.kind) {
  case CELL_MACRO: return site.output ? "macro output" : "macro input";
  case CELL_PAD_IN: case CELL_PAD_OUT: return "pad";
  case CELL_GATE: return "clock gate";
  case CELL_LATCH: return "lockup latch";
  case CELL_SINK: return "antenna diode";
  case CELL_FLOP:
    if (instance.scan) return "scan flop";
    if (name.find("sync") != std::string::npos || name.find("crossing") != std::string::npos) return "synchronizer";
    if (name.rfind("spare_", 0) == 0) return "spare flop";
    return "non-scan flop";
  default: break;
  }
  if (name.find("clk_mux") != std::string::npos) return "clock mux";
  if (name.find("bypass") != std::string::npos) return "reset bypass";
  if (name.find("scan_out_mux") != std::string::npos) return "scan-out mux";
  if (cell.name.find("tie") != std::string::npos) return "tie cell";
  if (design.nets[site.net].clock) return "clock tree";
  return "logic";
}

}  // namespace

// ----------------------------------------------------------------------------
// Pattern file
// ----------------------------------------------------------------------------

void write_patterns(const Design &design, const Controls &controls, FaultModel model,
                    const std::vector<Pattern> &patterns, const std::string &netlist, const std::string &path) {
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  out << "# " << (model == STUCK_AT ? "stuck-at" : "transition") << " patterns written by dft/atpg\n";
  out << "patterns 1\n";
  out << "netlist " << netlist << " " << file_sha256(netlist) << "\n";
  out << "model " << (model == STUCK_AT ? "stuck" : "transition") << "\n";
  out << "shift_period_ns 40\n";
  out << "capture_period_ns 11.765\n";
  for (auto &c : design.constants) out << "constant " << c.first << " " << c.second << "\n";
  out << "input";
  for (auto &p : design.pattern_inputs) out << " " << p;
  out << "\noutput";
  if (model == STUCK_AT)
    for (auto &p : design.output_ports) out << " " << p;
  out << "\n";
  for (auto &chain : design.chains) {
    out << "chain " << chain.index << " " << chain.cells.size() << " " << chain.scan_in << " " << chain.scan_out << "\n";
    for (size_t k = 0; k < chain.cells.size(); k++)
      out << "cell " << chain.index << " " << k << " " << design.instances[chain.cells[k].instance].name << " "
          << (chain.cells[k].invert ? 1 : 0) << "\n";
  }

  std::vector<int> output_nodes;
  for (auto &p : design.output_ports) {
    int pad = design.port_pad.at(p);
    int node = -1;
    for (size_t n = 0; n < design.nodes.size(); n++)
      if (design.nodes[n].kind == NODE_OUTPUT && design.nodes[n].instance == pad) node = (int)n;
    output_nodes.push_back(node);
  }

  for (size_t start = 0; start < patterns.size(); start += 64) {
    Frames frames;
    simulate(design, controls, patterns, start, model, frames);
    const std::vector<Tri> &last = model == TRANSITION ? frames.second : frames.first;
    for (size_t p = start; p < std::min(patterns.size(), start + 64); p++) {
      int k = (int)(p - start);
      const Pattern &pattern = patterns[p];
      bool reset = pattern.kind == "reset";
      out << "pattern " << p << " " << pattern.kind << "\n";
      int position = controls.inputs + 1;
      for (auto &chain : design.chains) {
        out << "load " << chain.index << " ";
        for (size_t c = 0; c < chain.cells.size(); c++) out << (char)('0' + pattern.bits[position + c]);
        out << "\n";
        position += (int)chain.cells.size();
      }
      out << "in ";
      for (int i = 0; i < controls.inputs; i++) out << (char)('0' + pattern.bits[i]);
      out << "\n";
      if (model == STUCK_AT) {
        out << "out ";
        for (int node : output_nodes) out << (reset ? 'X' : tri_char(frames.first[node], k));
        out << "\n";
      }
      out << "scan_en " << (int)pattern.bits[controls.scan_enable] << "\n";
      out << "pulses " << (model == TRANSITION ? 2 : reset ? 0 : 1) << "\n";
      for (auto &chain : design.chains) {
        out << "unload " << chain.index << " ";
        for (auto &cell : chain.cells) out << tri_char(last[design.instances[cell.instance].capture], k);
        out << "\n";
      }
      out << "end\n";
    }
  }
}

// ----------------------------------------------------------------------------
// Verification
// ----------------------------------------------------------------------------

int verify_patterns(const Design &design, const Controls &controls, const std::string &netlist,
                    const std::string &path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::string line;
  int line_number = 0;
  FaultModel model = STUCK_AT;
  std::vector<std::string> inputs, outputs;
  std::map<std::string, int> held;
  std::vector<Pattern> patterns;
  struct Expect { std::string out; std::vector<std::string> unload; int pulses = -1; };
  std::vector<Expect> expects;
  std::map<std::string, int> flop_by_name;
  for (int f : design.scan_flops) flop_by_name[design.instances[f].name] = f;
  int mismatches = 0;
  auto fail = [&](const std::string &text) {
    throw std::runtime_error(path + " line " + std::to_string(line_number) + ": " + text);
  };
  Pattern current;
  Expect expect;
  bool open = false;

  while (std::getline(in, line)) {
    line_number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "patterns") {
      int version; words >> version;
      if (version != 1) fail("format version " + std::to_string(version));
    } else if (key == "netlist") {
      std::string file, sha;
      words >> file >> sha;
      if (sha != file_sha256(netlist)) fail("netlist checksum differs from " + netlist);
    } else if (key == "model") {
      std::string m; words >> m;
      if (m == "stuck") model = STUCK_AT;
      else if (m == "transition") model = TRANSITION;
      else fail("model " + m);
    } else if (key == "shift_period_ns" || key == "capture_period_ns") {
    } else if (key == "constant") {
      std::string port; int value; words >> port >> value;
      held[port] = value;
    } else if (key == "input") {
      std::string p; while (words >> p) inputs.push_back(p);
      if (inputs != design.pattern_inputs) fail("input ports differ from the netlist's pattern inputs");
    } else if (key == "output") {
      std::string p; while (words >> p) outputs.push_back(p);
    } else if (key == "chain") {
      int c; size_t length; std::string si, so;
      words >> c >> length >> si >> so;
      if (c < 0 || c >= (int)design.chains.size() || design.chains[c].cells.size() != length ||
          design.chains[c].scan_in != si || design.chains[c].scan_out != so)
        fail("chain " + std::to_string(c) + " differs from the netlist's trace");
    } else if (key == "cell") {
      int c; size_t position; std::string name; int invert;
      words >> c >> position >> name >> invert;
      if (c < 0 || c >= (int)design.chains.size() || position >= design.chains[c].cells.size() ||
          design.instances[design.chains[c].cells[position].instance].name != name ||
          (int)design.chains[c].cells[position].invert != invert)
        fail("cell " + name + " is not at chain " + std::to_string(c) + " position " + std::to_string(position));
    } else if (key == "pattern") {
      if (open) fail("pattern without end");
      open = true;
      current = Pattern();
      current.bits.assign(controls.size, 0);
      words >> line >> current.kind;
      expect = Expect();
      expect.unload.assign(design.chains.size(), "");
    } else if (key == "load" || key == "unload") {
      int c; std::string bits; words >> c >> bits;
      if (c < 0 || c >= (int)design.chains.size() || bits.size() != design.chains[c].cells.size()) fail(key + " length");
      if (key == "unload") { expect.unload[c] = bits; continue; }
      int position = controls.inputs + 1;
      for (int k = 0; k < c; k++) position += (int)design.chains[k].cells.size();
      for (size_t k = 0; k < bits.size(); k++) {
        if (bits[k] != '0' && bits[k] != '1') fail("load bit " + std::string(1, bits[k]));
        current.bits[position + k] = bits[k] == '1';
      }
    } else if (key == "in") {
      std::string bits; words >> bits;
      if ((int)bits.size() != controls.inputs) fail("in length");
      for (int i = 0; i < controls.inputs; i++) current.bits[i] = bits[i] == '1';
    } else if (key == "out") {
      words >> expect.out;
      if (expect.out.size() != outputs.size()) fail("out length");
    } else if (key == "scan_en") {
      int v; words >> v; current.bits[controls.scan_enable] = (uint8_t)v;
    } else if (key == "pulses") {
      words >> expect.pulses;
    } else if (key == "end") {
      if (!open) fail("end without pattern");
      open = false;
      int want = model == TRANSITION ? 2 : current.bits[controls.reset] ? 1 : 0;
      if (expect.pulses != want) fail("pulses " + std::to_string(expect.pulses) + " where the protocol gives " + std::to_string(want));
      patterns.push_back(current);
      expects.push_back(expect);
    } else {
      fail("unknown line '" + key + "'");
    }
  }
  if (open) fail("last pattern has no end");
  for (auto &c : design.constants)
    if (!held.count(c.first) || held[c.first] != c.second) fail("constant " + c.first + " missing or different");

  std::vector<int> output_nodes;
  for (auto &p : outputs) {
    if (!design.port_pad.count(p)) fail("no output port " + p);
    int pad = design.port_pad.at(p);
    int node = -1;
    for (size_t n = 0; n < design.nodes.size(); n++)
      if (design.nodes[n].kind == NODE_OUTPUT && design.nodes[n].instance == pad) node = (int)n;
    output_nodes.push_back(node);
  }
  size_t compared = 0;
  for (size_t start = 0; start < patterns.size(); start += 64) {
    Frames frames;
    simulate(design, controls, patterns, start, model, frames);
    const std::vector<Tri> &last = model == TRANSITION ? frames.second : frames.first;
    for (size_t p = start; p < std::min(patterns.size(), start + 64); p++) {
      int k = (int)(p - start);
      const Expect &e = expects[p];
      for (size_t o = 0; o < e.out.size(); o++) {
        if (e.out[o] == 'X') continue;
        compared++;
        if (tri_char(frames.first[output_nodes[o]], k) != e.out[o]) {
          if (mismatches++ < 20)
            fprintf(stderr, "verify: pattern %zu output %s expected %c simulated %c\n", p, outputs[o].c_str(), e.out[o],
                    tri_char(frames.first[output_nodes[o]], k));
        }
      }
      for (size_t c = 0; c < design.chains.size(); c++) {
        const std::string &bits = e.unload[c];
        if (bits.empty()) { mismatches++; fprintf(stderr, "verify: pattern %zu has no unload for chain %zu\n", p, c); continue; }
        for (size_t q = 0; q < bits.size(); q++) {
          if (bits[q] == 'X') continue;
          compared++;
          char got = tri_char(last[design.instances[design.chains[c].cells[q].instance].capture], k);
          if (got != bits[q] && mismatches++ < 20)
            fprintf(stderr, "verify: pattern %zu chain %zu cell %zu (%s) expected %c simulated %c\n", p, c, q,
                    design.instances[design.chains[c].cells[q].instance].name.c_str(), bits[q], got);
        }
      }
    }
  }
  fprintf(stderr, "verify: %zu patterns, %zu strobes compared, %d mismatches\n", patterns.size(), compared, mismatches);
  if (patterns.empty()) throw std::runtime_error(path + ": no patterns");
  return mismatches;
}

// ----------------------------------------------------------------------------
// Coverage report
// ----------------------------------------------------------------------------

Coverage count(const FaultList &list, bool collapsed) {
  Coverage c;
  auto add = [&](const Fault &f) {
    c.all++;
    switch (f.klass) {
    case DETECTED: c.detected++; break;
    case UNTESTABLE: c.untestable++; c.proofs[proof_name(f.proof)]++; break;
    case ABORTED: c.aborted++; break;
    default: c.undetected++; break;
    }
  };
  if (collapsed)
    for (int f : list.collapsed) add(list.faults[f]);
  else
    for (auto &f : list.faults) add(list.faults[f.representative]);
  return c;
}

void write_report(const Design &design, const std::vector<const FaultList *> &lists, const std::string &dir,
                  const std::vector<std::string> &timing) {
  std::ofstream summary(dir + "/coverage.txt");
  std::ofstream units(dir + "/coverage_units.csv");
  std::ofstream untestable(dir + "/untestable.csv");
  std::ofstream detected(dir + "/detected.csv");
  std::ofstream missed(dir + "/not_detected.csv");
  if (!summary || !units || !untestable || !detected || !missed) throw std::runtime_error("cannot write reports in " + dir);

  char line[512];
  summary << "Coverage on " << design.top << " (collapsed stuck-at and transition faults)\n\n";
  int skipped = 0;
  for (auto &s : design.skipped) skipped += s.second;
  summary << "instances modelled " << design.instances.size() << ", skipped without signal pins " << skipped << "\n";
  summary << "scan flops " << design.scan_flops.size() << ", non-scan flops " << design.plain_flops.size()
          << ", lockup latches " << design.latches.size() << ", macros " << design.macros.size() << ", fault sites "
          << design.sites.size() << "\n";
  for (auto &note : design.notes) summary << "note: " << note << "\n";
  summary << "\n";
  snprintf(line, sizeof line, "%-11s %-10s %9s %9s %10s %8s %10s %8s %8s\n", "model", "faults", "all", "detected",
           "untestable", "aborted", "undetected", "TC %", "FC %");
  summary << line;
  for (auto *list : lists)
    for (int collapsed = 1; collapsed >= 0; collapsed--) {
      Coverage c = count(*list, collapsed);
      snprintf(line, sizeof line, "%-11s %-10s %9ld %9ld %10ld %8ld %10ld %8.2f %8.2f\n",
               list->model == STUCK_AT ? "stuck-at" : "transition", collapsed ? "collapsed" : "all pins", c.all,
               c.detected, c.untestable, c.aborted, c.undetected, c.test_coverage(), c.fault_coverage());
      summary << line;
    }
  for (auto *list : lists) {
    if (list->model != TRANSITION) continue;
    Coverage c = count(*list, true);
    long held = c.proofs.count("held") ? c.proofs.at("held") : 0;
    snprintf(line, sizeof line, "transition test coverage with the held faults left in the denominator: %.2f%%\n",
             100.0 * c.detected / (c.all - c.untestable + held));
    summary << line;
  }
  summary << "\nUntestable faults by proof (collapsed)\n";
  for (auto *list : lists) {
    Coverage c = count(*list, true);
    for (auto &p : c.proofs)
      summary << "  " << (list->model == STUCK_AT ? "stuck-at" : "transition") << " " << p.first << " " << p.second << "\n";
  }

  // units
  units << "model,unit,all,detected,untestable,aborted,undetected,test_coverage,fault_coverage\n";
  summary << "\nCoverage by unit (collapsed)\n";
  snprintf(line, sizeof line, "%-11s %-32s %8s %9s %10s %8s %10s %8s %8s\n", "model", "unit", "all", "detected",
           "untestable", "aborted", "undetected", "TC %", "FC %");
  summary << line;
  for (auto *list : lists) {
    std::map<std::string, Coverage> by_unit;
    for (int f : list->collapsed) {
      const Fault &fault = list->faults[f];
      Coverage &c = by_unit[design.instances[design.sites[fault.site].instance].unit];
      c.all++;
      if (fault.klass == DETECTED) c.detected++;
      else if (fault.klass == UNTESTABLE) c.untestable++;
      else if (fault.klass == ABORTED) c.aborted++;
      else c.undetected++;
    }
    const char *model = list->model == STUCK_AT ? "stuck-at" : "transition";
    for (auto &u : by_unit) {
      const Coverage &c = u.second;
      snprintf(line, sizeof line, "%-11s %-32s %8ld %9ld %10ld %8ld %10ld %8.2f %8.2f\n", model, u.first.c_str(), c.all,
               c.detected, c.untestable, c.aborted, c.undetected, c.test_coverage(), c.fault_coverage());
      summary << line;
      snprintf(line, sizeof line, "%s,%s,%ld,%ld,%ld,%ld,%ld,%.3f,%.3f\n", model, u.first.c_str(), c.all, c.detected,
               c.untestable, c.aborted, c.undetected, c.test_coverage(), c.fault_coverage());
      units << line;
    }
  }

  // where the faults that are not detected sit
  summary << "\nFaults not detected by cell kind (collapsed)\n";
  for (auto *list : lists) {
    std::map<std::string, std::pair<long, long>> by_kind;
    for (int f : list->collapsed) {
      const Fault &fault = list->faults[f];
      if (fault.klass == DETECTED || fault.klass == UNTESTABLE) continue;
      auto &k = by_kind[category(design, fault.site)];
      if (fault.klass == ABORTED) k.second++;
      else k.first++;
    }
    std::vector<std::pair<long, std::string>> rows;
    for (auto &k : by_kind) rows.push_back({k.second.first + k.second.second, k.first});
    std::sort(rows.rbegin(), rows.rend());
    for (auto &r : rows) {
      snprintf(line, sizeof line, "  %-11s %-24s %8ld (aborted %ld)\n", list->model == STUCK_AT ? "stuck-at" : "transition",
               r.second.c_str(), r.first, by_kind[r.second].second);
      summary << line;
    }
  }
  summary << "\nNot detected by reason (collapsed)\n";
  for (auto *list : lists) {
    std::map<std::string, long> by_reason;
    for (int f : list->collapsed) {
      const Fault &fault = list->faults[f];
      if (fault.klass == DETECTED || fault.klass == UNTESTABLE) continue;
      by_reason[fault.reason.empty() ? "no test found" : fault.reason]++;
    }
    for (auto &r : by_reason)
      summary << "  " << (list->model == STUCK_AT ? "stuck-at" : "transition") << " " << r.first << " " << r.second << "\n";
  }

  // patterns and test time
  summary << "\nPatterns and test time\n";
  for (auto &t : timing) summary << t << "\n";

  // fault lists
  untestable << "model,site,value,proof,unit,kind\n";
  detected << "model,site,value,pattern,basis\n";
  missed << "model,site,value,class,reason,unit,kind\n";
  for (size_t l = 0; l < lists.size(); l++) {
    const FaultList &list = *lists[l];
    const char *model = list.model == STUCK_AT ? "stuck-at" : "transition";
    for (size_t f = 0; f < list.faults.size(); f++) {
      const Fault &fault = list.faults[f];
      const Fault &head = list.faults[fault.representative];
      std::string value = list.model == STUCK_AT ? (fault.value ? "sa1" : "sa0")
                                                 : (fault.value ? "slow_to_fall" : "slow_to_rise");
      std::string site = site_name(design, fault.site);
      const Instance &instance = design.instances[design.sites[fault.site].instance];
      if (head.klass == UNTESTABLE)
        untestable << model << "," << site << "," << value << "," << proof_name(head.proof) << "," << instance.unit
                   << "," << category(design, fault.site) << "\n";
      else if (head.klass == DETECTED)
        detected << model << "," << site << "," << value << "," << head.pattern << ","
                 << ((int)f == fault.representative ? "simulated" : "equivalent") << "\n";
      else if (head.klass != DETECTED && (int)f == fault.representative)
        missed << model << "," << site << "," << value << "," << class_name(head.klass) << ","
               << (head.reason.empty() ? "no test found" : head.reason) << "," << instance.unit << ","
               << category(design, fault.site) << "\n";
    }
  }
}

// ----------------------------------------------------------------------------
// STIL
// ----------------------------------------------------------------------------

void write_stil(const Design &design, const Controls &controls, FaultModel model, const std::vector<Pattern> &patterns,
                const std::string &path) {
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  auto quoted = [](const std::string &name) { return "\"" + name + "\""; };
  std::vector<std::string> pins;
  for (auto &p : design.input_ports) pins.push_back(p);
  for (auto &p : design.output_ports) pins.push_back(p);
  bool transition = model == TRANSITION;

  out << "STIL 1.0;\n\nHeader {\n  Title \"" << design.top << " " << (transition ? "transition" : "stuck-at")
      << " patterns\";\n}\n\n";
  out << "Signals {\n";
  for (auto &p : design.input_ports) out << "  " << quoted(p) << " In;\n";
  for (auto &p : design.output_ports) out << "  " << quoted(p) << " Out;\n";
  out << "}\n\nSignalGroups {\n";
  out << "  \"all_inputs\" = '";
  for (size_t i = 0; i < design.input_ports.size(); i++) out << (i ? " + " : "") << quoted(design.input_ports[i]);
  out << "';\n  \"all_outputs\" = '";
  for (size_t i = 0; i < design.output_ports.size(); i++) out << (i ? " + " : "") << quoted(design.output_ports[i]);
  out << "';\n  \"pattern_inputs\" = '";
  for (size_t i = 0; i < design.pattern_inputs.size(); i++) out << (i ? " + " : "") << quoted(design.pattern_inputs[i]);
  out << "';\n  \"strobe_outputs\" = '";
  for (size_t i = 0; i < design.output_ports.size(); i++) out << (i ? " + " : "") << quoted(design.output_ports[i]);
  out << "';\n";
  for (auto &c : design.chains) {
    out << "  \"si" << c.index << "\" = '" << quoted(c.scan_in) << "' { ScanIn " << c.cells.size() << "; }\n";
    out << "  \"so" << c.index << "\" = '" << quoted(c.scan_out) << "' { ScanOut " << c.cells.size() << "; }\n";
  }
  out << "}\n\n";

  // timing
  out << "Timing {\n  WaveformTable \"shift\" {\n    Period '40ns';\n    Waveforms {\n";
  out << "      \"all_inputs\" { 01 { '0ns' D/U; } }\n";
  out << "      \"all_outputs\" { LHX { '0ns' X; '35ns' L/H/X; } }\n";
  out << "      " << quoted(design.clock_port) << " { P { '0ns' D; '20ns' U; '30ns' D; } }\n";
  out << "    }\n  }\n";
  out << "  WaveformTable \"capture\" {\n    Period '" << (transition ? "11.765ns" : "40ns") << "';\n    Waveforms {\n";
  out << "      \"all_inputs\" { 01 { '0ns' D/U; } }\n";
  out << "      \"all_outputs\" { LHX { '0ns' X; '" << (transition ? "10ns" : "35ns") << "' L/H/X; } }\n";
  if (transition) out << "      " << quoted(design.clock_port) << " { P { '0ns' D; '4ns' U; '8ns' D; } }\n";
  else out << "      " << quoted(design.clock_port) << " { P { '0ns' D; '20ns' U; '30ns' D; } }\n";
  out << "    }\n  }\n}\n\n";

  // scan structures, lockup latches listed where they sit
  out << "ScanStructures {\n";
  for (auto &c : design.chains) {
    out << "  ScanChain \"chain" << c.index << "\" {\n";
    out << "    ScanLength " << c.cells.size() << ";\n";
    out << "    ScanIn \"si" << c.index << "\";\n    ScanOut \"so" << c.index << "\";\n";
    out << "    ScanMasterClock " << quoted(design.clock_port) << ";\n";
    out << "    ScanCells";
    for (auto &cell : c.cells) out << "\n      " << (cell.invert ? "! " : "") << quoted(design.instances[cell.instance].name);
    out << ";\n";
    for (int l : c.lockups) out << "    Ann {* lockup latch " << design.instances[l].name << " *}\n";
    out << "  }\n";
  }
  out << "}\n\n";

  // procedures
  std::string held;
  for (auto &c : design.constants) held += quoted(c.first) + "=" + std::to_string(c.second) + "; ";
  out << "Procedures {\n  \"load_unload\" {\n    W \"shift\";\n";
  out << "    C { " << held << quoted(design.scan_enable_port) << "=1; " << quoted(design.reset_port)
      << "=1; \"all_outputs\"=";
  out << std::string(design.output_ports.size(), 'X') << "; }\n";
  out << "    Shift { V {";
  for (auto &c : design.chains) out << " \"si" << c.index << "\"=#; \"so" << c.index << "\"=#;";
  out << " " << quoted(design.clock_port) << "=P; } }\n  }\n";
  out << "  \"capture\" {\n    W \"capture\";\n";
  out << "    F { " << held << "}\n";
  out << "    V { \"pattern_inputs\"=#; " << quoted(design.scan_enable_port) << "=#; \"strobe_outputs\"=#; "
      << quoted(design.clock_port) << "=0; }\n";
  out << "    V { " << quoted(design.clock_port) << "=P; }\n";
  if (transition) out << "    V { " << quoted(design.clock_port) << "=P; }\n";
  out << "  }\n";
  out << "  \"reset\" {\n    W \"capture\";\n";
  out << "    F { " << held << "}\n";
  out << "    V { \"pattern_inputs\"=#; " << quoted(design.scan_enable_port) << "=#; \"strobe_outputs\"=#; "
      << quoted(design.clock_port) << "=0; }\n";
  out << "    V { " << quoted(design.reset_port) << "=1; }\n  }\n}\n\n";

  // test setup
  out << "MacroDefs {\n  \"test_setup\" {\n    W \"shift\";\n";
  out << "    V { \"all_inputs\"=" << std::string(design.input_ports.size(), '0') << "; \"all_outputs\"="
      << std::string(design.output_ports.size(), 'X') << "; }\n";
  out << "    V { " << held << quoted(design.reset_port) << "=0; " << quoted(design.scan_enable_port) << "=0; }\n";
  out << "    Loop 4 { V { " << quoted(design.clock_port) << "=P; } }\n";
  out << "    V { " << quoted(design.reset_port) << "=1; }\n";
  out << "    V { " << quoted(design.scan_enable_port) << "=1; }\n  }\n}\n\n";

  // patterns
  std::vector<int> output_nodes;
  for (auto &p : design.output_ports) {
    int pad = design.port_pad.at(p);
    for (size_t n = 0; n < design.nodes.size(); n++)
      if (design.nodes[n].kind == NODE_OUTPUT && design.nodes[n].instance == pad) output_nodes.push_back((int)n);
  }
  out << "PatternBurst \"burst\" { PatList { \"patterns\"; } }\n";
  out << "PatternExec { PatternBurst \"burst\"; }\n\n";
  out << "Pattern \"patterns\" {\n  W \"shift\";\n  Macro \"test_setup\";\n";
  std::string previous_unload;
  for (size_t start = 0; start < patterns.size(); start += 64) {
    Frames frames;
    simulate(design, controls, patterns, start, model, frames);
    const std::vector<Tri> &last = transition ? frames.second : frames.first;
    for (size_t p = start; p < std::min(patterns.size(), start + 64); p++) {
      int k = (int)(p - start);
      const Pattern &pattern = patterns[p];
      bool reset = pattern.kind == "reset";
      out << "  \"pattern " << p << "\": Call \"load_unload\" {";
      int position = controls.inputs + 1;
      // the first cell out of the chain is the last one shifted in
      for (auto &c : design.chains) {
        std::string bits;
        for (size_t q = 0; q < c.cells.size(); q++) bits += (char)('0' + pattern.bits[position + q]);
        std::reverse(bits.begin(), bits.end());
        out << "\n    \"si" << c.index << "\"=" << bits << ";";
        position += (int)c.cells.size();
      }
      if (!previous_unload.empty()) out << previous_unload;
      out << " }\n";
      std::string ins;
      for (int i = 0; i < controls.inputs; i++) ins += (char)('0' + pattern.bits[i]);
      std::string outs;
      for (int node : output_nodes) {
        char c = (transition || reset) ? 'X' : tri_char(frames.first[node], k);
        outs += c == '1' ? 'H' : c == '0' ? 'L' : 'X';
      }
      out << "  Call \"" << (reset ? "reset" : "capture") << "\" { \"pattern_inputs\"=" << ins << "; "
          << quoted(design.scan_enable_port) << "=" << (int)pattern.bits[controls.scan_enable]
          << "; \"strobe_outputs\"=" << outs << "; }\n";
      previous_unload.clear();
      for (auto &c : design.chains) {
        std::string bits;
        for (auto &cell : c.cells) {
          char v = tri_char(last[design.instances[cell.instance].capture], k);
          bits += v == '1' ? 'H' : v == '0' ? 'L' : 'X';
        }
        std::reverse(bits.begin(), bits.end());
        previous_unload += "\n    \"so" + std::to_string(c.index) + "\"=" + bits + ";";
      }
    }
  }
  out << "  Call \"load_unload\" {" << previous_unload << " }\n}\n";
}
