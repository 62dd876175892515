#!/usr/bin/env python3
"""Placed instances of a routed bayamo_tbp by where they came from."""

import argparse
import os
import re
import sys

from check_verdict import verdict

NETLIST = "build/synth/bayamo_tbp.v"
DEF = "build/flow/final.def"
SUMMARY_CELLS = re.compile(r"utilization [\d.]+%, (\d+) cells$")

STANDARD_CELL = re.compile(r"^(\w+?)x(\w+?)_ASAP7_75t_(R|L|SL)$")
COMBINATIONAL_EXCLUDED = ("DFF", "SDF", "DLL", "DHL", "ICG", "TIE", "TAPCELL", "FILLER", "DECAP", "fakeram")

# class and its rule on name, master and synthesized master (None if new)
CLASSES = [
    ("logic",
     lambda name, master, synth: synth is not None and not master.startswith(("ICG", "fakeram"))),
    ("lockup",
     lambda name, master, synth: synth is None and re.fullmatch(r"scan_lockup_\d+", name)
     and master.startswith("DLLx")),
    ("scan_out",
     lambda name, master, synth: synth is None and re.fullmatch(r"scan_out_gate_\d+", name)
     and master.startswith("AND2x")),
    ("tree_buffer",
     lambda name, master, synth: synth is None and name.startswith("clkbuf_") and master.startswith("BUFx")),
    ("macro_clock_buffer",
     lambda name, master, synth: synth is None
     and re.fullmatch(r"g_link\d_u_link_g_candidate\d_u_(image|desc)_clock_buffer", name) and master.startswith("BUFx")),
    ("clock_gate",
     lambda name, master, synth: synth is not None and master.startswith("ICGx")),
    ("input_buffer",
     lambda name, master, synth: synth is None and re.fullmatch(r"input\d+", name) and master.startswith("BUFx")),
    ("output_buffer",
     lambda name, master, synth: synth is None and re.fullmatch(r"output\d+", name) and master.startswith("BUFx")),
    ("rebuffer",
     lambda name, master, synth: synth is None and re.fullmatch(r"rebuffer\d+", name)
     and master.startswith(("BUFx", "INVx", "CKINVDCx"))),
    ("load_slew",
     lambda name, master, synth: synth is None and re.fullmatch(r"load_slew\d+", name) and master.startswith("BUFx")),
    ("remap",
     lambda name, master, synth: synth is None and re.fullmatch(r"remap\d+", name)
     and STANDARD_CELL.match(master) and not master.startswith(COMBINATIONAL_EXCLUDED)),
    ("hold_buffer",
     lambda name, master, synth: synth is None and re.fullmatch(r"hold\d+", name) and master.startswith("BUFx")),
    ("hold_delay",
     lambda name, master, synth: synth is None and re.fullmatch(r"hold\d+", name) and master.startswith("HB")),
    ("tie",
     lambda name, master, synth: synth is None and master.startswith(("TIEHIx", "TIELOx"))),
    ("macro",
     lambda name, master, synth: synth is not None and master.startswith("fakeram")),
    ("tap",
     lambda name, master, synth: synth is None and master.startswith("TAPCELL")),
    ("filler",
     lambda name, master, synth: synth is None and master.startswith("FILLER")),
    ("decap",
     lambda name, master, synth: synth is None and master.startswith("DECAP")),
]
NOT_CELLS = ("macro", "tap", "filler", "decap")

