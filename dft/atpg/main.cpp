// ----------------------------------------------------------------------------
// main.cpp   Fault simulator and pattern generator command line
// ----------------------------------------------------------------------------
#include "output.h"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <sys/stat.h>

namespace {

void usage() {
  fprintf(stderr,
          "usage: atpg --netlist FILE --out DIR [--model stuck|transition|both] [--threads N] [--seed N]\n"
          "            [--conflicts N] [--random-batches N] [--toggle P] [--overhead N]\n"
          "            [--constants PORT=V,...] [--clocks PORT,...] [--scan-in BUS] [--scan-out BUS] [--chains N]\n"
          "            [--assume-scan TEXT]   estimate only: non-scan flops named with TEXT act as scan cells\n"
          "       atpg --netlist FILE --verify PATTERNS\n"
          "library paths come from --stdcell-lib, --io-lib and --sram-lib-dir, or from PDK_ROOT\n");
}

std::vector<std::pair<std::string, int>> parse_constants(const std::string &text) {
  std::vector<std::pair<std::string, int>> list;
  std::stringstream words(text);
  std::string item;
  while (std::getline(words, item, ',')) {
    size_t eq = item.find('=');
    if (eq == std::string::npos) throw std::runtime_error("constant " + item + " needs PORT=VALUE");
    list.emplace_back(item.substr(0, eq), std::stoi(item.substr(eq + 1)));
  }
  return list;
}

std::vector<std::string> split(const std::string &text) {
  std::vector<std::string> list;
  std::stringstream words(text);
  std::string item;
  while (std::getline(words, item, ',')) list.push_back(item);
  return list;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

int main(int argc, char **argv) {
  std::string netlist, out, verify, explain, model = "both";
  std::string pdk = getenv("PDK_ROOT") ? getenv("PDK_ROOT") : "";
  std::string stdcell_lib = pdk + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib";
  std::string io_lib = pdk + "/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib";
  std::string sram_dir = pdk + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib";
  std::string constants = "test_mode=1,link_clk=0,spi_sclk=0", clocks = "core_clk,link_clk,spi_sclk";
  GenerateOptions options;
  int overhead = 4, chains = 8;
  std::string scan_in = "link_data", scan_out = "pnl_data", assume_scan;
  long mbist_cycles = 20500;

  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) { usage(); exit(2); }
      return argv[++i];
    };
    if (a == "--netlist") netlist = value();
    else if (a == "--out") out = value();
    else if (a == "--verify") verify = value();
    else if (a == "--model") model = value();
    else if (a == "--threads") options.threads = std::stoi(value());
    else if (a == "--seed") options.seed = std::stoull(value());
    else if (a == "--conflicts") options.conflicts = std::stoi(value());
    else if (a == "--random-batches") options.random_batches = std::stoi(value());
    else if (a == "--toggle") options.toggle = std::stod(value());
    else if (a == "--overhead") overhead = std::stoi(value());
    else if (a == "--stdcell-lib") stdcell_lib = value();
    else if (a == "--io-lib") io_lib = value();
    else if (a == "--sram-lib-dir") sram_dir = value();
    else if (a == "--constants") constants = value();
    else if (a == "--clocks") clocks = value();
    else if (a == "--explain") explain = value();
    else if (a == "--scan-in") scan_in = value();
    else if (a == "--scan-out") scan_out = value();
    else if (a == "--chains") chains = std::stoi(value());
    else if (a == "--assume-scan") assume_scan = value();
    else { usage(); return 2; }
  }
  if (netlist.empty() || (out.empty() && verify.empty() && explain.empty())) { usage(); return 2; }
  if (model != "stuck" && model != "transition" && model != "both") { usage(); return 2; }

  try {
    auto start = std::chrono::steady_clock::now();
    Design design;
    design.constants = parse_constants(constants);
    design.clock_ports = split(clocks);
    design.scan_in_bus = scan_in;
    design.scan_out_bus = scan_out;
    design.chain_count = chains;

    // libraries for the cells in use
    std::vector<std::string> names = netlist_cell_names(netlist);
    read_liberty(design, stdcell_lib, names);
    read_liberty(design, io_lib, names);
    for (auto &name : names)
      if (!design.cell_index.count(name) && name.rfind("RM_IHPSG13", 0) == 0)
        read_liberty(design, sram_dir + "/" + name + "_typ_1p20V_25C.lib", names);

    read_netlist(design, netlist);
    trace_chains(design);

    // an estimate puts the chosen non-scan flops on an extra chain that no tester can shift
    if (!assume_scan.empty()) {
      Chain extra;
      extra.index = (int)design.chains.size();
      extra.scan_in = "assumed";
      extra.scan_out = "assumed";
      for (size_t i = 0; i < design.instances.size(); i++) {
        Instance &instance = design.instances[i];
        if (design.cells[instance.cell].kind != CELL_FLOP || instance.scan) continue;
        if (instance.name.find(assume_scan) == std::string::npos) continue;
        instance.scan = true;
        extra.cells.push_back({(int)i, false});
      }
      fprintf(stderr, "estimate: %zu non-scan flops named with '%s' act as scan cells, no patterns are written\n",
              extra.cells.size(), assume_scan.c_str());
      design.chains.push_back(extra);
    }
    build_model(design);
    Controls controls = make_controls(design);
    fprintf(stderr, "model: %zu instances, %zu gates, %d levels, %zu scan flops in %zu chains, %.1f s\n",
            design.instances.size(), design.gates.size(), design.levels, design.scan_flops.size(),
            design.chains.size(), seconds_since(start));

    if (!explain.empty()) {
      explain_site(design, propagate_constants(design, controls), explain);
      return 0;
    }

    if (!verify.empty()) {
      int mismatches = verify_patterns(design, controls, netlist, verify);
      if (mismatches) {
        fprintf(stderr, "verify: FAIL %d mismatches in %s\n", mismatches, verify.c_str());
        return 1;
      }
      fprintf(stderr, "verify: PASS %s\n", verify.c_str());
      return 0;
    }

    mkdir(out.c_str(), 0755);
    Constants held = propagate_constants(design, controls);
    size_t longest = 0;
    for (auto &chain : design.chains) longest = std::max(longest, chain.cells.size());

    std::vector<FaultModel> models;
    if (model != "transition") models.push_back(STUCK_AT);
    if (model != "stuck") models.push_back(TRANSITION);
    std::vector<FaultList> lists;
    std::vector<std::vector<Pattern>> sets;
    std::vector<std::string> timing, proof_checks;
    long total_patterns = 0;
    for (FaultModel m : models) {
      auto model_start = std::chrono::steady_clock::now();
      lists.push_back(make_faults(design, m));
      FaultList &list = lists.back();
      classify_structural(design, list, held);
      sets.emplace_back();
      generate(design, controls, list, held, options, sets.back());
      long wrong = check_proofs(design, controls, list, 32, options.seed + 7, options.threads);
      fprintf(stderr, "%s proof check: 32 random batches with random X sources, %ld untestable faults detected\n",
              m == STUCK_AT ? "stuck-at" : "transition", wrong);
      if (wrong) throw std::runtime_error(std::to_string(wrong) + " faults with an untestable proof were detected");
      proof_checks.push_back(std::string(m == STUCK_AT ? "stuck-at" : "transition") +
                             ": 2048 random patterns with random X-source values detect none of the untestable faults");
      const char *name = m == STUCK_AT ? "stuck" : "transition";
      if (assume_scan.empty()) {
        write_patterns(design, controls, m, sets.back(), netlist, out + "/" + name + ".patterns");
        write_stil(design, controls, m, sets.back(), out + "/" + name + ".stil");
      }
      Coverage c = count(list, true);
      long count_patterns = (long)sets.back().size();
      total_patterns += count_patterns;
      std::map<std::string, int> kinds;
      long toggles = 0, bits = 0;
      for (auto &p : sets.back()) {
        kinds[p.kind]++;
        int position = controls.inputs + 1;
        for (auto &chain : design.chains) {
          for (size_t k = 1; k < chain.cells.size(); k++) toggles += p.bits[position + k] != p.bits[position + k - 1];
          bits += (long)chain.cells.size() - 1;
          position += (int)chain.cells.size();
        }
      }
      char line[256];
      snprintf(line, sizeof line, "%-11s %6ld patterns (capture %d, chain %d, reset %d), %6.2f ms at 25 MHz shift, "
               "load toggles %.1f%% of cell pairs, generated in %.1f s",
               m == STUCK_AT ? "stuck-at" : "transition", count_patterns, kinds["capture"], kinds["chain"],
               kinds["reset"], count_patterns * (double)(longest + overhead) * 40e-6,
               bits ? 100.0 * toggles / bits : 0.0, seconds_since(model_start));
      timing.push_back(line);
      fprintf(stderr, "%s: test coverage %.2f%%, fault coverage %.2f%%, %ld patterns\n", name, c.test_coverage(),
              c.fault_coverage(), count_patterns);
    }
    double scan_ms = total_patterns * (double)(longest + overhead) * 40e-6;
    double mbist_ms = mbist_cycles / 85e6 * 1e3;
    char line[256];
    snprintf(line, sizeof line, "longest chain %zu, overhead %d cycles per pattern, memory BIST %ld cycles at 85 MHz (%.2f ms)",
             longest, overhead, mbist_cycles, mbist_ms);
    timing.push_back(line);
    snprintf(line, sizeof line, "total test time %.2f ms against 200 ms", scan_ms + mbist_ms);
    timing.push_back(line);

    std::vector<const FaultList *> list_refs;
    for (auto &l : lists) list_refs.push_back(&l);
    for (auto &p : proof_checks) timing.push_back(p);
    write_report(design, list_refs, out, timing);
    fprintf(stderr, "atpg: done in %.1f s, reports in %s\n", seconds_since(start), out.c_str());
  } catch (std::exception &e) {
    fprintf(stderr, "atpg: error: %s\n", e.what());
    return 1;
  }
  return 0;
}
