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
    environment = dict(environment, KIND=kind, LEVEL=args.level, REPORT_PORTS=" ".join(args.report))
    lines = run_sta(args, "model_compare.tcl", corner, environment, f"compare_{name}")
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


def corner_file(pattern, corner, what):
    path = Path(pattern.format(corner=corner))
    if not path.is_file():
        sys.exit(f"error: missing {what} {path}")
    return str(path.resolve())


def main():
    parser = argparse.ArgumentParser(description="a level's Liberty view, or the top's netlist with the partitions' "
                                                 "views, against flat timing or that netlist, port by port")
    level_arguments(parser)
    parser.add_argument("--level", choices=("top", "lane"), default="top",
                        help="lane times the partition alone from --lane-netlist and --lane-spef")
    parser.add_argument("--subject", choices=("view", "hier"), default="view",
                        help="hier is the top's netlist and SPEF with the partitions' views (--lane-lib)")
    parser.add_argument("--reference", choices=("flat", "hier"), default="flat")
    parser.add_argument("--model-lib", help="view of a corner, with {corner}")
    parser.add_argument("--lane-lib", help="the partitions' view of a corner, with {corner}, for hier")
    parser.add_argument("--report", nargs="+", default=[], metavar="PORT:CHECK",
                        help="prints the worst path of these ports in each session's log, such as hsel:setup")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--rst", help="writes the table as reStructuredText")
    args = parser.parse_args()
    if args.subject == args.reference:
        sys.exit("error: the subject and the reference are the same")
    if args.level == "top" and not args.top_netlist:
        sys.exit("error: --top-netlist and --top-spef are needed")
    if args.level == "lane" and "hier" in (args.subject, args.reference):
        sys.exit("error: hier is a form of the top")
    if args.subject == "view" and not args.model_lib:
        sys.exit("error: --model-lib is needed")
    if "hier" in (args.subject, args.reference) and not args.lane_lib:
        sys.exit("error: --lane-lib is needed")
    for item in args.report:
        if not re.fullmatch(r"[\w\[\]$]+:(setup|hold)", item):
            sys.exit(f"error: --report takes PORT:setup or PORT:hold, not {item}")
    environment = level_environment(args)
    if args.level == "lane":
        environment.update(TOP_NETLIST="", TOP_SPEF="")
    module = args.top_module if args.level == "top" else args.lane_module
    netlist = args.top_netlist if args.level == "top" else args.lane_netlist
    subject_name = "view" if args.subject == "view" else "hier"

    problems = []
    rows = []
    with tempfile.TemporaryDirectory() as folder:
        wrapper_path = Path(folder, "model_top.v")
        wrapper_path.write_text(wrapper(netlist, module, "model_top"))
        environment.update(WRAPPER=str(wrapper_path), WRAPPER_MODULE="model_top")
        for corner in args.corners:
            if "hier" in (args.subject, args.reference):
                environment["LANE_LIB"] = corner_file(args.lane_lib, corner, "partition view")
            flat = measure(args, environment, args.reference, corner, args.reference)
            if args.subject == "view":
                model_environment = dict(environment, MODEL_LIB=corner_file(args.model_lib, corner, "view"))
                model = measure(args, model_environment, "model", corner, "view")
                derated = measure(args, dict(model_environment, DERATE="1"), "model", corner, "view_derated")
            else:
                # the top's netlist is derated as a whole, so it has a single form
                model = measure(args, environment, "hier", corner, "hier")
                derated = model
            if not flat or not model:
                problems.append(f"{corner}: no port paths ({len(flat)} in {args.reference}, "
                                f"{len(model)} in {subject_name})")
            for port, check in sorted(set(flat) - set(model)):
                problems.append(f"{corner}: {port} {check} is timed in {args.reference} only")
            for port, check in sorted(set(model) - set(flat)):
                problems.append(f"{corner}: {port} {check} is timed in {subject_name} only")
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
    reference = args.reference
    print(f"{'corner':7} {'ports':20} {'check':5} {'count':>5} {reference:>8} {subject_name:>8} "
          f"{subject_name + ' less ' + reference:>15} {'derated less ' + reference:>18}  furthest port")
    for row in rows:
        corner, group, check, count, flat_worst, model_worst, low, high, derated_low, derated_high, port = row
        print(f"{corner:7} {group:20} {check:5} {count:5d} {flat_worst:8.1f} {model_worst:8.1f} "
              f"{low:7.1f} {high:7.1f} {derated_low:9.1f} {derated_high:8.1f}  {port}")
    if args.rst:
        table = [".. list-table::", "   :header-rows: 1", ""]
        header = ("corner", "ports", "check", "count", f"{reference} worst slack (ps)",
                  f"{subject_name} worst slack (ps)", f"{subject_name} less {reference} (ps)",
                  f"derated {subject_name} less {reference} (ps)")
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
    print(f"{subject_name} against {reference}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
