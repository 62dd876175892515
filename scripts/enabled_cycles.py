#!/usr/bin/env python3
"""Cycles in which each memory macro of bayamo_tbp is enabled, from VCD dumps of the bench."""

import argparse
import os
import re
import sys

from check_verdict import verdict

LINKS = 3
CANDIDATES = 4
MEMORIES = (("u_image", "fakeram_256x64"), ("u_desc", "fakeram_32x46"))
DUT = "tbp_tb.dut"
CLOCK = f"{DUT}.clk"
WORKLOAD = "workload"

BENCH_LINE = re.compile(r"^test (\w+): (\d+) cycles\b")
SCALAR = re.compile(r"^([01xXzZ])(\S+)$")
VECTOR = re.compile(r"^([bBrR])(\S+) (\S+)$")
SKIPPED = ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end")


def macros():
    """Path below the bench top and cell of each macro."""
    return [(f"g_link[{link}].u_link.g_candidate[{candidate}].{memory}.u_macro", cell)
            for link in range(LINKS) for candidate in range(CANDIDATES) for memory, cell in MEMORIES]


def dump_module():
    lines = [
        "// Dump of the macros' clock and enable pins and of the block clock, bound into the bench",
        "module enabled_cycles_dump;",
        "  string file;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"enabled_cycles_vcd=%s\", file)) file = \"enabled_cycles.vcd\";",
        "    $dumpfile(file);",
        f"    $dumpvars(0, {CLOCK});",
    ]
    for path, _ in macros():
        lines.append(f"    $dumpvars(0, {DUT}.{path}.clk, {DUT}.{path}.ce_in);")
    lines += ["  end", "", "endmodule", "", "bind tbp_tb enabled_cycles_dump u_enabled_cycles_dump();", ""]
    return "\n".join(lines)


def read_header(lines, errors):
    """Identifier of every dumped path, and the line count of the header."""
    scopes = []
    paths = {}
    tokens = []
    for number, line in enumerate(lines, 1):
        tokens.extend(line.split())
        while "$end" in tokens:
            end = tokens.index("$end")
            statement, tokens = tokens[:end], tokens[end + 1:]
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "$scope" and len(statement) >= 3:
                scopes.append(statement[2])
            elif keyword == "$upscope":
                if not scopes:
                    errors.append(f"vcd: line {number} leaves a scope that was never entered")
                    return paths, None
                scopes.pop()
            elif keyword == "$var" and len(statement) >= 5:
                paths[".".join(scopes + [statement[4]])] = statement[3]
            elif keyword == "$enddefinitions":
                return paths, number
            elif keyword not in ("$date", "$version", "$timescale", "$comment"):
                errors.append(f"vcd: unparsed header line {number} '{line.strip()[:80]}'")
                return paths, None
    errors.append("vcd: the header has no $enddefinitions (empty or truncated dump)")
    return paths, None


def count(path, errors):
    """Rising edges of the block clock, and for each macro its clock edges and those with ce_in at 1."""
    if not os.path.isfile(path):
        errors.append(f"missing: {path}")
        return None
    with open(path) as file:
        text = file.read()
    if not text.strip():
        errors.append(f"vcd: {path} is empty")
        return None
    if not text.endswith("\n"):
        errors.append(f"vcd: {path} ends inside a line (truncated dump)")
    lines = text.split("\n")
    paths, header_end = read_header(lines, errors)
    if header_end is None:
        return None

    wanted = {"clock": CLOCK}
    for name, _ in macros():
        wanted[f"{name}.clk"] = f"{DUT}.{name}.clk"
        wanted[f"{name}.ce_in"] = f"{DUT}.{name}.ce_in"
    missing = [full for full in wanted.values() if full not in paths]
    for full in missing:
        errors.append(f"vcd: signal {full} is not in {path}")
    if missing:
        return None
    identifiers = {key: paths[full] for key, full in wanted.items()}
    watched = set(identifiers.values())

    # Each enable is sampled as it stood before the edge's time step, as a
    # flop at the pin would see it.
    value = {identifier: "x" for identifier in watched}
    changed = {}
    cycles = 0
    edges = {name: 0 for name, _ in macros()}
    enabled = {name: 0 for name, _ in macros()}
    unknown = {name: 0 for name, _ in macros()}
    last_time = None

    def settle():
        nonlocal cycles

        def rose(identifier):
            return identifier in changed and value[identifier] != "1" and changed[identifier] == "1"

        if rose(identifiers["clock"]):
            cycles += 1
        for name, _ in macros():
            if rose(identifiers[f"{name}.clk"]):
                edges[name] += 1
                enable = value[identifiers[f"{name}.ce_in"]]
                if enable == "1":
                    enabled[name] += 1
                elif enable != "0":
                    unknown[name] += 1
        value.update(changed)
        changed.clear()

    for number, line in enumerate(lines[header_end:], header_end + 1):
        line = line.strip()
        if not line or line in SKIPPED:
            continue
        if line.startswith("#"):
            if not line[1:].isdigit():
                errors.append(f"vcd: unparsed line {number} '{line[:80]}'")
                continue
            time = int(line[1:])
            if last_time is not None and time < last_time:
                errors.append(f"vcd: time goes back at line {number}")
            settle()
            last_time = time
            continue
        match = SCALAR.match(line)
        if match:
            if match.group(2) in watched:
                changed[match.group(2)] = match.group(1).lower()
            continue
        match = VECTOR.match(line)
        if match:
            if match.group(3) in watched:
                bits = match.group(2).lower().lstrip("0") or "0"
                changed[match.group(3)] = bits if len(bits) == 1 else "x"
            continue
        if line.startswith("$comment"):
            continue
        errors.append(f"vcd: unparsed line {number} '{line[:80]}'")
    settle()

    if last_time is None:
        errors.append(f"vcd: {path} has no time step")
    if cycles == 0:
        errors.append(f"vcd: {CLOCK} has no rising edge in {path}")
    return {"cycles": cycles, "edges": edges, "enabled": enabled, "unknown": unknown, "end": last_time}


