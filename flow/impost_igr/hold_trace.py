#!/usr/bin/env python3
import argparse
import heapq
import sys
from pathlib import Path

TERMS = ["slack", "launch", "launch_cell", "launch_wire", "data_cell", "data_wire", "capture",
         "capture_cell", "capture_wire", "crpr", "uncertainty", "check"]
GROUPS = ["macro", "partition", "scan", "clock_gate", "port", "synchronizer", "register"]


class TraceError(Exception):
    pass


def read_ends(path):
    if not path.is_file():
        raise TraceError(f"{path}: no such file")
    ends = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "missing":
                raise TraceError(f"{where}: no hold path to {fields[1] if len(fields) > 1 else '?'} at this stage")
            if fields[0] != "end" or len(fields) != 6 + len(TERMS):
                raise TraceError(f"{where}: cannot read line '{line.rstrip()}'")
            key, group, clock, start = fields[1:5]
            if group not in GROUPS:
                raise TraceError(f"{where}: unknown endpoint group '{group}'")
            try:
                values = dict(zip(TERMS, (float(value) for value in fields[5:5 + len(TERMS)])))
            except ValueError:
                raise TraceError(f"{where}: a term is no number in '{line.rstrip()}'") from None
            total = (values["launch"] + values["data_cell"] + values["data_wire"] - values["capture"]
                     - values["crpr"] - values["uncertainty"] - values["check"])
            if abs(total - values["slack"]) > 0.01:
                raise TraceError(f"{where}: terms add up to {total:.3f} ps, not the slack {values['slack']:.3f} ps")
            if (key, clock) in ends:
                raise TraceError(f"{where}: {key} ({clock}) is listed twice")
            ends[(key, clock)] = {"group": group, "start": start, "cells": fields[-1], **values}
    if not ends:
        raise TraceError(f"{path}: no endpoints")
    return ends


def skew(end):
    return end["capture"] + end["crpr"] - end["launch"]


def compare(before, after, before_name, after_name):
    missing = sorted(set(after) - set(before))
    if missing:
        key, clock = missing[0]
        raise TraceError(f"{len(missing)} endpoints of {after_name} are missing at {before_name}, "
                         f"the first {key} ({clock})")
    rows = {}
    for (key, clock), end in after.items():
        old = before[(key, clock)]
        if old["start"] != end["start"]:
            same = "other start"
        elif old["cells"] != end["cells"]:
            same = "other cells"
        else:
            same = "same cells"
        delta = {term: end[term] - old[term] for term in TERMS}
        delta["skew"] = skew(end) - skew(old)
        for row in ((end["group"], clock, "all"), (end["group"], clock, same)):
            rows.setdefault(row, []).append(delta)
    return rows


def print_table(rows, title):
    columns = ["slack", "launch", "capture", "crpr", "skew", "data_cell", "data_wire", "check",
               "launch_wire", "capture_wire"]
    print(title)
    widths = [max(len(name) + 2, 8) for name in columns]
    print(f"{'group':<13}{'clock':<10}{'paths':<12}{'n':>5}" + "".join(f"{name:>{width}}" for name, width in zip(columns, widths)))
    order = {group: index for index, group in enumerate(GROUPS)}
    for group, clock, kind in sorted(rows, key=lambda row: (row[1], order[row[0]], row[2] != "all", row[2])):
        deltas = rows[(group, clock, kind)]
        means = [sum(delta[name] for delta in deltas) / len(deltas) for name in columns]
        print(f"{group:<13}{clock:<10}{kind:<12}{len(deltas):>5}" + "".join(f"{mean:>{width}.1f}" for mean, width in zip(means, widths)))
    print()


