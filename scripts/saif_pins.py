#!/usr/bin/env python3
"""Net activity to pin activity"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\{|\}|\(|\)|,|\.|;|\d+'[bhd][0-9a-fA-FxXzZ_]+|\S")
NET_LINE = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$")


def fail(message):
    print(f"FAIL saif pins: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, top):
    """Return the ports and, for every net, its (instance, pin) pairs."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    # Split into statements
    tokens = [match.group(1) if match.group(1) else match.group(0) for match in TOKEN.finditer(body)]
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    ports = set()
    pins_of_net = {}
    instances = 0
    header = True
    for statement in statements:
        if not statement:
            continue
        if header:
            header = False
            continue
        keyword = statement[0]
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token != ","]
            bits = [None]
            if statement[1] == "[":
                # Bus declaration: [msb:lsb] name
                close = statement.index("]")
                found = re.match(r"\[(\d+):(\d+)\]$", "".join(statement[1:close + 1]))
                if not found:
                    fail(f"unparsed declaration {' '.join(statement)}")
                low, high = sorted((int(found.group(1)), int(found.group(2))))
                bits = range(low, high + 1)
                names = [token for token in statement[close + 1:] if token != ","]
            for name in names:
                for bit in bits:
                    ports.add(plain(name) if bit is None else f"{plain(name)}[{bit}]")
            continue
        if keyword == "assign":
            fail(f"unhandled assign statement {' '.join(statement)}")

        # Instance: MASTER NAME ( .PIN(EXPR), ... )
        if len(statement) < 3 or statement[2] != "(":
            fail(f"unparsed statement {' '.join(statement[:6])}")
        instance = plain(statement[1])
        instances += 1
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"unparsed connection in {instance}: {' '.join(statement[position:position + 5])}")
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                position += 1
                continue
            if statement[position] == "{":
                bits = []
                position += 1
                while statement[position] != "}":
                    if statement[position] != ",":
                        bits.append(statement[position])
                    position += 1
                position += 1
                nets = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                nets = [(pin, statement[position])]
                position += 1
            if statement[position] != ")":
                fail(f"unparsed connection in {instance}: pin {pin}")
            position += 1
            for pin_name, net in nets:
                if "'" in net:
                    continue
                pins_of_net.setdefault(plain(net), []).append((instance, pin_name))
    return ports, pins_of_net, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module of the netlist")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF file, as a/b")
    parser.add_argument("netlist")
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    arguments = parser.parse_args()

    # Read the connections
    print(f"saif pins: reading {arguments.netlist}")
    ports, pins_of_net, instances = read_netlist(arguments.netlist, arguments.top)
    print(f"saif pins: {instances} instances, {len(pins_of_net)} nets, {len(ports)} port bits")

    # Read the nets of the design scope
    #
    # The timer's SAIF reader matches a name below the scope to a pin of an
    # instance and never to a net, so every pin gets its net's record below.
    scope = arguments.scope.split("/")
    header = []
    path = []
    in_net = False
    records = {}
    with open(arguments.saif_in) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                path.append(plain(line.split(None, 1)[1]))
                continue
            if not path:
                if line.startswith(("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                    header.append(line)
                continue
            if line == ")":
                if in_net:
                    in_net = False
                else:
                    path.pop()
                continue
            if line == "(NET":
                in_net = True
                continue
            if path != scope:
                continue
            found = NET_LINE.match(line)
            if not found:
                fail(f"unparsed line in {arguments.saif_in}: {line}")
            records[plain(found.group(1))] = found.group(2)
    if not records:
        fail(f"no nets under {arguments.scope} in {arguments.saif_in}")
    if not any(line.startswith("(DURATION") for line in header):
        fail(f"no DURATION in {arguments.saif_in}")

    # Give each pin its net's record
    pin_records = {}
    port_records = {}
    missing = 0
    for net, pins in pins_of_net.items():
        record = records.get(net)
        if record is None:
            missing += 1
            continue
        for instance, pin in pins:
            pin_records.setdefault(instance, []).append((pin, record))
    for port in ports:
        if port in records:
            port_records[port] = records[port]
    pins = sum(len(entries) for entries in pin_records.values())
    print(f"saif pins: {len(records)} nets in the activity, {missing} connected nets without activity")
    print(f"saif pins: {pins} pins on {len(pin_records)} instances, {len(port_records)} ports")

    # Write the pin file
    with open(arguments.saif_out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        out.write('(PROGRAM_NAME "saif_pins.py")\n')
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port in sorted(port_records):
            out.write(f"({port} {port_records[port]})\n")
        out.write(")\n")
        for instance in sorted(pin_records):
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, record in pin_records[instance]:
                out.write(f"({pin} {record})\n")
            out.write(")\n)\n")
        for name in scope:
            out.write(")\n")
        out.write(")\n")
    print(f"saif pins: wrote {arguments.saif_out}")


if __name__ == "__main__":
    main()
