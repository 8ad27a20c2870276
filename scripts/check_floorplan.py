#!/usr/bin/env python3
"""Check a placed DEF against the floorplan settings: utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers. Exits 1 on any miss, 2 if it can't judge."""

import argparse
import collections
import pathlib
import re
import sys
import tomllib

FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDFH|DFF)")
SCAN = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Unjudged(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(section):
    """DEF statements of a section, each a list of tokens, without the leading '-'."""
    text = " ".join(section)
    return [part.split() for part in re.split(r"(?:^|\s);", text) if part.strip().startswith("-")]


def read_def(path):
    lines = pathlib.Path(path).read_text().splitlines()
    sections = collections.defaultdict(list)
    current = None
    design = {"rows": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4])))
        elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS") and len(words) >= 2:
            current = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current:
            sections[current].append(line)
    if "die" not in design or "units" not in design or not design["rows"]:
        raise Unjudged("the DEF has no UNITS, DIEAREA or ROW lines")

    components = {}
    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        place = None
        region = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if word == "REGION":
                region = words[index + 1]
        components[name] = {"master": master, "place": place, "region": region}

    pins = {}
    for words in statements(sections["PINS"]):
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        if place and "LAYER" in words:
            at = words.index("LAYER")
            box = [int(words[at + index]) for index in (3, 4, 7, 8)]
            place = (place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3])
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        pins[name] = {"layers": layers, "place": place, "net": net, "special": "SPECIAL" in words,
                      "direction": direction}

    nets = {}
    routed_layers = set()
    for words in statements(sections["NETS"]):
        members = []
        for index, word in enumerate(words):
            if word == "(" and words[index + 3] == ")":
                members.append((words[index + 1], words[index + 2]))
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                routed_layers.add(words[index + 1])
        nets[words[1]] = members

    special_layers = set()
    for words in statements(sections["SPECIALNETS"]):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                special_layers.add(words[index + 1])

    regions = {}
    for words in statements(sections["REGIONS"]):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        regions[words[1]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]

    design.update(components=components, pins=pins, nets=nets, regions=regions,
                  routed_layers=routed_layers, special_layers=special_layers)
    return design


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    return int(match.group(1)) if match else None


