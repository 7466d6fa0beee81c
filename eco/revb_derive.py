#!/usr/bin/env python3
"""Functional ECO from a patched netlist onto a routed one."""

import argparse
import collections
import gzip
import json
import random
import re
import sys

WIDTH = 4096
MIN_ONES = 64
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"derive: {message}", flush=True)


# Liberty functions

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """Compile a Liberty function into a Python function of a pin dictionary."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif item == "!":
            node = ("not", primary())
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise ValueError(f"unexpected {item!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(items):
        raise ValueError(f"trailing items in {text!r}")

    def evaluate(node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], pins) & MASK
        left = evaluate(node[1], pins)
        right = evaluate(node[2], pins)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return lambda pins: evaluate(tree, pins)


def read_liberty(paths, wanted):
    """Pins, directions and functions of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = pin = None
            for line in stream:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if depth == 1 and match:
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = cells[name] = {"inputs": [], "outputs": {}, "kind": "logic"}
                elif cell is not None and depth == 2:
                    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(1)
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped) and cell["kind"] != "clock_gate":
                        cell["kind"] = "sequential"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock_gate"
                elif cell is not None and depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None if depth < 2 else pin
    missing = sorted(wanted - set(cells))
    if missing:
        raise SystemExit(f"FAIL derive: no Liberty view of {', '.join(missing)}")
    for name, cell in cells.items():
        if cell["kind"] == "logic":
            for output, function in cell["outputs"].items():
                if function is None:
                    raise SystemExit(f"FAIL derive: {name}/{output} has no function")
            cell["functions"] = {output: parse_function(function) for output, function in cell["outputs"].items()}
    return cells


def read_macro_pins(paths):
    """Pin directions and widths of the register files' models."""
    macros = {}
    for path in paths:
        text = open(path).read()
        module = re.search(r"module\s+(\w+)", text).group(1)
        pins = {}
        for direction, high, name in re.findall(r"(input|output)\s+(?:reg\s+)?(?:\[(\d+):0\]\s*)?(\w+)", text):
            pins[name] = (direction, int(high) + 1 if high else 0)
        macros[module] = pins
    return macros


# Netlists

NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, macros):
    """Ports, instances and their pin nets of a flat netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, high, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            value = value.strip()
            if value.startswith("{"):
                bits = [clean(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                width = macros[master][pin][1]
                if len(bits) != width:
                    raise SystemExit(f"FAIL derive: {name}/{pin} has {len(bits)} bits, not {width}")
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = clean(value)
        instances[clean(name)] = (master, pins)
    return ports, instances


class Design:
    """A netlist with each pin's direction and each net's driver and loads."""

    def __init__(self, path, cells, macros):
        self.ports, self.instances = read_netlist(path, macros)
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master in self.macros:
            return self.macros[master][pin.split("[")[0]][0] == "output"
        return pin in self.cells[master]["outputs"]

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.macros:
            return "macro"
        return self.cells[master]["kind"]


def masters(path):
    text = open(path).read()
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + NAME + r"\s*\(", text, re.M)) - {"module"}


# Signatures

def leaf_value(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


def simulate(design, seed, constants):
    """Value of every net for random values of every register, memory and input."""
    values = {}
    for net, (name, pin) in design.driver.items():
        if name == "port":
            values[net] = constants[pin] if pin in constants else leaf_value(f"port:{pin}", seed)
        elif design.kind(name) != "logic":
            # A register's output carries the register's value as its name gives it
            values[net] = leaf_value(f"{name}/{pin}", seed)

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in design.driver:
            raise SystemExit(f"FAIL derive: net {net} has no driver")
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        inputs = {input_pin: value(pins[input_pin]) for input_pin in design.cells[master]["inputs"] if input_pin in pins}
        values[net] = design.cells[master]["functions"][pin](inputs)
        return values[net]

    for net in list(design.driver):
        value(net)
    return values, value


# DEF places

def read_places(path):
    places = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def odb_name(name):
    """The layout database's name of a netlist name: brackets escaped unless it is a port bit."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name, port_buses):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[\d+\]", name)
    if match and match.group(1) in port_buses:
        return name
    if name in ("1'b0", "1'b1"):
        return name
    return f"\\{name} "


