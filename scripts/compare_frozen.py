#!/usr/bin/env python3
"""Frozen parts of an ECO layout"""

import argparse
import collections
import hashlib
import re
import resource
import sys
import time

SUPPLY_NETS = ("VDD", "VSS")
MACRO_MASTER = "fakeregfile"
GRID_LAYERS = [f"M{number}" for number in range(1, 10)]

TOKEN = re.compile(r'"[^"]*"|(?:\\.|[^\s()])+|[()]')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER"}
WIRE_ATTRIBUTES = {"SHAPE", "STYLE", "MASK"}
SPECIAL_NET_IGNORED = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
PIN_IGNORED_PREFIX = "ANTENNA"
PIN_KEPT = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.sections = {}
        self.statements = collections.Counter()
        self.components = 0
        self.macros = {}
        self.pins = {}
        self.vias = {}
        self.special_nets = []
        self.supply = {net: collections.Counter() for net in SUPPLY_NETS}
        self.supply_use = {}
        self.supply_vias = set()
        self.pin_digest = hashlib.sha256()
        self.seconds = 0.0


def point_of(tokens, start, previous):
    """Read the point '( x y [ext] )' that starts at index start, and the index after it."""
    try:
        close = tokens.index(")", start)
    except ValueError:
        raise DefError(f"unclosed point in '{' '.join(tokens[:8])}'")
    values = tokens[start + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"unread point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("a point repeats a coordinate with no point before it")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = values[2] if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), close + 1


def points_of(tokens, start):
    points = []
    index = start
    while index < len(tokens):
        if tokens[index] != "(":
            raise DefError(f"unread token '{tokens[index]}' among points")
        point, index = point_of(tokens, index, points[-1] if points else None)
        points.append(point[:2])
    return points


def text_of(point):
    x, y = point[:2]
    extension = f" {point[2]}" if len(point) > 2 and point[2] is not None else ""
    return f"({x} {y}{extension})"


def transform(x, y, orient):
    """Place a pin-local offset by the pin's orientation."""
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orient]


def pin_boxes(pin):
    """Absolute shapes of a pin, one list per port: (layer, x_low, y_low, x_high, y_high)."""
    result = []
    for shapes, placement in pin["ports"]:
        boxes = []
        if placement is None:
            result.append(boxes)
            continue
        _, (place_x, place_y), orient = placement
        for kind, layer, points in shapes:
            moved = [transform(x, y, orient) for x, y in points]
            xs = [place_x + x for x, _ in moved]
            ys = [place_y + y for _, y in moved]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        result.append(boxes)
    return result


