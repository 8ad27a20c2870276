#!/usr/bin/env python3
"""Check a level against its floorplan targets. The placed partition is held to floorplan.toml and the
flow's settings (utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers) and exits 1
on any miss, 2 if it can't judge. The top (--targets) is held to targets.json, either as placed or routed (--def)
or as its flow's settings and floorplan describe it before layout (--floorplan), and exits 1 on any miss that no
pending row names, on any input it can't read and on any key it doesn't know."""

import argparse
import bisect
import collections
import fnmatch
import json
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

    def placed_share(self):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            if master["class"] == "CORE" and not FILL.match(component["master"]):
                area += master["size"][0] * master["size"][1]
        core = (x1 - x0) * (y1 - y0) / self.units ** 2
        return area / core, core

    def utilization(self):
        share, core = self.placed_share()
        low, high = self.settings[self.settings_key]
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


# top level, against flow/impost_igr/targets.json

ORIENTATION_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                     "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
ORIENTATION_MATRICES = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                        "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}
EDGES = ("N", "S", "E", "W")
LANES_PER_HALF = 4
RESERVED_LAYER = "M7"
PITCH_TOLERANCE_UM = 0.002


class Unreadable(Exception):
    pass


def transform(box, orientation, origin=(0, 0)):
    a, b, c, d = ORIENTATION_MATRICES[orientation]
    x0, y0, x1, y1 = box
    xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
    return (min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1])


def lef_box(words):
    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
    if words[1:2] == ["MASK"]:
        numbers = numbers[1:]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_macro_lefs(paths):
    """Macros with their pins' shapes and obstruction layers, the shapes of every fixed via by layer,
    and the default width of every routing layer, all in um."""
    macros, vias, widths = {}, {}, {}
    for path in paths:
        macro = pin = via = routing_layer = None
        in_obs = in_properties = False
        layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if via is not None:
                if words[0] == "LAYER":
                    layer = words[1]
                    vias[via].setdefault(layer, [])
                elif words[0] == "RECT":
                    vias[via][layer].append(lef_box(words))
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
                continue
            if routing_layer is not None:
                if words[0] == "WIDTH":
                    widths.setdefault(routing_layer, float(words[1]))
                elif words[0] == "END" and words[1:2] == [routing_layer]:
                    routing_layer = None
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"class": "", "size": None, "pins": {}, "obs": set()})
                    name = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = {}
                elif words[0] == "LAYER" and len(words) == 2:
                    routing_layer = words[1]
                continue
            if words[0] == "END" and words[1:2] == [name] and pin is None:
                macro = None
            elif in_obs:
                if words[0] == "LAYER":
                    macro["obs"].add(words[1])
                elif words[0] == "END":
                    in_obs = False
            elif pin is not None:
                if words[0] == "END" and words[1:2] == [pin["name"]]:
                    pin = None
                elif words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    pin["shapes"].append((layer, lef_box(words)))
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
    return macros, {"vias": vias, "widths": widths}


def def_point(words, index):
    """The point opening at words[index] ('('), with '*' left as None."""
    if words[index] != "(":
        raise Unreadable(f"expected a point, found {' '.join(words[index:index + 4])}")
    return [None if word == "*" else int(word) for word in words[index + 1:index + 3]]


def read_top_def(path, lef, watched=RESERVED_LAYER):
    """Header, components, pins and blockages of a DEF, the metal layers of its wiring, and every wire and via
    shape drawn on the watched layer."""
    design = {"name": None, "units": None, "die": None, "sites": set(), "components": {}, "pins": {},
              "blockages": [], "signal_layers": set(), "supply_layers": set(), "sections": set(), "watched": []}
    vias = {}
    widths = {}
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = units = int(words[3])
                    vias = {name: {layer: [tuple(round(value * units) for value in box) for box in boxes]
                                   for layer, boxes in shapes.items()} for name, shapes in lef["vias"].items()}
                    widths = {layer: round(width * units) for layer, width in lef["widths"].items()}
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["sites"].add(words[2])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                    section = words[0]
                    design["sections"].add(section)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                read_wiring(design, section, words, vias, widths, watched)
                continue
            if section == "NONDEFAULTRULES":
                for index, word in enumerate(words[:-3]):
                    if word == "LAYER" and words[index + 2] == "WIDTH":
                        layer, width = words[index + 1], int(words[index + 3])
                        widths[layer] = max(widths.get(layer, 0), width)
                continue
            tokens.extend(words)
            if words[-1] != ";":
                continue
            if tokens[0] != "-":
                raise Unreadable(f"cannot read {section} statement {' '.join(tokens[:6])}")
            if section == "VIAS":
                vias[tokens[1].replace("\\", "")] = via_shapes(tokens)
            elif section == "COMPONENTS":
                read_component(design, tokens)
            elif section == "PINS":
                read_pin(design, tokens)
            elif section == "BLOCKAGES":
                read_blockage(design, tokens)
            tokens = []
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path} has no {key.upper() if key != 'name' else 'DESIGN'} line")
    for kind in ("signal_layers", "supply_layers"):
        design[kind] = {layer for layer in design[kind] if LAYER_NUMBER.match(layer)}
    return design


