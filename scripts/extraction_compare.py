#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extraction_compare.py   Two SPEF files compared net by net
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def unit_value(fields, units, line_number):
    if len(fields) != 3 or fields[2].upper() not in units:
        raise SpefError(f"line {line_number}: unit line not understood: {' '.join(fields)}")
    return float(fields[1]) * units[fields[2].upper()]


def read_spef(path, wanted):
    """Header units and the wanted nets: total capacitance (pF), resistors
    (ohm), node capacitance with couplings grounded, and the pins"""
    if not os.path.isfile(path):
        raise SpefError(f"{path}: no such file")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    ended = True
    with open(path) as spef:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise SpefError(f"{path}: no *SPEF header on line 1")
        for line_number, line in enumerate(spef, start=2):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    cap_scale = unit_value(fields, CAP_UNITS, line_number)
                elif keyword == "*R_UNIT":
                    res_scale = unit_value(fields, RES_UNITS, line_number)
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif keyword == "*D_NET":
                    if not ended:
                        raise SpefError(f"line {line_number}: *D_NET before the last net's *END")
                    if cap_scale is None or res_scale is None:
                        raise SpefError(f"line {line_number}: net before *C_UNIT and *R_UNIT")
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    ended = False
                    section = None
                    net = None
                    if name in wanted:
                        net = {"total": float(fields[2]) * cap_scale, "res": [], "cap": collections.Counter(),
                               "drivers": [], "sinks": []}
                        nets[name] = net
                elif keyword == "*END":
                    if ended:
                        raise SpefError(f"line {line_number}: *END outside a net")
                    ended = True
                    net = None
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if ended:
                        raise SpefError(f"line {line_number}: {keyword} outside a net")
                    section = keyword
                elif section == "names" and keyword.startswith("*"):
                    names[keyword] = fields[1]
                elif net is None:
                    continue
                elif section == "*CONN":
                    if keyword not in ("*I", "*P"):
                        raise SpefError(f"line {line_number}: connection not understood")
                    pin, direction = fields[1], fields[2]
                    driving = (keyword == "*I" and direction == "O") or (keyword == "*P" and direction == "I")
                    (net["drivers"] if driving else net["sinks"]).append(pin)
                elif section == "*CAP":
                    value = float(fields[-1]) * cap_scale
                    net["cap"][fields[1]] += value
                elif section == "*RES":
                    net["res"].append((fields[1], fields[2], float(fields[3]) * res_scale))
            except (IndexError, ValueError) as error:
                raise SpefError(f"{path}: line {line_number}: {error}: {line.strip()}") from None
            except SpefError as error:
                raise SpefError(f"{path}: {error}") from None
    if not ended:
        raise SpefError(f"{path}: file ends inside a net")
    if cap_scale is None or res_scale is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    return nets


def elmore(net):
    """Wire delay (ps) from the driver to each sink, couplings grounded;
    the resistors of a loop beyond the first path found are left out"""
    if not net["drivers"] or not net["res"]:
        return {}
    links = collections.defaultdict(list)
    for a, b, ohms in net["res"]:
        links[a].append((b, ohms))
        links[b].append((a, ohms))
    root = net["drivers"][0]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in links[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = {node: net["cap"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node]
    return {sink: delay[sink] for sink in net["sinks"] if sink in delay}


def net_figures(net):
    if net is None:
        return None
    delays = elmore(net)
    return {"cap": net["total"], "res": sum(ohms for _, _, ohms in net["res"]),
            "delay": max(delays.values()) if delays else 0.0}


def read_net_list(path):
    if not os.path.isfile(path):
        raise SpefError(f"{path}: no such file")
    entries = []
    with open(path) as listing:
        for line_number, line in enumerate(listing, start=1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise SpefError(f"{path}: line {line_number}: not 'group role net'")
            entries.append(tuple(fields))
    if not entries:
        raise SpefError(f"{path}: no nets listed")
    return entries


def ratio(flow, signoff):
    return f"{flow / signoff:7.3f}" if signoff else "      -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        entries = read_net_list(args.nets)
        wanted = {net for _, _, net in entries}
        flow = read_spef(args.flow, wanted)
        signoff = read_spef(args.signoff, wanted)
    except SpefError as error:
        print(f"extraction: FAIL {error}")
        return 1
    if not flow:
        print(f"extraction: FAIL {args.flow} holds none of the {len(wanted)} listed nets")
        return 1

    lines = [f"flow     {args.flow}", f"signoff  {args.signoff}", "",
             f"{'group':5s} {'role':6s} {'net':40s} {'C flow':>8s} {'C s/o':>8s} {'R flow':>8s} {'R s/o':>8s} "
             f"{'d flow':>8s} {'d s/o':>8s}",
             f"{'':5s} {'':6s} {'':40s} {'pF':>8s} {'pF':>8s} {'ohm':>8s} {'ohm':>8s} {'ps':>8s} {'ps':>8s}"]
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for group, role, name in entries:
        mine = net_figures(flow.get(name))
        theirs = net_figures(signoff.get(name))
        text = f"{group:5s} {role:6s} {name[:40]:40s}"
        for key in ("cap", "res", "delay"):
            for figures in (mine, theirs):
                text += f" {figures[key]:8.4f}" if figures else f" {'absent':>8s}"
        lines.append(text)
        total = totals[(group, role)]
        total[0] += 1
        if mine and theirs:
            total[1] += 1
            total[2] += mine["cap"]
            total[3] += theirs["cap"]
            total[4] += mine["res"]
            total[5] += theirs["res"]
            total[6] += mine["delay"]
            total[7] += theirs["delay"]
        elif mine:
            total[8] += mine["cap"]

    summary = ["", f"{'group':5s} {'role':6s} {'nets':>5s} {'both':>5s} {'C flow':>9s} {'C s/o':>9s} {'ratio':>7s} "
               f"{'R flow':>10s} {'R s/o':>10s} {'ratio':>7s} {'d flow':>9s} {'d s/o':>9s} {'ratio':>7s} {'flow alone':>10s}",
               f"{'':5s} {'':6s} {'':5s} {'':5s} {'pF':>9s} {'pF':>9s} {'':7s} {'ohm':>10s} {'ohm':>10s} {'':7s} "
               f"{'ps':>9s} {'ps':>9s} {'':7s} {'pF':>10s}"]
    for (group, role), total in sorted(totals.items()):
        count, both, cap_flow, cap_signoff, res_flow, res_signoff, delay_flow, delay_signoff, alone = total
        summary.append(f"{group:5s} {role:6s} {count:5d} {both:5d} {cap_flow:9.4f} {cap_signoff:9.4f} "
                       f"{ratio(cap_flow, cap_signoff)} {res_flow:10.1f} {res_signoff:10.1f} "
                       f"{ratio(res_flow, res_signoff)} {delay_flow:9.2f} {delay_signoff:9.2f} "
                       f"{ratio(delay_flow, delay_signoff)} {alone:10.4f}")
    missing = sorted(name for name in wanted if name not in signoff)
    summary.append("")
    summary.append(f"nets absent from {os.path.basename(args.signoff)}: {len(missing)}")
    summary.extend(f"  {name}" for name in missing)
    with open(args.report, "w") as report:
        report.write("\n".join(lines + summary) + "\n")
    print("\n".join(summary))
    print(f"extraction: PASS {len(entries)} nets compared, report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
