#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_order.py   Pad order of the layout and its floorplan rules
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

SIDES = ("west", "north", "east", "south")

# ============================================================================
# Pad ring of the specification
# ============================================================================

PAD_COUNT    = 75
SIGNAL_PADS  = 57
CORE_SUPPLY  = {"VDD": 5, "VSS": 5}
IO_SUPPLY    = 8
NORTH_PORTS  = ("spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "core_clk", "rst_n", "test_mode", "scan_en")
LINK_CENTRE  = "link_clk"

# Pad 1 is the northmost pad of the west edge, and the numbers run
# counter-clockwise seen from above, as on a package.
NUMBERING = "pad 1 at the north-west corner, counter-clockwise"
RING = (("west", -1), ("south", 1), ("east", 1), ("north", -1))

failures = []


def fail(item, text):
    failures.append(item)
    print(f"pad_order: FAIL {item}: {text}")


def passed(item, text):
    print(f"pad_order: pass {item}: {text}")


def stop(item, text):
    fail(item, text)
    sys.exit(1)


# ============================================================================
# LEF masters
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            stop("lef", f"cannot read {path} ({error.strerror})")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(";").split()
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


# ============================================================================
# DEF components, ports and nets
# ============================================================================

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN       = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
NET       = re.compile(r"^-\s+(\S+)\s*(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "connections": {}}
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        stop("def", f"cannot read {path} ({error.strerror})")

    section = None
    statement = ""
    net = None
    for line in handle:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()

        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                counts[section] = [int(words[1]), 0]
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    stop("def", f"DIEAREA is not a rectangle: {text}")
                layout["die"] = tuple(numbers)
            continue

        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        # Components and ports are short statements ended by a semicolon
        if section in ("COMPONENTS", "PINS"):
            if text.startswith("- "):
                statement = text
                counts[section][1] += 1
            else:
                statement += " " + text
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    stop("def", f"unparsed component: {statement}")
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                layout["components"][name] = {
                    "master": master,
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                }
            else:
                match = PIN.match(statement)
                if not match:
                    stop("def", f"unparsed port: {statement}")
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                layout["pins"][match.group(1)] = {
                    "net": match.group(2),
                    "direction": direction.group(1) if direction else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            statement = ""
            continue

        # A net's connections come before its first property or its end,
        # and the routing that follows is skipped.
        if text.startswith("- "):
            counts[section][1] += 1
            net, text = NET.match(text).groups()
        if net is None:
            continue
        head = re.split(r"(?:^|\s)\+\s|;", text, maxsplit=1)
        for instance, terminal in CONNECTION.findall(head[0]):
            if terminal == "pad" or instance == "PIN":
                layout["connections"].setdefault((instance, terminal), []).append(net)
        if len(head) > 1:
            net = None
    handle.close()

    for section, (declared, found) in counts.items():
        if declared != found:
            stop("def", f"{section} declares {declared} statements and holds {found}")
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in counts:
            stop("def", f"no {section} section in {path}")
    if layout["units"] is None or layout["die"] is None:
        stop("def", f"no UNITS or DIEAREA in {path}")
    return layout


# ============================================================================
# Pad order of the floorplan script
# ============================================================================

def read_pad_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop("pads", f"cannot read {path} ({error.strerror})")
    order = {}
    for side, body in re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", text):
        names = [line.split("#")[0].strip() for line in body.splitlines()]
        order[side] = [name for name in names if name]
    for side in SIDES:
        if not order.get(side):
            stop("pads", f"{path} holds no pad order for the {side} side")
    return order


# ============================================================================
# Geometry
# ============================================================================

def box(place, size, units):
    x, y, orientation = place
    width, height = (round(size[0] * units), round(size[1] * units))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def nearest_side(rect, die):
    distances = {
        "west": rect[0] - die[0],
        "east": die[2] - rect[2],
        "south": rect[1] - die[1],
        "north": die[3] - rect[3],
    }
    return min(SIDES, key=lambda side: distances[side])


def along(side, rect):
    if side in ("west", "east"):
        return (rect[1] + rect[3]) / 2
    return (rect[0] + rect[2]) / 2


def outside(side, cell, die, point):
    x, y = point
    if side == "west":
        return die[0] <= x <= cell[0] and cell[1] <= y <= cell[3]
    if side == "east":
        return cell[2] <= x <= die[2] and cell[1] <= y <= cell[3]
    if side == "south":
        return die[1] <= y <= cell[1] and cell[0] <= x <= cell[2]
    return cell[3] <= y <= die[3] and cell[0] <= x <= cell[2]


# ============================================================================
# Output
# ============================================================================

COLUMNS = ("Pad", "Side", "I/O cell", "Port", "Cell master", "Direction", "Bond pad X (um)", "Bond pad Y (um)")


def rows_of(ring):
    return [
        (str(pad["number"]), pad["side"], pad["name"], pad["port"], pad["master"], pad["direction"],
         f"{pad['centre'][0]:.3f}", f"{pad['centre'][1]:.3f}")
        for pad in ring
    ]


def write_csv(path, ring, source, script):
    with open(path, "w") as out:
        out.write(f"# generated by {script} from {source}, {NUMBERING}\n")
        out.write(",".join(COLUMNS) + "\n")
        for row in rows_of(ring):
            out.write(",".join(row) + "\n")


def write_rst(path, ring, source, script):
    rows = [tuple(f"``{cell}``" if index in (2, 3) else cell for index, cell in enumerate(row))
            for row in rows_of(ring)]
    widths = [max(len(COLUMNS[column]), *(len(row[column]) for row in rows)) for column in range(len(COLUMNS))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    with open(path, "w") as out:
        out.write(f".. Generated by {script} from {source}, {NUMBERING}. Do not edit.\n\n")
        out.write(".. table:: Pad order\n\n")
        out.write("\n".join([rule, line(COLUMNS), rule] + [line(row) for row in rows] + [rule]) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad order of a placed or final layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--bondpad", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    arguments = parser.parse_args()
    script = os.path.relpath(sys.argv[0])

    masters = read_lef(arguments.lef)
    if arguments.bondpad not in masters:
        stop("lef", f"no LEF holds the bond pad {arguments.bondpad}")

    # I/O cells are the pad masters that are neither spacers nor corners
    def is_io_cell(master):
        kind = masters.get(master, {}).get("class") or []
        return kind[:1] == ["PAD"] and kind[1:2] in (["INPUT"], ["OUTPUT"], ["INOUT"], ["POWER"])

    layout = read_def(arguments.layout)
    units, die = layout["units"], layout["die"]
    order = read_pad_order(arguments.pads)

    # ------------------------------------------------------------------------
    # I/O cells and bond pads
    # ------------------------------------------------------------------------

    cells, bondpads = {}, {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master == arguments.bondpad:
            target = bondpads
        elif master.startswith("sg13g2_IOPad") or is_io_cell(master):
            target = cells
        else:
            continue
        if masters.get(master, {}).get("size") is None:
            stop("lef", f"no LEF gives the size of {master}")
        if component["place"] is None:
            stop("def", f"{name} ({master}) is not placed")
        target[name] = dict(component, name=name, box=box(component["place"], masters[master]["size"], units))

    if len(cells) != PAD_COUNT or len(bondpads) != PAD_COUNT:
        fail("count", f"{len(cells)} I/O cells and {len(bondpads)} bond pads, and the chip has {PAD_COUNT} pads")
    else:
        passed("count", f"{PAD_COUNT} I/O cells and {PAD_COUNT} bond pads")

    for cell in cells.values():
        cell["side"] = nearest_side(cell["box"], die)
        cell["wrapper"] = cell["name"].split(".")[0]

    # Bond pads are named after their I/O cell by the flow and must also
    # lie between that cell and the die edge.
    claimed = {}
    centres = {name: ((pad["box"][0] + pad["box"][2]) / 2, (pad["box"][1] + pad["box"][3]) / 2)
               for name, pad in bondpads.items()}
    for cell in sorted(cells.values(), key=lambda cell: cell["name"]):
        named = "IO_BOND_" + cell["name"]
        beside = [name for name, centre in centres.items() if outside(cell["side"], cell["box"], die, centre)]
        for name in beside:
            claimed.setdefault(name, []).append(cell["name"])
        if named not in bondpads:
            fail("bondpad", f"{cell['name']} has no bond pad {named}")
        elif beside != [named]:
            found = ", ".join(beside) if beside else "none"
            fail("bondpad", f"{cell['name']} has {len(beside)} bond pads beside it ({found}), and should have {named}")
        if named in bondpads:
            cell["centre"] = tuple((centres[named][axis] - die[axis]) / units for axis in (0, 1))
    for name in bondpads:
        if name not in claimed:
            fail("bondpad", f"{name} lies beside no I/O cell")
    if "bondpad" not in failures:
        passed("bondpad", "every I/O cell has exactly one bond pad, by name and by position")

    # ------------------------------------------------------------------------
    # Ports and directions
    # ------------------------------------------------------------------------

    connections = layout["connections"]
    port_of_net = {pin["net"]: name for name, pin in layout["pins"].items()}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "POWER": "supply"}
    ports_seen = {}
    for cell in cells.values():
        kind = directions.get(((masters[cell["master"]]["class"] or []) + ["", ""])[1], "unknown")
        cell["direction"] = kind
        nets = connections.get(("IO_BOND_" + cell["name"], "pad"), [])
        if len(nets) != 1:
            fail("ports", f"the bond pad of {cell['name']} is on {len(nets)} nets")
            cell["port"] = "?"
            continue
        net = nets[0]
        port = port_of_net.get(net)
        cell["port"] = port or net
        if port is None:
            fail("ports", f"the bond pad of {cell['name']} is on net {net}, which is no port of the chip")
            continue
        ports_seen.setdefault(port, []).append(cell["name"])
        pin = layout["pins"][port]
        if kind == "supply":
            if pin["use"] not in ("POWER", "GROUND"):
                fail("ports", f"supply cell {cell['name']} is on signal port {port}")
        else:
            if pin["use"] in ("POWER", "GROUND"):
                fail("ports", f"{kind} cell {cell['name']} is on supply port {port}")
            if connections.get((cell["name"], "pad"), []) != [net]:
                fail("ports", f"the pad pin of {cell['name']} is not on {net}, the net of its bond pad")
            if directions.get(pin["direction"]) != kind:
                fail("ports", f"port {port} is {pin['direction']} and its cell {cell['master']} is {kind}")
    for port, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and len(ports_seen.get(port, [])) != 1:
            fail("ports", f"signal port {port} is on {len(ports_seen.get(port, []))} pads")
    signals = [cell for cell in cells.values() if cell["direction"] != "supply"]
    io_supply = [cell for cell in cells.values()
                 if cell["direction"] == "supply" and cell["port"] not in CORE_SUPPLY]
    if len(signals) != SIGNAL_PADS or len(io_supply) != IO_SUPPLY:
        fail("ports", f"{len(signals)} signal pads and {len(io_supply)} I/O supply pads, "
                      f"and the chip has {SIGNAL_PADS} and {IO_SUPPLY}")
    if "ports" not in failures:
        passed("ports", f"{len(signals)} signal pads, each on its own port and in its direction, "
                        f"and {len(io_supply)} I/O supply pads")

    # ------------------------------------------------------------------------
    # Order against the floorplan script
    # ------------------------------------------------------------------------

    placed = {side: sorted((cell for cell in cells.values() if cell["side"] == side),
                           key=lambda cell: along(side, cell["box"]))
              for side in SIDES}
    for side in SIDES:
        found = [cell["wrapper"] for cell in placed[side]]
        if found == order[side]:
            continue
        for index in range(max(len(found), len(order[side]))):
            here = found[index] if index < len(found) else "no pad"
            planned = order[side][index] if index < len(order[side]) else "no pad"
            if here != planned:
                fail("order", f"{side} side pad {index + 1} is {here}, and {arguments.pads} has {planned} "
                              f"({len(found)} pads placed, {len(order[side])} in the order)")
                break
    if "order" not in failures:
        passed("order", f"every side in the order of {arguments.pads} "
                        f"({', '.join(f'{len(order[side])} {side}' for side in SIDES)})")

    # ------------------------------------------------------------------------
    # Ring order and the floorplan rules
    # ------------------------------------------------------------------------

    ring = []
    for side, direction in RING:
        ring += placed[side][::direction]
    for number, cell in enumerate(ring, start=1):
        cell["number"] = number

    side_of_port = {cell["port"]: cell["side"] for cell in signals}

    def sides_of(ports):
        return ", ".join(f"{port} ({side_of_port.get(port, 'missing')})" for port in ports)

    # Link pads on the west side with link_clk at the centre of the group
    link = [cell for cell in placed["west"] if cell["port"].startswith("link_")]
    strays = sorted(port for port, side in side_of_port.items() if port.startswith("link_") and side != "west")
    if strays:
        fail("west", f"link pads off the west side: {sides_of(strays)}")
    ports = [cell["port"] for cell in link]
    middle = (len(ports) - 1) / 2
    if LINK_CENTRE not in ports or abs(ports.index(LINK_CENTRE) - middle) > 0.5:
        place = f"pad {ports.index(LINK_CENTRE) + 1} of {len(ports)}" if LINK_CENTRE in ports else "not"
        fail("west", f"{LINK_CENTRE} is {place} in the west link group, not at its centre")
    elif not strays:
        passed("west", f"{len(ports)} link pads on the west side, {LINK_CENTRE} at pad "
                       f"{ports.index(LINK_CENTRE) + 1} of {len(ports)}")

    # SPI, oscillator, reset and test pads on the north side
    strays = [port for port in NORTH_PORTS if side_of_port.get(port) != "north"]
    if strays:
        fail("north", f"pads off the north side: {sides_of(strays)}")
    else:
        passed("north", f"{', '.join(NORTH_PORTS)} on the north side")

    # The panel bus runs up the east side from the south-east corner, so its
    # pads form one run of the ring's signal pads across that corner.
    sequence = [cell for cell in ring if cell["direction"] != "supply"]
    panel = [index for index, cell in enumerate(sequence) if cell["port"].startswith("pnl_")]
    sides = sorted({sequence[index]["side"] for index in panel})
    if not panel:
        fail("panel", "no panel pads")
    else:
        if set(sides) - {"east", "south"} or "east" not in sides:
            fail("panel", f"panel pads on the {', '.join(sides)} sides, and the bus runs on the east side "
                          f"and continues onto the south")
        gaps = [sequence[index]["port"] for index in range(panel[0], panel[-1] + 1)
                if not sequence[index]["port"].startswith("pnl_")]
        if gaps:
            fail("panel", f"the panel bus is broken by {', '.join(gaps)}")
    if "panel" not in failures:
        south = len([index for index in panel if sequence[index]["side"] == "south"])
        passed("panel", f"{len(panel) - south} panel pads on the east side, continuing with {south} on the south")

    # Core supply pads and one pair on every side
    for net, count in CORE_SUPPLY.items():
        found = [cell for cell in cells.values() if cell["port"] == net]
        if len(found) != count:
            fail("supply", f"{len(found)} {net} pads, and the core supply enters at {count}")
        for side in SIDES:
            if not any(cell["side"] == side for cell in found):
                fail("supply", f"the {side} side has no {net} pad")
    if "supply" not in failures:
        passed("supply", f"{' and '.join(f'{count} {net}' for net, count in CORE_SUPPLY.items())} pads, "
                         f"a pair on every side")

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    if failures:
        count = len(failures)
        print(f"pad_order: FAIL {arguments.layout}: {count} fault{'s' if count > 1 else ''}, no file written")
        return 1
    source = arguments.layout
    for path, writer in ((arguments.csv, write_csv), (arguments.rst, write_rst)):
        if path:
            os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
            writer(path, ring, source, script)
            print(f"pad_order: wrote {path}")
    print(f"pad_order: PASS {source}: {len(ring)} pads, {NUMBERING}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
