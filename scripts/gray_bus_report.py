#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("slow", "fast")
MAX_DELAY_PS = 800.0
MAX_SPREAD_PS = 150.0

LANE_COUNTERS = ("hdr0", "hdr1", "bip", "block_loss", "am_loss")
PORT_COUNTERS = ("pkt", "drop", "cut", "deskew_err")
SYNC = r"\.stage1\[(\d+)\]"
GRAY = r"\.gray\[(\d+)\]"

# name, bits, first synchronizer flops, launch flops, in the partition
PARTITION_BUSES = [
    ("write_pointer", 4, r"u_elastic\.u_write_sync" + SYNC, r"u_elastic\.write_gray\[(\d+)\]"),
    ("read_pointer", 4, r"u_elastic\.u_read_sync" + SYNC, r"u_elastic\.read_gray\[(\d+)\]"),
]


def lane_number(instance):
    number = re.search(r"(\d+)$", instance)
    if not number:
        sys.exit(f"error: no lane number in instance {instance}")
    return number.group(1)


def top_buses(instances):
    buses = []
    for instance in instances:
        for name, bits, capture, launch in PARTITION_BUSES:
            buses.append((f"{instance}.{name}", bits, f"{instance}/{capture}", f"{instance}/{launch}"))
    for instance in instances:
        number = lane_number(instance)
        for counter in LANE_COUNTERS:
            buses.append((f"{instance}.cnt_{counter}_gray", 32,
                          rf"u_count_read\.g_lane\[{number}\]\.u_sync_{counter}" + SYNC,
                          rf"{instance}/u_counters\.u_{counter}" + GRAY))
    for unit in range(8):
        for counter in PORT_COUNTERS:
            buses.append((f"unit{unit}.{counter}", 32,
                          rf"u_count_read\.g_unit\[{unit}\]\.u_sync_{counter}" + SYNC,
                          rf"u_port_counters\.g_unit\[{unit}\]\.u_{counter}" + GRAY))
    return buses


def level_arguments(parser):
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-module", default="impost_igr")
    parser.add_argument("--lane-module", default="igr_lane")
    parser.add_argument("--instances", nargs="+", default=[f"u_lane{i}" for i in range(8)])
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--log-dir", help="keeps each session's log")
    parser.add_argument("--timeout", type=int, default=3600)


def level_environment(args):
    if bool(args.top_netlist) != bool(args.top_spef):
        sys.exit("error: --top-netlist and --top-spef go together")
    inputs = {"LANE_NETLIST": args.lane_netlist, "LANE_SPEF": args.lane_spef,
              "TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef}
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "LANE_MODULE": args.lane_module,
        "TOP_MODULE": args.top_module,
        "LANE_INSTANCES": " ".join(args.instances),
    })
    # a SPEF path may hold {corner}, for parasitics extracted at each corner
    for corner in args.corners:
        for name, path in inputs.items():
            if path and not Path(path.format(corner=corner)).is_file():
                sys.exit(f"error: missing input {path.format(corner=corner)}")
    environment.update({name: str(Path(path).resolve()) if path else "" for name, path in inputs.items()})
    return environment


