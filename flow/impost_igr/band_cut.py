#!/usr/bin/env python3
"""Horizontal cut of the datapath band at global route, from the router's guides."""

import argparse
import json
from collections import defaultdict
from pathlib import Path

TRACKS_PER_UM = {"M2": 7 / 0.27, "M4": 1 / 0.048, "M6": 1 / 0.064}


def read_guides(path, dbu):
    guides = []
    net = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if net is None or len(fields) != 5:
            net = line
            continue
        x1, y1, x2, y2 = (int(v) / dbu for v in fields[:4])
        if fields[4] in TRACKS_PER_UM:
            guides.append((net, fields[4], x1, y1, x2, y2))
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of floorplan.py")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = json.loads(Path(args.floorplan).read_text())
    y_lo, y_hi = floorplan["band"]["bottom"], floorplan["band"]["top"]
    die_h = floorplan["die"][3]
    lane = floorplan["lane"]
    x_lo = lane["x0"]
    x_hi = lane["x0"] + lane["span"]
    guides = read_guides(args.guides, args.dbu)
    if not guides:
        raise SystemExit(f"{args.guides}: no guides on M2, M4 or M6")

    # wires crossing each cut line: one per net, layer and guide row, in the band and in the whole column
    step = 0.5
    cuts = [x_lo + step * k for k in range(int((x_hi - x_lo) / step) + 1)]
    use = defaultdict(lambda: defaultdict(set))
    column_use = defaultdict(set)
    for net, layer, x1, y1, x2, y2 in guides:
        if x2 - x1 < step:
            continue
        in_band = y2 > y_lo and y1 < y_hi
        first = max(0, int((x1 - x_lo) / step) + 1)
        last = min(len(cuts) - 1, int((x2 - x_lo) / step))
        for k in range(first, last + 1):
            if x1 < cuts[k] < x2:
                column_use[k].add((net, layer, round(y1, 2)))
                if in_band:
                    use[k][layer].add((net, round(y1, 2)))

    tracks = {layer: (y_hi - y_lo) * per_um for layer, per_um in TRACKS_PER_UM.items()}
    total_tracks = sum(tracks.values())

    # the whole column: no horizontal track over a partition, M6 alone over a memory
    macros = [(m["x"], m["x"] + floorplan["ram"]["width"], m["y"], m["y"] + floorplan["ram"]["height"]) for m in floorplan["rams"]]
    macros += [(m["x"], m["x"] + floorplan["regfile"]["width"], m["y"], m["y"] + floorplan["regfile"]["height"])
               for m in floorplan["regfiles"]]
    partitions = [(p["x"], p["x"] + lane["width"], p["y"], p["y"] + lane["height"]) for p in floorplan["partitions"]]

    def column_tracks(x):
        spans = [(0.0, die_h, sum(TRACKS_PER_UM.values()))]
        for x0, x1, y0, y1 in partitions:
            if x0 < x < x1:
                spans.append((y0, y1, -sum(TRACKS_PER_UM.values())))
        for x0, x1, y0, y1 in macros:
            if x0 < x < x1:
                spans.append((y0, y1, -TRACKS_PER_UM["M2"] - TRACKS_PER_UM["M4"]))
        return sum((y1 - y0) * per_um for y0, y1, per_um in spans)
    rows = []
    column = []
    for k, x in enumerate(cuts):
        by_layer = {layer: len(use[k][layer]) for layer in TRACKS_PER_UM}
        rows.append((x, sum(by_layer.values()), by_layer))
        column.append((x, len(column_use[k]), column_tracks(x)))
    worst = max(rows, key=lambda r: r[1])
    column_worst = max(column, key=lambda c: c[1] / c[2])
    channel = lane["x0"] + lane["width"] + lane["channel"] / 2
    between01 = min(rows, key=lambda r: abs(r[0] - channel))

    def describe(row):
        x, wires, by_layer = row
        layers = ", ".join(f"{layer} {by_layer[layer]}/{tracks[layer]:.0f} ({by_layer[layer] / tracks[layer]:.0%})"
                           for layer in TRACKS_PER_UM)
        return {"x_um": round(x, 2), "wires": wires, "tracks": round(total_tracks),
                "share": round(wires / total_tracks, 3), "layers": layers}

    report = {"band_um": [y_lo, y_hi], "guides": args.guides,
              "worst": describe(worst), "lanes_0_1": describe(between01),
              "column_worst": {"x_um": round(column_worst[0], 2), "wires": column_worst[1],
                               "tracks": round(column_worst[2]),
                               "share": round(column_worst[1] / column_worst[2], 3)}}
    Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    for name in ("worst", "lanes_0_1"):
        r = report[name]
        print(f"{name}: x {r['x_um']} um, {r['wires']} wires over {r['tracks']} tracks ({r['share']:.0%}); {r['layers']}")
    r = report["column_worst"]
    print(f"column: x {r['x_um']} um, {r['wires']} wires over {r['tracks']} tracks ({r['share']:.0%})")


if __name__ == "__main__":
    main()