def print_stages(stages, names):
    last = stages[names[-1]]
    rows = {}
    for key, end in last.items():
        rows.setdefault((end["group"], key[1]), []).append(key)
    print("mean by stage, ps: slack / skew / data path")
    print(f"{'group':<13}{'clock':<10}{'n':>5}" + "".join(f"{name:>22}" for name in names))
    order = {group: index for index, group in enumerate(GROUPS)}
    for group, clock in sorted(rows, key=lambda row: (row[1], order[row[0]])):
        keys = rows[(group, clock)]
        cells = []
        for name in names:
            ends = [stages[name][key] for key in keys]
            slack = sum(end["slack"] for end in ends) / len(ends)
            spread = sum(skew(end) for end in ends) / len(ends)
            data = sum(end["data_cell"] + end["data_wire"] for end in ends) / len(ends)
            cells.append(f"{slack:.1f} / {spread:.1f} / {data:.1f}")
        print(f"{group:<13}{clock:<10}{len(keys):>5}" + "".join(f"{cell:>22}" for cell in cells))
    print()


def read_names(path):
    if not path.is_file():
        raise TraceError(f"{path}: no such file")
    names = [line.strip() for line in path.open() if line.strip()]
    if not names:
        raise TraceError(f"{path}: no net names")
    return names


def spef_nets(path, wanted):
    """Total and coupling capacitance in fF, and the resistors, of the wanted nets of a SPEF file."""
    if not path.is_file():
        raise TraceError(f"{path}: no such file")
    scale = {"FF": 1.0, "PF": 1000.0}
    unit = None
    names = {}
    nets = {}
    net = section = None
    in_map = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                if len(fields) != 3 or fields[2] not in scale:
                    raise TraceError(f"{path}:{number}: cannot read the capacitance unit '{line.strip()}'")
                unit = float(fields[1]) * scale[fields[2]]
                continue
            if fields[0] == "*NAME_MAP":
                in_map = True
                continue
            if in_map and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if fields[0].startswith("*"):
                in_map = False
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = None
                if name in wanted:
                    if unit is None:
                        raise TraceError(f"{path}:{number}: a net before the capacitance unit")
                    net = nets[name] = {"total": float(fields[2]) * unit, "coupling": 0.0, "resistors": [],
                                        "driver": None, "loads": []}
                continue
            if net is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
            elif section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) >= 3:
                driving = (fields[0] == "*I") == (fields[2] == "O")
                if driving:
                    net["driver"] = fields[1]
                else:
                    net["loads"].append(fields[1])
            elif section == "*CAP" and len(fields) == 4:
                net["coupling"] += float(fields[3]) * unit
            elif section == "*RES" and len(fields) == 4:
                net["resistors"].append((fields[1], fields[2], float(fields[3])))
    lost = sorted(set(wanted) - set(nets))
    if lost:
        raise TraceError(f"{path}: {len(lost)} nets are missing, the first {lost[0]}")
    return nets


def farthest_load(net):
    """Resistance in ohm from the driver to the load farthest from it."""
    graph = {}
    for first, second, value in net["resistors"]:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    if not net["resistors"]:
        return 0.0
    if net["driver"] is None:
        raise TraceError("a net with resistors has no driver")
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, value in graph.get(node, []):
            if length + value < distance.get(other, float("inf")):
                distance[other] = length + value
                heapq.heappush(queue, (length + value, other))
    return max(distance.get(load, 0.0) for load in net["loads"]) if net["loads"] else 0.0


def run_table(args):
    stages = {name: read_ends(args.dir / f"{name}_ends.tsv") for name in args.stages}
    listed = args.dir / "endpoints.tsv"
    if not listed.is_file():
        raise TraceError(f"{listed}: no such file")
    with listed.open() as lines:
        wanted = {tuple(line.rstrip("\n").split("\t")[0:3:2]) for line in lines if line.strip()}
    for name, ends in stages.items():
        lost = sorted(wanted - set(ends))
        if lost:
            raise TraceError(f"{len(lost)} listed endpoints are missing at {name}, the first {lost[0][0]}")
    print_stages(stages, args.stages)
    for before_name, after_name in zip(args.stages, args.stages[1:]):
        before, after = stages[before_name], stages[after_name]
        rows = compare(before, after, before_name, after_name)
        print_table(rows, f"mean change from {before_name} to {after_name}, ps "
                          "(skew = capture + crpr - launch; slack = data - skew - check)")
        losses = sorted(after, key=lambda key: after[key]["slack"] - before[key]["slack"])
        print(f"largest losses from {before_name} to {after_name}")
        for key in losses[:args.worst]:
            old, new = before[key], after[key]
            print(f"  {key[0]} ({key[1]}, {new['group']}): slack {old['slack']:.1f} -> {new['slack']:.1f}, "
                  f"skew {skew(old):.1f} -> {skew(new):.1f}, data {old['data_cell'] + old['data_wire']:.1f} -> "
                  f"{new['data_cell'] + new['data_wire']:.1f}")
        print()