class SpecialNetReader:
    """Streams SPECIALNETS tokens clause by clause, so a large net is never held whole."""

    def __init__(self, layout):
        self.layout = layout
        self.net = None
        self.started = False
        self.clause = []
        self.plus = False
        self.status = None

    def feed(self, tokens):
        for token in tokens:
            if token == ";":
                self.finish_clause()
                self.finish_net()
            elif not self.started:
                if token != "-":
                    raise DefError(f"special net statement starts with '{token}'")
                self.started = True
            elif self.net is None:
                self.net = token
                self.clause = ["CONNECT"]
            elif self.plus:
                self.plus = False
                if token in WIRE_ATTRIBUTES and self.clause_takes_attribute():
                    self.clause += ["+", token]
                else:
                    self.finish_clause()
                    self.clause = [token]
            elif token == "+" and self.clause[:1] != ["CONNECT"]:
                self.plus = True
            elif token == "+" and self.clause.count("(") == self.clause.count(")"):
                self.plus = True
            elif token == "NEW":
                self.finish_clause()
                self.clause = ["NEW"]
            else:
                self.clause.append(token)

    def clause_takes_attribute(self):
        kind = self.clause[0] if self.clause else None
        takes = WIRE_STATUS | {"NEW", "SHIELD", "RECT", "POLYGON", "VIA"}
        return kind in takes and "(" not in self.clause

    def finish_net(self):
        if self.net is None:
            raise DefError("special net statement without a name")
        self.layout.special_nets.append(self.net)
        self.layout.statements["SPECIALNETS"] += 1
        self.net = None
        self.started = False
        self.status = None
        self.plus = False

    def store(self, key, via=None):
        if self.net in SUPPLY_NETS:
            self.layout.supply[self.net][key] += 1
            if via is not None:
                self.layout.supply_vias.add(via)

    def finish_clause(self):
        clause = self.clause
        self.clause = []
        if not clause or clause[0] == "CONNECT":
            return
        keyword = clause[0]
        if keyword in WIRE_STATUS:
            self.status = keyword
            self.path(clause[1:])
        elif keyword == "SHIELD":
            self.status = f"SHIELD {clause[1]}"
            self.path(clause[2:])
        elif keyword == "NEW":
            if self.status is None:
                raise DefError(f"NEW without a wiring status in special net {self.net}")
            self.path(clause[1:])
        elif keyword in ("RECT", "POLYGON"):
            layer, mask, index = clause[1], "", 2
            if clause[index:index + 2] == ["+", "MASK"]:
                mask, index = f" mask {clause[index + 2]}", index + 3
            points = points_of(clause, index)
            if keyword == "RECT":
                if len(points) != 2:
                    raise DefError(f"rectangle of special net {self.net} has {len(points)} points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            else:
                first = points.index(min(points))
                points = points[first:] + points[:first]
            self.store(f"{layer} {keyword.lower()}{mask} {' '.join(text_of(p) for p in points)}")
        elif keyword == "VIA":
            name, index, orient, mask = clause[1], 2, "", ""
            if clause[index:index + 2] == ["+", "MASK"]:
                mask, index = f" mask {clause[index + 2]}", index + 3
            if index < len(clause) and clause[index] in ORIENTS:
                orient, index = f" {clause[index]}", index + 1
            for point in points_of(clause, index):
                self.store(f"{self.via_label(name, None)} via {name}{orient}{mask} {text_of(point)}", name)
        elif keyword == "USE":
            if self.net in SUPPLY_NETS:
                self.layout.supply_use[self.net] = clause[1]
        elif keyword not in SPECIAL_NET_IGNORED:
            raise DefError(f"unread clause '+ {' '.join(clause[:6])}' in special net {self.net}")

    def via_label(self, name, path_layer):
        definition = self.layout.vias.get(name)
        if definition and definition["metals"]:
            return "-".join(definition["metals"])
        return f"{path_layer or '?'}-?"

    def path(self, tokens):
        if len(tokens) < 2:
            raise DefError(f"wire of special net {self.net} has no layer or width")
        layer, width = tokens[0], tokens[1]
        attributes = []
        index = 2
        while tokens[index:index + 1] == ["+"]:
            attributes.append(f"{tokens[index + 1].lower()} {tokens[index + 2]}")
            index += 3
        shared = " ".join([self.status] + attributes)
        previous = None
        mask = ""
        while index < len(tokens):
            token = tokens[index]
            if token == "MASK":
                mask = f" mask {tokens[index + 1]}"
                index += 2
            elif token == "(":
                point, index = point_of(tokens, index, previous)
                if previous is not None:
                    ends = sorted([previous, point], key=lambda p: (p[0], p[1], p[2] or ""))
                    self.store(f"{layer} wire {shared} width {width}{mask} {text_of(ends[0])} {text_of(ends[1])}")
                previous = point
                mask = ""
            else:
                name = token
                index += 1
                orient = ""
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = f" {tokens[index]}"
                    index += 1
                array = ""
                if tokens[index:index + 1] == ["DO"]:
                    array = " " + " ".join(tokens[index:index + 7])
                    index += 7
                if previous is None:
                    raise DefError(f"via {name} of special net {self.net} has no point")
                label = self.via_label(name, layer)
                self.store(f"{label} via {shared}{mask} {name}{orient}{array} {text_of(previous[:2])}", name)
                mask = ""
                definition = self.layout.vias.get(name)

                # Continue the path on the via's other metal
                if index < len(tokens):
                    if not definition or layer not in definition["metals"]:
                        raise DefError(f"special net {self.net} continues after via {name}, whose layers are unknown")
                    bottom, top = definition["metals"]
                    layer = top if layer == bottom else bottom


def read_via(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unread via definition '{' '.join(tokens[:6])}'")
    name = tokens[1]
    layers = []
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        layers = tokens[at + 1:at + 4]
    else:
        for index, token in enumerate(tokens[:-1]):
            if token in ("RECT", "POLYGON"):
                layers.append(tokens[index + 1])
    metals = sorted({layer for layer in layers if re.fullmatch(r"M\d+", layer)}, key=lambda m: int(m[1:]))
    layout.vias[name] = {"text": " ".join(tokens), "metals": metals if len(metals) == 2 else []}


def read_component(layout, words, macro_names):
    layout.components += 1
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"unread component '{' '.join(words[:6])}'")
    name, master = words[1], words[2]
    if not master.startswith(MACRO_MASTER) and name not in macro_names:
        return
    tokens = TOKEN.findall(" ".join(words))
    place = None
    for index, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[index + 1] in PLACEMENTS:
            point, after = point_of(tokens, index + 2, None)
            orient = tokens[after] if after < len(tokens) else None
            if orient not in ORIENTS:
                raise DefError(f"component {name} has no orientation")
            place = (tokens[index + 1], point[0], point[1], orient)
            break
        if token == "+" and tokens[index + 1] == "UNPLACED":
            place = ("UNPLACED", None, None, None)
            break
    if place is None:
        raise DefError(f"macro {name} has no placement")
    layout.macros[name] = (master,) + place


def read_pin(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unread pin '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"net": None, "special": False, "direction": None, "use": None, "kept": [], "ports": []}
    clauses = []
    for token in tokens[2:]:
        if token == "+":
            clauses.append([])
        elif token == ";":
            break
        elif not clauses:
            raise DefError(f"unread token '{token}' in pin {name}")
        else:
            clauses[-1].append(token)
    shapes = None
    placement = None
    for clause in clauses:
        keyword = clause[0] if clause else ""
        if keyword == "NET":
            pin["net"] = clause[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = clause[1]
        elif keyword == "USE":
            pin["use"] = clause[1]
        elif keyword in PIN_KEPT:
            pin["kept"].append(" ".join(clause))
        elif keyword.startswith(PIN_IGNORED_PREFIX):
            continue
        elif keyword == "PORT":
            if shapes is not None:
                pin["ports"].append((tuple(sorted(shapes)), placement))
            shapes, placement = [], None
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if shapes is None:
                shapes = []
            layer, index = clause[1], 2
            while index < len(clause) and clause[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                layer += f" {clause[index].lower()} {clause[index + 1]}"
                index += 2
            points = points_of(clause, index)
            if keyword == "LAYER":
                if len(points) != 2:
                    raise DefError(f"pin {name} has a rectangle of {len(points)} points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.append((keyword.lower(), layer, tuple(points)))
        elif keyword in PLACEMENTS:
            if shapes is None:
                shapes = []
            point, after = point_of(clause, 1, None)
            orient = clause[after] if after < len(clause) else None
            if orient not in ORIENTS:
                raise DefError(f"pin {name} has no orientation")
            placement = (keyword, point[:2], orient)
        else:
            raise DefError(f"unread clause '+ {' '.join(clause[:6])}' in pin {name}")
    if shapes is not None:
        pin["ports"].append((tuple(sorted(shapes)), placement))
    layout.pins[name] = pin


def read_layout(path, macro_names=(), last_section=None):
    """Read what the comparison needs from a DEF, streaming it line by line."""
    start = time.monotonic()
    layout = Layout(path)
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    section = None
    declared = {}
    statement = []
    header = []
    special = None
    ended = False
    number = 0
    try:
        with handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    text = line.strip()
                    if not text or text.startswith("#"):
                        continue
                    header += TOKEN.findall(text)
                    if header[-1] != ";" and header[0] not in ("PROPERTYDEFINITIONS", "END", "BEGINEXT"):
                        continue
                    words, header = header, []
                    keyword = words[0]
                    if words == ["END", "DESIGN"]:
                        ended = True
                        break
                    if keyword == "DESIGN":
                        layout.design = words[1]
                    elif keyword == "UNITS":
                        layout.units = int(words[3])
                        layout.pin_digest.update(line.encode())
                    elif keyword == "DIEAREA":
                        layout.die = tuple(points_of(words[:-1], 1))
                        layout.pin_digest.update(line.encode())
                    elif keyword == "PROPERTYDEFINITIONS" or keyword == "BEGINEXT":
                        section = keyword
                        layout.sections[section] = number
                    elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                        section = keyword
                        declared[section] = int(words[1])
                        layout.sections[section] = number
                        if section == "SPECIALNETS":
                            special = SpecialNetReader(layout)
                    continue

                text = line.strip()
                if text == f"END {section}" or (section == "BEGINEXT" and text == "ENDEXT"):
                    if statement or (special and (special.started or special.clause)):
                        raise DefError(f"section {section} ends inside a statement")
                    if section == "PINS":
                        layout.pin_digest.update(line.encode())
                    if section == last_section:
                        ended = True
                        break
                    section = None
                    special = None
                    continue

                if section == "SPECIALNETS":
                    special.feed(TOKEN.findall(text))
                elif section == "COMPONENTS":
                    words = text.split()
                    if not words:
                        continue
                    if statement or words[-1] != ";":
                        statement += words
                        if statement[-1] != ";":
                            continue
                        words, statement = statement, []
                    read_component(layout, words, macro_names)
                elif section in ("VIAS", "PINS"):
                    if section == "PINS":
                        layout.pin_digest.update(line.encode())
                    statement += TOKEN.findall(text)
                    if not statement or statement[-1] != ";":
                        continue
                    layout.statements[section] += 1
                    if section == "VIAS":
                        read_via(layout, statement)
                    else:
                        read_pin(layout, statement)
                    statement = []
    except UnicodeDecodeError as error:
        raise DefError(f"cannot read {path}: not a text DEF ({error.reason} near line {number})")
    except DefError as error:
        raise DefError(f"{path} line {number}: {error}")
    except (ValueError, IndexError) as error:
        raise DefError(f"{path} line {number}: unread statement ({error})")

    # Hold the file to its own declared counts and to a proper end
    if not ended:
        raise DefError(f"{path} ends before END {last_section or 'DESIGN'}, at line {number}")
    layout.statements["COMPONENTS"] = layout.components
    for name, count in declared.items():
        if name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and layout.statements[name] != count:
            raise DefError(f"{path}: {name} declares {count} statements but holds {layout.statements[name]}")
    layout.seconds = time.monotonic() - start
    return layout


def require(layout, full, grid=False):
    """Fail on a missing or empty part that the comparison needs."""
    path = layout.path
    for name, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise DefError(f"{path} has no {name}")
    needed = ["PINS"] + (["COMPONENTS", "SPECIALNETS"] if full else [])
    for section in needed:
        if section not in layout.sections:
            raise DefError(f"{path} has no {section} section")
    if not layout.pins:
        raise DefError(f"{path} has an empty PINS section")
    if not full:
        return
    if not layout.macros:
        raise DefError(f"{path} has no component of master {MACRO_MASTER}*")
    for net in SUPPLY_NETS:
        if net not in layout.special_nets:
            raise DefError(f"{path} has no special net {net}")
        if not grid:
            continue
        touched = layer_counts(layout, net)
        for layer in GRID_LAYERS:
            if not touched[layer][0] and not touched[layer][1]:
                raise DefError(f"{path}: special net {net} has no wire or via on {layer}")


def layer_counts(layout, net):
    """Wires (with rectangles and polygons) on each metal, and vias touching it."""
    counts = collections.defaultdict(lambda: [0, 0])
    for key, count in layout.supply[net].items():
        label, kind = key.split(" ", 2)[:2]
        if kind == "via":
            for metal in label.split("-"):
                counts[metal][1] += count
        else:
            counts[label][0] += count
    return counts


def compare_macros(start, eco, differences):
    for name in sorted(set(start.macros) | set(eco.macros)):
        before, after = start.macros.get(name), eco.macros.get(name)
        if before == after:
            continue
        if after is None:
            differences.append(f"macro {name} ({before[0]}) is missing in the ECO layout")
        elif before is None:
            differences.append(f"macro {name} ({after[0]}) is added in the ECO layout")
        else:
            differences.append(f"macro {name}: {describe_macro(before)} in the start, {describe_macro(after)} in the ECO layout")


def describe_macro(macro):
    master, status, x, y, orient = macro
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x} {y}) {orient}"


def compare_supply(start, eco, differences):
    for net in SUPPLY_NETS:
        if start.supply_use.get(net) != eco.supply_use.get(net):
            differences.append(f"special net {net}: USE {start.supply_use.get(net)} in the start,"
                               f" {eco.supply_use.get(net)} in the ECO layout")
        missing = start.supply[net] - eco.supply[net]
        added = eco.supply[net] - start.supply[net]
        for key in sorted(missing):
            times = f" ({missing[key]} times)" if missing[key] > 1 else ""
            differences.append(f"special net {net}: {key} is missing in the ECO layout{times}")
        for key in sorted(added):
            times = f" ({added[key]} times)" if added[key] > 1 else ""
            differences.append(f"special net {net}: {key} is added in the ECO layout{times}")

    # A via of the same name may be redefined
    for name in sorted(start.supply_vias | eco.supply_vias):
        before, after = start.vias.get(name), eco.vias.get(name)
        if before != after:
            differences.append(f"via definition {name}: '{before and before['text']}' in the start,"
                               f" '{after and after['text']}' in the ECO layout")


def main():
    parser = argparse.ArgumentParser(description="Compare the macros and supply wiring of two DEFs.")
    parser.add_argument("start_def", help="DEF of the layout that the ECO starts from")
    parser.add_argument("eco_def", help="DEF of the ECO layout")
    args = parser.parse_args()
    began = time.monotonic()

    try:
        print(f"compare frozen: reading the start layout {args.start_def}", flush=True)
        start = read_layout(args.start_def)
        require(start, full=True, grid=True)
        print(f"compare frozen: read {start.components} components, {len(start.pins)} pins,"
              f" {len(start.special_nets)} special nets in {start.seconds:.1f} s", flush=True)
        print(f"compare frozen: reading the ECO layout {args.eco_def}", flush=True)
        eco = read_layout(args.eco_def, macro_names=set(start.macros))
        require(eco, full=True)
        print(f"compare frozen: read {eco.components} components, {len(eco.pins)} pins,"
              f" {len(eco.special_nets)} special nets in {eco.seconds:.1f} s", flush=True)
    except DefError as error:
        print(f"compare frozen: {error}")
        print("FAIL frozen layout: cannot compare")
        return 2

    differences = []

    # Compare the design and units, which the coordinates rest on
    for label, before, after in (("design", start.design, eco.design), ("units", start.units, eco.units)):
        if before != after:
            differences.append(f"{label}: {before} in the start, {after} in the ECO layout")

    # Compare the macros
    masters = collections.Counter(macro[0] for macro in start.macros.values())
    print(f"compare frozen: {len(start.macros)} macros in the start, {len(eco.macros)} in the ECO layout"
          f" ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    compare_macros(start, eco, differences)

    # Compare the supply wiring
    print("compare frozen: supply shapes by net and metal (wires, vias touching it)")
    print("    net  metal   start wires  start vias    ECO wires    ECO vias")
    for net in SUPPLY_NETS:
        before, after = layer_counts(start, net), layer_counts(eco, net)
        metals = sorted(set(before) | set(after), key=lambda m: (len(m), m))
        for metal in metals:
            print(f"    {net:<4} {metal:<6} {before[metal][0]:>12} {before[metal][1]:>11}"
                  f" {after[metal][0]:>12} {after[metal][1]:>11}")
    for net in SUPPLY_NETS:
        print(f"compare frozen: {net} has {sum(start.supply[net].values())} shapes in the start,"
              f" {sum(eco.supply[net].values())} in the ECO layout")
    print(f"compare frozen: {len(start.supply_vias | eco.supply_vias)} via definitions used by the supply nets")
    compare_supply(start, eco, differences)

    for difference in differences:
        print(f"difference: {difference}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"compare frozen: took {time.monotonic() - began:.1f} s, peak memory {peak:.0f} MB")
    if differences:
        plural = "s" if len(differences) > 1 else ""
        print(f"FAIL frozen layout: {len(differences)} difference{plural}")
        return 1
    print("PASS frozen layout: macros and supply wiring unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
