#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
SUFFIXES = (".odb", ".def", ".gds", ".lef", ".v", "_slow.lib", "_typical.lib", "_fast.lib",
            "_slow.spef", "_fast.spef", ".func.sdc", ".shift.sdc")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def netlist_ports(path, module):
    text = path.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        raise SystemExit(f"error: no module {module} in {path}")
    end = text.find("endmodule", start)
    header = text[start:end]
    ports = {}
    for direction, high, low, name in PORT_LINE.findall(header):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"error: no ports read from module {module} in {path}")
    return ports


def rectangles(lines):
    boxes = []
    for line in lines:
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
        elif line.strip().startswith("POLYGON"):
            raise SystemExit(f"error: polygon obstruction not handled: {line.strip()}")
    return boxes


def read_lef(path, macro):
    text = path.read_text()
    match = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}\n", text, re.S)
    if not match:
        raise SystemExit(f"error: no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    pins = {}
    for name, pin_body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        layers = set(re.findall(r"LAYER (\S+) ;", pin_body))
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    obstructions = {}
    obs = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
            elif layer:
                obstructions[layer].extend(rectangles([line]))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def liberty_pins(path):
    text = path.read_text()
    cell = re.search(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
    parts = re.split(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
    pins = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        body = re.split(r"\n\s*(?:pin|bus)\s*\(", body)[0]
        kinds = re.findall(r"timing_type\s*:\s*\"?(\w+)", body)
        arcs = len(re.findall(r"\btiming\s*\(\s*\)", body))
        tree = {}
        for kind, values in re.findall(r"timing_type\s*:\s*(\w+_clock_tree_path);.*?values\(\"([^\"]+)\"", body, re.S):
            tree[kind] = max(float(value) for value in values.split(","))
        pins[name] = (arcs, kinds, tree)
    return cell.group(1) if cell else None, pins


def main():
    parser = argparse.ArgumentParser(description="hand-off views of one level against its netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--unreached", required=True, type=Path,
                        help="port_reach output: ports that reach no timing endpoint")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--stripes", type=Path, help="M7 reservation, x ranges in um, a line each")
    parser.add_argument("--clock-limit", action="append", default=[], help="CLOCK=PS, on the slow view")
    args = parser.parse_args()

    problems = []
    level = args.level
    files = {suffix: args.dir / f"{level}{suffix}" for suffix in SUFFIXES}
    for suffix, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing or empty {path}")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        print("views: FAIL")
        return 1

    ports = netlist_ports(files[".v"], level)
    print(f"netlist: {len(ports)} port bits")

    reach = args.unreached.read_text().splitlines()
    if "port_reach: done" not in reach:
        raise SystemExit(f"error: {args.unreached} is not a finished port report")
    unreached = {line.split()[1] for line in reach if line.startswith("unreached ")}
    print(f"ports reaching no register: {len(unreached)}")

    # abstract
    size, pins, obstructions = read_lef(files[".lef"], level)
    if not size:
        problems.append("LEF has no SIZE")
    missing = sorted(set(ports) - set(pins))
    if missing:
        problems.append(f"LEF lacks {len(missing)} port pins, first {missing[:5]}")
    supplies = {name: layers for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
    for net in ("VDD", "VSS"):
        if net not in supplies:
            problems.append(f"LEF has no supply pin {net}")
        elif args.supply_layer not in supplies[net]:
            problems.append(f"supply pin {net} is on {sorted(supplies[net])}, not {args.supply_layer}")
    if not obstructions:
        problems.append("LEF has no obstructions")
    print(f"abstract: {size[0] if size else '-'} x {size[1] if size else '-'} um, {len(pins)} pins, "
          f"obstructions on {' '.join(sorted(obstructions))}")

    if args.stripes:
        stripes = [tuple(map(float, line.split())) for line in args.stripes.read_text().splitlines() if line.strip()]
        if not stripes:
            problems.append(f"no stripes in {args.stripes}")
        m7 = obstructions.get("M7", [])
        if not m7:
            problems.append("no M7 obstruction outside the reservation")
        for x_low, y_low, x_high, y_high in m7:
            for low, high in stripes:
                if x_low < high and x_high > low:
                    problems.append(f"M7 obstruction {x_low}-{x_high} enters stripe {low}-{high}")
        # every part of M7 outside the stripes is obstructed over the full height
        covered = sorted((x_low, x_high) for x_low, _, x_high, _ in m7) + sorted(stripes)
        covered.sort()
        edge = 0.0
        for low, high in covered:
            if low > edge + 1e-6:
                problems.append(f"M7 open outside the reservation from x = {edge} to {low}")
            edge = max(edge, high)
        if size and edge < size[0] - 1e-6:
            problems.append(f"M7 open outside the reservation from x = {edge} to the east edge")
        for x_low, y_low, x_high, y_high in m7:
            if size and (y_low > 1e-6 or y_high < size[1] - 1e-6):
                problems.append(f"M7 obstruction {x_low}-{x_high} does not span the height")
        print(f"M7: {len(stripes)} reserved stripes, {len(m7)} obstructions")

    # timing views
    limits = {}
    for item in args.clock_limit:
        clock, limit = item.split("=")
        limits[clock] = float(limit)
    clocks = [name for name in ports if name.endswith("clk")]
    for corner in CORNERS:
        cell, lib_pins = liberty_pins(files[f"_{corner}.lib"])
        if cell != level:
            problems.append(f"{corner} view is of cell {cell}, not {level}")
        missing = sorted(set(ports) - set(lib_pins))
        if missing:
            problems.append(f"{corner} view lacks {len(missing)} ports, first {missing[:5]}")
        without = sorted(name for name in ports if name in lib_pins and lib_pins[name][0] == 0)
        unexplained = [name for name in without if name not in unreached]
        if unexplained:
            problems.append(f"{corner} view: {len(unexplained)} ports without arcs reach a register, "
                            f"first {unexplained[:5]}")
        trees = []
        for clock in clocks:
            tree = lib_pins.get(clock, (0, [], {}))[2]
            if "max_clock_tree_path" not in tree or "min_clock_tree_path" not in tree:
                problems.append(f"{corner} view: {clock} carries no clock tree path")
                continue
            trees.append(f"{clock} {tree['min_clock_tree_path']:.1f}/{tree['max_clock_tree_path']:.1f}")
            if corner == "slow" and clock in limits and tree["max_clock_tree_path"] > limits[clock]:
                problems.append(f"slow view: {clock} insertion up to {tree['max_clock_tree_path']:.1f} ps, "
                                f"limit {limits[clock]:.0f} ps")
        print(f"{corner} view: {len(lib_pins)} pins, {len(without)} without arcs (none reach a register: "
              f"{'yes' if not unexplained else 'no'}), clock tree min/max, largest in the table (ps): {', '.join(trees)}")

    # parasitics, layout and constraints
    for corner in ("slow", "fast"):
        with open(files[f"_{corner}.spef"]) as spef:
            head = spef.read(4096)
        if not re.search(rf'\*DESIGN\s+"?{re.escape(level)}"?', head):
            problems.append(f"{corner} SPEF is not of {level}")
    with open(files[".def"]) as def_file:
        if not re.search(rf"\nDESIGN {re.escape(level)} ;", def_file.read(65536)):
            problems.append(f"DEF is not of {level}")
    with open(files[".gds"], "rb") as gds:
        if gds.read(4) != b"\x00\x06\x00\x02":
            problems.append("GDS does not start with a HEADER record")
    for mode in ("func", "shift"):
        if "create_clock" not in files[f".{mode}.sdc"].read_text():
            problems.append(f"{mode} SDC creates no clock")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"views of {level}: FAIL" if problems else f"views of {level}: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
