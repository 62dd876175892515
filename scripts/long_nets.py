#!/usr/bin/env python3
"""Inputs of a block's model in the long-net class, with their routed net lengths."""

import argparse
import re
import sys

PHY_PIN = re.compile(r"^phy")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "XTALK",
               "FREQUENCY", "SHIELDNET")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unusable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"{path}: {getattr(error, 'strerror', None) or error}") from error


# Liberty

def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", "\n", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), start=1):
        for match in LIBERTY_TOKEN.finditer(line):
            tokens.append((match.group(0), number))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_group_body(tokens, position, path, closing):
    """Statements up to the closing brace (or the end of the file at the top),
    each as (name, arguments or None, simple value or None, body or None)."""
    statements = []
    while True:
        if position == len(tokens):
            if closing:
                raise Unusable(f"{path}: unclosed group at the end of the file")
            return statements, position
        token, number = tokens[position]
        if token == "}":
            if not closing:
                raise Unusable(f"{path} line {number}: unparsed line, '}}' without a group")
            return statements, position + 1
        if token == ";":
            position += 1
            continue
        if token in "{}();:,":
            raise Unusable(f"{path} line {number}: unparsed line, '{token}' where a name belongs")
        name = token
        position += 1
        following = tokens[position][0] if position < len(tokens) else None
        if following == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position][0] not in (";", "}") \
                    and tokens[position][1] == number:
                value.append(unquote(tokens[position][0]))
                position += 1
            if not value:
                raise Unusable(f"{path} line {number}: unparsed line, no value for {name}")
            statements.append((name, None, " ".join(value), None))
            continue
        if following == "(":
            position += 1
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] in "{};(":
                    raise Unusable(f"{path} line {tokens[position][1]}: unparsed line, "
                                   f"'{tokens[position][0]}' in the arguments of {name}")
                if tokens[position][0] != ",":
                    arguments.append(unquote(tokens[position][0]))
                position += 1
            if position == len(tokens):
                raise Unusable(f"{path} line {number}: unparsed line, {name} ( is never closed")
            position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                body, position = parse_group_body(tokens, position + 1, path, True)
                statements.append((name, arguments, None, body))
            else:
                statements.append((name, arguments, None, None))
            continue
        raise Unusable(f"{path} line {number}: unparsed line at {name}")


def simple(body, name):
    for key, arguments, value, _ in body:
        if key == name and value is not None:
            return value
    return None


def read_model(path):
    """Cell name and the capacitance (fF) of each input pin."""
    top, _ = parse_group_body(liberty_tokens(path), 0, path, False)
    libraries = [entry for entry in top if entry[0] == "library" and entry[3] is not None]
    if len(libraries) != 1:
        raise Unusable(f"{path}: {len(libraries)} library groups, expected one")
    library = libraries[0][3]

    scale = None
    for key, arguments, _, _ in library:
        if key == "capacitive_load_unit" and arguments and len(arguments) == 2:
            unit = arguments[1].lower()
            try:
                scale = float(arguments[0]) * CAPACITANCE_UNITS[unit]
            except (ValueError, KeyError):
                raise Unusable(f"{path}: capacitive_load_unit ({', '.join(arguments)}) not understood") from None
    if scale is None:
        raise Unusable(f"{path}: no capacitive_load_unit")

    cells = [entry for entry in library if entry[0] == "cell" and entry[3] is not None]
    if len(cells) != 1:
        raise Unusable(f"{path}: {len(cells)} cells, expected one")
    cell_name = cells[0][1][0] if cells[0][1] else ""

    inputs = {}

    def add_pins(body, inherited):
        for key, arguments, _, group in body:
            if key in ("bus", "bundle") and group is not None:
                add_pins(group, simple(group, "direction") or inherited)
                continue
            if key != "pin" or group is None:
                continue
            direction = simple(group, "direction") or inherited
            for name in arguments:
                if direction == "input":
                    capacitance = simple(group, "capacitance")
                    if capacitance is None:
                        raise Unusable(f"{path}: input pin {name} has no capacitance")
                    try:
                        inputs[name] = float(capacitance) * scale
                    except ValueError:
                        raise Unusable(f"{path}: capacitance {capacitance} of pin {name} "
                                       f"is not a number") from None
                elif direction is None:
                    raise Unusable(f"{path}: pin {name} has no direction")

    add_pins(cells[0][3], None)
    if not inputs:
        raise Unusable(f"{path}: no input pins in cell {cell_name}")
    return cell_name, inputs


