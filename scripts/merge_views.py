#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TABLE = re.compile(r"\((template_\d+)\)")


def read_view(path):
    """Header lines, templates by name, and each pin's lines split into its own lines and timing groups."""
    lines = Path(path).read_text().splitlines()
    templates = {}
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = TEMPLATE.match(line)
        if match:
            end = lines.index("  }", index)
            templates[match.group(1)] = lines[index:end + 1]
            index = end + 1
            continue
        match = PIN.match(line)
        if match:
            name = match.group(1)
            start = index
            groups = []
            index += 1
            while lines[index] != "    }":
                if lines[index] == "      timing() {":
                    end = lines.index("      }", index)
                    groups.append((index, end))
                    index = end + 1
                else:
                    index += 1
            pins[name] = (start, index, groups)
        index += 1
    return lines, templates, pins


def related(lines, group):
    start, end = group
    for line in lines[start:end]:
        match = RELATED.match(line)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description="a view with the functional view's arcs and the arcs of the "
                                                 "test clock from the view written with the test pins free")
    parser.add_argument("--func", required=True, help="view written with the functional case analysis")
    parser.add_argument("--free", required=True, help="view written with the test pins free")
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    func_lines, func_templates, func_pins = read_view(args.func)
    free_lines, free_templates, free_pins = read_view(args.free)
    if set(func_pins) != set(free_pins):
        sys.exit(f"error: the views have other pins: {sorted(set(func_pins) ^ set(free_pins))[:5]}")
    if args.clock not in free_pins:
        sys.exit(f"error: no pin {args.clock} in {args.free}")
    held = [name for name, (_, _, groups) in func_pins.items()
            if any(related(func_lines, group) == args.clock for group in groups)]
    if held:
        sys.exit(f"error: {args.func} has arcs of {args.clock}, at {held[:5]}")

    # the test clock's groups of every pin, and the whole pin of the clock itself, with their tables renamed
    added = {}
    used = set()
    for name, (start, end, groups) in free_pins.items():
        if name == args.clock:
            picked = groups
        else:
            picked = [group for group in groups if related(free_lines, group) == args.clock]
        text = []
        for first, last in picked:
            for line in free_lines[first:last + 1]:
                used.update(TABLE.findall(line))
                text.append(TABLE.sub(r"(test_\1)", line))
        if text:
            added[name] = text
    missing = sorted(name for name in used if name not in free_templates)
    if missing:
        sys.exit(f"error: {args.free} uses undefined templates {missing[:5]}")

    out = []
    index = 0
    pin_ends = {end: name for name, (_, end, _) in func_pins.items()}
    clock_start, clock_end, clock_groups = func_pins[args.clock]
    cell_seen = False
    while index < len(func_lines):
        line = func_lines[index]
        if line.startswith("library (") and not cell_seen:
            line = f"library ({args.library_name}) {{"
        if line.startswith("  cell (") and not cell_seen:
            cell_seen = True
            for name in sorted(used, key=lambda template: int(template.split("_")[1])):
                out.extend(TABLE.sub(r"(test_\1)", row) for row in free_templates[name])
        if index == clock_start:
            # the clock pin as the free view has it, arcs and attributes
            free_start, free_end, _ = free_pins[args.clock]
            out.extend(TABLE.sub(r"(test_\1)", row) for row in free_lines[free_start:free_end + 1])
            index = clock_end + 1
            continue
        if index in pin_ends and pin_ends[index] in added and pin_ends[index] != args.clock:
            out.extend(added[pin_ends[index]])
        out.append(line)
        index += 1
    if not cell_seen:
        sys.exit(f"error: no cell in {args.func}")

    copied = sum(len([row for row in rows if row == "      timing() {"]) for name, rows in added.items())
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"merged {args.out}: {copied} groups of {args.clock} on {len(added)} pins, {len(used)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
