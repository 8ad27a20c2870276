#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from gray_bus_report import level_arguments, level_environment, run_sta

LINE = re.compile(r"compare (\S+) (setup|hold) (-?[\d.]+|none)$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", re.M)


def wrapper(netlist, module, name):
    text = Path(netlist).read_text()
    start = text.find(f"module {module} ")
    header = text[start:text.find(");", start)]
    body = text[start:text.find("endmodule", start)]
    declarations = DECLARATION.findall(body)
    if not declarations or not header:
        sys.exit(f"error: no ports of {module} in {netlist}")
    names = [port for _, _, port in declarations]
    lines = [f"module {name} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{port};" for direction, width, port in declarations]
    lines.append(f"  {module} u_model ({', '.join(f'.{port}({port})' for port in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def measure(args, environment, kind, corner, name):
    lines = run_sta(args, "model_compare.tcl", corner, dict(environment, KIND=kind), f"compare_{name}")
    slacks = {}
    done = False
    for line in lines:
        if line.startswith("compare "):
            match = LINE.match(line)
            if not match:
                sys.exit(f"error: cannot parse '{line}'")
            port, check, slack = match.groups()
            if slack != "none":
                slacks[(port, check)] = float(slack)
        elif line == f"model_compare: done {kind} {corner}":
            done = True
    if not done:
        sys.exit(f"error: the {kind} session at the {corner} corner did not finish its report")
    return slacks


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    name = re.sub(r"^lane\d", "lane<i>", name)
    return re.sub(r"^out\d", "out<h>", name)


def main():
    parser = argparse.ArgumentParser(description="the top's Liberty view against flat timing, port by port")
    level_arguments(parser)
    parser.add_argument("--model-lib", required=True, help="view of a corner, with {corner}")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--rst", help="writes the table as reStructuredText")
    args = parser.parse_args()
    if not args.top_netlist:
        sys.exit("error: --top-netlist and --top-spef are needed")
    environment = level_environment(args)

    problems = []
    rows = []
    with tempfile.TemporaryDirectory() as folder:
        wrapper_path = Path(folder, "model_top.v")
        wrapper_path.write_text(wrapper(args.top_netlist, args.top_module, "model_top"))
        environment.update(WRAPPER=str(wrapper_path), WRAPPER_MODULE="model_top")
        for corner in args.corners:
            model_lib = Path(args.model_lib.format(corner=corner))
            if not model_lib.is_file():
                sys.exit(f"error: missing view {model_lib}")
            flat = measure(args, environment, "flat", corner, "flat")
            model = measure(args, dict(environment, MODEL_LIB=str(model_lib.resolve())), "model", corner, "view")
            derated = measure(args, dict(environment, MODEL_LIB=str(model_lib.resolve()), DERATE="1"), "model",
                              corner, "view_derated")
            if not flat or not model:
                problems.append(f"{corner}: no port paths ({len(flat)} flat, {len(model)} in the view)")
            for port, check in sorted(set(flat) - set(model)):
                problems.append(f"{corner}: {port} {check} is timed flat only")
            for port, check in sorted(set(model) - set(flat)):
                problems.append(f"{corner}: {port} {check} is timed in the view only")
            if set(derated) != set(model):
                problems.append(f"{corner}: the derated view times other ports than the view")
            groups = defaultdict(list)
            for key in set(flat) & set(model):
                port, check = key
                groups[(group_of(port), check)].append((flat[key], model[key], derated.get(key), port))
            for (group, check), values in sorted(groups.items()):
                differences = [model_slack - flat_slack for flat_slack, model_slack, _, _ in values]
                derated_differences = [slack - flat_slack for flat_slack, _, slack, _ in values]
                worst = max(range(len(values)), key=lambda index: abs(derated_differences[index]))
                rows.append((corner, group, check, len(values), min(v[0] for v in values),
                             min(v[1] for v in values), min(differences), max(differences),
                             min(derated_differences), max(derated_differences), values[worst][3]))

    # the chip derates the view's arcs, so the derated view is the one held to the tolerance
    misses = [row for row in rows if max(abs(row[8]), abs(row[9])) > args.tolerance]
    print(f"{'corner':7} {'ports':20} {'check':5} {'count':>5} {'flat':>8} {'view':>8} "
          f"{'view less flat':>15} {'derated less flat':>18}  furthest port")
    for row in rows:
        corner, group, check, count, flat_worst, model_worst, low, high, derated_low, derated_high, port = row
        print(f"{corner:7} {group:20} {check:5} {count:5d} {flat_worst:8.1f} {model_worst:8.1f} "
              f"{low:7.1f} {high:7.1f} {derated_low:9.1f} {derated_high:8.1f}  {port}")
    if args.rst:
        table = [".. list-table::", "   :header-rows: 1", ""]
        header = ("corner", "ports", "check", "count", "flat worst slack (ps)", "view worst slack (ps)",
                  "view less flat (ps)", "derated view less flat (ps)")
        table += [f"   * - {header[0]}"] + [f"     - {cell}" for cell in header[1:]]
        for corner, group, check, count, flat_worst, model_worst, low, high, derated_low, derated_high, _ in rows:
            cells = (corner, f"``{group}``", check, str(count), f"{flat_worst:.1f}", f"{model_worst:.1f}",
                     f"{low:+.1f} to {high:+.1f}", f"{derated_low:+.1f} to {derated_high:+.1f}")
            table += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
        Path(args.rst).write_text("\n".join(table) + "\n")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"tolerance {args.tolerance:.1f} ps: {len(misses)} of {len(rows)} rows outside")
    failed = bool(problems or misses or not rows)
    print("view against flat: FAIL" if failed else "view against flat: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