def run_sta(args, script, corner, environment, log_name):
    environment = {name: value.replace("{corner}", corner) for name, value in environment.items()}
    environment["CORNER"] = corner
    command = [args.sta, "-no_init", "-threads", "4", "-exit", str(SCRIPTS / script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"error: {script} at the {corner} corner ran out of time")
    except FileNotFoundError:
        sys.exit(f"error: cannot run {args.sta}")
    output = result.stdout + result.stderr
    if args.log_dir:
        Path(args.log_dir).mkdir(parents=True, exist_ok=True)
        Path(args.log_dir, f"{log_name}_{corner}.log").write_text(output)
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        sys.exit(f"{tail}\nerror: {script} at the {corner} corner ended with {result.returncode}")
    return output.splitlines()


BIT_LINE = re.compile(r"gray (\S+) (\d+) (\S+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\d+)$")


def measure(args, environment, buses, corner, problems, flawed):
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder, "buses.txt")
        table.write_text("".join(f"{name} {bits} {capture}\n" for name, bits, capture, _ in buses))
        lines = run_sta(args, "gray_bus.tcl", corner, dict(environment, GRAY_BUSES=str(table)), "gray_bus")

    bits = {name: {} for name, *_ in buses}
    ends = {name: {} for name, *_ in buses}
    launch_patterns = {name: re.compile(launch) for name, _, _, launch in buses}
    done = False
    for line in lines:
        if line == f"gray_bus: done {corner}":
            done = True
        elif line.startswith("gray_error "):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"error: cannot parse '{line}'")
            problems.append(f"{corner}: {line[len('gray_error '):]}")
            flawed.add(fields[1])
        elif line.startswith("gray"):
            # every line with the report's prefix must be one of its known forms
            match = BIT_LINE.match(line)
            if not match:
                sys.exit(f"error: cannot parse '{line}'")
            name, bit, launch, capture, clock = match.group(1, 2, 3, 4, 5)
            launch_latency, delay, capture_latency = map(float, match.group(6, 7, 8))
            if int(match.group(9)):
                problems.append(f"{corner}: {name}[{bit}] passes {match.group(9)} logic cells")
                flawed.add(name)
            if name not in bits:
                sys.exit(f"error: unknown bus in '{line}'")
            source = launch_patterns[name].match(launch)
            if not source or source.group(1) != bit:
                problems.append(f"{corner}: {name}[{bit}] is launched by {launch}")
                flawed.add(name)
            bits[name][int(bit)] = (delay, launch_latency + delay - capture_latency)
            ends[name][int(bit)] = (launch, capture)
    if not done:
        sys.exit(f"error: the {corner} session did not finish its report")

    summary = {}
    for name, width, *_ in buses:
        found = bits[name]
        if sorted(found) != list(range(width)):
            problems.append(f"{corner}: {name} has bits {sorted(found)}, expected 0 to {width - 1}")
            summary[name] = None
            continue
        delays = [delay for delay, _ in found.values()]
        skews = [skew for _, skew in found.values()]
        summary[name] = (max(delays), max(skews) - min(skews))
    return summary, ends


def main():
    parser = argparse.ArgumentParser(description="Gray bus delay and spread into the first synchronizer flops")
    level_arguments(parser)
    parser.add_argument("--table", help="buses to measure instead of the design's: name bits capture launch")
    parser.add_argument("--rst", help="writes the table as a reStructuredText document; needs both corners")
    parser.add_argument("--build", help="name of the build, for the document's header")
    parser.add_argument("--commit", help="commit of the checkout, for the document's header")
    args = parser.parse_args()
    if args.rst:
        missing = [corner for corner in CORNERS if corner not in args.corners]
        if missing:
            sys.exit(f"error: the document needs every corner, {' and '.join(missing)} missing")
        if not args.build or not args.commit:
            sys.exit("error: --rst needs --build and --commit")
    environment = level_environment(args)

    if args.table:
        buses = []
        for line in Path(args.table).read_text().splitlines():
            fields = line.split()
            if len(fields) != 4 or not fields[1].isdigit():
                sys.exit(f"error: cannot parse table line '{line}'")
            buses.append((fields[0], int(fields[1]), fields[2], fields[3]))
    elif args.top_netlist:
        buses = top_buses(args.instances)
    else:
        buses = [(name, bits, capture, launch) for name, bits, capture, launch in PARTITION_BUSES]

    problems = []
    flawed = set()
    measured = {corner: measure(args, environment, buses, corner, problems, flawed) for corner in args.corners}
    results = {corner: summary for corner, (summary, _) in measured.items()}

    header = f"{'bus':36} {'bits':>4}"
    for corner in args.corners:
        header += f" {corner + ' delay':>11} {corner + ' spread':>12}"
    print(header + "  result")
    failed = bool(problems)
    for name, width, *_ in buses:
        row = f"{name:36} {width:4d}"
        good = name not in flawed
        for corner in args.corners:
            figures = results[corner][name]
            if figures is None:
                row += f" {'-':>11} {'-':>12}"
                good = False
                continue
            delay, spread = figures
            row += f" {delay:11.1f} {spread:12.1f}"
            good &= delay <= MAX_DELAY_PS and spread <= MAX_SPREAD_PS
        failed |= not good
        print(row + ("  ok" if good else "  MISSED"))
    for problem in problems:
        print(f"problem: {problem}")
    print(f"limits: delay {MAX_DELAY_PS:.0f} ps, spread {MAX_SPREAD_PS:.0f} ps, "
          f"{len(buses)} buses, corners {' '.join(args.corners)}")
    print("gray buses: FAIL" if failed else "gray buses: PASS")
    if args.rst:
        write_document(args, buses, measured, flawed, problems, failed)
    return 1 if failed else 0