def config_value(path, key):
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(rf"^\s*(?:export\s+)?{key}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    raise Unjudged(f"{path} sets no {key}")


class Checker:
    def __init__(self, design, masters, settings, config):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.config = config
        self.misses = []
        self.units = design["units"]

    def miss(self, target, text):
        self.misses.append(f"{target}: {text}")

    def master(self, name):
        if name not in self.masters:
            raise Unjudged(f"no LEF for {name}")
        return self.masters[name]

    def core(self):
        xs = [x for x, _ in self.design["rows"]]
        ys = [y for _, y in self.design["rows"]]
        height = max(self.master(component["master"])["size"][1] for component in self.design["components"].values()
                     if self.master(component["master"])["class"] == "CORE")
        x0, y0 = min(xs), min(ys)
        die = self.design["die"]
        margin_x = x0 - die[0]
        return (x0, y0, die[2] - margin_x, max(ys) + round(height * self.units))

    def utilization(self):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            if master["class"] == "CORE" and not FILL.match(component["master"]):
                area += master["size"][0] * master["size"][1]
        core = (x1 - x0) * (y1 - y0) / self.units ** 2
        low, high = self.settings["placed_utilization"]
        share = area / core
        print(f"utilization {share:.3f} of {core:.1f} um2 (target {low} to {high})")
        if not low <= share <= high:
            self.miss("utilization", f"{share:.3f} is outside {low} to {high}")

    def keep_outs(self):
        x0, y0, x1, y1 = self.core()
        outside = []
        strays = []
        for name, component in self.design["components"].items():
            if component["place"] is None:
                self.miss("keep-out", f"{name} is not placed")
                continue
            x, y, _ = component["place"]
            width, height = self.master(component["master"])["size"]
            right, top = x + round(width * self.units), y + round(height * self.units)
            if x < x0 or y < y0 or right > x1 or top > y1:
                outside.append(name)
            region = component["region"]
            if region:
                boxes = self.design["regions"].get(region)
                if not boxes:
                    raise Unjudged(f"{name} names region {region}, which the DEF lacks")
                if not any(bx0 <= x and by0 <= y and right <= bx1 and top <= by1 for bx0, by0, bx1, by1 in boxes):
                    strays.append(name)
        if outside:
            self.miss("keep-out", f"{len(outside)} cells in the margin between core and die, such as {outside[0]}")
        if strays:
            self.miss("keep-out", f"{len(strays)} cells outside their region, such as {strays[0]}")
        print(f"keep-out: {len(outside)} cells in the margin, {len(strays)} outside their region")

    def pin_sides(self):
        die = self.design["die"]
        wanted = {}
        for edge, entries in self.settings["pins"].items():
            for entry in entries:
                match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
                if match:
                    first, last = int(match.group(2)), int(match.group(3))
                    step = 1 if last >= first else -1
                    for bit in range(first, last + step, step):
                        wanted[f"{match.group(1)}[{bit}]"] = edge
                else:
                    wanted[entry] = edge
        found = 0
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            key = name.replace("\\", "")
            if key not in wanted:
                self.miss("pin side", f"{key} has no edge in the settings")
                continue
            if pin["place"] is None:
                self.miss("pin side", f"{key} is not placed")
                continue
            x0, y0, x1, y1 = pin["place"]
            edge = "south" if y0 == die[1] else "north" if y1 == die[3] else "west" if x0 == die[0] else "east" if x1 == die[2] else None
            if edge != wanted[key]:
                where = f"on the {edge} edge" if edge else "off every edge"
                self.miss("pin side", f"{key} is {where}, not on the {wanted[key]}")
            found += 1
        missing = set(wanted) - {name.replace("\\", "") for name in self.design["pins"]}
        if missing:
            self.miss("pin side", f"{len(missing)} pins of the settings are not in the DEF, such as {sorted(missing)[0]}")
        print(f"pin side: {found} signal pins checked")

    def macros(self):
        allowed = set(self.settings.get("macro_orientations", ["N", "FN", "S", "FS"]))
        count = 0
        for name, component in self.design["components"].items():
            if self.master(component["master"])["class"] != "BLOCK":
                continue
            count += 1
            if component["place"] is None or component["place"][2] not in allowed:
                self.miss("macro orientation", f"{name} is placed {component['place']}, allowed {sorted(allowed)}")
        print(f"macros: {count} checked")

    def drivers(self):
        """Each net's driving (instance, pin), with ports as ('PIN', name)."""
        driver = {}
        loads = collections.defaultdict(list)
        by_pin = {}
        for net, members in self.design["nets"].items():
            for inst, pin in members:
                by_pin[(inst, pin)] = net
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                        driver[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
                    continue
                component = self.design["components"].get(inst)
                if component is None:
                    raise Unjudged(f"net {net} names {inst}, which has no component")
                direction = self.master(component["master"])["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
        return driver, loads, by_pin

    def clock_root(self, net, driver, by_pin, seen=()):
        if net in seen:
            return None
        source = driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin.replace("\\", "")
        master = self.design["components"][inst]["master"]
        if master.startswith("ICG"):
            return self.clock_root(by_pin.get((inst, "CLK")), driver, by_pin, seen + (net,))
        roots = set()
        for input_pin, direction in self.master(master)["pins"].items():
            if direction == "INPUT" and (inst, input_pin) in by_pin:
                root = self.clock_root(by_pin[(inst, input_pin)], driver, by_pin, seen + (net,))
                if root and root not in ("scan_clk", "test_mode", "scan_en"):
                    roots.add(root)
        return roots.pop() if len(roots) == 1 else None

    def source_flop(self, net, driver, by_pin):
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN":
                return None
            master = self.design["components"][inst]["master"]
            if FLOP.match(master):
                return inst
            if not REPEATER.match(master):
                return None
            inputs = [p for p, d in self.master(master)["pins"].items() if d == "INPUT" and (inst, p) in by_pin]
            net = by_pin[(inst, inputs[0])]
        return None

    def chains(self):
        driver, loads, by_pin = self.drivers()
        components = self.design["components"]
        scan_flops = {name for name, component in components.items() if SCAN.match(component["master"])}
        if not scan_flops:
            self.miss("chain", "the DEF holds no scan flops")
            return
        root = {name: self.clock_root(by_pin.get((name, "CLK")), driver, by_pin) for name in scan_flops}
        first_stage = set()
        for name in scan_flops:
            source = self.source_flop(by_pin.get((name, "D")), driver, by_pin)
            if source and source in root and root[source] != root[name]:
                first_stage.add(name)
            elif source and source not in root:
                other = self.clock_root(by_pin.get((source, "CLK")), driver, by_pin)
                if other != root[name]:
                    first_stage.add(name)

        wanted = {chain: clock for clock, numbers in self.settings["scan"]["chains"].items() for chain in numbers}
        stitched = set()
        for chain, clock in sorted(wanted.items()):
            start_net = self.design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            end_net = self.design["pins"].get(f"scan_out[{chain}]", {}).get("net")
            if start_net is None or end_net is None:
                self.miss("chain", f"scan_in[{chain}] or scan_out[{chain}] is missing")
                continue
            net = start_net
            members = []
            ends_at_port = False
            while True:
                following, ports = self.reach(net, loads, by_pin, scan_flops)
                if len(following) > 1:
                    self.miss("chain", f"chain {chain} forks at net {net}")
                    break
                if not following:
                    ends_at_port = f"scan_out[{chain}]" in ports
                    break
                inst = following[0]
                if inst in stitched or inst in members:
                    self.miss("chain", f"chain {chain} meets {inst} a second time")
                    break
                members.append(inst)
                net = by_pin.get((inst, "QN"))
            if not members:
                self.miss("chain", f"chain {chain} holds no flops")
                continue
            if not ends_at_port:
                self.miss("chain", f"chain {chain} stops at {members[-1]} and does not reach scan_out[{chain}]")
            domains = {root[name] for name in members}
            if domains != {clock}:
                self.miss("chain", f"chain {chain} should hold {clock} flops alone, holds {sorted(map(str, domains))}")
            if members[-1] in first_stage:
                self.miss("chain", f"chain {chain} ends on synchronizer first stage {members[-1]}")
            stitched.update(members)
            print(f"chain {chain}: {len(members)} flops on {clock}, {members[0]} to {members[-1]}")
        left = scan_flops - stitched
        if left:
            self.miss("chain", f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")

    def reach(self, net, loads, by_pin, scan_flops):
        """Scan flops whose SI, and ports, a net reaches through buffers and inverters."""
        flops, ports, seen, todo = [], set(), set(), [net]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    ports.add(pin)
                elif pin == "SI" and inst in scan_flops:
                    flops.append(inst)
                elif REPEATER.match(self.design["components"][inst]["master"]):
                    master = self.master(self.design["components"][inst]["master"])
                    todo += [by_pin.get((inst, p)) for p, d in master["pins"].items() if d == "OUTPUT"]
        return flops, ports

    def routing_layers(self):
        top = self.settings["routing"]["top_layer"]
        limit = layer_number(top)
        configured = config_value(self.config, "MAX_ROUTING_LAYER")
        if layer_number(configured) is None or layer_number(configured) > limit:
            self.miss("routing layer", f"MAX_ROUTING_LAYER is {configured}, above {top}")
        used = set(self.design["routed_layers"]) | set(self.design["special_layers"])
        for pin in self.design["pins"].values():
            used.update(pin["layers"])
        above = sorted(layer for layer in used if layer_number(layer) is not None and layer_number(layer) > limit)
        if above:
            self.miss("routing layer", f"{', '.join(above)} above {top} in pins or wires")
        print(f"routing layers: {', '.join(sorted(used))} (top {top}, flow {configured})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        settings = tomllib.loads(pathlib.Path(args.settings).read_text())
        design = read_def(args.def_file)
        checker = Checker(design, read_lefs(args.lef), settings, args.config)
        for check in (checker.utilization, checker.keep_outs, checker.pin_sides, checker.macros,
                      checker.chains, checker.routing_layers):
            check()
    except (Unjudged, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK ERROR: {error}")
        return 2
    by_target = collections.defaultdict(list)
    for text in checker.misses:
        by_target[text.split(":")[0]].append(text)
    for target, texts in by_target.items():
        for text in texts[:5]:
            print(f"MISS {text}")
        if len(texts) > 5:
            print(f"MISS {target}: {len(texts) - 5} more")
    print("CHECK FAIL" if checker.misses else "CHECK PASS")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
