#!/usr/bin/env python3
"""Power of a sign-off run by kind, group and unit, reconciled with its report."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

from check_verdict import verdict

CONFIG = "signoff/bayamo_tbp.toml"
TOLERANCE_MW = 0.001
# The Liberty's clock pin at the run's clock may fall short of a macro's
# internal power by this share, which the other pins make up.
OTHER_PINS_SHARE_MAX = 0.01

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "bench_cycles",
           "period_clk_ns")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ("internal", "switching", "leakage")

REGISTER_CELLS = ("DFF", "SDF", "DLL", "DHL")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
MACRO_CELLS = ("fakeram",)

# groups and the report figure that each must match
GROUPS = [
    ("clock", "Clock network", "clock_power_mw"),
    ("registers", "Registers", "sequential_power_mw"),
    ("combinational", "Combinational", "combinational_power_mw"),
    ("physical", "Fillers, taps, decaps", None),
    ("macros", "Macros", "macro_power_mw"),
]

# instances without hierarchy, by name and cell
FLAT_ROWS = [
    ("Clock tree buffers (clkbuf_*)",
     lambda name, cell: name.startswith("clkbuf_") and cell.startswith(("BUF", "INV", "CKINV"))),
    ("Macro clock buffers (*_clock_buffer)",
     lambda name, cell: re.fullmatch(r"g_link\d_u_link_g_candidate\d_u_(image|desc)_clock_buffer", name)
     and cell.startswith("BUF")),
    ("Synthesized logic, flat names (_N_)",
     lambda name, cell: re.fullmatch(r"_\d+_", name) and not cell.startswith(REGISTER_CELLS)),
    ("Top-level registers",
     lambda name, cell: "$_" in name and cell.startswith(REGISTER_CELLS)),
    ("Repair buffers and inverters (rebuffer*)",
     lambda name, cell: re.fullmatch(r"rebuffer\d+", name)),
    ("Slew repair buffers (load_slew*)",
     lambda name, cell: re.fullmatch(r"load_slew\d+", name)),
    ("Logic rebuilt by setup repair (remap*)",
     lambda name, cell: re.fullmatch(r"remap\d+", name)),
    ("Hold buffers (hold*)",
     lambda name, cell: re.fullmatch(r"hold\d+", name)),
    ("Input port buffers (input*)",
     lambda name, cell: re.fullmatch(r"input\d+", name)),
    ("Output port buffers (output*)",
     lambda name, cell: re.fullmatch(r"output\d+", name)),
    ("Scan lockup latches",
     lambda name, cell: re.fullmatch(r"scan_lockup_\d+", name)),
    ("Scan output gates",
     lambda name, cell: re.fullmatch(r"scan_out_gate_\d+", name)),
]


def group_of(name, cell):
    if cell.startswith(MACRO_CELLS):
        return "macros"
    if cell.startswith(PHYSICAL_CELLS):
        return "physical"
    if cell.startswith("ICG") or name.startswith("clkbuf_") or name.endswith("_clock_buffer"):
        return "clock"
    if cell.startswith(REGISTER_CELLS):
        return "registers"
    return "combinational"


def unit_of(name, cell):
    if "." in name:
        return name.split(".", 1)[0]
    matched = [label for label, rule in FLAT_ROWS if rule(name, cell)]
    return matched[0] if len(matched) == 1 else None


def read_report(path, errors):
    try:
        with open(path) as text:
            figures = json.load(text).get("figures", {})
    except (OSError, ValueError) as error:
        errors.append(f"report: cannot read {path} ({error})")
        return None
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            errors.append(f"report: figure {name} is missing")
    return figures


def read_instances(path, errors):
    rows = []
    names = set()
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != HEADER:
            errors.append(f"instances: header is '{' '.join(header)}', not '{' '.join(HEADER)}'")
            return rows
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                errors.append(f"instances: unparsed line {number} '{line.strip()[:80]}'")
                continue
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                errors.append(f"instances: line {number} total_w is not the sum of its parts")
            if fields[0] in names:
                errors.append(f"instances: {fields[0]} is listed twice")
            names.add(fields[0])
            rows.append((fields[0], fields[1], values[0] * 1e3, values[1] * 1e3, values[2] * 1e3))
    if not rows:
        errors.append(f"instances: no instance in {path}")
    return rows


def macro_fixed_mw(config, errors):
    """Fixed power per macro cell from the power section of the configuration and its includes."""
    fixed = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as text:
                data = tomllib.load(text)
        except (OSError, tomllib.TOMLDecodeError) as error:
            errors.append(f"config: cannot read {path} ({error})")
            continue
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            fixed.setdefault(cell, float(value))
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
    return fixed


def liberty_blocks(text, kind, name=None):
    """Bodies of the groups KIND(NAME) { ... } in TEXT."""
    pattern = rf"\b{kind}\s*\(\s*\"?{re.escape(name) if name else '[^)]*?'}\"?\s*\)\s*\{{"
    for match in re.finditer(pattern, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield text[match.end():index - 1]


def liberty_clock_energy(folder, cells, errors):
    """Rise and fall energy tables of pin clk for each macro cell, in pJ."""
    energy = {}
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    texts = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
            texts[path] = text.replace("\\\n", " ")
    for cell in sorted(cells):
        found = [(path, body) for path, text in texts.items() for body in liberty_blocks(text, "cell", cell)]
        if len(found) != 1:
            errors.append(f"liberty: cell {cell} is in {len(found)} of power/macro*.lib, not one")
            continue
        path, body = found[0]
        pins = list(liberty_blocks(body, "pin", "clk"))
        groups = [group for pin in pins for group in liberty_blocks(pin, "internal_power")]
        if len(groups) != 1:
            errors.append(f"liberty: {cell} pin clk has {len(groups)} internal_power groups in "
                          f"{os.path.basename(path)}, one is read")
            continue
        tables = {}
        for edge in ("rise_power", "fall_power"):
            values = [re.search(r"values\s*\(([^)]*)\)", table) for table in liberty_blocks(groups[0], edge)]
            numbers = [float(value) for match in values if match
                       for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))]
            if not numbers:
                errors.append(f"liberty: {cell} pin clk has no {edge} values in {os.path.basename(path)}")
                break
            tables[edge] = numbers
        else:
            energy[cell] = (os.path.basename(path), tables["rise_power"], tables["fall_power"])
    return energy


def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def add(totals, key, row, count=1):
    entry = totals.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += count
    for index in range(3):
        entry[index + 1] += row[index]


def run(folder, config):
    errors = []
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path, config):
        if not os.path.isfile(path):
            errors.append(f"missing: {path}")
    if errors:
        return errors

    figures = read_report(report_path, errors)
    rows = read_instances(instances_path, errors)
    fixed_per_cell = macro_fixed_mw(config, errors)
    if figures is None or not rows:
        return errors

    groups = {}
    units = {}
    unit_registers = {}
    macro_cells = {}
    macros = []
    for name, cell, *kinds in rows:
        group = group_of(name, cell)
        add(groups, group, kinds)
        if group == "macros":
            macro_cells[cell] = macro_cells.get(cell, 0) + 1
            macros.append((name, cell, kinds))
            continue
        if group == "physical":
            continue
        unit = unit_of(name, cell)
        if unit is None:
            errors.append(f"instances: {name} ({cell}) has no unit")
            continue
        add(units, unit, kinds)
        if group == "registers":
            add(unit_registers, unit, kinds)
    fixed = {cell: fixed_per_cell.get(cell, 0.0) * count for cell, count in macro_cells.items()}
    fixed_total = sum(fixed.values())

    # macro clock pins against the Liberty
    energy = liberty_clock_energy(folder, macro_cells, errors)
    period = None
    if figures.get("workload_ns") and figures.get("bench_cycles"):
        period = figures["workload_ns"] / figures["bench_cycles"]
    clock_pin = {}
    check_rows = []
    for cell in sorted(energy):
        library, rise, fall = energy[cell]
        low = min(rise) + min(fall)
        high = max(rise) + max(fall)
        internals = [kinds[0] for _, name_cell, kinds in macros if name_cell == cell]
        full = high / period if period else 0.0
        pin = sum(min(value, full) for value in internals)
        clock_pin[cell] = pin
        for name, name_cell, kinds in macros:
            if period and name_cell == cell and kinds[0] > full * (1.0 + OTHER_PINS_SHARE_MAX):
                errors.append(f"liberty: {name} draws {kinds[0]:.4f} mW internal, more than its clock pin "
                              f"({full:.4f} mW at {period:.4f} ns) and "
                              f"{100 * OTHER_PINS_SHARE_MAX:.0f}% for other pins")
        energy_text = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
        check_rows.append([cell, library, len(internals), f"{min(rise):g}/{min(fall):g}", energy_text,
                           f"{full:.4f}", f"{min(internals):.4f} to {max(internals):.4f}",
                           f"{100.0 * pin / sum(internals):.2f}%" if sum(internals) else "-"])

    # report
    title = f"Power of {folder.rstrip('/')}"
    print(title)
    print("=" * len(title))
    print()
    print(f"Figures are mW, from power/instances.tsv, against report.json within {TOLERANCE_MW} mW. "
          f"The fixed macro power is from {config} and its includes.")
    print()

    instance_total = [sum(entry[index] for entry in groups.values()) for index in (1, 2, 3)]
    kind_rows = []
    checks = []
    for index, kind in enumerate(KINDS):
        checks.append((f"{kind} power", instance_total[index], figures.get(f"{kind}_power_mw")))
    checks.append(("fixed macro power", fixed_total, None))
    checks.append(("total", sum(instance_total) + fixed_total, figures.get("power_mw")))
    for label, value, reported in checks:
        kind_rows.append([label.capitalize(), mw(value), percent(value, checks[-1][1]),
                          "-" if reported is None else mw(reported),
                          "-" if reported is None else f"{value - reported:+.6f}"])
    print(table(["Kind", "Instances", "Share", "report.json", "Difference"], kind_rows))
    print()

    group_rows = []
    total = checks[-1][1]
    for key, label, figure in GROUPS:
        count, internal, switching, leakage = groups.get(key, [0, 0.0, 0.0, 0.0])
        extra = fixed_total if key == "macros" else 0.0
        value = internal + switching + leakage + extra
        reported = figures.get(figure) if figure else 0.0
        checks.append((label, value, reported))
        group_rows.append([label, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(extra), mw(value),
                           percent(value, total), mw(reported), f"{value - reported:+.6f}"])
        if key == "macros":
            pin = sum(clock_pin.values())
            parts = [("of which clock pins", 0, pin), ("of which other pins", 0, internal - pin),
                     ("of which output nets", 1, switching), ("of which leakage", 2, leakage)]
            for part, column, value in parts:
                columns = ["", "", ""]
                columns[column] = mw(value)
                group_rows.append([part, "", *columns, "", mw(value), percent(value, total), "", ""])
            for cell in sorted(fixed):
                group_rows.append([f"of which fixed {cell}", f"{macro_cells[cell]}", "", "", "", mw(fixed[cell]),
                                   mw(fixed[cell]), percent(fixed[cell], total), "", ""])
    group_rows.append(["Total", f"{len(rows):,}", mw(instance_total[0]), mw(instance_total[1]),
                       mw(instance_total[2]), mw(fixed_total), mw(total), "100.0%", mw(figures.get("power_mw", 0.0)),
                       f"{total - figures.get('power_mw', 0.0):+.6f}"])
    print(table(["Group", "Instances", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share",
                 "report.json", "Difference"], group_rows))
    print()

    if period:
        print(f"The macros' clock pins are checked against pin clk of the Liberty that the run read. A pin that "
              f"toggles every cycle draws its rise and fall energy once a cycle, at the activity's period of "
              f"{period:.4f} ns (workload_ns / bench_cycles; the stated period is {figures['period_clk_ns']} ns).")
        print()
    print(table(["Cell", "Liberty", "Macros", "Rise/fall pJ", "pJ a cycle", "Clock pin mW",
                 "Internal mW", "Clock share"], check_rows))
    print()

    cells_total = sum(sum(entry[1:]) for entry in units.values())
    unit_rows = []
    for unit, (count, internal, switching, leakage) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
        registers = unit_registers.get(unit, [0, 0.0, 0.0, 0.0])
        unit_rows.append([unit, f"{count:,}", mw(internal), mw(switching), mw(leakage),
                          mw(internal + switching + leakage), percent(internal + switching + leakage, cells_total),
                          f"{registers[0]:,}", mw(sum(registers[1:]))])
    unit_rows.append(["Standard cells", f"{sum(entry[0] for entry in units.values()):,}",
                      mw(sum(entry[1] for entry in units.values())), mw(sum(entry[2] for entry in units.values())),
                      mw(sum(entry[3] for entry in units.values())), mw(cells_total), "100.0%",
                      f"{sum(entry[0] for entry in unit_registers.values()):,}",
                      mw(sum(sum(entry[1:]) for entry in unit_registers.values()))])
    print(table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share", "Registers",
                 "Register mW"], unit_rows))
    print()

    # the largest group after the macros, by cell
    ranked = sorted(((sum(groups[key][1:]), key, label) for key, label, _ in GROUPS
                     if key in groups and key not in ("macros", "physical")), reverse=True)
    if ranked:
        value, key, label = ranked[0]
        masters = {}
        for name, cell, *kinds in rows:
            if group_of(name, cell) == key:
                add(masters, re.sub(r"_ASAP7_75t_\w+$", "", cell), kinds)
        master_rows = [[cell, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(sum(entry[1:])),
                        f"{1e3 * sum(entry[1:]) / entry[0]:.3f}"]
                       for cell, entry in sorted(masters.items(), key=lambda item: -sum(item[1][1:]))[:6]]
        print(f"The largest share after the macros is {label.lower()}, {mw(value)} mW "
              f"({percent(value, total)} of the total). Its cells by power:")
        print()
        print(table(["Cell", "Instances", "Internal", "Switching", "Total", "uW each"], master_rows))
        print()

    for label, value, reported in checks:
        if reported is not None and abs(value - reported) > TOLERANCE_MW:
            errors.append(f"reconcile: {label.lower()} is {value:.6f} mW here, {reported:.6f} mW in report.json")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="sign-off run folder with report.json and power/")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration with the fixed macro power")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    if args.self_test:
        errors = run(args.self_test, os.path.join(args.self_test, "config.toml"))
        return verdict("power breakdown", args.self_test, True, errors, {})
    if not args.folder:
        parser.error("a run folder is needed")
    errors = run(args.folder, args.config)
    return verdict("power breakdown", None, False, errors, {})


if __name__ == "__main__":
    sys.exit(main())