def run_nets(args):
    names = read_names(args.nets)
    files = []
    for item in args.spef:
        label, _, path = item.partition("=")
        if not label or not path:
            raise TraceError(f"--spef takes LABEL=FILE, not '{item}'")
        files.append((label, spef_nets(Path(path), set(names))))
    print("capacitance in fF (coupling counted as ground), resistance to the farthest load in ohm")
    print(f"{'net':<28}" + "".join(f"{label + ' C':>14}{label + ' R':>14}" for label, _ in files))
    totals = [[0.0, 0.0] for _ in files]
    for name in names:
        cells = []
        for index, (label, nets) in enumerate(files):
            net = nets[name]
            resistance = farthest_load(net)
            totals[index][0] += net["total"]
            totals[index][1] += resistance
            cells.append(f"{net['total']:14.2f}{resistance:14.0f}")
        if len(names) <= args.list:
            print(f"{name:<28}" + "".join(cells))
    print(f"{f'sum of {len(names)} nets':<28}" + "".join(f"{c:14.1f}{r:14.0f}" for c, r in totals))


def run_subset(args):
    names = set(read_names(args.nets))
    if not args.spef.is_file():
        raise TraceError(f"{args.spef}: no such file")
    mapped = {}
    kept = 0
    keep = True
    in_map = False
    with args.spef.open() as source, args.out.open("w") as out:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                mapped[fields[0]] = fields[1].replace("\\", "")
            elif fields and fields[0].startswith("*"):
                in_map = False
            if fields and fields[0] == "*D_NET":
                wanted = mapped.get(fields[1], fields[1].replace("\\", "")) in names
                keep = wanted != args.others
                kept += keep
            if keep:
                out.write(line)
            if fields and fields[0] == "*END":
                keep = False
    if not kept:
        raise TraceError(f"no net of {args.nets} was copied from {args.spef}")
    print(f"{kept} nets copied to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="hold checks by endpoint group and term, and parasitics of named nets")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="hold change by endpoint group and term")
    table.add_argument("--dir", type=Path, required=True, help="folder of hold_trace.tcl's files")
    table.add_argument("--stages", nargs="+", default=["place", "grt", "route"],
                       help="stages in flow order; each is compared with the next")
    table.add_argument("--worst", type=int, default=10, help="endpoints listed with the largest loss")
    nets = commands.add_parser("nets", help="capacitance and resistance of named nets in SPEF files")
    nets.add_argument("--nets", type=Path, required=True, help="file of net names, one a line")
    nets.add_argument("--spef", nargs="+", required=True, help="LABEL=FILE, in the order of the columns")
    nets.add_argument("--list", type=int, default=20, help="list each net when there are no more than this")
    subset = commands.add_parser("subset", help="a SPEF with the named nets alone")
    subset.add_argument("--nets", type=Path, required=True, help="file of net names, one a line")
    subset.add_argument("--spef", type=Path, required=True)
    subset.add_argument("--out", type=Path, required=True)
    subset.add_argument("--others", action="store_true", help="copy every net but the named ones")
    args = parser.parse_args()
    try:
        {"table": run_table, "nets": run_nets, "subset": run_subset}[args.command](args)
    except TraceError as error:
        print(f"hold_trace: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
