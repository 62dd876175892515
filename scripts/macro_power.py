#!/usr/bin/env python3
"""Each macro's power in a sign-off run against the clock edges at its pin."""

import argparse
import os
import re
import sys

from power_breakdown import liberty_clock_energy, read_instances, table

MACRO_CELLS = ("fakeram_256x64", "fakeram_32x46")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# Pins other than clk draw about 0.013 pJ a transition, so a macro's internal
# power may exceed its clock pin's by this share at most.
OTHER_PINS_SHARE = 0.01


def read_activity(path, errors):
    """{pin: (transitions per second, duty)} from sign-off's activity file."""
    found = {}
    if not os.path.isfile(path):
        errors.append(f"activity: {path} is missing")
        return found
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            # The file ends in the Tcl that applies these entries.
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                errors.append(f"activity: unparsed line {number} '{line[:80]}'")
                continue
            try:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                errors.append(f"activity: unparsed numbers on line {number}")
    if not found:
        errors.append(f"activity: no entries in {path}")
    return found


def run(folder):
    errors = []
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"), errors)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"), errors)
    macros = [row for row in instances if row[1] in MACRO_CELLS]
    if len(macros) != 24:
        errors.append(f"instances: {len(macros)} macros, not 24")
    energy = liberty_clock_energy(folder, {row[1] for row in macros}, errors)
    clock = activity.get("clk")
    if clock is None or clock[0] <= 0.0:
        errors.append("activity: no toggling clk")
    if clock is None or clock[0] <= 0.0 or not macros or set(energy) != {row[1] for row in macros}:
        return errors, None
    cycles_per_second = clock[0] / 2.0

    rows = []
    total_clock = total_internal = 0.0
    for name, cell, internal, _, _ in sorted(macros):
        pins = {pin: activity.get(f"{name}.{pin}") for pin in ("clk", "ce_in")}
        for pin, value in pins.items():
            if value is None:
                errors.append(f"activity: no entry for {name}.{pin}")
        if None in pins.values():
            continue
        _, rise, fall = energy[cell]
        edges = pins["clk"][0] / 2.0
        clock_mw = edges * (max(rise) + max(fall)) * 1e-12 * 1e3
        if internal > clock_mw * (1.0 + OTHER_PINS_SHARE) + 1e-6:
            errors.append(f"{name}: {internal:.4f} mW of internal power against {clock_mw:.4f} mW at its clock pin")
        if clock_mw > internal * (1.0 + OTHER_PINS_SHARE) + 1e-6:
            errors.append(f"{name}: its clock pin would draw {clock_mw:.4f} mW, more than its {internal:.4f} mW")
        total_clock += clock_mw
        total_internal += internal
        rows.append([name, cell.replace("fakeram_", ""), f"{100.0 * pins['ce_in'][1]:.2f}%",
                     f"{100.0 * edges / cycles_per_second:.2f}%", f"{clock_mw:.4f}", f"{internal:.4f}"])
    if errors:
        return errors, None
    rows.append(["All 24", "", "", "", f"{total_clock:.3f}", f"{total_internal:.3f}"])
    text = table(["Macro", "Size", "ce_in high", "Clock edges", "Clock pin mW", "Internal mW"], rows)
    return errors, text + (f"\n\nClock at {1e9 / cycles_per_second:.4f} ns; a clock edge share is the macro's "
                           "clock pin rises per clk rise in the workload.")


def self_test(folder):
    errors, _ = run(folder)
    for error in errors:
        print(f"found: {error}")
    print(f"self-test: {len(errors)} findings on {folder}")
    return bool(errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="a sign-off run's folder")
    parser.add_argument("--self-test", metavar="FOLDER", help="a bad case that must fail")
    arguments = parser.parse_args()
    if arguments.self_test and not self_test(arguments.self_test):
        return 1
    if not arguments.folder:
        return 0
    errors, text = run(arguments.folder)
    if errors or text is None:
        for error in errors:
            print(f"macro power: {error}")
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
