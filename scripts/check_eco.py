#!/usr/bin/env python3
"""Compare the ECO database of bayamo_tbp with its base: changed cells and the frozen clock network."""

import argparse
import os
import sys
import tomllib

from check_verdict import verdict

CHANGE_LIMIT_SHARE = 0.02
STANDARD_KINDS = ("cell", "clock", "register")
FILL_KINDS = ("filler", "decap")
KINDS = STANDARD_KINDS + FILL_KINDS + ("tap", "macro")


class Unreadable(Exception):
    pass


def read_cells(path):
    """name -> (kind, master, x, y, orientation)"""
    cells = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 6 or words[1] not in KINDS:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            name, kind, master, x, y, orientation = words
            if name in cells:
                raise Unreadable(f"{path}:{number}: {name} listed twice")
            try:
                cells[name] = (kind, master, float(x), float(y), orientation)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed place '{x} {y}'")
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells


def read_clock(path):
    """Clock cells (name -> master, x, y, orientation) and the pins that each driver clocks."""
    cells = {}
    sinks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) == 6 and words[0] == "cell":
                cells[words[1]] = (words[2], words[3], words[4], words[5])
            elif len(words) == 3 and words[0] == "sink":
                sinks.setdefault(words[1], set()).add(words[2])
            else:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not cells or not any(driver.startswith("port:") for driver in sinks):
        raise Unreadable(f"{path}: no clock network traced from a port")
    return cells, sinks


def function(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "inverter" if master.startswith("INV") else "logic"


def change_class(name, kind, change, master):
    """A label for the report; the verdict does not rest on it."""
    if kind == "clock":
        return "clock cell"
    if kind == "register":
        return "register"
    if change == "added":
        if name.startswith("hold"):
            return "hold buffer"
        return "added logic" if function(master) == "logic" else f"repair {function(master)}"
    if change == "removed":
        return f"removed {function(master)}"
    if change.startswith("moved"):
        if name.startswith(("input", "output")):
            return "port buffer"
        if name.startswith("hold"):
            return "moved hold buffer"
        return f"moved {function(master)}"
    return f"resized {function(master)}"


def compare_cells(base, eco, errors):
    changes = []
    for name in sorted(set(base) | set(eco)):
        before = base.get(name)
        after = eco.get(name)
        kind = (after or before)[0]
        if before and after and before[0] != after[0] and not {before[0], after[0]} <= set(STANDARD_KINDS):
            errors.append(f"cells: {name} was a {before[0]} and is now a {after[0]}")
            continue
        if before and after:
            moved = before[2:] != after[2:]
            resized = before[1] != after[1]
            if not moved and not resized:
                continue
            change = "moved and resized" if moved and resized else "moved" if moved else "resized"
        else:
            change = "added" if after else "removed"

        if kind == "macro":
            errors.append(f"macros: {name} {change}")
        elif kind == "register" and change in ("added", "removed"):
            errors.append(f"registers: flop {name} {change}")
        elif kind == "register" and "moved" in change:
            errors.append(f"registers: flop {name} moved, and with it a sink of the clock network")
        elif kind == "tap":
            errors.append(f"taps: {name} {change}")
        changes.append((name, kind, change, before, after))
    return changes


def compare_clock(base_cells, base_sinks, eco_cells, eco_sinks, errors):
    for name in sorted(set(base_cells) | set(eco_cells)):
        before = base_cells.get(name)
        after = eco_cells.get(name)
        if not after:
            errors.append(f"clock: cell {name} removed")
        elif not before:
            errors.append(f"clock: cell {name} added")
        else:
            if before[0] != after[0]:
                errors.append(f"clock: cell {name} resized from {before[0]} to {after[0]}")
            if before[1:3] != after[1:3]:
                errors.append(f"clock: cell {name} moved from ({before[1]}, {before[2]}) to ({after[1]}, {after[2]})")
            if before[3] != after[3]:
                errors.append(f"clock: cell {name} turned from {before[3]} to {after[3]}")
    for driver in sorted(set(base_sinks) | set(eco_sinks)):
        lost = base_sinks.get(driver, set()) - eco_sinks.get(driver, set())
        gained = eco_sinks.get(driver, set()) - base_sinks.get(driver, set())
        if lost or gained:
            errors.append(f"clock: {driver} rewired, {len(lost)} pins lost (such as {min(lost, default='-')}), "
                          f"{len(gained)} gained (such as {min(gained, default='-')})")


def place(entry):
    return "-" if entry is None else f"{entry[1]} ({entry[2]:.3f}, {entry[3]:.3f}) {entry[4]}"


def report_lines(base, eco, changes, limit, counted, base_clock, base_sinks):
    standard = [c for c in changes if c[1] in STANDARD_KINDS]
    fills = [c for c in changes if c[1] in FILL_KINDS]
    base_standard = sum(1 for kind, *_ in base.values() if kind in STANDARD_KINDS)
    classes = {}
    for name, kind, change, before, after in standard:
        label = change_class(name, kind, change, (after or before)[1])
        classes[label] = classes.get(label, 0) + 1

    lines = [
        "ECO changes against the base database",
        "",
        f"Standard cells in the base: {base_standard} (taps, fillers, decaps and macros are counted apart)",
        f"Limit: {CHANGE_LIMIT_SHARE:.0%} of them, {limit} cells added, resized, moved or removed",
        f"Changed standard cells: {counted} ({100.0 * counted / base_standard:.2f}%)",
        "",
        f"{'Class':<22} {'Cells':>6}",
    ]
    lines += [f"{label:<22} {count:>6}" for label, count in sorted(classes.items())]
    lines += [
        "",
        f"Fillers and decaps: {sum(1 for c in fills if c[2] == 'removed')} removed and "
        f"{sum(1 for c in fills if c[2] == 'added')} added, not counted against the limit",
        f"Taps: {sum(1 for kind, *_ in base.values() if kind == 'tap')} in the base, "
        f"{sum(1 for c in changes if c[1] == 'tap')} changed",
        f"Macros: {sum(1 for kind, *_ in base.values() if kind == 'macro')} in the base, "
        f"{sum(1 for c in changes if c[1] == 'macro')} changed",
        f"Registers: {sum(1 for kind, *_ in base.values() if kind == 'register')} in the base and "
        f"{sum(1 for kind, *_ in eco.values() if kind == 'register')} in the ECO",
        f"Clock network: {len(base_clock)} cells and {sum(len(pins) for pins in base_sinks.values())} "
        "clocked pins in the base, compared cell for cell (master, place, orientation and pins driven)",
    ]
    table = [f"{'Cell':<60} {'Class':<18} {'Change':<18} {'Base':<44} ECO"]
    for name, kind, change, before, after in standard:
        label = change_class(name, kind, change, (after or before)[1])
        table.append(f"{name:<60} {label:<18} {change:<18} {place(before):<44} {place(after)}")
    return lines, table


def limits_bound(path):
    """The changed-cell bound of the ECO's limits file."""
    with open(path, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "changed_cells"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), int):
        raise Unreadable(f"{path}: no single changed_cells goal with an integer max")
    return goals[0]["max"]


