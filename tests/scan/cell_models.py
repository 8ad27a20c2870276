#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

GROUPS = ("SEQ_RVT_TT_220101", "AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
          "SIMPLE_RVT_TT_201020")
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="run-time copy of the platform's cell models, in every flavour")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = [folder / f"asap7sc7p5t_{group}.v" for group in GROUPS] + [folder / "empty.v"]
    for source in sources:
        if not source.is_file():
            sys.exit(f"error: missing cell models {source}")

    # the platform repeats its primitives in every file and ships the RVT flavour alone
    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.groups()
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))

    text = ["`timescale 1ns/1ps", ""] + list(primitives.values())
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"error: unexpected cell model {name}")
        for flavour in FLAVOURS:
            renamed = f"{name[:-1]}{flavour}"
            text.append(re.sub(rf"^module\s+{name}\b", f"module {renamed}", body, count=1, flags=re.M))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n\n".join(text) + "\n")
    print(f"{args.out}: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
