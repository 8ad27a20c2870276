#!/usr/bin/env python3
"""Write the partition's die size (make), pin placement, placement groups and scan chains (Tcl) from its netlist."""

import argparse
import math
import pathlib
import re
import tomllib

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = {"M3": 0.036, "M5": 0.048}
TRACK_OFFSET = {"M3": 0.009, "M5": 0.012}
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    return ports, cells


def expand(entry, ports):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if match:
        name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    if ports.get(entry, (None, None))[1] is not None:
        raise SystemExit(f"floorplan: bus {entry} needs a bit range")
    return [entry]


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.settings).read_text())
    ports, cells = read_netlist(args.netlist)
    sizes = lef_sizes(args.lef)

    # standard-cell area with the scan twins in place of the plain flops
    missing = sorted({cell for cell in cells if cell not in sizes})
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    area = 0.0
    for cell in cells:
        twin = SCAN_TWIN.match(cell)
        area += sizes[f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"] if twin else sizes[cell]

    core_area = area * settings["placement_growth"] / settings["utilization"]
    core_width = snap(math.sqrt(core_area / settings["aspect"]), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)
    margin = settings["margin_um"]
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)

    # every port on exactly one edge
    edges = {edge: [bit for entry in entries for bit in expand(entry, ports)]
             for edge, entries in settings["pins"].items()}
    placed = [bit for bits in edges.values() for bit in bits]
    every = []
    for name, (_, width) in ports.items():
        every += [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
    if sorted(placed) != sorted(every):
        extra = sorted(set(placed) - set(every))
        left = sorted(set(every) - set(placed))
        raise SystemExit(f"floorplan: pins not in the netlist {extra[:5]}, ports without a pin {left[:5]}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "die.mk").write_text(
        f"# written by flow/igr_lane/floorplan.py from {args.netlist}\n"
        f"# cell area {area:.1f} um2 with scan flops, growth {settings['placement_growth']}, "
        f"placed utilization {settings['utilization']}\n"
        f"export DIE_AREA  = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {margin} {margin} {round(margin + core_width, 4)} {round(margin + core_height, 4)}\n")

    # pins centred on each edge, on every n-th track of the pin layer
    layer = settings["routing"]["pin_layer"]
    pitch = TRACK_PITCH[layer] * settings["routing"]["pin_pitch_tracks"]
    lines = [f"# written by flow/igr_lane/floorplan.py from {args.netlist}", ""]
    spans = {}
    for edge, bits in edges.items():
        span = (len(bits) - 1) * pitch
        if span > die_width - 2 * margin:
            raise SystemExit(f"floorplan: {len(bits)} pins need {span:.2f} um of the {edge} edge")
        start = TRACK_OFFSET[layer] + snap((die_width - span) / 2 - TRACK_OFFSET[layer], TRACK_PITCH[layer])
        y = die_height if edge == "north" else 0.0
        lines.append(f"# {edge} edge")
        for index, bit in enumerate(bits):
            x = round(start + index * pitch, 4)
            spans.setdefault(bit.split("[")[0], []).append(x)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
        lines.append("")
    (out / "pins.tcl").write_text("\n".join(lines))

    # band under the counter pins for their launch flops
    region = settings["counter_region"]
    xs = [x for name in region["ports"] for x in spans[name]]
    x0 = max(margin, snap(min(xs) - 1.0, SITE_WIDTH))
    x1 = min(margin + core_width, snap(max(xs) + 1.0, SITE_WIDTH))
    y1 = round(margin + core_height, 4)
    y0 = round(y1 - snap(region["depth_um"], ROW_HEIGHT), 4)
    names = " ".join(f"{name}[*]" for name in region["ports"])
    (out / "groups.tcl").write_text(
        f"# written by flow/igr_lane/floorplan.py from {args.netlist}\n\n"
        "set block [ord::get_db_block]\n"
        "set units [$block getDbUnitsPerMicron]\n\n"
        "# launch flops of the counter buses, by tracing back from their ports\n"
        f"set launch [get_fanin -to [get_ports {{{names}}}] -startpoints_only -only_cells]\n\n"
        "set region [odb::dbRegion_create $block counter_launch]\n"
        "$region setRegionType INCLUSIVE\n"
        f"odb::dbBox_create $region [expr {{round({x0} * $units)}}] [expr {{round({y0} * $units)}}] "
        f"[expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}]\n"
        "set group [odb::dbGroup_create $region counter_launch]\n"
        "foreach cell $launch {\n"
        "  $group addInst [$block findInst [get_full_name $cell]]\n"
        "}\n"
        "utl::info FLW 921 \"counter_launch: [llength $launch] flops in the band under the counter pins\"\n")

    # chains by clock domain, for the stitch after global placement
    chains = " ".join(f"{clock} {{{' '.join(map(str, numbers))}}}" for clock, numbers in settings["scan"]["chains"].items())
    (out / "scan.tcl").write_text(
        f"# written by flow/igr_lane/floorplan.py from {args.settings}\n"
        f"set scan_chains {{{chains}}}\n")

    print(f"floorplan: cells {len(cells)}, area {area:.1f} um2, die {die_width} x {die_height} um, "
          f"{len(edges['north'])} north and {len(edges['south'])} south pins")


if __name__ == "__main__":
    main()