def run(folder, report_path, limits_path):
    errors = []
    base = read_cells(os.path.join(folder, "base_cells.txt"))
    eco = read_cells(os.path.join(folder, "eco_cells.txt"))
    base_clock, base_sinks = read_clock(os.path.join(folder, "base_clock.txt"))
    eco_clock, eco_sinks = read_clock(os.path.join(folder, "eco_clock.txt"))

    changes = compare_cells(base, eco, errors)
    compare_clock(base_clock, base_sinks, eco_clock, eco_sinks, errors)

    base_standard = sum(1 for kind, *_ in base.values() if kind in STANDARD_KINDS)
    limit = int(CHANGE_LIMIT_SHARE * base_standard)
    counted = sum(1 for change in changes if change[1] in STANDARD_KINDS)
    bound = limits_bound(limits_path)
    if bound != limit:
        errors.append(f"limits: the ECO limits allow {bound} changed cells, this check {limit}")
    if counted > limit:
        errors.append(f"changes: {counted} standard cells changed, over the limit of {limit} "
                      f"({CHANGE_LIMIT_SHARE:.0%} of {base_standard})")

    summary, table = report_lines(base, eco, changes, limit, counted, base_clock, base_sinks)
    if report_path:
        findings = [f"FAIL {error}" for error in errors]
        if not errors:
            findings = ["No finding: the clock network, registers and macros are unchanged, "
                        "and the changes stay within the limit."]
        with open(report_path, "w") as text:
            text.write("\n".join(summary + [""] + findings + [""] + table) + "\n")
    print("\n".join(summary))

    figures = {
        "changed standard cells": f"{counted} of {limit} allowed",
        "clock cells": f"{len(base_clock)} in the base, {len(eco_clock)} in the ECO",
    }
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with base_cells.txt, eco_cells.txt, base_clock.txt and eco_clock.txt")
    parser.add_argument("--self-test", action="store_true",
                        help="the folder is a bad case: pass only if every finding in its expected.txt is reported")
    parser.add_argument("--limits", help="the ECO's limits file, whose changed-cell goal must equal this check's bound "
                        "(a bad case holds its own limits.toml)")
    args = parser.parse_args()

    report_path = None if args.self_test else os.path.join(args.folder, "eco_report.txt")
    limits_path = os.path.join(args.folder, "limits.toml") if args.self_test else args.limits
    try:
        if not limits_path:
            raise Unreadable("no limits file given")
        errors, figures = run(args.folder, report_path, limits_path)
    except Exception as error:
        errors, figures = [f"check could not run: {error}"], {}

    return verdict("eco", args.folder, args.self_test, errors, figures)


if __name__ == "__main__":
    sys.exit(main())
