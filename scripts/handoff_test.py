#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_test.py   Production test deliverables of the hand-off
# ----------------------------------------------------------------------------
#
#   handoff_test.py SETS NETLIST PROCEDURE OUT
#
# SETS is the pattern generator's output folder (stuck and transition sets,
# coverage report), NETLIST the netlist written from the layout that is
# handed off, PROCEDURE the test procedure document. Each set must have
# been made for NETLIST: its pattern file names the netlist's SHA-256, which
# must equal that of NETLIST. OUT then receives:
#
#   tcon_top_stuck.stil, tcon_top_transition.stil   the pattern sets
#   tcon_top_coverage.txt                           coverage by model, class
#                                                   and unit, with the test time
#   tcon_top_coverage_units.csv                     coverage by unit
#   tcon_top_not_detected.csv                       faults not detected
#   tcon_top_test_time.txt                          pattern counts and test time
#   tcon_top_test_procedure.rst                     the test procedure
#   manifest.txt                                    netlist and file sums
#
# OUT is emptied first. Anything missing, unparsed or made for another
# netlist fails the run before a file is copied.

import hashlib
import os
import re
import shutil
import sys


def fail(message):
    print("handoff_test: FAIL " + message)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_of(patterns):
    # The pattern file's header names its netlist as 'netlist PATH SHA256'
    with open(patterns) as handle:
        for number, line in enumerate(handle):
            if number > 50:
                break
            fields = line.split()
            if len(fields) == 3 and fields[0] == "netlist" and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                return fields[2]
    fail(patterns + " names no netlist with its SHA-256 in its header")


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_test.py SETS NETLIST PROCEDURE OUT")
    sets, netlist, procedure, out = sys.argv[1:]
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for path in (netlist, procedure):
        if not os.path.isfile(path):
            fail("no file " + path)
    actual = sha256(netlist)

    copies = []
    for name in ("stuck", "transition"):
        patterns = os.path.join(sets, name + ".patterns")
        stil = os.path.join(sets, name + ".stil")
        for path in (patterns, stil):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail("no %s (make release-4-0-patterns writes the sets)" % path)
        expected = netlist_of(patterns)
        if expected != actual:
            fail("%s was made for netlist %s, the layout gives %s: make release-4-0-patterns again"
                 % (patterns, expected, actual))
        with open(stil) as handle:
            head = handle.read(200)
        if not head.startswith("STIL 1.0;"):
            fail(stil + " does not start with a STIL 1.0 statement")
        copies.append((stil, "tcon_top_%s.stil" % name))

    coverage = os.path.join(sets, "coverage.txt")
    if not os.path.isfile(coverage):
        fail("no " + coverage)
    text = open(coverage).read()
    for heading in ("Untestable faults by proof", "Coverage by unit", "Patterns and test time"):
        if heading not in text:
            fail("%s has no section '%s'" % (coverage, heading))
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[1] == "collapsed" and fields[0] in ("stuck-at", "transition"):
            rows[fields[0]] = fields
    if set(rows) != {"stuck-at", "transition"}:
        fail(coverage + " gives no collapsed coverage row for both models")
    section = text[text.index("Patterns and test time"):].splitlines()
    timing = []
    for line in section[1:]:
        if not line.strip():
            break
        timing.append(line)
        if line.startswith("total test time "):
            break
    total = [line for line in timing if line.startswith("total test time ")]
    if not total or not re.match(r"total test time [0-9.]+ ms", total[0]):
        fail(coverage + " gives no total test time")
    for name in ("stuck-at", "transition"):
        if not any(line.startswith(name + " ") and " patterns " in line for line in timing):
            fail(coverage + " gives no pattern count for " + name)
    copies += [(coverage, "tcon_top_coverage.txt"),
               (os.path.join(sets, "coverage_units.csv"), "tcon_top_coverage_units.csv"),
               (os.path.join(sets, "not_detected.csv"), "tcon_top_not_detected.csv"),
               (procedure, "tcon_top_test_procedure.rst")]
    for source, _ in copies:
        if not os.path.isfile(source):
            fail("no " + source)

    for source, target in copies:
        shutil.copyfile(source, os.path.join(out, target))
    with open(os.path.join(out, "tcon_top_test_time.txt"), "w") as handle:
        handle.write("# Pattern counts and tester time, from the pattern generator's report %s\n" % coverage)
        handle.write("# for the netlist with SHA-256 %s\n" % actual)
        for name in ("stuck-at", "transition"):
            fields = rows[name]
            handle.write("%s coverage: test %s %%, fault %s %% of %s collapsed faults\n"
                         % (name, fields[7], fields[8], fields[2]))
        handle.write("\n".join(timing) + "\n")
    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        handle.write("# Production test deliverables, written by scripts/handoff_test.py\n")
        handle.write("netlist %s %s\n" % (netlist, actual))
        for target in sorted(os.listdir(out)):
            path = os.path.join(out, target)
            if os.path.isfile(path) and target != "manifest.txt":
                handle.write("file %s %s\n" % (target, sha256(path)))
    print("handoff_test: wrote %d files in %s for netlist %s" % (len(copies) + 1, out, actual[:16]))
    for line in timing:
        print("handoff_test: " + line)


main()