def write_netlist(path, source, design, instances):
    """The netlist of the routed layout with the change made."""
    text = open(source).read()
    head = text[:text.index(";") + 1]
    declarations = re.findall(r"^\s*(?:input|output)\s+[^;]+;", text, re.M)
    port_buses = {name.split("[")[0] for name in design.ports}
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    nets -= set(design.ports) | {"1'b0", "1'b1"}
    with open(path, "w") as stream:
        stream.write(head + "\n")
        for line in declarations:
            stream.write(line.rstrip() + "\n")
        for net in sorted(nets):
            stream.write(f"  wire {verilog_name(net, port_buses)};\n")
        for name, (master, pins) in instances.items():
            buses = collections.defaultdict(dict)
            plain = []
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match and master in design.macros:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    plain.append(f".{pin}({verilog_name(net, port_buses)})")
            for pin, bits in buses.items():
                items = ", ".join(verilog_name(bits[index], port_buses) for index in sorted(bits, reverse=True))
                plain.append(f".{pin}({{{items}}})")
            stream.write(f"  {master} {verilog_name(name, port_buses)} (" + ", ".join(plain) + ");\n")
        stream.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chain list of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--flop-master", required=True, help="scan flip-flop for new registers")
    parser.add_argument("--tap-buffer", required=True, help="buffer that takes the new loads of an old net")
    parser.add_argument("--scan-out", default="scan_out[", help="outputs that the chains drive")
    parser.add_argument("--reuse-nets", action="store_true",
                        help="reuse routed nets of equal value inside the logic, not only registers and inputs")
    parser.add_argument("--points", help="register inputs to take as changed, one 'instance pin' a line")
    parser.add_argument("--seed", default="revb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_macro_pins(args.macro_models)
    wanted = (masters(args.routed) | masters(args.patched) | {args.flop_master}) - set(macros)
    cells = read_liberty(args.liberty, wanted)
    log(f"{len(cells)} cell types read")

    routed = Design(args.routed, cells, macros)
    patched = Design(args.patched, cells, macros)
    log(f"routed netlist: {len(routed.instances)} instances; patched netlist: {len(patched.instances)} instances")

    # Simulate both with scan off
    constants = {"scan_en": 0}
    routed_values, routed_value = simulate(routed, args.seed, constants)
    patched_values, patched_value = simulate(patched, args.seed, constants)
    by_signature = collections.defaultdict(list)
    for net, signature in routed_values.items():
        by_signature[signature].append(net)
    places = read_places(args.routed_def)

    def place_of(name):
        if name not in places:
            raise SystemExit(f"FAIL derive: {name} has no place in the routed layout")
        return places[name]

    # Find the changed points: register inputs, clock-gate enables and outputs
    changed = []
    new_registers = []
    for name, (master, pins) in sorted(patched.instances.items()):
        kind = patched.kind(name)
        if kind == "logic":
            continue
        if name not in routed.instances:
            if kind != "sequential":
                raise SystemExit(f"FAIL derive: new {kind} {name}")
            new_registers.append(name)
            continue
        points = {"sequential": ["D"], "clock_gate": ["ENA"]}.get(kind)
        if kind == "macro":
            points = [pin for pin in pins if macros[master][pin.split("[")[0]][0] == "input" and "clk" not in pin]
        for pin in points:
            old = routed_values.get(routed.instances[name][1].get(pin))
            if old is None:
                old = routed.instances[name][1].get(pin) in ("1'b0", "1'b1") and patched_value(routed.instances[name][1][pin])
            if patched_value(pins[pin]) != old:
                if kind == "macro":
                    raise SystemExit(f"FAIL derive: input {pin} of register file {name} changed")
                changed.append((name, pin))
    changed_ports = [port for port, direction in patched.ports.items()
                     if direction == "output" and not port.startswith(args.scan_out)
                     and patched_value(port) != routed_value(port)]
    for name in routed.instances:
        if routed.kind(name) == "sequential" and name not in patched.instances and not name.startswith("scan_lockup_"):
            raise SystemExit(f"FAIL derive: register {name} is gone from the patched netlist")
    # Add the points that read a new register, whose change random values can miss where it
    # hides behind a rare decode, such as a read of one register address
    reach = set()
    front = [patched.instances[name][1]["QN"] for name in new_registers]
    while front:
        net = front.pop()
        if net in reach:
            continue
        reach.add(net)
        for load, pin in patched.loads.get(net, []):
            if load != "port" and patched.kind(load) == "logic":
                master, pins = patched.instances[load]
                front.extend(pins[output] for output in cells[master]["outputs"] if output in pins)
    for name, (master, pins) in sorted(patched.instances.items()):
        if name in routed.instances and patched.kind(name) in ("sequential", "clock_gate"):
            pin = "D" if patched.kind(name) == "sequential" else "ENA"
            if pins.get(pin) in reach and (name, pin) not in changed:
                changed.append((name, pin))
    for port, direction in patched.ports.items():
        if direction == "output" and port in reach and port not in changed_ports:
            changed_ports.append(port)

    # Add the listed points, whose change needs a state that random values almost never give
    if args.points:
        for line in open(args.points):
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, pin = line.split()
            if name not in patched.instances or name not in routed.instances or pin not in patched.instances[name][1]:
                raise SystemExit(f"FAIL derive: listed point {name} {pin} is not in both netlists")
            if (name, pin) in changed:
                log(f"listed point {name} {pin} was already found")
            else:
                changed.append((name, pin))
                log(f"listed point {name} {pin} added")

    log(f"changed register inputs: {len(changed)}; new registers: {len(new_registers)}; changed outputs: {len(changed_ports)}")

    # Anchor each new register beside its nearest-named old neighbour on the same clock
    def neighbour(name):
        clock = patched.instances[name][1]["CLK"]
        siblings = [other for other, _ in patched.loads[clock] if other in routed.instances and other != name]
        if not siblings:
            raise SystemExit(f"FAIL derive: no old register shares the clock of {name}")

        def shared(other):
            return len(next((a for a in (name[:k] for k in range(len(name), 0, -1)) if other.startswith(a)), ""))

        return max(siblings, key=lambda other: (shared(other), other))

    anchors = {}
    for name in new_registers:
        anchors[name] = place_of(neighbour(name))
    for name, pin in changed:
        anchors[name] = place_of(name)

    # Take over the driving logic of each changed point, reusing equal nets
    added = {}
    new_nets = {}
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        net = f"revb_net_{counter[0]}"
        new_nets[net] = hint
        return net

    register_nets = {}
    for name in new_registers:
        register_nets[patched.instances[name][1]["QN"]] = new_net(patched.instances[name][1]["QN"])

    def nearest(nets, anchor):
        def distance(net):
            driver = routed.driver[net][0]
            if driver == "port":
                return 0
            x, y = place_of(driver)
            return abs(x - anchor[0]) + abs(y - anchor[1])

        return min(nets, key=lambda net: (distance(net), net))

    taken = {}

    taps = {}

    def tap(source):
        if source in taps:
            return taps[source]
        output = new_net(source)
        taps[source] = output
        driver = routed.driver[source][0]
        place = list(place_of(driver)) if driver != "port" else list(anchors_of_port(source))
        added[f"revb_tap_{len(taps)}"] = {"master": args.tap_buffer, "from": f"tap of {source}", "place": place,
                                          "pins": {"A": source, "Y": output}}
        return output

    def anchors_of_port(port):
        for load, _ in routed.loads.get(port, []):
            if load != "port":
                return place_of(load)
        raise SystemExit(f"FAIL derive: input {port} drives no placed cell")

    def buffered(source):
        nets = [source]
        front = [source]
        while front:
            for load, pin in routed.loads.get(front.pop(), []):
                if load != "port" and routed.kind(load) == "logic":
                    master, pins = routed.instances[load]
                    for output, function in cells[master]["outputs"].items():
                        if function == "A" and output in pins:
                            nets.append(pins[output])
                            front.append(pins[output])
        return nets

    tie_nets = {"1'b0": [], "1'b1": []}
    for net, (driver, pin) in routed.driver.items():
        if driver != "port" and routed.kind(driver) == "logic":
            function = cells[routed.instances[driver][0]]["outputs"][pin]
            if function in ("0", "1"):
                tie_nets[f"1'b{function}"].append(net)

    def need(net, anchor, reuse=True, unit=""):
        if net in register_nets:
            return register_nets[net]
        # Take a constant from the nearest tie cell of its value
        if net in ("1'b0", "1'b1"):
            ties = tie_nets["1'b1" if net == "1'b1" else "1'b0"]
            if not ties:
                raise SystemExit(f"FAIL derive: no tie cell gives {net}")
            return nearest(ties, anchor)

        # Take a register's output or an input from the same register or port of the routed
        # netlist, or from a buffer that it drives. A net that only looks equal on random
        # values can differ at a rare decode, such as a write to one register address.
        # A new buffer beside the source takes the new loads, so that the old paths
        # through that net keep their delay.
        driver, pin = patched.driver[net]
        if driver == "port" or patched.kind(driver) != "logic":
            if driver == "port":
                source = net
            elif driver in routed.instances and pin in routed.instances[driver][1]:
                source = routed.instances[driver][1][pin]
            else:
                raise SystemExit(f"FAIL derive: {driver}/{pin} has no routed counterpart")
            return tap(nearest(buffered(source), anchor))

        # Reuse a routed net of the same value where asked, unless the value is too rare to
        # tell nets apart
        signature = patched_values[net]
        ones = bin(signature).count("1")
        if reuse and min(ones, WIDTH - ones) >= MIN_ONES:
            candidates = by_signature.get(signature, [])
            if candidates:
                return nearest(candidates, anchor)
        if (net, unit) in taken:
            return taken[(net, unit)]
        master, pins = patched.instances[driver]
        output = new_net(net)
        taken[(net, unit)] = output
        name = f"revb_{len(added) + 1}"
        added[name] = {"master": master, "pins": {}, "from": driver}
        inputs = [need(pins[input_pin], anchor, reuse, unit) for input_pin in cells[master]["inputs"]]
        for input_pin, input_net in zip(cells[master]["inputs"], inputs):
            added[name]["pins"][input_pin] = input_net
        added[name]["pins"][pin] = output
        points = [anchor] + [place_of(routed.driver[input_net][0]) for input_net in inputs
                             if input_net in routed.driver and routed.driver[input_net][0] != "port"]
        added[name]["place"] = [sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)]
        return output

    reconnect = []
    # Logic that the patched netlist shares between units, such as the decode of
    # LOSS that every lane-lock unit reads, is taken once for each unit and
    # placed beside it, so that one copy does not drive wires across the die.
    def unit_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    for name, pin in changed:
        net = need(patched.instances[name][1][pin], anchors[name], args.reuse_nets, unit_of(name))
        reconnect.append([name, pin, net])
    for port in changed_ports:
        driver, pin = routed.driver[port]
        master = routed.instances[driver][0] if driver != "port" else None
        if master is None or cells[master]["outputs"].get(pin) != "A":
            raise SystemExit(f"FAIL derive: output {port} has no port buffer to reconnect")
        anchor = place_of(driver)
        reconnect.append([driver, "A", need(port, anchor, args.reuse_nets, "ports")])

    # Give each new register its logic and the clock of its nearest old neighbour
    for name in new_registers:
        master, pins = patched.instances[name]
        clock_sources = [other for other, _ in patched.loads[pins["CLK"]] if other in routed.instances]
        clock_source = min(clock_sources, key=lambda other: (abs(place_of(other)[0] - anchors[name][0])
                                                             + abs(place_of(other)[1] - anchors[name][1]), other))
        added[name] = {"master": args.flop_master, "from": name, "place": list(anchors[name]),
                       "pins": {"D": need(pins["D"], anchors[name], args.reuse_nets, unit_of(name)),
                                "CLK": routed.instances[clock_source][1]["CLK"],
                                "QN": register_nets[pins["QN"]]}}

    # Stitch each new register into the chain of its nearest old register on the same clock
    chains = collections.defaultdict(list)
    clock_of = {}
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            chain, position, kind, instance, clock = line.split()
            chains[int(chain)].append([kind, instance.replace("\\", ""), clock])
            if kind == "flop":
                clock_of[instance.replace("\\", "")] = (int(chain), clock)
    # Share the new registers out so that the chains end within one flop of each
    # other, as stitching left them, each register to the nearest chain with room
    lengths = {chain: sum(1 for entry in entries if entry[0] == "flop") for chain, entries in chains.items()}
    total = sum(lengths.values()) + len(new_registers)
    base, extra = divmod(total, len(chains))
    longest = sorted(chains, key=lambda chain: (-lengths[chain], chain))[:extra]
    room = {chain: base + (chain in longest) - lengths[chain] for chain in chains}
    if min(room.values()) < 0:
        raise SystemExit("FAIL derive: the chains are too uneven to balance")
    choices = []
    for name in new_registers:
        domain = clock_of[neighbour(name)][1]
        for chain, entries in chains.items():
            best = None
            for index, (kind, instance, clock) in enumerate(entries[:-1]):
                if kind == "flop" and clock == domain and entries[index + 1][0] != "end":
                    x, y = places[instance]
                    distance = abs(x - anchors[name][0]) + abs(y - anchors[name][1])
                    if best is None or distance < best[0]:
                        best = (distance, instance)
            if best:
                choices.append((best[0], name, chain, best[1]))
    options = collections.Counter(name for _, name, _, _ in choices)
    assigned = {}
    for distance, name, chain, instance in sorted(choices, key=lambda choice: (options[choice[1]], choice[0])):
        if name not in assigned and room[chain] > 0:
            assigned[name] = (distance, chain, instance)
            room[chain] -= 1
    if len(assigned) != len(new_registers):
        raise SystemExit("FAIL derive: some new registers found no chain with room")
    scan_flops = [(instance, places[instance]) for instance in clock_of if instance in places]

    def nearest_flop(anchor):
        return min(scan_flops, key=lambda item: (abs(item[1][0] - anchor[0]) + abs(item[1][1] - anchor[1]),
                                                 item[0]))[0]

    si_net = {}
    scan = []
    for name in new_registers:
        distance, chain, before = assigned[name]
        domain = clock_of[neighbour(name)][1]
        index = next(i for i, entry in enumerate(chains[chain]) if entry[1] == before)
        while chains[chain][index + 1][1] in added:
            index += 1
        before = chains[chain][index][1]
        kind, after, _ = chains[chain][index + 1]
        after_pin = "D" if kind == "lockup" else "SI"
        if after in added:
            old = added[after]["pins"]["SI"]
        elif after in si_net:
            old = si_net[after]
        else:
            old = routed.instances[after][1][after_pin]
        # Take the scan enable of the nearest old flip-flop, whose branch of the
        # enable tree ends beside the new one, rather than the chain neighbour's
        enable = routed.instances[nearest_flop(anchors[name])][1]["SE"]
        added[name]["pins"]["SI"] = old
        added[name]["pins"]["SE"] = enable
        if after in added:
            added[after]["pins"]["SI"] = added[name]["pins"]["QN"]
        else:
            si_net[after] = added[name]["pins"]["QN"]
        chains[chain].insert(index + 1, ["flop", name, domain])
        log(f"scan: {name} joins chain {chain} after {chains[chain][index][1]}, {distance / 1000:.1f} um away")

    scan = [[after, "D" if after.startswith("scan_lockup_") else "SI", net] for after, net in si_net.items()]

    # Remove the routed cells that drive nothing once the points are reconnected
    loads = {net: set(items) for net, items in routed.loads.items()}
    for name, pin, net in reconnect + scan:
        old = routed.instances[name][1][pin]
        loads[old].discard((name, pin))
    for name, pin, net in reconnect + scan:
        loads.setdefault(net, set()).add((name, pin))
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            if pin not in cells[cell["master"]]["outputs"]:
                loads.setdefault(net, set()).add((name, pin))
    removed = set()
    queue = [routed.instances[name][1][pin] for name, pin, _ in reconnect]
    reused = set()
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused or net not in routed.driver:
            continue
        driver, _ = routed.driver[net]
        if driver == "port" or driver in removed or routed.kind(driver) != "logic":
            continue
        master, pins = routed.instances[driver]
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if any(loads.get(output) or output in reused for output in outputs):
            continue
        removed.add(driver)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                loads[pins[pin]].discard((driver, pin))
                queue.append(pins[pin])


    # Write the change, the chain list and the counts
    changes = {
        "new_nets": sorted(new_nets),
        "add": [{"name": odb_name(name), **{key: value for key, value in cell.items() if key != "pins"},
                 "pins": {pin: odb_name(net) for pin, net in cell["pins"].items()}} for name, cell in added.items()],
        "reconnect": [[odb_name(name), pin, odb_name(net)] for name, pin, net in reconnect + scan],
        "remove": sorted(odb_name(name) for name in removed),
    }
    json.dump(changes, open(f"{args.out}/changes.json", "w"), indent=1)
    with open(f"{args.out}/changes.tcl", "w") as stream:
        stream.write("# Generated by eco/revb_derive.py; do not edit\n")
        stream.write("set change_nets {\n" + "".join(f"    {{{net}}}\n" for net in changes["new_nets"]) + "}\n")
        stream.write("set change_cells {\n")
        for cell in changes["add"]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in cell["pins"].items())
            stream.write(f"    {{{{{cell['name']}}} {cell['master']} {cell['place'][0]} {cell['place'][1]} {{{pins}}}}}\n")
        stream.write("}\n")
        stream.write("set change_pins {\n" + "".join(f"    {{{{{name}}} {pin} {{{net}}}}}\n"
                                                   for name, pin, net in changes["reconnect"]) + "}\n")
        stream.write("set change_removed {\n" + "".join(f"    {{{name}}}\n" for name in changes["remove"]) + "}\n")
    with open(f"{args.out}/chains.txt", "w") as stream:
        stream.write("# chain position kind instance clock\n")
        for chain in sorted(chains):
            position = 0
            for kind, instance, clock in chains[chain]:
                if kind == "flop":
                    stream.write(f"{chain} {position} flop {odb_name(instance)} {clock}\n")
                    position += 1
                elif kind == "lockup":
                    stream.write(f"{chain} - lockup {instance} {clock}\n")
                else:
                    stream.write(f"{chain} {position} end {instance} -\n")
    changed_instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
                         if name not in removed}
    for name, pin, net in reconnect + scan:
        changed_instances[name][1][pin] = net
    for name, cell in added.items():
        changed_instances[name] = (cell["master"], dict(cell["pins"]))
    write_netlist(f"{args.out}/fxo.v", args.routed, routed, changed_instances)

    # Read the changed netlist back and hold every point to the patched netlist on the same values
    result = Design(f"{args.out}/fxo.v", cells, macros)
    result_values, result_value = simulate(result, args.seed, constants)
    unequal = []
    for name, (master, pins) in patched.instances.items():
        kind = patched.kind(name)
        for pin in {"sequential": ["D"], "clock_gate": ["ENA"]}.get(kind, []):
            if name not in result.instances or result_value(result.instances[name][1][pin]) != patched_value(pins[pin]):
                unequal.append(f"{name}/{pin}")
    for port, direction in patched.ports.items():
        if direction == "output" and not port.startswith(args.scan_out) and result_value(port) != patched_value(port):
            unequal.append(port)
    log(f"changed netlist read back: {len(result.instances)} instances, {len(unequal)} points unequal on random values")
    if unequal:
        raise SystemExit(f"FAIL derive: unequal on random values: {', '.join(unequal[:10])}")
    logic = [name for name in added if name not in new_registers]
    lengths = [sum(1 for entry in entries if entry[0] == "flop") for entries in chains.values()]
    summary = [
        f"changed register inputs {len(changed)}",
        f"changed outputs {len(changed_ports)}",
        f"new registers {len(new_registers)}",
        f"logic cells added {len(logic)}",
        f"routed cells removed {len(removed)}",
        f"pins reconnected {len(reconnect)}",
        f"scan pins reconnected {len(scan)}",
        f"nets added {len(new_nets)}",
        f"chain lengths {min(lengths)} to {max(lengths)}",
    ]
    with open(f"{args.out}/summary.txt", "w") as stream:
        for line in summary:
            stream.write(f"derive: {line}\n")
            log(line)
        for name, pin in changed:
            stream.write(f"derive: changed {name}/{pin}\n")
        for port in changed_ports:
            stream.write(f"derive: changed output {port}\n")
        for name in new_registers:
            stream.write(f"derive: new register {name}\n")
        for name in sorted(removed):
            stream.write(f"derive: removed {name} ({routed.instances[name][0]})\n")
        for name in logic:
            stream.write(f"derive: added {name} ({added[name]['master']}) from {added[name]['from']}\n")


if __name__ == "__main__":
    main()
