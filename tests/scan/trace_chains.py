#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(")
DECLARATION = re.compile(rf"^(input|output|inout|wire|tri|supply0|supply1)\s*(?:(?:wire|reg)\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            if statement.startswith("module "):
                header = re.match(rf"module\s+({IDENTIFIER})\s*(?:\((.*)\))?$", statement, re.S)
                if not header:
                    sys.exit(f"error: cannot parse '{statement[:80]}'")
                module = Module(plain(header.group(1)))
                modules[module.name] = module
            elif statement == "endmodule":
                module = None
            elif module is None:
                if not statement.startswith("`"):
                    sys.exit(f"error: cannot parse '{statement[:80]}' outside a module")
            elif statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                module.aliases.append((left.strip(), right.strip()))
            elif DECLARATION.match(statement):
                kind, span, high, low, names = DECLARATION.match(statement).groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    if span:
                        module.ranges[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        module.ports.append(name)
                        module.directions[name] = kind
            else:
                match = INSTANCE.match(statement)
                if not match:
                    sys.exit(f"error: cannot parse '{statement[:80]}'")
                master, name, body = match.groups()
                module.instances.append((plain(master), plain(name), connections(body)))
    return modules


def connections(body):
    pins = {}
    starts = [(match.group(1), match.end()) for match in CONNECTION.finditer(body)]
    for index, (pin, start) in enumerate(starts):
        depth = 1
        position = start
        while depth:
            character = body[position]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            elif character == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
            position += 1
        pins[plain(pin)] = body[start:position - 1].strip()
    return pins


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = []
        depth = 0
        current = ""
        for character in inner:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        return [bit for part in parts for bit in expand(part, module)]
    constant = re.match(r"^(\d+)'[bB]([01xzXZ_]+)$", expression)
    if constant:
        return [f"'{value}" for value in constant.group(2).replace("_", "")[-int(constant.group(1)):]]
    if re.match(r"^\d+'[hHdD]", expression):
        return [f"'{expression}"] * int(expression.split("'")[0])
    if expression.startswith("\\"):
        return [plain(expression.split()[0])]
    span = re.match(r"^([\w$]+)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$", expression)
    if span:
        name, high, low = span.group(1), int(span.group(2)), int(span.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    bit = re.match(r"^([\w$]+)\s*\[\s*(-?\d+)\s*\]$", expression)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    return module.bits(expression)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.loads = {}
        self.pins = {}
        self.cells = 0
        self.elaborate(modules[top], "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def elaborate(self, module, path):
        def net(name):
            return name if name.startswith("'") else path + name

        for left, right in module.aliases:
            for a, b in zip(expand(left, module), expand(right, module)):
                self.join(net(a), net(b))
        for master, name, pins in module.instances:
            full = path + name
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    if pin not in child.directions:
                        sys.exit(f"error: {full} connects {pin}, which {master} lacks")
                    for inner, outer in zip(child.bits(pin), expand(expression, module)):
                        self.join(f"{full}/{inner}", net(outer))
                self.elaborate(child, full + "/")
                continue
            self.cells += 1
            for pin, expression in pins.items():
                bits = expand(expression, module)
                if len(bits) != 1:
                    continue
                self.loads.setdefault(net(bits[0]), []).append((full, master, pin))
            self.pins[full] = {pin: net(expand(expression, module)[0])
                               for pin, expression in pins.items() if expression}

    def index(self, outputs):
        self.scan_outputs = {self.find(name): name for name in outputs}
        grouped = {}
        for name, users in self.loads.items():
            grouped.setdefault(self.find(name), []).extend(users)
        self.loads = grouped

    def followers(self, start):
        found = []
        pending = [(self.find(start), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inversions))
            for name, master, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", name, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((self.find(output), inversions + bool(INVERTER.match(master))))
        return found


def trace(design, chain):
    net = f"scan_in[{chain}]"
    length = 0
    lockups = 0
    inverted = 0
    visited = set()
    while True:
        found = design.followers(net)
        ports = [item for item in found if item[0] == "port"]
        flops = [item for item in found if item[0] != "port"]
        if len(flops) + len(ports) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            return None, f"after {length} flops the chain reaches {names}"
        kind, name, inversions = (flops or ports)[0]
        inverted ^= inversions & 1
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"ends at {name}"
            return (length, lockups, inverted), None
        if name in visited:
            return None, f"loops back to {name}"
        visited.add(name)
        pins = design.pins[name]
        if kind == "flop":
            length += 1
            inverted ^= 1
            net = pins.get("QN") or pins.get("Q")
        else:
            lockups += 1
            net = pins.get("Q")
        if not net:
            return None, f"{name} drives nothing"


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a netlist from scan_in[k] to scan_out[k]")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench's generated includes")
    args = parser.parse_args()

    for path in args.netlists:
        if not Path(path).is_file():
            sys.exit(f"error: missing netlist {path}")
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
        if port not in top.directions:
            sys.exit(f"error: {args.top} has no port {port}")
    chains = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chains:
        sys.exit("error: scan_in and scan_out differ in width")

    design = Design(modules, args.top)
    design.index(top.bits("scan_out"))
    results = []
    failed = False
    for chain in range(chains):
        result, problem = trace(design, chain)
        if problem:
            print(f"chain {chain:2d}: {problem}")
            failed = True
        else:
            length, lockups, inverted = result
            print(f"chain {chain:2d}: {length:5d} flops, {lockups} lockup latches, "
                  f"{'inverted' if inverted else 'not inverted'}")
            failed |= length == 0
        results.append(result)
    if failed:
        print("scan chains: FAIL (tracing)")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _, _ in results)
    inversions = ", ".join(f"1'b{inverted}" for _, _, inverted in results)
    (args.out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")

    # every clock port takes scan_clk, the scan controls are held for shift, other inputs are tied low
    lines = []
    for port in top.ports:
        width = len(top.bits(port))
        if top.directions[port] == "output":
            value = "scan_out" if port == "scan_out" else None
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif port.endswith("clk"):
            value = f"{{{width}{{scan_clk}}}}"
        else:
            value = f"{width}'d0"
        lines.append(f"    .{port} ({value or ''})")
    (args.out / "scan_dut.svh").write_text(f"  {args.top} dut (\n" + ",\n".join(lines) + "\n  );\n")
    print(f"{args.top}: {design.cells} cells, {chains} chains, {sum(r[0] for r in results)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
