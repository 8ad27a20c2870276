#!/usr/bin/env python3
"""Floorplan of impost_igr, derived from the partition and memory views and the netlist's cell area."""

import argparse
import json
import math
import re
from pathlib import Path

# kit grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M7_PITCH = 0.064
M7_OFFSET = 0.016
DFF_AREA = 0.2916          # DFFHQNx1
BUF_AREA = 0.0875          # BUFx2
MUX_AREA = 0.131           # AO22x1, one bit of a 2:1 select

# data flow
LANES = 8
HALVES = 2
BANKS = 8
RAMS_PER_BANK = 2
REGFILES_PER_LANE = 3
WORD_BITS = 512
WRITE_SELECT_LEVELS = 2    # a bank takes its word from unit 0, 2 or its own unit
BANK_ADDRESS_BITS = 6

# placement targets
CHANNEL_UTILIZATION = 0.45    # half the channel's lower metal goes to the macros' pin escapes
OUT_BAND_UTILIZATION = 0.50  # the north pins' wires share the band
UTILIZATION = 0.55           # of the rows, after placement growth
PLACEMENT_GROWTH = 0.20      # port, repair, hold and clock buffers and scan flops over the synthesized area
ROW_HALO = 0.54
ROUTING_DERATE = 0.75      # the global router's layer adjustment of 0.25
HOLD_BUFFERS_PER_INPUT = 2
PARTITION_CHANNEL = 12.0
STRIP_ROWS = 8
GRAY_BITS = 5 * 32         # counter buses of a partition, each bit with its first synchronizer flop here
GRAY_UTILIZATION = 0.25     # the placer refused a region sized at 0.5 (GPL-0301, 183 %)
MACRO_HALO = 2.0
OUTPUT_QUEUE_WORDS = 2
M7_RESERVED_SHARE = 1.0 / 3.0
M7_STRIPE_PERIOD = 23.0    # the supply straps lie between the stripes, so their pitch holds the grid's drop

# outline frozen with the RTL; the outlines of about 4:1 tried after the cut triage did not route
# (see the floorplan's derivation), so this one stands against both goals
OUTLINE = (690.0, 232.47)
OUTLINE_ASPECT = (3.7, 4.3)
OUTLINE_AREA = 140000.0


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def read_lef(path, name):
    text = Path(path).read_text()
    macro = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not macro:
        raise SystemExit(f"{path}: no macro {name}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", body, re.S):
        rects = [list(map(float, r.split())) for r in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2))]
        if rects and "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2):
            xs = [(r[0] + r[2]) / 2 for r in rects]
            ys = [(r[1] + r[3]) / 2 for r in rects]
            pins[pin.group(1)] = (sum(xs) / len(xs), sum(ys) / len(ys))
    return width, height, pins


def read_cell_area(path):
    """Standard-cell area of a cell usage report; the memories and the partitions are placed apart."""
    area = 0.0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\w+)\s*$", line)
        if match:
            area += float(match.group(2))
    if area == 0.0:
        raise SystemExit(f"{path}: no standard cells listed")
    return area