def via_shapes(tokens):
    """Metal and cut shapes of a DEF via by layer, from its rectangles or from its via rule's parameters."""
    shapes = collections.defaultdict(list)
    if "VIARULE" in tokens:
        values = {}
        for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                           ("ORIGIN", 2), ("OFFSET", 4)):
            if key in tokens:
                at = tokens.index(key)
                values[key] = tokens[at + 1:at + 1 + count]
        bottom, cut, top = values["LAYERS"]
        cut_x, cut_y = map(int, values["CUTSIZE"])
        space_x, space_y = map(int, values["CUTSPACING"])
        rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, values["ENCLOSURE"]))
        origin = list(map(int, values.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, values.get("OFFSET", ["0", "0", "0", "0"])))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                       (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            x, y = origin[0] + shift_x, origin[1] + shift_y
            shapes[layer].append((x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))
        shapes[cut].append((origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y))
        return dict(shapes)
    for index, word in enumerate(tokens):
        if word == "RECT":
            (x0, y0), (x1, y1) = def_point(tokens, index + 2), def_point(tokens, index + 6)
            shapes[tokens[index + 1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "POLYGON":
            raise Unreadable(f"via {tokens[1]} is a polygon, which this script does not read")
    return dict(shapes)


def read_wiring(design, section, words, vias, widths, watched):
    """One line of NETS or SPECIALNETS: the layers that its path is drawn on, and its shapes on the watched layer."""
    layers = design["signal_layers" if section == "NETS" else "supply_layers"]
    if words[0] == "+" and words[1] in ("RECT", "POLYGON", "VIA"):
        if words[1] != "RECT":
            raise Unreadable(f"{section} holds a {words[1]} shape, which this script does not read")
        layers.add(words[2])
        if words[2] == watched:
            (x0, y0), (x1, y1) = def_point(words, 3), def_point(words, 7)
            design["watched"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return
    start = next((index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")), None)
    if start is None:
        if words[0] == "(" and re.fullmatch(r"-?\d+|\*", words[1]) and re.fullmatch(r"-?\d+|\*", words[2]):
            raise Unreadable(f"a path of {section} runs on over a line break, which this script does not read")
        return
    layer = words[start + 1]
    layers.add(layer)
    index = start + 2
    width = widths.get(layer)
    if section == "SPECIALNETS" and re.fullmatch(r"\d+", words[index]):
        width = int(words[index])
        index += 1
    if width is None:
        raise Unreadable(f"no width for {layer}")
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            x, y = (last[axis] if value == "*" else int(value) for axis, value in enumerate(words[index + 1:index + 3]))
            if last is not None and layer == watched and words[index - 1] != "VIRTUAL":
                half = width / 2
                design["watched"].append((min(last[0], x) - half, min(last[1], y) - half,
                                          max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            index = end + 1
        elif word == "+":
            index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL", ";"):
            index += 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            if layer == watched and last is not None:
                design["watched"].append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7
        else:
            name = word.replace("\\", "")
            if name not in vias:
                raise Unreadable(f"{section} uses via {name}, which neither the DEF nor a LEF defines")
            if last is None:
                raise Unreadable(f"{section} places via {name} before any point")
            orientation = "R0"
            if index + 1 < len(words) and words[index + 1] in ORIENTATION_NAMES:
                orientation = ORIENTATION_NAMES[words[index + 1]]
                index += 1
            metals = [key for key in vias[name] if LAYER_NUMBER.match(key)]
            layers.update(metals)
            for box in vias[name].get(watched, []):
                design["watched"].append(transform(box, orientation, last))
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
                if section == "NETS":
                    width = widths.get(layer, width)
            index += 1


def read_component(design, tokens):
    name, master = tokens[1].replace("\\", ""), tokens[2]
    place = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = def_point(tokens, index + 1)
            orientation = ORIENTATION_NAMES.get(tokens[index + 5])
            if orientation is None:
                raise Unreadable(f"component {name} has orientation {tokens[index + 5]}")
            place = (x, y, orientation)
    design["components"][name] = {"master": master, "place": place}


def read_pin(design, tokens):
    name = tokens[1].replace("\\", "")
    ports = [{"shapes": [], "place": None}]
    pin = {"shapes": [], "use": "SIGNAL", "special": "SPECIAL" in tokens}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2
            (x0, y0), (x1, y1) = def_point(tokens, index), def_point(tokens, index + 4)
            ports[-1]["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 7
        elif word in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {name} has a {word} shape, which this script does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = def_point(tokens, index + 1)
            if tokens[index + 5] not in ORIENTATION_NAMES:
                raise Unreadable(f"pin {name} has orientation {tokens[index + 5]}")
            ports[-1]["place"] = (x, y, ORIENTATION_NAMES[tokens[index + 5]])
            index += 5
        index += 1
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unreadable(f"pin {name} has shapes but no placement")
        for layer, box in port["shapes"]:
            x, y, orientation = port["place"]
            pin["shapes"].append((layer, transform(box, orientation, (x, y))))
    design["pins"][name] = pin


def read_blockage(design, tokens):
    layer = tokens[2] if tokens[1] == "LAYER" else None
    kind = "routing" if layer else tokens[1]
    if "POLYGON" in tokens:
        raise Unreadable(f"a {kind} blockage is a polygon, which this script does not read")
    for index, word in enumerate(tokens):
        if word == "RECT":
            (x0, y0), (x1, y1) = def_point(tokens, index + 1), def_point(tokens, index + 5)
            design["blockages"].append((kind, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))


class Targets:
    """targets.json, with a record of the keys read so that any other key is reported."""

    def __init__(self, data):
        self.data = data
        self.read = set()

    def get(self, *path):
        node = self.data
        for key in path:
            if not isinstance(node, dict) or key not in node:
                raise Unreadable(f"targets.json has no {'.'.join(path)}")
            node = node[key]
        self.read.add(path)
        return node

    def number(self, *path):
        value = self.get(*path)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Unreadable(f"{'.'.join(path)} is not a number")
        return value

    def text(self, *path, allowed=None):
        value = self.get(*path)
        if not isinstance(value, str) or (allowed and value not in allowed):
            choices = sorted(allowed) if allowed else "the strings"
            raise Unreadable(f"{'.'.join(path)} = {value!r} is not one of {choices}")
        return value

    def limits(self, *path):
        value = self.get(*path)
        if not isinstance(value, dict) or not value or set(value) - {"min", "max"}:
            raise Unreadable(f"{'.'.join(path)} is not a range of min and max")
        low = self.number(*path, "min") if "min" in value else None
        high = self.number(*path, "max") if "max" in value else None
        return low, high

    def skip(self, path):
        self.read.add(path)

    def unread(self, node=None, path=()):
        node = self.data if node is None else node
        left = []
        for key, value in node.items():
            here = path + (key,)
            if here in self.read:
                continue
            if isinstance(value, dict) and any(read[:len(here)] == here for read in self.read):
                left += self.unread(value, here)
            else:
                left.append(".".join(here))
        return left


def within(value, low, high):
    return (low is None or value >= low) and (high is None or value <= high)


def range_text(low, high, unit=""):
    if low is not None and high is not None:
        return f"{low:g} to {high:g}{unit}"
    return f"min {low:g}{unit}" if low is not None else f"max {high:g}{unit}"


def top_layer(layers):
    numbered = [layer_number(layer) for layer in layers if layer_number(layer) is not None]
    return f"M{max(numbered)}" if numbered else None


def supply_figure(supply):
    return "; ".join(f"{name} on {', '.join(sorted(layers, key=lambda layer: layer_number(layer) or 0))}"
                     for name, layers in sorted(supply.items()))


def edge_of(box, die):
    """Die edge that a pin shape touches, None if none."""
    x0, y0, x1, y1 = box
    for edge, touches in (("S", y0 <= die[1]), ("N", y1 >= die[3]), ("W", x0 <= die[0]), ("E", x1 >= die[2])):
        if touches:
            return edge
    return None


def nearest_edge(box, die):
    x0, y0, x1, y1 = box
    distance = {"S": y0 - die[1], "N": die[3] - y1, "W": x0 - die[0], "E": die[2] - x1}
    edge = min(distance, key=distance.get)
    return edge, distance[edge]


class TopChecker:
    def __init__(self, targets, design, macros, units, pending=None, partition_def=None, partition_lefs=None,
                 technology=None):
        self.targets = targets
        self.design = design
        self.macros = macros
        self.units = units
        self.pending = pending or {}
        self.partition_def = partition_def
        self.partition_lefs = partition_lefs
        self.technology = technology
        self.failed = False
        self.errors = 0
        self.unchecked = []
        self.judged = {}
        self.excused = []
        die = design["die"]
        self.die = die
        self.centre_x = (die[0] + die[2]) / 2
        self.instances = {}
        self.partition_boxes = None

    def um(self, value):
        return value / self.units

    def report(self, name, figure, target, ok):
        self.judged[name] = self.judged.get(name, True) and ok
        verdict = "ok" if ok else "pending" if name in self.pending else "FAIL"
        if verdict == "pending" and name not in self.excused:
            self.excused.append(name)
        print(f"{name:<42} {figure:<52} {target:<20} {verdict}")
        self.failed |= verdict == "FAIL"

    def error(self, name, text):
        print(f"{name:<42} ERROR {text}")
        self.failed = True
        self.errors += 1

    def not_checked(self, name, reason):
        print(f"{name:<42} not checked: {reason}")
        self.unchecked.append(name)

    def run(self, name, check):
        try:
            check()
        except (Unreadable, Unjudged, OSError, KeyError, ValueError, IndexError, TypeError,
                json.JSONDecodeError) as error:
            self.error(name, error)
            self.targets.skip(tuple(name.split(".")))

    def lef(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise Unreadable(f"no LEF with the size of {master}")
        return self.macros[master]

    def placed(self, master):
        """Instances of a master with their boxes in DEF units, by name."""
        if master in self.instances:
            return self.instances[master]
        width, height = self.lef(master)["size"]
        found = {}
        for name, component in self.design["components"].items():
            if component["master"] != master:
                continue
            if component["place"] is None:
                raise Unreadable(f"{name} is not placed")
            x, y, orientation = component["place"]
            frame = transform((0, 0, round(width * self.units), round(height * self.units)), orientation)
            box = (x, y, x + frame[2] - frame[0], y + frame[3] - frame[1])
            found[name] = {"box": box, "orientation": orientation}
        self.instances[master] = found
        return found

    def macro_boxes(self):
        boxes = {}
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master and master["class"] == "BLOCK" and component["place"]:
                boxes[name] = self.placed(component["master"])[name]["box"]
        return boxes

    # design and kit
    def identity(self):
        name = self.targets.text("design")
        self.report("design", self.design["name"], name, self.design["name"] == name)
        kit = self.targets.text("kit")
        sites = sorted(self.design["sites"])
        if not sites:
            raise Unreadable("the DEF has no ROW lines, so its site and kit cannot be read")
        self.report("kit", f"rows on {', '.join(sites)}", kit,
                    all(site.lower().startswith(kit.lower()) for site in sites))

    # outline
    def outline(self):
        x0, y0, x1, y1 = self.die
        width, height = self.um(x1 - x0), self.um(y1 - y0)
        sizes = {"width_um": (width, " um"), "height_um": (height, " um"), "aspect": (width / height, ""),
                 "area_um2": (width * height, " um2")}
        keys = self.targets.get("outline")
        unknown = sorted(set(keys) - set(sizes))
        if unknown or not keys:
            raise Unreadable(f"outline targets {unknown or 'missing'}: known are {sorted(sizes)}")
        for key in sorted(keys):
            value, unit = sizes[key]
            low, high = self.targets.limits("outline", key)
            self.report(f"outline.{key}", f"{value:.3f}{unit}", range_text(low, high, unit), within(value, low, high))

    # partitions
    def partitions(self):
        master = self.targets.text("partitions", "master")
        pattern = self.targets.text("partitions", "instances")
        found = self.placed(master)
        named = [name for name in found if fnmatch.fnmatchcase(name, pattern)]
        self.report("partitions.instances", f"{len(named)} of {len(found)} {master} named {pattern}", pattern,
                    len(named) == len(found))
        count = self.targets.number("partitions", "count")
        self.report("partitions.count", f"{len(found)}", f"{count}", len(found) == count)
        if not found:
            raise Unreadable(f"the DEF places no {master}")

        edge = self.targets.text("partitions", "edge", allowed=EDGES)
        self.edge_row("partitions.edge", found, edge)

        order = self.targets.text("partitions", "order", allowed={"west_to_east_by_index"})
        index = {}
        for name in found:
            match = re.search(r"(\d+)$", name)
            if not match:
                raise Unreadable(f"partition {name} has no index")
            index[name] = int(match.group(1))
        self.partition_boxes = {index[name]: found[name]["box"] for name in found}
        by_index = sorted(found, key=index.get)
        by_x = sorted(found, key=lambda name: found[name]["box"][0])
        self.report("partitions.order", " ".join(by_x), order.replace("_", " "), by_index == by_x)

        orientation = self.targets.text("partitions", "orientation", allowed=set(ORIENTATION_MATRICES))
        self.orientations("partitions.orientation", found, lambda name: orientation)

        low, high = self.targets.limits("partitions", "channel_um")
        gaps = [(self.um(found[east]["box"][0] - found[west]["box"][2]), west, east)
                for west, east in zip(by_x, by_x[1:])]
        widest = max(gaps)
        narrowest = min(gaps)
        self.report("partitions.channel_um",
                    f"{narrowest[0]:.3f} to {widest[0]:.3f} um, widest {widest[1]}-{widest[2]}",
                    range_text(low, high, " um"), within(widest[0], low, high) and within(narrowest[0], low, high)
                    and narrowest[0] >= 0)

        low, high = self.targets.limits("partitions", "placed_utilization")
        self.partition_utilization(low, high)

        layer = self.targets.text("partitions", "top_layer")
        abstract = self.lef(master)
        drawn = set(abstract["obs"]) | {shape[0] for pin in abstract["pins"].values() for shape in pin["shapes"]}
        figure = f"abstract up to {top_layer(drawn)}"
        highest = [top_layer(drawn)]
        for source, layer_found in self.partition_layers():
            figure += f", {source} up to {layer_found}"
            highest.append(layer_found)
        self.report("partitions.top_layer", figure, f"max {layer}",
                    all(top and layer_number(top) <= layer_number(layer) for top in highest))

        layer = self.targets.text("partitions", "supply_pin_layer")
        supply = {pin["name"]: {shape[0] for shape in pin["shapes"]}
                  for pin in abstract["pins"].values() if pin["use"] in ("POWER", "GROUND")}
        if not supply:
            raise Unreadable(f"the {master} abstract has no supply pins")
        self.report("partitions.supply_pin_layer", supply_figure(supply), layer,
                    all(layers == {layer} for layers in supply.values()))

    def partition_utilization(self, low, high):
        if self.partition_def is None:
            self.not_checked("partitions.placed_utilization", "no partition DEF given (--partition-def)")
            return
        lane = read_def(self.partition_def)
        share, core = Checker(lane, self.partition_lefs, {}, None).placed_share()
        self.report("partitions.placed_utilization", f"{share:.3f} of {core:.1f} um2", range_text(low, high),
                    within(share, low, high))

    def partition_layers(self):
        if self.partition_def is None:
            return []
        routed = read_top_def(self.partition_def, self.technology)
        wiring = routed["signal_layers"] | routed["supply_layers"]
        if not wiring:
            raise Unreadable(f"{self.partition_def} holds no routing")
        return [("routed", top_layer(wiring))]

    def edge_row(self, name, found, edge):
        """Instances in one row along a die edge, nothing of the other macros between it and that edge."""
        distances = set()
        wrong = []
        for instance, placed in found.items():
            nearest, distance = nearest_edge(placed["box"], self.die)
            distances.add(distance)
            if nearest != edge:
                wrong.append(instance)
        others = [box for instance, box in self.macro_boxes().items() if instance not in found]
        own = [placed["box"] for placed in found.values()]
        if edge in ("N", "S"):
            outer = (lambda box: box[3]) if edge == "N" else (lambda box: -box[1])
            inner = (lambda box: box[1]) if edge == "N" else (lambda box: -box[3])
        else:
            outer = (lambda box: box[2]) if edge == "E" else (lambda box: -box[0])
            inner = (lambda box: box[0]) if edge == "E" else (lambda box: -box[2])
        row_inner = min(inner(box) for box in own)
        beyond = [box for box in others if outer(box) > row_inner]
        figure = (f"{len(found) - len(wrong)} of {len(found)} nearest {edge}, "
                  f"{self.um(min(distances)):.3f} to {self.um(max(distances)):.3f} um from it")
        if beyond:
            figure += f", {len(beyond)} other macros reach into the row"
        self.report(name, figure, f"row along {edge}", not wrong and len(distances) == 1 and not beyond)

    def orientations(self, name, found, wanted):
        wrong = [instance for instance, placed in found.items() if placed["orientation"] != wanted(instance)]
        seen = sorted({placed["orientation"] for placed in found.values()})
        figure = f"{len(found) - len(wrong)} of {len(found)} as targeted ({', '.join(seen)})"
        if wrong:
            figure += f", {wrong[0]} is {found[wrong[0]]['orientation']}"
        self.report(name, figure, " ".join(sorted({wanted(instance) for instance in found})), not wrong)

    # SRAM row
    def srams(self):
        master = "fakeram7_64x256"
        path = ("macros", master)
        found = self.placed(master)
        count = self.targets.number(*path, "count")
        self.report(f"macros.{master}.count", f"{len(found)}", f"{count}", len(found) == count)

        edge = self.targets.text(*path, "row", allowed=EDGES)
        self.edge_row(f"macros.{master}.row", found, edge)

        pairs = self.targets.text(*path, "pairs")
        match = re.fullmatch(r"bank b holds macros 2b \((\w+)\) and 2b\+1 \((\w+)\), west to east", pairs)
        if not match:
            raise Unreadable(f"cannot read macros.{master}.pairs: {pairs!r}")
        leaves = match.groups()
        slot = {}
        for name in found:
            parsed = re.fullmatch(r"u_land(\d+)\.g_bank\[(\d+)\]\..*\.(\w+)", name)
            if not parsed or parsed.group(3) not in leaves:
                raise Unreadable(f"{name} has no bank or no leaf {' or '.join(leaves)}")
            slot[name] = (LANES_PER_HALF * int(parsed.group(1)) + int(parsed.group(2)), leaves.index(parsed.group(3)))
        by_x = sorted(found, key=lambda name: found[name]["box"][0])
        expected = [(bank, leaf) for bank in range(len(found) // 2) for leaf in (0, 1)]
        order = [slot[name] for name in by_x]
        first_wrong = next((position for position, pair in enumerate(order) if position >= len(expected)
                            or pair != expected[position]), None)
        figure = (f"banks 0 to {len(found) // 2 - 1} in order" if first_wrong is None
                  else f"position {first_wrong} holds {by_x[first_wrong]}")
        self.report(f"macros.{master}.pairs", figure, "2b, 2b+1 west to east", first_wrong is None)

        orientation = self.targets.get(*path, "orientation")
        if not isinstance(orientation, dict) or set(orientation) != set(leaves) \
                or not set(orientation.values()) <= set(ORIENTATION_MATRICES):
            raise Unreadable(f"macros.{master}.orientation should give one orientation to each of {', '.join(leaves)}")
        self.orientations(f"macros.{master}.orientation", found, lambda name: orientation[name.rsplit(".", 1)[1]])

        banks = collections.defaultdict(dict)
        for name in found:
            banks[slot[name][0]][slot[name][1]] = name
        if any(len(pair) != 2 for pair in banks.values()):
            raise Unreadable("a bank lacks one of its two macros")

        facing = self.targets.text(*path, "pin_edge", allowed={"faces the bank channel"})
        wrong = []
        for bank, pair in sorted(banks.items()):
            for leaf, side in ((0, "E"), (1, "W")):
                name = pair[leaf]
                if self.pin_side(master, found[name]) != side:
                    wrong.append(name)
        figure = f"{len(found) - len(wrong)} of {len(found)} facing their channel"
        if wrong:
            figure += f", {wrong[0]} faces {self.pin_side(master, found[wrong[0]])}"
        self.report(f"macros.{master}.pin_edge", figure, facing, not wrong)

        low, high = self.targets.limits(*path, "channel_um")
        channels = [self.um(found[pair[1]]["box"][0] - found[pair[0]]["box"][2]) for _, pair in sorted(banks.items())]
        self.report(f"macros.{master}.channel_um", f"{min(channels):.3f} to {max(channels):.3f} um",
                    range_text(low, high, " um"), all(within(width, low, high) for width in channels))

    def pin_side(self, master, placed):
        """Die-relative side of a placed macro that most of its signal pins sit on."""
        width, height = self.lef(master)["size"]
        count = collections.Counter()
        for pin in self.lef(master)["pins"].values():
            if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
                continue
            xs = [(box[0] + box[2]) / 2 for _, box in pin["shapes"]]
            ys = [(box[1] + box[3]) / 2 for _, box in pin["shapes"]]
            x, y = sum(xs) / len(xs), sum(ys) / len(ys)
            box = transform((x, y, x, y), placed["orientation"])
            frame = transform((0, 0, width, height), placed["orientation"])
            x, y = box[0] - frame[0], box[1] - frame[1]
            span_x, span_y = frame[2] - frame[0], frame[3] - frame[1]
            distance = {"W": x, "E": span_x - x, "S": y, "N": span_y - y}
            count[min(distance, key=distance.get)] += 1
        if not count:
            raise Unreadable(f"the {master} LEF has no signal pin shapes")
        return count.most_common(1)[0][0]

    # register files
    def regfiles(self):
        master = "fakeregfile_32x46"
        path = ("macros", master)
        found = self.placed(master)
        count = self.targets.number(*path, "count")
        self.report(f"macros.{master}.count", f"{len(found)}", f"{count}", len(found) == count)

        lane = {}
        for name in found:
            parsed = re.fullmatch(r"u_align(\d+)\..*u_regfile(\d+)\.u_rf\d+", name)
            if not parsed:
                raise Unreadable(f"{name} has no lane")
            lane[name] = LANES_PER_HALF * int(parsed.group(1)) + int(parsed.group(2))
        per_partition = self.targets.number(*path, "per_partition")
        partitions = self.partition_boxes
        if partitions is None:
            raise Unreadable("the partitions could not be read, so the register files have nothing to stand on")
        counts = collections.Counter(lane.values())
        per_lane = [counts.get(index, 0) for index in sorted(partitions)]
        self.report(f"macros.{master}.per_partition", f"{min(per_lane)} to {max(per_lane)}", f"{per_partition}",
                    set(per_lane) == {per_partition} and set(counts) <= set(partitions))

        self.targets.text(*path, "row", allowed={"directly north of the partition of their lane"})
        others = self.macro_boxes()
        wrong = []
        gaps = []
        for name in found:
            box = found[name]["box"]
            partition = partitions.get(lane[name])
            if partition is None:
                wrong.append(name)
                continue
            overlap = min(box[2], partition[2]) - max(box[0], partition[0])
            between = [other for instance, other in others.items()
                       if instance != name and other != partition and min(other[2], box[2]) > max(other[0], box[0])
                       and other[1] < box[1] and other[3] > partition[3]]
            gaps.append(self.um(box[1] - partition[3]))
            if overlap <= 0 or box[1] < partition[3] or between:
                wrong.append(name)
        figure = f"{len(found) - len(wrong)} of {len(found)} over their partition"
        if gaps:
            figure += f", {min(gaps):.3f} to {max(gaps):.3f} um above it"
        if wrong:
            figure += f", not {wrong[0]}"
        self.report(f"macros.{master}.row", figure, "north of own partition", not wrong)

        orientation = self.targets.text(*path, "orientation", allowed=set(ORIENTATION_MATRICES))
        self.orientations(f"macros.{master}.orientation", found, lambda name: orientation)

    # pins
    def pins(self):
        signal = {name: pin for name, pin in self.design["pins"].items() if not pin["special"]}
        if not signal:
            raise Unreadable("the DEF has no signal pins")
        edge_of_pin = {}
        for name, pin in signal.items():
            if not pin["shapes"]:
                raise Unreadable(f"pin {name} has no placed shape")
            edges = {edge_of(box, self.die) for _, box in pin["shapes"]}
            edge_of_pin[name] = edges.pop() if len(edges) == 1 else None

        claimed = collections.defaultdict(list)
        for edge in EDGES:
            patterns = self.targets.get("pins", edge)
            if not isinstance(patterns, list) or not all(isinstance(pattern, str) for pattern in patterns):
                raise Unreadable(f"pins.{edge} is not a list of patterns")
            members = []
            for pattern in patterns:
                matched = [name for name in signal if fnmatch.fnmatchcase(name, pattern)]
                if not matched:
                    self.report(f"pins.{edge}", f"no pin matches {pattern}", edge, False)
                members += matched
            for name in members:
                claimed[name].append(edge)
            away = sorted(name for name in set(members) if edge_of_pin[name] != edge)
            figure = f"{len(set(members)) - len(away)} of {len(set(members))} on {edge}"
            if away:
                figure += f", {away[0]} on {edge_of_pin[away[0]] or 'no edge'}"
            self.report(f"pins.{edge}", figure, f"{edge} ({', '.join(patterns)})", not away)
        stray = sorted(name for name in signal if len(claimed.get(name, [])) != 1)
        figure = f"{len(signal) - len(stray)} of {len(signal)} in exactly one edge's patterns"
        if stray:
            figure += f", not {stray[0]}"
        self.report("pins (patterns)", figure, "every signal pin", not stray)

        def centre_x(name):
            xs = [(box[0] + box[2]) / 2 for _, box in signal[name]["shapes"]]
            return sum(xs) / len(xs)

        under = self.targets.get("pins", "lane_pins_under_partition")
        if not isinstance(under, bool):
            raise Unreadable("pins.lane_pins_under_partition is not true or false")
        partitions = self.partition_boxes
        if partitions is None:
            raise Unreadable("the partitions could not be read, so the lane pins cannot be placed against them")
        outside = []
        lane_pins = 0
        for name in signal:
            match = re.match(r"lane(\d+)_", name)
            if not match:
                continue
            lane_pins += 1
            box = partitions.get(int(match.group(1)))
            if box is None or not box[0] <= centre_x(name) <= box[2]:
                outside.append(name)
        figure = f"{lane_pins - len(outside)} of {lane_pins} under their partition"
        if outside:
            figure += f", not {outside[0]}"
        self.report("pins.lane_pins_under_partition", figure, str(under).lower(),
                    lane_pins > 0 and (not outside or not under))

        for half in (0, 1):
            side = self.targets.text("pins", f"out{half}_half", allowed={"W", "E"})
            names = [name for name in signal if name.startswith(f"out{half}_")]
            if not names:
                raise Unreadable(f"the DEF has no out{half}_ pins")
            xs = [centre_x(name) for name in names]
            inside = [x < self.centre_x if side == "W" else x > self.centre_x for x in xs]
            figure = f"{len(names)} pins at x {self.um(min(xs)):.3f} to {self.um(max(xs)):.3f} um"
            self.report(f"pins.out{half}_half", figure, f"{side} of x {self.um(self.centre_x):.3f} um", all(inside))

        low, high = self.targets.limits("pins", "core_clk_from_centre_um")
        if "core_clk" not in signal:
            raise Unreadable("the DEF has no core_clk pin")
        offset = abs(self.um(centre_x("core_clk") - self.centre_x))
        on_north = edge_of_pin["core_clk"] == "N"
        self.report("pins.core_clk_from_centre_um", f"{offset:.3f} um{'' if on_north else ', not on N'}",
                    range_text(low, high, " um"), within(offset, low, high) and on_north)

    # layers
    def routing(self):
        signal_pins = [pin for pin in self.design["pins"].values() if not pin["special"]]
        pin_layers = {layer for pin in signal_pins for layer, _ in pin["shapes"]}
        wiring = self.design["signal_layers"]
        if "NETS" not in self.design["sections"]:
            raise Unreadable("the DEF has no NETS section")
        wired = f"wires up to {top_layer(wiring)}" if wiring else "no signal wiring in this DEF"

        limit = self.targets.text("routing", "signal_top_layer")
        highest = top_layer(pin_layers | wiring)
        self.report("routing.signal_top_layer", f"pins up to {top_layer(pin_layers)}, {wired}", f"max {limit}",
                    highest is not None and layer_number(highest) <= layer_number(limit))

        supply_only = self.targets.get("routing", "supply_only_layers")
        if not isinstance(supply_only, list) or not all(isinstance(layer, str) for layer in supply_only):
            raise Unreadable("routing.supply_only_layers is not a list of layers")
        used = sorted((pin_layers | wiring) & set(supply_only))
        self.report("routing.supply_only_layers", f"signal pins or wires on {', '.join(used)}" if used
                    else f"no signal pin or wire on them, {wired}", ", ".join(supply_only), not used)
        if not wiring:
            self.not_checked("routing (signal wires)", "the DEF is not routed, so only the pins were read")

        layer = self.targets.text("routing", "supply_pin_layer")
        supply = {name: {shape[0] for shape in pin["shapes"]}
                  for name, pin in self.design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if not supply:
            raise Unreadable("the DEF has no supply pins")
        self.report("routing.supply_pin_layer", supply_figure(supply), layer,
                    all(layers == {layer} for layers in supply.values()))

    # M7 reservation
    def reservation(self):
        path = ("m7_reservation",)
        direction = self.targets.text(*path, "direction", allowed={"vertical"})
        low, high = self.targets.limits(*path, "share")
        count = self.targets.number(*path, "stripes")
        even = self.targets.get(*path, "evenly_spaced")
        if not isinstance(even, bool):
            raise Unreadable("m7_reservation.evenly_spaced is not true or false")
        rects = [box for kind, layer, box in self.design["blockages"] if kind == "routing" and layer == RESERVED_LAYER]
        if not rects:
            missing = "" if "BLOCKAGES" in self.design["sections"] else " and no BLOCKAGES section"
            raise Unreadable("the M7 reservation could not be read: "
                             f"the DEF holds no routing blockage on {RESERVED_LAYER}{missing}")
        x0, y0, x1, y1 = self.die
        self.reservation_direction(rects, direction)

        stripes = []
        for box in sorted(rects):
            if stripes and box[0] <= stripes[-1][1]:
                stripes[-1][1] = max(stripes[-1][1], box[2])
            else:
                stripes.append([box[0], box[2]])
        covered = sum(min(right, x1) - max(left, x0) for left, right in stripes if right > x0 and left < x1)
        share = covered / (x1 - x0)
        self.report("m7_reservation.share", f"{share:.4f} of the width ({self.um(covered):.3f} um)",
                    range_text(low, high), within(share, low, high))
        self.report("m7_reservation.stripes", f"{len(stripes)}", f"{count}", len(stripes) == count)

        self.reservation_drawn(stripes)

        if len(stripes) < 2:
            raise Unreadable("fewer than two M7 stripes, so their spacing cannot be judged")
        pitches = [self.um(right[0] - left[0]) for left, right in zip(stripes, stripes[1:])]
        widths = [self.um(right - left) for left, right in stripes]
        spread = max(max(pitches) - min(pitches), max(widths) - min(widths))
        figure = f"pitch {min(pitches):.3f} to {max(pitches):.3f} um, width {min(widths):.3f} to {max(widths):.3f} um"
        target = f"{str(even).lower()} (within {PITCH_TOLERANCE_UM * 1000:g} nm)"
        self.report("m7_reservation.evenly_spaced", figure, target, (spread <= PITCH_TOLERANCE_UM) == even)

    def reservation_direction(self, rects, direction):
        x0, y0, x1, y1 = self.die
        full = [box for box in rects if box[1] <= y0 and box[3] >= y1 and box[3] - box[1] > box[2] - box[0]]
        self.report("m7_reservation.direction", f"{len(full)} of {len(rects)} blockages vertical over the full height",
                    direction, len(full) == len(rects))

    def reservation_drawn(self, stripes):
        starts = [left for left, _ in stripes]
        inside = []
        for box in self.design["watched"]:
            at = bisect.bisect_left(starts, box[2]) - 1
            if at >= 0 and stripes[at][1] > box[0]:
                inside.append(box)
        figure = f"{len(inside)} of {len(self.design['watched'])} M7 wire and via shapes inside a stripe"
        if inside:
            figure += f", first at x {self.um(inside[0][0]):.3f} y {self.um(inside[0][1]):.3f} um"
        self.report("m7_reservation (M7 drawn in stripes)", figure, "none", not inside)

    # datapath band, from the global-route report
    def band(self, band_cut):
        low, high = self.targets.limits("datapath_band", "horizontal_cut_share")
        name = "datapath_band.horizontal_cut_share"
        if band_cut is None:
            self.not_checked(name, "a global-route figure that the DEF does not hold; give --band-cut")
            return
        report = json.loads(pathlib.Path(band_cut).read_text())
        worst = report["worst"]
        share = worst["share"]
        if isinstance(share, bool) or not isinstance(share, (int, float)):
            raise Unreadable(f"{band_cut} has no numeric worst share")
        self.report(name, f"{share:.3f} at x {worst['x_um']} um ({worst['wires']} wires, {worst['tracks']} tracks)",
                    range_text(low, high), within(share, low, high))

    def close(self):
        """Pending rows against what this run judged, then the closing line; the exit status."""
        for name in self.pending:
            row = f"{PENDING_KEY}/{name}"
            if self.judged.get(name):
                self.error(row, "the target is met, so its pending row must be removed")
            elif name in self.judged:
                continue
            elif name in self.unchecked:
                print(f"{row:<42} pending row, its target not judged in this run")
            elif not self.errors:
                self.error(row, "names no target of this check")
        if self.failed:
            print("CHECK FAIL")
            return 1
        notes = []
        if self.excused:
            notes.append(f"pending: {', '.join(self.excused)}")
        if self.unchecked:
            notes.append(f"not checked: {', '.join(self.unchecked)}")
        print(("CHECK OPEN" if self.excused else "CHECK PASS") + (f" ({'; '.join(notes)})" if notes else ""))
        return 0


PENDING_KEY = "check_floorplan"


def read_pending(path):
    """Rows of the pending list that belong to this check, one target a row, as {target: reason}."""
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].split("/")[0] != PENDING_KEY:
            continue
        target = words[0][len(PENDING_KEY) + 1:]
        if not target or re.search(r"[*?\[]", target):
            raise Unreadable(f"{path} line {number}: a row of this check names exactly one target, "
                             f"as {PENDING_KEY}/outline.aspect")
        if len(words) < 2:
            raise Unreadable(f"{path} line {number}: {words[0]} gives no reason")
        if target in rows:
            raise Unreadable(f"{path} line {number}: {words[0]} is listed twice")
        rows[target] = words[1].strip()
    return rows


def run_top_checks(checker, targets, band_cut=None):
    checker.run("design", checker.identity)
    checker.run("outline", checker.outline)
    checker.run("partitions", checker.partitions)
    checker.run("macros.fakeram7_64x256", checker.srams)
    checker.run("macros.fakeregfile_32x46", checker.regfiles)
    checker.run("pins", checker.pins)
    checker.run("routing", checker.routing)
    checker.run("m7_reservation", checker.reservation)
    checker.run("datapath_band", lambda: checker.band(band_cut))
    for key in targets.unread():
        checker.error(key, "unknown key in the targets")


def check_top(args):
    try:
        targets = Targets(json.loads(pathlib.Path(args.targets).read_text()))
        pending = read_pending(args.pending) if args.pending else {}
        macros, technology = read_macro_lefs(args.lef)
        design = read_top_def(args.def_file, technology)
        partition_lefs = read_lefs(args.lef) if args.partition_def else None
        checker = TopChecker(targets, design, macros, design["units"], pending, args.partition_def, partition_lefs,
                             technology)
        run_top_checks(checker, targets, args.band_cut)
    except (Unreadable, Unjudged, OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"CHECK ERROR: {error}")
        return 1
    return checker.close()


# top level, against the flow's settings and floorplan.json, before layout

SETTINGS_UNITS = 1000
PIN_DEPTH_UM = 0.192
PIN_WIDTH_UM = 0.024
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b")
PORT_LIST = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,\\]+);\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
LAYER_RANGE = re.compile(r"^(M\d+)-(M\d+)$")


def natural_key(name):
    """Sort key of Tcl's lsort -dictionary: case folded, digit runs compared as numbers."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name)]


def read_netlist(path, top, masters):
    """Port bits and the instances of the given masters in one module of a flat netlist."""
    ports, instances = [], {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            if PORT_DECLARATION.match(line):
                match = PORT_LIST.match(line)
                if not match:
                    raise Unreadable(f"cannot read the port declaration {line.strip()!r} in {path}")
                names = [name.strip().lstrip("\\") for name in match.group(3).split(",")]
                if match.group(1) is None:
                    ports += names
                else:
                    first, last = int(match.group(1)), int(match.group(2))
                    bits = range(min(first, last), max(first, last) + 1)
                    ports += [f"{name}[{bit}]" for name in names for bit in bits]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in masters:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not inside:
        raise Unreadable(f"{path} has no module {top}")
    if not ports:
        raise Unreadable(f"module {top} of {path} declares no ports")
    return ports, instances


def layer_range(text, where):
    match = LAYER_RANGE.match(text)
    if not match:
        raise Unreadable(f"cannot read the layer range {text!r} in {where}")
    low, high = layer_number(match.group(1)), layer_number(match.group(2))
    return {f"M{number}" for number in range(low, high + 1)}


def flow_file(config, key):
    """A script that the flow's config.mk names, with its own folder in place of $(IMPOST_IGR_FLOW)."""
    value = config_value(config, key).replace("$(IMPOST_IGR_FLOW)", str(pathlib.Path(config).resolve().parent))
    if "$" in value:
        raise Unreadable(f"{key} = {value} in {config} names a variable that this script does not read")
    return pathlib.Path(value)


def router_layers(config):
    """The layers that the router may use, by the setting that allows them: config.mk's range, and the global
    router's signal and clock ranges where its script sets them."""
    low, high = config_value(config, "MIN_ROUTING_LAYER"), config_value(config, "MAX_ROUTING_LAYER")
    layers = {"config": layer_range(f"{low}-{high}", config)}
    try:
        script = flow_file(config, "FASTROUTE_TCL")
    except Unjudged:
        return layers
    for line in script.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_routing_layers":
            continue
        for option, value in zip(words[1::2], words[2::2]):
            if option not in ("-signal", "-clock"):
                raise Unreadable(f"cannot read {line.strip()!r} in {script}")
            layers[option[1:]] = layer_range(value, script)
    return layers


def supply_pin_layers(config):
    script = flow_file(config, "PDN_TCL")
    layers = set()
    for line in script.read_text().splitlines():
        words = line.split()
        if words[:1] == ["define_pdn_grid"] and "-pins" in words:
            value = words[words.index("-pins") + 1]
            layers.update(value.strip("{}").split())
    if not layers:
        raise Unreadable(f"no grid of {script} names the layer of the supply pins (-pins)")
    return layers


def unit_index(name, prefix, leaf):
    """Half, unit and macro index from a macro's name, as the macro placement script reads them."""
    half = re.search(rf"{prefix}(\d+)", name)
    index = re.search(rf"{leaf}(\d+)$", name)
    rest = re.sub(rf"{leaf}\d+$", "", re.sub(rf"^.*?{prefix}\d+", "", name))
    numbers = re.findall(r"\d+", rest)
    if not half or not index or not numbers:
        raise Unreadable(f"cannot read the slot of {name}")
    return int(half.group(1)), int(numbers[-1]), int(index.group(1))


def slot_key(name, master):
    if master == "igr_lane":
        match = re.search(r"u_lane(\d+)$", name)
        if not match:
            raise Unreadable(f"partition {name} has no lane number")
        return int(match.group(1))
    prefix, leaf = ("u_align", "u_rf") if master == "fakeregfile_32x46" else ("u_land", "u_ram")
    half, unit, index = unit_index(name, prefix, leaf)
    return (LANES_PER_HALF * half + unit, index)


def read_plan(args):
    """The design as the flow's settings and floorplan.json place it, in the form that read_top_def gives."""
    plan = json.loads(pathlib.Path(args.floorplan).read_text())
    units = SETTINGS_UNITS

    def dbu(value):
        return round(value * units)

    die = [dbu(value) for value in plan["die"]]
    slots = {"igr_lane": {entry["lane"]: entry for entry in plan["partitions"]},
             "fakeregfile_32x46": {(entry["lane"], entry["index"]): entry for entry in plan["regfiles"]},
             "fakeram7_64x256": {(entry["bank"], entry["index"]): entry for entry in plan["rams"]}}
    for master, key in (("igr_lane", "partitions"), ("fakeregfile_32x46", "regfiles"), ("fakeram7_64x256", "rams")):
        if len(slots[master]) != len(plan[key]):
            raise Unreadable(f"{args.floorplan} gives a slot of its {key} twice")
    ports, instances = read_netlist(args.netlist, config_value(args.config, "DESIGN_NAME"), set(slots))

    components = {}
    claims = collections.defaultdict(list)
    for name, master in sorted(instances.items()):
        key = slot_key(name, master)
        claims[(master, key)].append(name)
        slot = slots[master].get(key)
        place = None
        if slot is not None:
            if slot["orient"] not in ORIENTATION_MATRICES:
                raise Unreadable(f"slot {key} of {master} has orientation {slot['orient']}")
            place = (dbu(slot["x"]), dbu(slot["y"]), slot["orient"])
        components[name] = {"master": master, "place": place}

    pins = {}
    groups = []
    for group in plan["pins"]:
        patterns = group["ports"].split()
        members = sorted((port for port in ports if port not in pins
                          and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), key=natural_key)
        groups.append((group["ports"], group["edge"], len(members)))
        if not members:
            continue
        if group["edge"] not in EDGES:
            raise Unreadable(f"pin group {group['ports']} has edge {group['edge']}")
        gap_from, gap_to = group.get("gap", (0.0, 0.0))
        step = (group["to"] - group["from"] - (gap_to - gap_from)) / len(members)
        position = group["from"] + step / 2
        for port in members:
            along = position + (gap_to - gap_from if "gap" in group and position >= gap_from else 0.0)
            position += step
            low, high = dbu(along - PIN_WIDTH_UM / 2), dbu(along + PIN_WIDTH_UM / 2)
            depth = dbu(PIN_DEPTH_UM)
            box = {"S": (low, die[1], high, die[1] + depth), "N": (low, die[3] - depth, high, die[3]),
                   "W": (die[0], low, die[0] + depth, high), "E": (die[2] - depth, low, die[2], high)}[group["edge"]]
            pins[port] = {"shapes": [(group["layer"], box)], "use": "SIGNAL", "special": False}

    stripes = [(dbu(low), die[1], dbu(high), die[3]) for low, high in plan["m7"]["positions"]]
    partition_settings = tomllib.loads(pathlib.Path(args.partition_settings).read_text())
    return {"name": config_value(args.config, "DESIGN_NAME"), "platform": config_value(args.config, "PLATFORM"),
            "units": units, "die": die, "components": components, "pins": pins, "ports": ports,
            "slots": slots, "claims": claims, "pin_groups": groups,
            "blockages": [("routing", RESERVED_LAYER, box) for box in stripes],
            "router": router_layers(args.config), "supply_pin_layers": supply_pin_layers(args.config),
            "partition_settings": partition_settings, "watched": [], "sections": {"BLOCKAGES"}}


class SettingsChecker(TopChecker):
    """The top's targets judged on its flow's settings and floorplan.json. What only a layout shows is left to
    the check of the placed or routed design."""

    def identity(self):
        name = self.targets.text("design")
        self.report("design", f"DESIGN_NAME {self.design['name']}", name, self.design["name"] == name)
        kit = self.targets.text("kit")
        self.report("kit", f"PLATFORM {self.design['platform']}", kit, self.design["platform"] == kit)

    def slots(self):
        """Every macro in a slot of its own and every slot taken, as the macro placement script demands."""
        for master, slots in self.design["slots"].items():
            names = [name for name, component in self.design["components"].items()
                     if component["master"] == master]
            shared = [claimants for (owner, _), claimants in self.design["claims"].items()
                      if owner == master and len(claimants) > 1]
            claimed = {key for owner, key in self.design["claims"] if owner == master}
            homeless = sorted(name for name in names if self.design["components"][name]["place"] is None)
            empty = sorted(set(slots) - claimed, key=str)
            figure = f"{len(names)} instances, {len(slots)} slots"
            if homeless:
                figure += f", {homeless[0]} has no slot"
            if shared:
                figure += f", {' and '.join(shared[0])} share a slot"
            if empty:
                figure += f", slot {empty[0]} is empty"
            self.report(f"floorplan slots ({master})", figure, "one instance a slot",
                        not (homeless or shared or empty))

    def pin_groups(self):
        """Every pin group of floorplan.json finds a port, and every port finds a group, as the pin script demands."""
        empty = [ports for ports, _, count in self.design["pin_groups"] if count == 0]
        left = sorted(set(self.design["ports"]) - set(self.design["pins"]), key=natural_key)
        ports = self.design["ports"]
        figure = f"{len(self.design['pin_groups'])} groups, {len(self.design['pins'])} of {len(ports)} ports placed"
        if empty:
            figure += f", no port for {empty[0]}"
        if left:
            figure += f", {left[0]} in no group"
        self.report("pins (floorplan groups)", figure, "every group and port", not (empty or left))

    def partition_utilization(self, low, high):
        plan = self.design["partition_settings"]
        planned = plan["utilization"]
        held = plan["placed_utilization"]
        if not isinstance(held, list) or len(held) != 2:
            raise Unreadable("placed_utilization of the partition's settings is not a range of two numbers")
        self.report("partitions.placed_utilization", f"planned {planned}, its own check {held[0]} to {held[1]}",
                    range_text(low, high), all(within(value, low, high) for value in [planned] + held))

    def partition_layers(self):
        return [("settings", self.design["partition_settings"]["routing"]["top_layer"])]

    def routing(self):
        limit = self.targets.text("routing", "signal_top_layer")
        supply_only = self.targets.get("routing", "supply_only_layers")
        if not isinstance(supply_only, list) or not all(isinstance(layer, str) for layer in supply_only):
            raise Unreadable("routing.supply_only_layers is not a list of layers")
        router = self.design["router"]
        allowed = set().union(*router.values())
        pin_layers = {layer for pin in self.design["pins"].values() for layer, _ in pin["shapes"]}
        ranges = ", ".join(f"{source} M{min(map(layer_number, layers))}-{top_layer(layers)}"
                           for source, layers in router.items())
        figure = f"router {ranges}; pins up to {top_layer(pin_layers)}"
        self.report("routing.signal_top_layer", figure, f"max {limit}",
                    layer_number(top_layer(allowed | pin_layers)) <= layer_number(limit))
        used = sorted((allowed | pin_layers) & set(supply_only))
        self.report("routing.supply_only_layers", f"router or pins on {', '.join(used)}" if used
                    else "no router layer or pin on them", ", ".join(supply_only), not used)

        layer = self.targets.text("routing", "supply_pin_layer")
        found = self.design["supply_pin_layers"]
        self.report("routing.supply_pin_layer", f"grid pins on {', '.join(sorted(found))}", layer, found == {layer})

    def reservation_direction(self, rects, direction):
        self.not_checked("m7_reservation.direction", "floorplan.json gives each stripe as an x span; the blockages' "
                         "extent is read from the placed design")

    def reservation_drawn(self, stripes):
        self.not_checked("m7_reservation (M7 drawn in stripes)", "nothing is drawn before layout")

    def band(self, band_cut):
        self.targets.limits("datapath_band", "horizontal_cut_share")
        self.not_checked("datapath_band.horizontal_cut_share", "a global-route figure of the placed design")


def check_settings(args):
    try:
        targets = Targets(json.loads(pathlib.Path(args.targets).read_text()))
        pending = read_pending(args.pending) if args.pending else {}
        macros, _ = read_macro_lefs(args.lef)
        design = read_plan(args)
        checker = SettingsChecker(targets, design, macros, design["units"], pending)
        checker.run("floorplan slots", checker.slots)
        checker.run("pins (floorplan groups)", checker.pin_groups)
        run_top_checks(checker, targets)
    except (Unreadable, Unjudged, OSError, KeyError, ValueError, IndexError, TypeError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"CHECK ERROR: {error}")
        return 1
    return checker.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="the placed partition, or the placed or routed top")
    parser.add_argument("--settings", help="partition: floorplan.toml")
    parser.add_argument("--config", help="the flow's config.mk (the top's with --floorplan)")
    parser.add_argument("--targets", help="top: targets.json, in place of --settings")
    parser.add_argument("--partition-def", help="top: the partition's routed DEF, for its utilization and layers")
    parser.add_argument("--band-cut", help="top: band_cut.json of the global route")
    parser.add_argument("--floorplan", help="top: floorplan.json of the floorplan step, in place of --def")
    parser.add_argument("--netlist", help="top, with --floorplan: the synthesized netlist, for ports and macros")
    parser.add_argument("--partition-settings", help="top, with --floorplan: the partition's floorplan.toml")
    parser.add_argument("--pending", help="top: the pending list, whose rows check_floorplan/TARGET excuse a miss")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["final", "placement"], default="final",
                        help="partition: the layout's stage, which sets its utilization range")
    args = parser.parse_args()
    settings_inputs = (args.netlist, args.partition_settings)
    if args.targets:
        if args.settings:
            parser.error("--targets does not take --settings")
        if args.floorplan:
            if args.def_file or args.partition_def or args.band_cut:
                parser.error("--floorplan takes neither --def, --partition-def nor --band-cut")
            if not args.config or not all(settings_inputs):
                parser.error("--floorplan needs --config, --netlist and --partition-settings")
            return check_settings(args)
        if not args.def_file:
            parser.error("the top needs --def or --floorplan")
        if args.config or any(settings_inputs):
            parser.error("--config, --netlist and --partition-settings belong to --floorplan")
        return check_top(args)
    if not args.def_file or not args.settings or not args.config:
        parser.error("the partition needs --def, --settings and --config")
    if args.partition_def or args.band_cut or args.floorplan or args.pending or any(settings_inputs):
        parser.error("--partition-def, --band-cut, --floorplan, --netlist, --partition-settings and --pending "
                     "belong to the top's check")
    try:
        settings = tomllib.loads(pathlib.Path(args.settings).read_text())
        design = read_def(args.def_file)
        checker = Checker(design, read_lefs(args.lef), settings, args.config)
        checker.settings_key = "placed_utilization" if args.stage == "final" else "placement_utilization"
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