# DEF

def wire_length(tokens, start, net, where):
    """Sum of the routed segment lengths (DEF units) from start to the end of
    the wiring, and the index of the token that ends it."""
    def fail(why):
        raise Unusable(f"{where}: unparsed wiring of net {net}: {why}")

    def number(token):
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                fail(f"'{token}' is not a coordinate")

    length = 0
    position = start
    while True:
        if position >= len(tokens):
            fail("no ';'")
        if tokens[position] in ("+", ";"):
            return length, position
        if position != start and tokens[position] != "NEW":
            fail(f"'{tokens[position]}' where NEW or a layer belongs")
        if tokens[position] == "NEW":
            position += 1
        if position >= len(tokens) or tokens[position] in ("(", ")", "+", ";", "NEW"):
            fail("no layer")
        position += 1
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
            position += 1 if tokens[position] == "TAPER" else 2
        last = None
        while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]
            if token == "(":
                end = position + 1
                while end < len(tokens) and tokens[end] != ")":
                    end += 1
                values = tokens[position + 1:end]
                if end == len(tokens) or len(values) not in (2, 3):
                    fail("point without two coordinates")
                if last is None and "*" in values[:2]:
                    fail("'*' in the first point")
                point = tuple(last[index] if values[index] == "*" else number(values[index]) for index in (0, 1))
                if last is not None:
                    if point[0] != last[0] and point[1] != last[1]:
                        fail(f"diagonal segment ( {last[0]} {last[1]} ) ( {point[0]} {point[1]} )")
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                position = end + 1
            elif token == "RECT":
                if tokens[position + 1:position + 2] != ["("] or tokens[position + 6:position + 7] != [")"]:
                    fail("RECT without four values")
                position += 7
            elif token == "VIRTUAL":
                if tokens[position + 1:position + 2] != ["("] or tokens[position + 4:position + 5] != [")"]:
                    fail("VIRTUAL without a point")
                last = (number(tokens[position + 2]), number(tokens[position + 3]))
                position += 5
            elif token == "MASK":
                position += 2
            elif last is not None:
                # a via at the last point, with its orientation if one is given
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
            else:
                fail(f"'{token}' before the first point")


