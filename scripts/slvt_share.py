#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.35
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\((.*)\)$", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # endmodule carries no semicolon
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(path.read_text()):
        if statement.startswith("module "):
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            current = modules.setdefault(name, Counter())
        elif statement == "endmodule":
            current = None
        elif current is None:
            if not statement.startswith("`"):
                sys.exit(f"error: cannot parse '{statement[:80]}' outside a module")
        elif DECLARATION.match(statement) or statement.startswith("assign "):
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"error: cannot parse '{statement[:80]}'")
            current[match.group(1)] += 1
    return modules


def flatten(modules, name, totals, others, multiplier=1):
    for master, count in modules[name].items():
        if master in modules:
            flatten(modules, master, totals, others, multiplier * count)
        elif CELL.match(master):
            totals[master] += multiplier * count
        else:
            others[master] += multiplier * count


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in one level's netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="the level's module; by default the one that no other module instantiates")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"error: missing netlist {args.netlist}")
    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"error: no module in {args.netlist}")
    if args.top:
        top = args.top
        if top not in modules:
            sys.exit(f"error: no module {top} in {args.netlist}")
    else:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"error: name the level with --top, candidates: {' '.join(tops)}")
        top = tops[0]

    totals = Counter()
    others = Counter()
    flatten(modules, top, totals, others)
    logic = Counter({cell: count for cell, count in totals.items() if not PHYSICAL.match(cell)})
    flavours = Counter()
    for cell, count in logic.items():
        flavours[CELL.match(cell).group(1)] += count
    cells = sum(logic.values())
    if cells == 0:
        sys.exit(f"error: no standard cells in {top}")
    share = flavours["SL"] / cells

    print(f"level {top}: {cells} cells, physical cells left out: {sum(totals.values()) - cells}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"  {name:5} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.1f}%")
    for master, count in sorted(others.items()):
        print(f"  not counted: {count} x {master}")
    print(f"slvt share {100.0 * share:.1f}%, limit {100.0 * LIMIT:.0f}%")
    print("slvt share: FAIL" if share > LIMIT else "slvt share: PASS")
    return 1 if share > LIMIT else 0


if __name__ == "__main__":
    sys.exit(main())
