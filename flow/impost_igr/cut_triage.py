#!/usr/bin/env python3
"""Nets across a vertical cut of the datapath band at global route, grouped by the units they join."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# as band_cut.py counts them
HORIZONTAL = ("M2", "M4", "M6")
STEP = 0.5

CLOCK_PINS = {"CLK", "clk", "lane_clk", "core_clk", "scan_clk"}
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en", "test_mode"}
CLOCK_PORTS = {"core_clk", "hclk", "scan_clk"} | {f"lane{i}_clk" for i in range(8)}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")

GROUPS = [
    ("lane to deskew", {"lane"}, {"deskew"}),
    ("deskew to reorder", {"deskew"}, {"reorder"}),
    ("deskew to descramble (seeds)", {"deskew"}, {"descramble", "reorder"}),
    ("reorder to descramble and decode", {"reorder", "descramble"}, {"descramble", "decode"}),
    ("decode to tracking and realign", {"decode"}, {"tracking", "fifo", "realign"}),
    ("tracking to FIFO rows and realign", {"tracking"}, {"fifo", "realign"}),
    ("FIFO rows to realign", {"fifo"}, {"realign"}),
    ("realign to writer", {"realign"}, {"writer"}),
    ("writer to bank", {"writer"}, {"bank"}),
    ("bank to stream", {"bank"}, {"stream"}),
]
ORDER = [name for name, _, _ in GROUPS] + [
    "counters and status into hclk", "events into port counters", "configuration", "reset",
    "scan", "clock", "hold", "rest"]


class TriageError(Exception):
    pass


def fail(message):
    raise TriageError(message)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{what} {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# cell views
def read_lefs(paths):
    layers = set()
    cells = {}
    for path in paths:
        cell = None
        pin = None
        in_port = False
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and cell is None and len(words) == 2:
                layer = words[1]
                continue
            if words[:2] == ["TYPE", "ROUTING"] and cell is None:
                layers.add(layer)
                continue
            if words[0] == "MACRO":
                cell = {"width": 0.0, "height": 0.0, "pins": {}}
                cells[words[1]] = cell
                continue
            if cell is None:
                continue
            if words[0] == "SIZE":
                cell["width"], cell["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "clock": False, "x": None, "y": None}
                cell["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[:2] == ["USE", "CLOCK"]:
                pin["clock"] = True
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "RECT" and pin["x"] is None:
                pin["x"] = (float(words[1]) + float(words[3])) / 2
                pin["y"] = (float(words[2]) + float(words[4])) / 2
            elif words[0] == "END" and pin is not None and in_port and len(words) == 1:
                in_port = False
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] not in cells:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in cells:
                cell = None
                pin = None
    return layers, cells


# placed netlist
def read_def(path, cells, dbu):
    text = read_text(path, "DEF")
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += words
        if words[-1] != ";":
            continue
        if statement[0] != "-":
            fail(f"{path}: cannot parse {section} statement {' '.join(statement[:6])}")
        name = unescape(statement[1])
        if section == "COMPONENTS":
            master = statement[2]
            if master not in cells:
                fail(f"{path}: instance {name} of {master}, which no LEF names")
            x = y = None
            orient = "N"
            for k, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = int(statement[k + 2]) / dbu, int(statement[k + 3]) / dbu
                    orient = statement[k + 5]
            instances[name] = (master, x, y, orient)
        elif section == "PINS":
            net = unescape(statement[statement.index("NET") + 1]) if "NET" in statement else None
            direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
            x = y = None
            for k, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    x, y = int(statement[k + 2]) / dbu, int(statement[k + 3]) / dbu
            ports[name] = (net, direction, x, y)
        else:
            pins = []
            k = 2
            while k < len(statement) and statement[k] == "(":
                pins.append((unescape(statement[k + 1]), statement[k + 2]))
                k += 4
            nets[name] = pins
        statement = []
    if not instances or not nets:
        fail(f"{path}: no components or no nets")
    return instances, ports, nets


def pin_position(instances, cells, inst, pin):
    master, x, y, orient = instances[inst]
    cell = cells[master]
    view = cell["pins"].get(pin)
    if x is None:
        return None
    if view is None or view["x"] is None or cell["width"] < 5:
        return x + cell["width"] / 2
    if orient in ("FN", "S"):
        return x + cell["width"] - view["x"]
    return x + view["x"]


# units by hierarchical name
UNIT_PATTERNS = [
    (r"u_lane(\d)$", "lane"),
    (r"u_align(\d)\.u_deskew\.", "deskew"),
    (r"u_align(\d)\.u_reorder\.", "reorder"),
    (r"u_align(\d)\.u_descramble\.", "descramble"),
    (r"u_align(\d)\.u_decode\.", "decode"),
    (r"u_land(\d)\.g_unit\[\d\]\.u_track\.", "tracking"),
    (r"u_land(\d)\.g_unit\[\d\]\.u_realign\.", "realign"),
    (r"u_land(\d)\.(fifo_data_n|fifo_flags|g_row)", "fifo"),
    (r"u_land(\d)\.u_writer\.", "writer"),
    (r"u_land(\d)\.g_bank\[\d\]\.u_bank\.", "bank"),
    (r"u_land(\d)\.g_desc\[\d\]\.u_desc_queue\.", "descriptor"),
    (r"u_land(\d)\.u_stream\.", "stream"),
    (r"u_land(\d)\.(mode_wide|mode_narrow|empty)", "config"),
    (r"(align|land)_(mode|enable)", "config"),
    (r"u_core_cfg\.", "config"),
    (r"u_regs\.u_send\.", "config"),
    (r"u_regs\.", "registers"),
    (r"u_count_read\.", "count read"),
    (r"u_port_counters\.", "counters"),
    (r"u_(core_rst|hrst)_sync\.", "reset"),
]
UNIT_PATTERNS = [(re.compile(pattern), kind) for pattern, kind in UNIT_PATTERNS]

PORT_PATTERNS = [
    (r"lane(\d)_(data|valid)", "lane port"),
    (r"out(\d)_", "stream port"),
    (r"h(sel|addr|trans|write|size|burst|prot|mastlock|wdata|ready|rdata|readyout|resp)", "ahb port"),
    (r"(core_rst_n|hresetn|lane\d_rst_n)$", "reset"),
    (r"(scan_|test_mode)", "scan"),
]
PORT_PATTERNS = [(re.compile(pattern), kind) for pattern, kind in PORT_PATTERNS]


def unit_of_instance(name):
    for pattern, kind in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            half = match.group(1) if match.groups() and match.group(1).isdigit() else ""
            return kind, f"{kind} {half}".strip()
    return None


def unit_of_port(name):
    if name in CLOCK_PORTS:
        return "clock", "clock"
    for pattern, kind in PORT_PATTERNS:
        match = pattern.match(name)
        if match:
            half = match.group(1) if match.group(1).isdigit() else ""
            return kind, f"{kind} {half}".strip()
    return None


class Netlist:
    def __init__(self, instances, ports, nets, cells):
        self.instances = instances
        self.ports = ports
        self.nets = nets
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        port_net = {net: name for name, (net, _, _, _) in ports.items() if net}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = ports[pin][1] if pin in ports else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in instances:
                    fail(f"net {net}: instance {inst} is not in the DEF's components")
                view = cells[instances[inst][0]]["pins"].get(pin)
                if view is None:
                    fail(f"net {net}: pin {pin} of {inst} is not in its LEF view")
                if view["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
            if net in port_net and net not in self.driver and ports[port_net[net]][1] == "INPUT":
                self.driver[net] = ("PIN", port_net[net])
        self.sources_memo = {}
        self.sinks_memo = {}

    def endpoint(self, inst):
        master = self.instances[inst][0]
        cell = self.cells[master]
        return cell["width"] >= 5 or bool(SEQUENTIAL.match(master))

    def unit(self, inst):
        found = unit_of_instance(inst)
        if found is None:
            fail(f"instance {inst} ({self.instances[inst][0]}) belongs to no known unit")
        return found

    def is_tie(self, inst):
        return self.instances[inst][0].startswith("TIE")

    # source units of a net, back through combinational cells and buffers
    def sources(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sources_memo and not expanded:
                continue
            inst, pin = self.driver.get(current, (None, None))
            if inst is None:
                self.sources_memo[current] = frozenset({("undriven", current)})
                continue
            if inst == "PIN":
                found = unit_of_port(pin)
                if found is None:
                    fail(f"port {pin} belongs to no known unit")
                self.sources_memo[current] = frozenset({found})
                continue
            if self.is_tie(inst):
                self.sources_memo[current] = frozenset({("tie", "tie")})
                continue
            if self.endpoint(inst):
                master = self.instances[inst][0]
                if master.startswith("ICG"):
                    self.sources_memo[current] = frozenset({("clock", "clock gate")})
                else:
                    self.sources_memo[current] = frozenset({self.unit(inst)})
                continue
            upstream = self.inputs[inst]
            if expanded:
                found = set()
                for other in upstream:
                    found |= self.sources_memo.get(other, frozenset())
                self.sources_memo[current] = frozenset(found)
                continue
            self.sources_memo[current] = frozenset()
            stack.append((current, True))
            stack += [(other, False) for other in upstream if other not in self.sources_memo]
        return self.sources_memo[net]

    # sink units of a net with the role of the pin reached, forward through combinational cells
    def sinks(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sinks_memo and not expanded:
                continue
            found = set()
            downstream = []
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    unit = unit_of_port(pin)
                    if unit is None:
                        fail(f"port {pin} belongs to no known unit")
                    found.add(unit + ("data",))
                elif self.endpoint(inst):
                    view = self.cells[self.instances[inst][0]]["pins"][pin]
                    if view["clock"] or pin in CLOCK_PINS:
                        role = "clock"
                    elif pin in SCAN_PINS:
                        role = "scan"
                    else:
                        role = "data"
                    found.add(self.unit(inst) + (role,))
                else:
                    downstream += self.outputs[inst]
            if expanded:
                for other in downstream:
                    found |= self.sinks_memo.get(other, frozenset())
                self.sinks_memo[current] = frozenset(found)
                continue
            if not downstream:
                self.sinks_memo[current] = frozenset(found)
                continue
            self.sinks_memo[current] = frozenset()
            stack.append((current, True))
            stack += [(other, False) for other in downstream if other not in self.sinks_memo]
        return self.sinks_memo[net]

    def touches_hold(self, net):
        ends = [self.driver.get(net, (None, None))[0]] + [inst for inst, _ in self.loads[net]]
        return any(inst and inst.startswith("hold") for inst in ends)

    def ends(self, net):
        inst, pin = self.driver.get(net, (None, None))
        driver = self.position(inst, pin)
        loads = [self.position(i, p) for i, p in self.loads[net]]
        return driver, [x for x in loads if x is not None]

    def position(self, inst, pin):
        if inst is None:
            return None
        if inst == "PIN":
            return self.ports[pin][2] if pin in self.ports else None
        return pin_position(self.instances, self.cells, inst, pin)


def pair_name(sources, sinks):
    return f"{', '.join(sorted(sources)) or 'constant'} -> {', '.join(sorted(sinks))}"


def classify(netlist, net):
    sources = netlist.sources(net)
    sinks = netlist.sinks(net)
    undriven = [label for kind, label in sources if kind == "undriven"]
    if undriven:
        fail(f"net {net}: no driver found behind it")
    if not sinks:
        fail(f"net {net}: no load found behind it")
    source_kinds = {kind for kind, _ in sources} - {"tie"}
    source_labels = {label for kind, label in sources if kind != "tie"}
    data = {(kind, label) for kind, label, role in sinks if role == "data"}
    roles = {role for _, _, role in sinks}
    sink_kinds = {kind for kind, _ in data}
    sink_labels = {label for _, label in data}

    if "clock" in roles or "clock" in source_kinds:
        return "clock", None
    if not data:
        return "scan", None
    if source_kinds <= {"scan"} and source_kinds:
        return "scan", None

    main = source_kinds - {"config", "reset"}
    main_labels = {label for label in source_labels if label.split()[0] not in ("config", "reset")}
    if netlist.touches_hold(net):
        return "hold", pair_name(main_labels or source_labels, sink_labels)
    if source_kinds and source_kinds <= {"config", "reset"}:
        return ("configuration" if "config" in source_kinds else "reset"), None

    # a sink back in one of the source units does not change the pair
    for name, wanted, allowed in GROUPS:
        if main & wanted and sink_kinds & allowed and sink_kinds <= allowed | main:
            return name, None
    if sink_kinds <= {"count read", "registers"} and main - {"registers", "ahb port"}:
        return "counters and status into hclk", None
    if sink_kinds & {"counters"} and sink_kinds <= {"counters"} | main:
        return "events into port counters", None
    if sink_kinds & {"config"} and sink_kinds <= {"config"} | main:
        return "configuration", None
    return "rest", pair_name(main_labels or source_labels, sink_labels)


# router guides
def read_guides(path, known_layers, dbu):
    guides = []
    net = None
    inside = False
    for number, line in enumerate(read_text(path, "guide file").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            if net is None or inside:
                fail(f"{path}:{number}: '(' out of place")
            inside = True
        elif words == [")"]:
            if not inside:
                fail(f"{path}:{number}: ')' out of place")
            net = None
            inside = False
        elif inside and len(words) == 5:
            try:
                x1, y1, x2, y2 = (int(v) / dbu for v in words[:4])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if words[4] not in known_layers:
                fail(f"{path}:{number}: unknown layer {words[4]} on net {net}")
            if words[4] in HORIZONTAL:
                guides.append((net, words[4], x1, y1, x2, y2))
        elif not inside and len(words) == 1 and net is None:
            net = unescape(words[0])
        else:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if inside or net is not None:
        fail(f"{path}: ends inside the guides of net {net}")
    if not guides:
        fail(f"{path}: no guides on {', '.join(HORIZONTAL)}")
    return guides


def crossing(guides, x, y_range):
    wires = defaultdict(set)
    for net, layer, x1, y1, x2, y2 in guides:
        if x2 - x1 < STEP or not x1 < x < x2:
            continue
        if y_range and not (y2 > y_range[0] and y1 < y_range[1]):
            continue
        wires[net].add((layer, round(y1, 2)))
    return wires


# every horizontal track of the column, as band_cut.py counts it
def column_tracks(floorplan, x):
    per_um = {"M2": 7 / 0.27, "M4": 1 / 0.048, "M6": 1 / 0.064}
    lane = floorplan["lane"]
    tracks = floorplan["die"][3] * sum(per_um.values())
    for part in floorplan["partitions"]:
        if part["x"] < x < part["x"] + lane["width"]:
            tracks -= lane["height"] * sum(per_um.values())
    for kind, key in (("ram", "rams"), ("regfile", "regfiles")):
        size = floorplan[kind]
        for macro in floorplan[key]:
            if macro["x"] < x < macro["x"] + size["width"]:
                tracks -= size["height"] * (per_um["M2"] + per_um["M4"])
    return tracks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def triage_cut(netlist, guides, x, y_range, tracks, expected):
    wires = crossing(guides, x, y_range)
    total_wires = sum(len(rows) for rows in wires.values())
    if expected is not None and total_wires != expected:
        fail(f"cut at x = {x:.2f} um: {total_wires} wires, band_cut.json has {expected}")

    groups = defaultdict(lambda: {"nets": 0, "wires": 0, "layers": Counter(), "pairs": defaultdict(lambda: [0, 0]),
                                  "driver_x": [], "load_west": [], "load_east": [], "driver_west": 0,
                                  "span": []})
    for net, rows in wires.items():
        if net not in netlist.nets:
            fail(f"net {net} of the guides is not in the DEF")
        group, pair = classify(netlist, net)
        entry = groups[group]
        entry["nets"] += 1
        entry["wires"] += len(rows)
        entry["layers"].update(layer for layer, _ in rows)
        if pair:
            entry["pairs"][pair][0] += 1
            entry["pairs"][pair][1] += len(rows)
        driver, loads = netlist.ends(net)
        if driver is not None and loads:
            entry["driver_x"].append(driver)
            entry["load_west"].append(min(loads))
            entry["load_east"].append(max(loads))
            entry["driver_west"] += driver < x
            entry["span"].append(max(loads + [driver]) - min(loads + [driver]))

    table = []
    for name in ORDER:
        if name not in groups:
            continue
        entry = groups[name]
        row = {"group": name, "nets": entry["nets"], "wires": entry["wires"],
               "share": round(entry["wires"] / total_wires, 3),
               "layers": {layer: entry["layers"][layer] for layer in HORIZONTAL}}
        if entry["driver_x"]:
            row["driver_x_um"] = [round(percentile(entry["driver_x"], s), 1) for s in (0.1, 0.5, 0.9)]
            row["load_west_x_um"] = [round(percentile(entry["load_west"], s), 1) for s in (0.1, 0.5, 0.9)]
            row["load_east_x_um"] = [round(percentile(entry["load_east"], s), 1) for s in (0.1, 0.5, 0.9)]
            row["driver_west_of_cut"] = entry["driver_west"]
            row["span_um"] = [round(percentile(entry["span"], s), 1) for s in (0.5, 0.9)]
            row["span_over_40_um"] = sum(span > 40 for span in entry["span"])
        if entry["pairs"]:
            row["pairs"] = dict(sorted(entry["pairs"].items(), key=lambda item: -item[1][1]))
        table.append(row)
    return {"x_um": round(x, 2), "band_um": list(y_range) if y_range else None,
            "nets": len(wires), "wires": total_wires, "tracks": round(tracks),
            "wires_share_of_tracks": round(total_wires / tracks, 3), "groups": table}


def format_cut(cut, title):
    lines = [f"{title}: x = {cut['x_um']} um, {cut['nets']} nets, {cut['wires']} wires "
             f"(band_cut.py's count) over {cut['tracks']} tracks ({cut['wires_share_of_tracks']:.1%})", ""]
    lines.append(f"{'group':36} {'nets':>6} {'wires':>6} {'share':>6}  {'M2':>5} {'M4':>5} {'M6':>5}"
                 f"  {'driver x 10/50/90':>18}  {'loads west':>18}  {'loads east':>18}  {'drv west':>8}"
                 f"  {'span 50/90':>10}  {'>40 um':>6}")
    for row in cut["groups"]:
        line = (f"{row['group']:36} {row['nets']:6} {row['wires']:6} {row['share']:6.1%}  "
                + " ".join(f"{row['layers'][layer]:5}" for layer in HORIZONTAL))
        if "driver_x_um" in row:
            line += "  " + "  ".join(f"{'/'.join(f'{v:.0f}' for v in row[key]):>18}"
                                     for key in ("driver_x_um", "load_west_x_um", "load_east_x_um"))
            line += f"  {row['driver_west_of_cut']:8}  {'/'.join(f'{v:.0f}' for v in row['span_um']):>10}"
            line += f"  {row['span_over_40_um']:6}"
        lines.append(line)
    for row in cut["groups"]:
        if "pairs" not in row:
            continue
        lines += ["", f"{row['group']} by unit pair, nets and wires (source units -> data sink units):"]
        lines += [f"  {nets:6} {wires:6}  {pair}" for pair, (nets, wires) in row["pairs"].items()]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="route.guide of band_cut.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of floorplan.py")
    parser.add_argument("--band-cut", required=True, help="band_cut.json of band_cut.py")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF the guides were routed from")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, memory and partition LEFs")
    parser.add_argument("--x", type=float, action="append", help="cut in um (default: band_cut.json's two cuts)")
    parser.add_argument("--full-height", action="store_true", help="also count each cut over the die's height")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True, help="JSON report; the text table goes beside it as .txt")
    args = parser.parse_args()

    floorplan = json.loads(read_text(args.floorplan, "floorplan"))
    band_cut = json.loads(read_text(args.band_cut, "band cut report"))
    layers, cells = read_lefs(args.lef)
    if not set(HORIZONTAL) <= layers:
        fail(f"the LEFs define no routing layers {', '.join(HORIZONTAL)}")
    instances, ports, nets = read_def(args.def_file, cells, args.dbu)
    netlist = Netlist(instances, ports, nets, cells)
    guides = read_guides(args.guides, layers, args.dbu)

    band = (floorplan["band"]["bottom"], floorplan["band"]["top"])
    x_lo = floorplan["lane"]["x0"]
    reported = {band_cut[key]["x_um"]: band_cut[key] for key in ("worst", "lanes_0_1")}
    # a cut on band_cut.py's grid is taken at exactly its value there, so that the totals compare
    cuts = []
    for x in args.x or list(reported):
        k = round((x - x_lo) / STEP)
        cuts.append(x_lo + STEP * k if abs(x_lo + STEP * k - x) < 0.005 else x)

    report = {"guides": str(Path(args.guides).resolve()), "def": str(Path(args.def_file).resolve()),
              "band_um": list(band), "cuts": []}
    text = [f"guides {report['guides']}", f"placed DEF {report['def']}", ""]
    for x in cuts:
        expected = reported.get(round(x, 2))
        tracks = band_cut["worst"]["tracks"]
        cut = triage_cut(netlist, guides, x, band, tracks,
                         expected["wires"] if expected else None)
        entry = {"band": cut}
        text += format_cut(cut, "band") + [""]
        if expected:
            text.append(f"band_cut.json at x = {expected['x_um']} um: {expected['wires']} wires, agreed")
            text.append("")
        if args.full_height:
            column = triage_cut(netlist, guides, x, None, column_tracks(floorplan, x), None)
            entry["column"] = column
            text += format_cut(column, "whole height") + [""]
        report["cuts"].append(entry)

    out = Path(args.out)
    out.write_text(json.dumps(report, indent=1) + "\n")
    out.with_suffix(".txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except TriageError as error:
        print(f"cut_triage: {error}", file=sys.stderr)
        sys.exit(1)
