#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant.py   Pad ring faults planted in a copy of a layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ============================================================================
# Faults
# ============================================================================

# Each fault swaps the placements of two pads with their bond pads, or moves
# one bond pad. Where the floorplan script's order is swapped as well, the
# order still matches and only a rule of the floorplan can catch the fault.
FAULTS = {
    "swap":       {"swap": ("u_pad_link_data_3", "u_pad_link_data_4"), "order": False},
    "link_north": {"swap": ("u_pad_link_valid", "u_pad_spi_mosi"),     "order": True},
    "panel":      {"swap": ("u_pad_pnl_data_4", "u_pad_spi_miso"),     "order": True},
    "supply":     {"swap": ("u_pad_vss_north", "u_pad_iovss_south"),   "order": True},
    "bondpad":    {"bondpad": ("u_pad_rst_n", "u_pad_test_mode"),      "order": False},
}

PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+")


def components(path):
    placements = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                match = PLACEMENT.search(line)
                if match:
                    placements[words[1]] = match.group(0)
    return placements


def instance(placements, wrapper):
    found = [name for name in placements if name.split(".")[0] == wrapper]
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} placed instances of the pad {wrapper}")
    return found[0]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Plant a pad ring fault in a copy of a layout")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    fault = FAULTS[arguments.fault]
    placements = components(arguments.layout)

    # New placement of each moved component
    moves = {}
    if "swap" in fault:
        first, second = (instance(placements, wrapper) for wrapper in fault["swap"])
        for one, other in ((first, second), (second, first)):
            moves[one] = placements[other]
            moves["IO_BOND_" + one] = placements["IO_BOND_" + other]
    else:
        moved, target = (instance(placements, wrapper) for wrapper in fault["bondpad"])
        moves["IO_BOND_" + moved] = placements["IO_BOND_" + target]

    # Layout copy
    os.makedirs(arguments.out, exist_ok=True)
    layout_out = os.path.join(arguments.out, arguments.fault + ".def")
    changed = 0
    with open(arguments.layout) as source, open(layout_out, "w") as copy:
        inside = False
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and words[1] in moves:
                line = PLACEMENT.sub(moves[words[1]], line, count=1)
                changed += 1
            copy.write(line)
    if changed != len(moves):
        sys.exit(f"plant: moved {changed} of {len(moves)} components")

    # Pad order copy
    text = open(arguments.pads).read()
    if fault["order"]:
        first, second = fault["swap"]
        pattern = re.compile(r"(?<![\w.])(" + re.escape(first) + "|" + re.escape(second) + r")(?![\w])")
        text = pattern.sub(lambda match: second if match.group(1) == first else first, text)
    with open(os.path.join(arguments.out, arguments.fault + "_pads.tcl"), "w") as copy:
        copy.write(text)
    print(f"plant: {arguments.fault} in {layout_out}, {changed} components moved")


if __name__ == "__main__":
    main()
