// ----------------------------------------------------------------------------
// output.h   Pattern, STIL and report writers
// ----------------------------------------------------------------------------
#pragma once

#include "atpg.h"

#include <map>
#include <string>
#include <vector>

struct Coverage {
  long all = 0, detected = 0, untestable = 0, aborted = 0, undetected = 0;
  std::map<std::string, long> proofs;
  double test_coverage() const { return all == untestable ? 0.0 : 100.0 * detected / (all - untestable); }
  double fault_coverage() const { return all ? 100.0 * detected / all : 0.0; }
};

std::string file_sha256(const std::string &path);
Coverage count(const FaultList &list, bool collapsed);
void write_patterns(const Design &design, const Controls &controls, FaultModel model,
                    const std::vector<Pattern> &patterns, const std::string &netlist, const std::string &path);
int verify_patterns(const Design &design, const Controls &controls, const std::string &netlist,
                    const std::string &path);
void write_report(const Design &design, const std::vector<const FaultList *> &lists, const std::string &dir,
                  const std::vector<std::string> &timing);
void write_stil(const Design &design, const Controls &controls, FaultModel model, const std::vector<Pattern> &patterns,
                const std::string &path);