# u_x.gray[0] to u_x.gray[31] as u_x.gray[31:0], without the cell suffix that synthesis appends
def flop_range(names):
    names = {re.sub(r"\$_\w+_$", "", name) for name in names}
    patterns = {re.sub(r"\[(\d+)\]$", "[*]", name) for name in names}
    indices = [re.search(r"\[(\d+)\]$", name) for name in names]
    if len(patterns) == 1 and all(indices):
        numbers = sorted(int(index.group(1)) for index in indices)
        if numbers == list(range(numbers[0], numbers[-1] + 1)):
            return patterns.pop().replace("[*]", f"[{numbers[-1]}:{numbers[0]}]")
    return ", ".join(sorted(names))


def write_document(args, buses, measured, flawed, problems, failed):
    title = "Gray buses of the routed top"
    lines = [title, "=" * len(title), "",
             f"Build: {args.build}. Commit of the checkout: {args.commit}. Written by ``scripts/gray_bus_report.py`` "
             f"from the final netlists and parasitics of both levels, flat with every partition, at the slow "
             f"and the fast corner.", "",
             f"Each bus is measured from its launch flops' clock pins to the D pins of its first synchronizer "
             f"flops. The delay is the worst of its bits, against {MAX_DELAY_PS:.0f} ps, and the spread is the "
             f"difference between its bits' arrivals at D less their capture clocks, against "
             f"{MAX_SPREAD_PS:.0f} ps. A bus also fails where a bit passes logic other than buffers and "
             f"inverters or is launched by a flop other than its own.", ""]
    header = ["bus", "bits", "launch", "first synchronizer flop"]
    for corner in CORNERS:
        header += [f"{corner} delay (ps)", f"{corner} spread (ps)"]
    header.append("result")
    table = [".. list-table::", "   :header-rows: 1", ""]
    table += [f"   * - {header[0]}"] + [f"     - {cell}" for cell in header[1:]]
    met = 0
    for name, width, *_ in buses:
        launches = set()
        captures = set()
        for corner in CORNERS:
            for launch, capture in measured[corner][1][name].values():
                launches.add(launch)
                captures.add(capture)
        good = name not in flawed
        cells = [f"``{name}``", str(width), f"``{flop_range(launches)}``" if launches else "none found",
                 f"``{flop_range(captures)}``" if captures else "none found"]
        for corner in CORNERS:
            figures = measured[corner][0][name]
            if figures is None:
                cells += ["-", "-"]
                good = False
                continue
            delay, spread = figures
            cells += [f"{delay:.1f}", f"{spread:.1f}"]
            good &= delay <= MAX_DELAY_PS and spread <= MAX_SPREAD_PS
        met += good
        cells.append("met" if good else "**missed**")
        table += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    lines += [f"{met} of {len(buses)} buses meet both limits at both corners." if met < len(buses) else
              f"All {len(buses)} buses meet both limits at both corners.", ""]
    lines += table + [""]
    if problems:
        lines += ["Problems", "--------", ""] + [f"* {problem}" for problem in problems] + [""]
    lines.append(f"Result: {'FAIL' if failed else 'PASS'}.")
    Path(args.rst).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