HOLD_KINDS = [
    ("scan_input", "Scan input (SI) of a flop"),
    ("flop_data", "Flop D"),
    ("gate", "Gate input"),
    ("macro", "Macro input"),
    ("scan_enable", "Scan enable (SE) of a flop"),
    ("latch", "Lockup latch D"),
    ("clock_gate", "Clock gate enable"),
    ("port", "Output port"),
    ("several", "More than one of these"),
]


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, errors):
    """Instance name to cell of the one module of a synthesized netlist."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if re.match(r"(module|input|output|inout|wire|assign)\b", statement):
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            errors.append(f"netlist: unparsed statement '{statement[:80]}'")
            continue
        cells[plain(match.group(2))] = match.group(1)
    if not cells:
        errors.append(f"netlist: no instance in {path}")
    return cells


def def_statements(file, section, errors):
    """Statements of one DEF section, as token lists, checked against its count."""
    declared = None
    statements = []
    tokens = []
    for line in file:
        if declared is None:
            match = re.match(rf"{section} (\d+) ;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith(f"END {section}"):
            break
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            statements.append(tokens)
            tokens = []
    if declared is None:
        errors.append(f"def: no {section} section")
    elif tokens or len(statements) != declared:
        errors.append(f"def: {section} declares {declared} entries, {len(statements)} read")
    return statements


def read_def(path, errors, with_nets):
    components = {}
    nets = {}
    with open(path) as file:
        for tokens in def_statements(file, "COMPONENTS", errors):
            if len(tokens) < 4 or tokens[0] != "-":
                errors.append(f"def: unparsed component '{' '.join(tokens[:6])}'")
                continue
            name = plain(tokens[1])
            components[name] = tokens[2]
            if "PLACED" not in tokens and "FIXED" not in tokens:
                errors.append(f"def: {name} is not placed")
        if with_nets:
            for tokens in def_statements(file, "NETS", errors):
                if tokens[0] != "-":
                    errors.append(f"def: unparsed net '{' '.join(tokens[:6])}'")
                    continue
                pins = []
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    pins.append((plain(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                nets[plain(tokens[1])] = pins
    return components, nets


def classify(components, synthesized, errors):
    members = {key: [] for key, _ in CLASSES}
    for name, master in components.items():
        matched = [key for key, rule in CLASSES if rule(name, master, synthesized.get(name))]
        if len(matched) == 1:
            members[matched[0]].append(name)
        elif not matched:
            errors.append(f"unclassified: {name} ({master}) fits no class")
        else:
            errors.append(f"ambiguous: {name} ({master}) fits {', '.join(matched)}")
    return members


def logic_changes(names, components, synthesized):
    """Counts of the synthesized instances whose cell changed in the layout."""
    counts = {"resized": 0, "vt_only": 0, "scan": 0, "scan_resized": 0, "scan_vt_only": 0, "plain_flops": 0}
    for name in names:
        before = synthesized[name]
        after = components[name]
        scan = before.startswith("DFFHQNx") and after.startswith("SDFHx")
        if scan:
            counts["scan"] += 1
            before = before.replace("DFFHQN", "SDFH", 1)
        elif before.startswith("DFF"):
            counts["plain_flops"] += 1
        if before == after:
            continue
        change = "vt_only" if before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0] else "resized"
        counts[change] += 1
        if scan:
            counts[f"scan_{change}"] += 1
    return counts


def pin_kind(instance, pin, components, hold_buffers, errors):
    if instance == "PIN":
        return "port"
    master = components.get(instance)
    if master is None:
        errors.append(f"hold: {instance} is on a net but not among the components")
        return None
    if master.startswith("BUFx") or instance in hold_buffers:
        return "buffer"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("SDFH"):
        kinds = {"SI": "scan_input", "SE": "scan_enable", "D": "flop_data"}
    elif master.startswith("DFF"):
        kinds = {"D": "flop_data"}
    elif master.startswith("DLL"):
        kinds = {"D": "latch"}
    elif master.startswith("ICG"):
        kinds = {"ENA": "clock_gate", "SE": "clock_gate"}
    elif master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        kinds = {}
    else:
        return "gate"
    if pin not in kinds:
        errors.append(f"hold: a hold buffer reaches pin {pin} of {instance} ({master})")
        return None
    return kinds[pin]


def hold_classes(members, components, nets, errors):
    """Each hold buffer by the loads that it finally reaches through buffers."""
    hold_buffers = set(members["hold_buffer"]) | set(members["hold_delay"])
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin == "Y" and components.get(instance, "").startswith(("BUFx", "HB")):
                driven[instance] = net

    reached = {}

    def reach(buffer, path):
        if buffer in reached:
            return reached[buffer]
        if buffer in path:
            errors.append(f"hold: buffer loop through {buffer}")
            return set()
        net = driven.get(buffer)
        kinds = set()
        for instance, pin in nets.get(net, []):
            if instance == buffer:
                continue
            kind = pin_kind(instance, pin, components, hold_buffers, errors)
            if kind == "buffer":
                kinds |= reach(instance, path | {buffer})
            elif kind:
                kinds.add(kind)
        reached[buffer] = kinds
        return kinds

    table = {key: [0, 0] for key, _ in HOLD_KINDS}
    for buffer in sorted(hold_buffers):
        if buffer not in driven:
            errors.append(f"hold: hold buffer {buffer} drives no net")
            continue
        kinds = reach(buffer, frozenset())
        if not kinds:
            errors.append(f"hold: hold buffer {buffer} reaches no load")
            continue
        kind = next(iter(kinds)) if len(kinds) == 1 else "several"
        inside = any(instance in hold_buffers for instance, _ in nets[driven[buffer]] if instance != buffer)
        table[kind][1 if inside else 0] += 1
    return table


def number(value):
    return f"{value:,}"


def print_breakdown(members, placed, changes, removed, summary_cells):
    count = {key: len(names) for key, names in members.items()}
    cells = sum(value for key, value in count.items() if key not in NOT_CELLS)
    rows = [
        ("Logic from synthesis", count["logic"]),
        ("  same cell or its scan twin", count["logic"] - changes["resized"] - changes["vt_only"]),
        ("  resized", changes["resized"]),
        ("  threshold voltage swapped", changes["vt_only"]),
        ("  of all these, scan flops", changes["scan"]),
        ("    resized", changes["scan_resized"]),
        ("    threshold voltage swapped", changes["scan_vt_only"]),
        ("  flops kept plain", changes["plain_flops"]),
        ("Scan lockup latches", count["lockup"]),
        ("Scan output gates", count["scan_out"]),
        ("Clock tree buffers", count["tree_buffer"]),
        ("Macro clock buffers", count["macro_clock_buffer"]),
        ("Clock gates (from synthesis)", count["clock_gate"]),
        ("Input port buffers", count["input_buffer"]),
        ("Output port buffers", count["output_buffer"]),
        ("Repair buffers and inverters", count["rebuffer"]),
        ("Repair buffers for slew", count["load_slew"]),
        ("Logic rebuilt by setup repair", count["remap"]),
        ("Hold buffers, BUF cells", count["hold_buffer"]),
        ("Hold buffers, HB delay cells", count["hold_delay"]),
        ("Tie cells", count["tie"]),
        ("Cells", cells),
        ("Macros", count["macro"]),
        ("Tap cells", count["tap"]),
        ("Fillers", count["filler"]),
        ("Decaps", count["decap"]),
        ("Placed instances", placed),
    ]
    print(f"{'Class':34} {'Instances':>10}")
    for label, value in rows:
        print(f"{label:34} {number(value):>10}")
    print(f"synthesized instances no longer in the layout: {number(removed)}")
    if summary_cells is None:
        print("flow figure: not compared (no --summary given)")
    else:
        print(f"flow figure: {number(summary_cells)} cells")
    return cells


def print_hold_classes(table):
    print()
    print(f"{'Hold buffer reaches':30} {'Last of a string':>17} {'Inside a string':>16} {'All':>7}")
    for key, label in HOLD_KINDS:
        last, inside = table[key]
        print(f"{label:30} {number(last):>17} {number(inside):>16} {number(last + inside):>7}")
    last = sum(value[0] for value in table.values())
    inside = sum(value[1] for value in table.values())
    print(f"{'Hold buffers':30} {number(last):>17} {number(inside):>16} {number(last + inside):>7}")


def summary_cells(path, errors):
    with open(path) as text:
        figures = [int(match.group(1)) for match in map(SUMMARY_CELLS.search, text.read().splitlines()) if match]
    if not figures:
        errors.append(f"summary: no cell count in {path}")
        return None
    return figures[-1]


def run(netlist, def_path, summary, with_holds):
    errors = []
    for path in (netlist, def_path, summary):
        if path and not os.path.isfile(path):
            errors.append(f"missing: {path}")
    if errors:
        return errors

    synthesized = read_netlist(netlist, errors)
    components, nets = read_def(def_path, errors, with_holds)
    members = classify(components, synthesized, errors)
    changes = logic_changes(members["logic"], components, synthesized)
    removed = sum(1 for name in synthesized if name not in components)
    flow_cells = summary_cells(summary, errors) if summary else None

    print(f"layout {def_path}, synthesized netlist {netlist}")
    cells = print_breakdown(members, len(components), changes, removed, flow_cells)
    if flow_cells is not None and flow_cells != cells:
        errors.append(f"cells: {cells} counted here, the flow gives {flow_cells} (is the layout from that run?)")
    if with_holds:
        print_hold_classes(hold_classes(members, components, nets, errors))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--def", dest="def_path", default=DEF)
    parser.add_argument("--summary", help="flow summary whose cell count the total must match")
    parser.add_argument("--hold-classes", action="store_true")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    if args.self_test:
        errors = run(os.path.join(args.self_test, "bayamo_tbp.v"), os.path.join(args.self_test, "final.def"),
                     os.path.join(args.self_test, "route_summary.txt"), True)
        return verdict("size breakdown", args.self_test, True, errors, {})
    errors = run(args.netlist, args.def_path, args.summary, args.hold_classes)
    return verdict("size breakdown", None, False, errors, {})


if __name__ == "__main__":
    sys.exit(main())
