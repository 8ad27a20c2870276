#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

LAYOUT = (".odb", ".def", ".gds", ".v", "_slow.spef", "_fast.spef")
VIEWS = (".lef", "_slow.lib", "_typical.lib", "_fast.lib")
CONSTRAINTS = (".func.sdc", ".shift.sdc")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


# a stamp is sha256sum's lines for the stage's inputs and then one line of its settings
def stale_inputs(stamp):
    stale = []
    lines = Path(stamp).read_text().splitlines()
    for line in lines[:-1]:
        digest, _, name = line.partition("  ")
        if len(digest) != 64 or not name:
            sys.exit(f"error: cannot parse stamp line '{line}' in {stamp}")
        if not Path(name).is_file() or sha256(name) != digest:
            stale.append(name)
    return stale


def stage_of(path):
    level = path.parent.name
    name = path.name
    if name.endswith(".rst"):
        return "gray-bus report", ["impost_igr.layout", "igr_lane.layout"]
    for suffix in CONSTRAINTS:
        if name == f"{level}{suffix}":
            return f"constraints/{name}, committed", []
    for suffix in VIEWS:
        if name == f"{level}{suffix}":
            return f"{level} views", [f"{level}.views"]
    for suffix in LAYOUT:
        if name == f"{level}{suffix}":
            return f"{level} routed layout", [f"{level}.layout"]
    sys.exit(f"error: no stage known for {path}")


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off files")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stamps", nargs="+", required=True, help="STAGE=STAMP, a stage may repeat")
    parser.add_argument("--files", nargs="+", required=True)
    args = parser.parse_args()

    stamps = {}
    for item in args.stamps:
        stage, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            sys.exit(f"error: missing stamp {item}")
        stamps.setdefault(stage, []).append(path)

    describe = git("describe", "--always", "--dirty")
    head = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    problems = []
    lines = ["IMPOST-IGR hand-off manifest", "",
             f"run: {args.run}",
             f"checkout: {describe} ({head}), {len(changed)} paths changed or new in the working tree", "",
             "stamps of the stages that made the files; every input that a stamp lists was compared with the checkout"]
    for stage in sorted(stamps):
        for stamp in stamps[stage]:
            stale = stale_inputs(stamp)
            problems += [f"{stamp}: {name} differs from the checkout or is missing" for name in stale]
            state = "inputs match" if not stale else f"{len(stale)} inputs differ"
            lines.append(f"  {sha256(stamp)}  {stage:18} {stamp}  ({state})")

    lines += ["", "files: sha256, bytes, path, made by"]
    for name in args.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing or empty {path}")
            continue
        stage, keys = stage_of(path)
        for key in keys:
            if key not in stamps:
                problems.append(f"{path}: no stamp given for {key}")
        if stage.startswith("constraints/"):
            source = f"constraints/{path.name}"
            if sha256(source) != sha256(path):
                problems.append(f"{path} differs from {source}")
            if git("status", "--porcelain", source):
                stage += " (changed in the working tree)"
        lines.append(f"  {sha256(path)}  {path.stat().st_size:12d}  {path}  {stage}")

    for problem in problems:
        lines.append(f"problem: {problem}")
    lines.append("")
    lines.append("manifest: FAIL" if problems else "manifest: PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