def pin_edge(pins, width, height):
    count = {"W": 0, "E": 0, "S": 0, "N": 0}
    for x, y in pins.values():
        distance = {"W": x, "E": width - x, "S": y, "N": height - y}
        count[min(distance, key=distance.get)] += 1
    return max(count, key=count.get), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--regfile-lef", required=True)
    parser.add_argument("--band", type=float, default=20.0, help="least datapath band height in um")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="another outline in um, as for the attempts at about 4:1")
    parser.add_argument("--cell-usage", help="synthesis report of cells by type, with their area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lane_w, lane_h, _ = read_lef(args.lane_lef, "igr_lane")
    ram_w, ram_h, ram_pins = read_lef(args.ram_lef, "fakeram7_64x256")
    rf_w, rf_h, rf_pins = read_lef(args.regfile_lef, "fakeregfile_32x46")
    ram_edge, _ = pin_edge(ram_pins, ram_w, ram_h)
    rf_edge, _ = pin_edge(rf_pins, rf_w, rf_h)
    if ram_edge != "W" or rf_edge != "W":
        raise SystemExit(f"macro pins expected on the west edge, found {ram_edge} and {rf_edge}")

    # bank channel: write data, write and read address registers, write select and hold buffers
    ram_inputs = sum(1 for p in ram_pins if not p.startswith("rd_out"))
    bank_registers = WORD_BITS + 2 * (BANK_ADDRESS_BITS + 2)
    bank_area = (bank_registers * DFF_AREA
                 + WORD_BITS * WRITE_SELECT_LEVELS * MUX_AREA
                 + RAMS_PER_BANK * ram_inputs * HOLD_BUFFERS_PER_INPUT * BUF_AREA)
    channel_needed = bank_area / CHANNEL_UTILIZATION / (ram_h + 2 * MACRO_HALO)
    bank_channel = snap_up(channel_needed, 1.0)
    if not 15.0 <= bank_channel <= 20.0:
        raise SystemExit(f"bank channel {bank_channel} um outside 15 to 20 um")

    # width past the SRAM row; the end margins carry the west and east pins' wires past the row
    # place_macro snaps each copy to the track grid, so neighbouring pairs keep a small gap back to back
    back_gap = 0.5
    pair_width = 2 * ram_w + bank_channel + back_gap
    die_w, die_h = args.outline if args.outline else OUTLINE
    end_margin = (die_w - BANKS * pair_width) / 2
    if end_margin < 9.0:
        raise SystemExit(f"end margin {end_margin:.2f} um too narrow for the SRAM row")

    # partitions centred along the south edge
    lane_pitch = math.floor((lane_w + PARTITION_CHANNEL) / M5_PITCH) * M5_PITCH
    lane_span = (LANES - 1) * lane_pitch + lane_w
    lane_x0 = snap((die_w - lane_span) / 2, M5_PITCH)
    end_logic = lane_x0

    # heights from south to north
    strip = STRIP_ROWS * ROW_HEIGHT
    lane_y = snap_up(strip, 4 * M4_PITCH)
    # rows between a partition and its register files hold the first synchronizer flops of its Gray buses,
    # plus one row for taps
    gray_rows = GRAY_BITS * DFF_AREA / GRAY_UTILIZATION / lane_w + 2 * ROW_HALO
    rf_gap = (math.ceil(gray_rows / ROW_HEIGHT) + 1) * ROW_HEIGHT
    rf_y = snap_up(lane_y + lane_h + rf_gap, M4_PITCH)
    rf_top = rf_y + rf_h

    # output band: stream registers and output queue of both halves
    stream_bits = WORD_BITS + 13
    stream_registers = HALVES * (1 + OUTPUT_QUEUE_WORDS) * stream_bits
    out_band_cells = (stream_registers * DFF_AREA + HALVES * WORD_BITS * 3 * MUX_AREA
                      + HALVES * stream_bits * BUF_AREA)
    out_band = snap_up(out_band_cells / OUT_BAND_UTILIZATION / die_w + MACRO_HALO, ROW_HEIGHT)

    # datapath band: tracks across it, judged against its cut at global route
    horizontal = {"M2": 1 / 0.036, "M4": 1 / 0.048, "M6": 1 / 0.064}
    tracks_per_um = sum(horizontal.values()) * ROUTING_DERATE
    ram_row_tracks = ram_h * horizontal["M6"] * ROUTING_DERATE
    rf_row_tracks = rf_h * horizontal["M6"] * ROUTING_DERATE + rf_gap * tracks_per_um
    cell_area = read_cell_area(args.cell_usage) if args.cell_usage else 0.0
    band = args.band
    blocked = (LANES * (lane_w + 2 * MACRO_HALO) * (lane_h + 2 * ROW_HALO)
               + LANES * REGFILES_PER_LANE * (rf_w + 2 * MACRO_HALO) * (rf_h + 2 * ROW_HALO)
               + BANKS * RAMS_PER_BANK * (ram_w + 2 * MACRO_HALO) * (ram_h + 2 * ROW_HALO))

    # the band is what the outline leaves between the register file row and the SRAM row; it never grows
    # the outline, so a cut over 70 % is met by cutting the wires at their source
    def rows_area(band_height):
        return die_w * snap_up(rf_top + band_height + ram_h + out_band, ROW_HEIGHT) - blocked

    ram_y = snap(die_h - out_band - ram_h, M4_PITCH)
    band = ram_y - rf_top
    if band < args.band:
        raise SystemExit(f"band {band:.2f} um under its least height {args.band} um")
    if die_w * die_h > OUTLINE_AREA:
        print(f"outline {die_w * die_h:.0f} um2 over the {OUTLINE_AREA:.0f} um2 goal")
    if not OUTLINE_ASPECT[0] <= die_w / die_h <= OUTLINE_ASPECT[1]:
        print(f"outline aspect {die_w / die_h:.2f} outside the goal of {OUTLINE_ASPECT[0]} to {OUTLINE_ASPECT[1]}")
    needed_rows = cell_area * (1 + PLACEMENT_GROWTH) / UTILIZATION
    if rows_area(band) < needed_rows:
        raise SystemExit(f"rows of {rows_area(band):.0f} um2 under the {needed_rows:.0f} um2 the cells need")
    utilization = cell_area / rows_area(band)
    band_tracks = band * tracks_per_um
    cut_supply = band_tracks + ram_row_tracks + rf_row_tracks

    partitions = []
    for lane in range(LANES):
        x = lane_x0 + lane * lane_pitch
        partitions.append({"lane": lane, "x": round(x, 3), "y": round(lane_y, 3), "orient": "R0"})

    rf_channel = (lane_w - REGFILES_PER_LANE * rf_w) / REGFILES_PER_LANE
    regfiles = []
    for part in partitions:
        for index in range(REGFILES_PER_LANE):
            x = part["x"] + rf_channel * (index + 1) + rf_w * index
            regfiles.append({"lane": part["lane"], "index": index,
                             "x": round(snap(x, SITE_WIDTH), 3), "y": round(rf_y, 3), "orient": "R0"})

    rams = []
    channels = []
    for bank in range(BANKS):
        x_pair = end_margin + bank * pair_width
        rams.append({"bank": bank, "index": 0, "x": round(snap(x_pair, SITE_WIDTH), 3),
                     "y": round(ram_y, 3), "orient": "MY"})
        rams.append({"bank": bank, "index": 1, "x": round(snap(x_pair + ram_w + bank_channel, SITE_WIDTH), 3),
                     "y": round(ram_y, 3), "orient": "R0"})
        channels.append([round(x_pair + ram_w, 3), round(x_pair + ram_w + bank_channel, 3)])

    # pins: lane pins under their partitions, streams north, AHB west, test east
    centre = die_w / 2
    pins = []
    for part in partitions:
        pins.append({"ports": f"lane{part['lane']}_*", "edge": "S", "layer": "M5",
                     "from": part["x"], "to": part["x"] + lane_w, "partition": f"lane{part['lane']}"})
    control = 8.0
    for half in range(HALVES):
        lo, hi = (end_margin, centre - 4.0) if half == 0 else (centre + 4.0, die_w - end_margin)
        mid = (lo + hi) / 2
        pins.append({"ports": f"out{half}_data*", "edge": "N", "layer": "M5", "from": lo, "to": hi,
                     "gap": [mid - control / 2, mid + control / 2]})
        pins.append({"ports": f"out{half}_*", "edge": "N", "layer": "M5",
                     "from": mid - control / 2, "to": mid + control / 2})
    pins.append({"ports": "core_*", "edge": "N", "layer": "M5", "from": centre - 1.0, "to": centre + 1.0})
    pins.append({"ports": "h*", "edge": "W", "layer": "M4", "from": lane_y + 4.0, "to": rf_top})
    pins.append({"ports": "scan_* test_mode", "edge": "E", "layer": "M4", "from": lane_y + 4.0, "to": rf_top})

    # M7 reservation: evenly spaced vertical stripes over the whole block, a whole number of tracks apart
    m7_stripes = round(die_w / M7_STRIPE_PERIOD)
    m7_tracks = int((die_w - M7_OFFSET) / M7_PITCH) + 1
    reserved = math.ceil(m7_tracks * M7_RESERVED_SHARE)
    per_stripe = math.ceil(reserved / m7_stripes)
    period = m7_tracks // m7_stripes
    margin = (m7_tracks - period * m7_stripes) // 2
    stripes = []
    for n in range(m7_stripes):
        first = margin + n * period + (period - per_stripe) // 2
        x_lo = M7_OFFSET + first * M7_PITCH - M7_PITCH / 2
        x_hi = x_lo + per_stripe * M7_PITCH
        stripes.append([round(x_lo, 3), round(x_hi, 3)])
    m7_share = m7_stripes * per_stripe / m7_tracks

    summary = {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "aspect": round(die_w / die_h, 3),
        "lane": {"width": lane_w, "height": lane_h, "channel": round(lane_pitch - lane_w, 3),
                 "span": round(lane_span, 3), "x0": lane_x0, "y": lane_y, "end_logic": round(end_logic, 3)},
        "regfile": {"width": rf_w, "height": rf_h, "y": rf_y, "channel": round(rf_channel, 3)},
        "ram": {"width": ram_w, "height": ram_h, "y": ram_y, "pin_edge": ram_edge, "inputs": ram_inputs},
        "bank_channel": {"width": bank_channel, "needed": round(channel_needed, 2),
                         "cell_area": round(bank_area, 1), "utilization": CHANNEL_UTILIZATION},
        "end_margin": end_margin,
        "strip": round(strip, 3),
        "band": {"bottom": round(rf_top, 3), "top": round(ram_y, 3), "height": round(band, 3),
                 "tracks": round(band_tracks), "cut_supply": round(cut_supply)},
        "out_band": {"height": out_band, "registers": stream_registers},
        "cells": {"synthesized_area": cell_area, "rows_area": round(rows_area(band)),
                  "utilization": round(utilization, 3), "planned_utilization": UTILIZATION,
                  "growth": PLACEMENT_GROWTH},
        "m7": {"tracks": m7_tracks, "stripes": m7_stripes, "tracks_per_stripe": per_stripe,
               "period_um": round(period * M7_PITCH, 3), "share": round(m7_share, 4), "positions": stripes},
        "partitions": partitions, "regfiles": regfiles, "rams": rams, "bank_channels": channels, "pins": pins,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    die = f"0 0 {die_w:.3f} {die_h:.3f}"
    (out / "floorplan.mk").write_text(
        "# written by flow/impost_igr/floorplan.py\n"
        f"export DIE_AREA = {die}\nexport CORE_AREA = {die}\n")

    tcl = ["# written by flow/impost_igr/floorplan.py", f"set ::fp_die {{{die}}}",
           f"set ::fp_lane_size {{{lane_w} {lane_h}}}", "set ::fp_partitions {"]
    tcl += [f"  {p['lane']} {{{p['x']} {p['y']} {p['orient']}}}" for p in partitions]
    tcl += ["}", "set ::fp_regfiles {"]
    tcl += [f"  {{{r['lane']} {r['index']}}} {{{r['x']} {r['y']} {r['orient']}}}" for r in regfiles]
    tcl += ["}", "set ::fp_rams {"]
    tcl += [f"  {{{r['bank']} {r['index']}}} {{{r['x']} {r['y']} {r['orient']}}}" for r in rams]
    tcl += ["}", "set ::fp_pins {"]
    for p in pins:
        extra = ""
        if "gap" in p:
            extra = f" gap {{{p['gap'][0]:.3f} {p['gap'][1]:.3f}}}"
        if "partition" in p:
            extra = f" partition u_{p['partition']}"
        tcl.append(f"  {{ports {{{p['ports']}}} edge {p['edge']} layer {p['layer']} "
                   f"from {p['from']:.3f} to {p['to']:.3f}{extra}}}")
    tcl += ["}", "set ::fp_m7_stripes {"]
    tcl += [f"  {{{lo} {hi}}}" for lo, hi in stripes]
    tcl += ["}", f"set ::fp_m7_period {period * M7_PITCH:.3f}", f"set ::fp_band {{{rf_top:.3f} {ram_y:.3f}}}", f"set ::fp_strip {{0 {lane_y:.3f}}}",
            f"set ::fp_regfile_y {rf_y:.3f}", f"set ::fp_ram_row {{{ram_y:.3f} {ram_y + ram_h:.3f}}}",
            "set ::fp_bank_channels {"]
    tcl += [f"  {bank} {{{lo} {hi}}}" for bank, (lo, hi) in enumerate(channels)]
    tcl += ["}"]
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    print(f"die {die_w:.3f} x {die_h:.3f} um, aspect {die_w / die_h:.2f}, "
          f"cells {cell_area:.0f} um2 on {rows_area(band):.0f} um2 of rows ({utilization:.0%})")
    print(f"bank channel {bank_channel} um (needs {channel_needed:.1f}), lane channel {lane_pitch - lane_w:.3f} um, "
          f"end logic {end_logic:.1f} um")
    print(f"band {rf_top:.2f} to {ram_y:.2f} um ({band:.2f} um), {band_tracks:.0f} horizontal tracks "
          f"({cut_supply:.0f} with the register file and SRAM rows)")
    print(f"M7 reserved {m7_stripes} x {per_stripe} of {m7_tracks} tracks ({m7_share:.1%})")


if __name__ == "__main__":
    main()