def parse_net(tokens, where):
    """Name, connections and routed length (DEF units) of one net statement."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unusable(f"{where}: unparsed net statement")
    name = tokens[1]
    connections = []
    position = 2
    while tokens[position] == "(":
        end = position + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        inside = tokens[position + 1:end]
        if end == len(tokens) or len(inside) < 2 or (len(inside) > 2 and inside[2:] != ["+", "SYNTHESIZED"]):
            raise Unusable(f"{where}: unparsed connection of net {name}")
        connections.append((inside[0], inside[1]))
        position = end + 1

    length = 0
    while tokens[position] != ";":
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Unusable(f"{where}: unparsed net {name} at '{tokens[position]}'")
        option = tokens[position + 1]
        if option in WIRING:
            wired, position = wire_length(tokens, position + 2, name, where)
            length += wired
        elif option in NET_OPTIONS:
            position += 3
        elif option == "FIXEDBUMP":
            position += 2
        elif option == "PROPERTY":
            position += 2
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise Unusable(f"{where}: net {name} has + {option}, which is not read")
        if position >= len(tokens):
            raise Unusable(f"{where}: unparsed net {name}, no ';'")
    return name, connections, length


def read_layout(path):
    """Design name and, for each block pin, its net's name, load count and
    routed length (um)."""
    design = None
    units = None
    declared = None
    nets_read = 0
    pins = {}
    section = None
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from error
    with handle:
        try:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue

                if section is None:
                    if fields[0] == "DESIGN" and len(fields) == 3:
                        design = fields[1]
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        if len(fields) != 5 or not fields[3].isdigit():
                            raise Unusable(f"{path} line {number}: unparsed line: {line.strip()}")
                        units = int(fields[3])
                    elif fields[0] == "NETS":
                        if len(fields) != 3 or not fields[1].isdigit():
                            raise Unusable(f"{path} line {number}: unparsed line: {line.strip()}")
                        declared = int(fields[1])
                        section = "nets"
                    elif fields[0] == "END" and fields[1:2] == ["DESIGN"]:
                        break
                    continue

                if fields[:2] == ["END", "NETS"]:
                    if statement:
                        raise Unusable(f"{path} line {start}: net statement without ';'")
                    section = None
                    continue
                if not statement:
                    if fields[0] != "-":
                        raise Unusable(f"{path} line {number}: unparsed line: {line.strip()}")
                    start = number
                statement.extend(fields)
                if fields[-1] != ";":
                    continue
                nets_read += 1
                tokens, statement = statement, []
                if "PIN" not in tokens:
                    continue
                where = f"{path} line {start}"
                name, connections, length = parse_net(tokens, where)
                loads = sum(1 for owner, _ in connections if owner != "PIN")
                for owner, pin in connections:
                    if owner != "PIN":
                        continue
                    if pin in pins:
                        raise Unusable(f"{where}: pin {pin} on nets {pins[pin]['net']} and {name}")
                    pins[pin] = {"net": name, "loads": loads, "length": length}
        except UnicodeDecodeError as error:
            raise Unusable(f"{path}: {error}") from error

    if units is None:
        raise Unusable(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise Unusable(f"{path}: no NETS section")
    if section is not None:
        raise Unusable(f"{path}: NETS section without END NETS")
    if nets_read != declared:
        raise Unusable(f"{path}: {nets_read} nets read, the NETS line declares {declared}")
    if not pins:
        raise Unusable(f"{path}: no net connects a block pin")
    for entry in pins.values():
        entry["length"] /= units
    return design, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the block's Liberty model at SS")
    parser.add_argument("--def", dest="layout", required=True, help="the block's routed DEF")
    parser.add_argument("--long-net-ff", type=float, default=5.0,
                        help="pin capacitance (fF) over which an input is in the long-net class")
    args = parser.parse_args()

    try:
        cell, inputs = read_model(args.lib)
        design, pins = read_layout(args.layout)
        if design != cell:
            raise Unusable(f"{args.layout} holds design {design}, {args.lib} models cell {cell}")
    except Unusable as error:
        print(f"long nets: cannot check: {error}")
        return 1

    threshold = args.long_net_ff
    members = sorted((pin for pin, capacitance in inputs.items() if capacitance > threshold),
                     key=lambda pin: (-inputs[pin], pin))
    unconnected = sorted(pin for pin in inputs if pin not in pins)
    findings = []
    width = max([len(pin) for pin in members] + [len("pin")])
    print(f"Input pins of {cell} over {threshold:g} fF in {args.lib}, net lengths from {args.layout}")
    print(f"{'pin':<{width}}  {'fF':>7}  {'net um':>8}  {'loads':>5}")
    for pin in members:
        if pin in pins:
            net = pins[pin]
            print(f"{pin:<{width}}  {inputs[pin]:7.3f}  {net['length']:8.2f}  {net['loads']:5d}")
        else:
            print(f"{pin:<{width}}  {inputs[pin]:7.3f}  {'-':>8}  {'-':>5}")
            findings.append(f"{pin}: {inputs[pin]:.3f} fF, no net in the DEF")
        if PHY_PIN.match(pin):
            length = f"{pins[pin]['length']:.2f} um" if pin in pins else "no net"
            findings.append(f"{pin}: PHY pin in the long-net class, {inputs[pin]:.3f} fF, net {length}")

    phy_members = sum(1 for pin in members if PHY_PIN.match(pin))
    print(f"long nets: {len(inputs)} input pins, {len(members)} over {threshold:g} fF, "
          f"{phy_members} of them PHY pins, {len(unconnected)} without a net in the DEF")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"long nets: {len(findings)} faults")
        return 1
    print("long nets: PASS, no PHY pin in the long-net class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