def read_log(path, errors):
    """Test name and cycle count that the bench printed, from the simulation log."""
    if not os.path.isfile(path):
        errors.append(f"missing: {path}")
        return None, None
    with open(path, errors="replace") as text:
        lines = text.read().splitlines()
    found = [BENCH_LINE.match(line) for line in lines]
    found = [match for match in found if match]
    if not found:
        errors.append(f"log: {path} has no 'test NAME: N cycles' line")
        return None, None
    if "BENCH PASS" not in lines:
        errors.append(f"log: {path} has no BENCH PASS line")
    return found[-1].group(1), int(found[-1].group(2))


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(f"{value:{'<' if column == 0 else '>'}{width}}"
                              for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def run(vcds):
    errors = []
    results = []
    for vcd in vcds:
        log = os.path.splitext(vcd)[0] + ".log"
        test, bench_cycles = read_log(log, errors)
        counts = count(vcd, errors)
        if counts is None or test is None:
            continue
        if counts["cycles"] != bench_cycles:
            errors.append(f"vcd: {vcd} has {counts['cycles']} clock cycles, the bench counted {bench_cycles} "
                          f"(truncated dump?)")
        results.append((test, vcd, counts))

    for test, vcd, counts in results:
        cycles = counts["cycles"]
        if not cycles:
            continue
        title = f"Test {test}"
        print(title)
        print("-" * len(title))
        print()
        print(f"{vcd}: {cycles:,} cycles of {CLOCK}, to {counts['end'] / 1000.0:,.3f} ns.")
        print()
        rows = []
        for name, cell in macros():
            rows.append([name, cell, f"{counts['edges'][name]:,}", f"{counts['enabled'][name]:,}", f"{cycles:,}",
                         share(counts["enabled"][name], cycles)])
        print(table(["Macro", "Cell", "Clock edges", "Enabled cycles", "Cycles", "Share"], rows))
        print()
        unknown = sum(counts["unknown"].values())
        if unknown:
            print(f"At {unknown:,} clock edges of the macros ce_in was unknown; they are not counted as enabled.")
            print()

    summary = []
    for test, vcd, counts in results:
        cycles = counts["cycles"]
        if not cycles:
            continue
        by_cell = {}
        for name, cell in macros():
            by_cell.setdefault(cell, []).append(counts["enabled"][name] / cycles)
        shares = [value for values in by_cell.values() for value in values]
        summary.append((test, cycles, sum(shares) / len(shares), min(shares), max(shares),
                        {cell: sum(values) / len(values) for cell, values in by_cell.items()}))
    if not summary:
        return errors

    cells = [cell for _, cell in MEMORIES]
    print("Summary")
    print("-------")
    print()
    rows = [[test, f"{cycles:,}", f"{100 * mean:.2f}%", f"{100 * low:.2f}%", f"{100 * high:.2f}%"]
            + [f"{100 * by_cell[cell]:.2f}%" for cell in cells]
            for test, cycles, mean, low, high, by_cell in summary]
    print(table(["Test", "Cycles", "Mean share", "Lowest", "Highest"] + [f"Mean {cell}" for cell in cells], rows))
    print()
    busiest = max(summary, key=lambda item: item[2])
    print(f"The busiest test is {busiest[0]}: its macros are enabled in {100 * busiest[2]:.2f}% of "
          f"{busiest[1]:,} cycles on average ({100 * busiest[3]:.2f}% to {100 * busiest[4]:.2f}%).")
    workload = [item for item in summary if item[0] == WORKLOAD]
    if workload:
        test, cycles, mean, low, high, by_cell = workload[0]
        print(f"The workload enables its macros in {100 * mean:.2f}% of {cycles:,} cycles on average "
              f"({100 * low:.2f}% to {100 * high:.2f}%), "
              + ", ".join(f"{cell} {100 * by_cell[cell]:.2f}%" for cell in cells) + ".")
    else:
        errors.append(f"summary: no dump of the {WORKLOAD} test")
    print()
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcds", nargs="*", metavar="VCD", help="dump of one bench run, with its log as NAME.log")
    parser.add_argument("--dump-module", metavar="FILE", help="write the module that makes the dump, and stop")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    if args.dump_module:
        with open(args.dump_module, "w") as file:
            file.write(dump_module())
        return 0
    if args.self_test:
        vcds = sorted(os.path.join(args.self_test, name) for name in os.listdir(args.self_test)
                      if name.endswith(".vcd"))
        return verdict("enabled cycles", args.self_test, True, run(vcds), {})
    if not args.vcds:
        parser.error("at least one VCD is needed")
    return verdict("enabled cycles", None, False, run(args.vcds), {})


if __name__ == "__main__":
    sys.exit(main())
