#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py   Sign-off power by cell group and by unit
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Clock tree by name: the tree builder's buffers, the planned trunks, their
# delay cells and the test taps, and the clock muxes, gate and panel clock
# buffer of the clock and reset unit. The flip-flop of the panel clock divider
# is a register, and the reset bypass muxes sit on reset nets.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkcore_|clklink_|clkdelay_|test_tap_)")
CLOCK_CELLS = re.compile(r"^u_core\.u_clock_reset\.u_\w+_(clk_mux|clk_buf|gate)\.")
# Every clock gate counts with the tree, wherever it stands
CLOCK_GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_")

PAD_NAMES = re.compile(r"^(u_pad_|IO_FILL_)")
PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|bondpad_)")
MACRO_CELLS = re.compile(r"^RM_")
REGISTER_CELLS = re.compile(r"^sg13g2_(s?df|dl[lh])")
UNIT_NAMES = re.compile(r"^u_core\.(u_[a-z_]+?)(_\d+)?\.")

GROUPS = ("macros", "registers", "clock tree", "other logic", "pads")


class ParseError(Exception):
    pass


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path, encoding="ascii") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ParseError(f"{path}: header lacks {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        seen = set()
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
            instance = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not instance or not cell:
                raise ParseError(f"{path} line {number}: empty instance or cell")
            if instance in seen:
                raise ParseError(f"{path} line {number}: instance {instance} listed twice")
            seen.add(instance)
            try:
                watts = [float(fields[index[name]]) for name in COLUMNS[2:]]
            except ValueError:
                raise ParseError(f"{path} line {number}: a power field is not a number")
            if not all(math.isfinite(value) for value in watts):
                raise ParseError(f"{path} line {number}: a power field is not finite")
            internal, switching, leakage, total = watts
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise ParseError(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append((instance, cell, total))
    if not rows:
        raise ParseError(f"{path}: no instances")
    return rows


def group_of(instance, cell):
    if MACRO_CELLS.match(cell):
        return "macros"
    if PAD_NAMES.match(instance) or PAD_CELLS.match(cell):
        return "pads"
    if CLOCK_NAMES.match(instance) or CLOCK_CELLS.match(instance) or CLOCK_GATE_CELLS.match(cell):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "other logic"


def unit_of(instance, group):
    if group in ("pads", "clock tree"):
        return group
    match = UNIT_NAMES.match(instance)
    if match:
        return match.group(1)
    if instance.startswith("u_core."):
        return "core glue"
    return "top glue"


def table(title, rows, total):
    width = max(len(title), max(len(name) for name, _, _ in rows))
    rule = f"{'=' * width}  {'=' * 10}  {'=' * 7}  {'=' * 7}"
    print(rule)
    print(f"{title:<{width}}  {'mW':>10}  {'share':>7}  {'cells':>7}")
    print(rule)
    for name, watts, count in rows:
        print(f"{name:<{width}}  {watts * 1e3:10.3f}  {100.0 * watts / total:6.1f}%  {count:7d}")
    print(f"{'total':<{width}}  {total * 1e3:10.3f}  {100.0:6.1f}%  {sum(count for _, _, count in rows):7d}")
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell group and by unit")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the sum must equal")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        fail(error)

    # Sums
    by_group = {name: [0.0, 0] for name in GROUPS}
    by_unit = {}
    for instance, cell, watts in rows:
        group = group_of(instance, cell)
        unit = unit_of(instance, group)
        by_group[group][0] += watts
        by_group[group][1] += 1
        by_unit.setdefault(unit, [0.0, 0])
        by_unit[unit][0] += watts
        by_unit[unit][1] += 1
    total = sum(watts for _, _, watts in rows)

    # Tables
    table("group", [(name, *by_group[name]) for name in GROUPS], total)
    units = sorted(by_unit.items(), key=lambda item: -item[1][0])
    table("unit", [(name, *sums) for name, sums in units], total)

    core = total - by_group["pads"][0]
    driven = by_group["clock tree"][0] + by_group["registers"][0]
    print(f"total power         {total * 1e3:10.3f} mW")
    print(f"core power          {core * 1e3:10.3f} mW, total less pads")
    print(f"clock and registers {driven * 1e3:10.3f} mW, {100.0 * driven / core:.1f}% of core power, "
          f"{100.0 * driven / (core - by_group['macros'][0]):.1f}% of it outside the macros")

    # Against sign-off's own figure
    if args.report:
        try:
            with open(args.report, encoding="utf-8") as handle:
                figure = json.load(handle)["figures"]["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{args.report}: no power_mw figure ({error})")
        if abs(figure - total * 1e3) > 0.001:
            fail(f"groups sum to {total * 1e3:.4f} mW, report gives {figure:.4f} mW")
        print(f"report power_mw     {figure:10.3f} mW, the sum within 0.001 mW")
    print("power_groups: PASS")


if __name__ == "__main__":
    main()
