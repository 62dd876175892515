#!/usr/bin/env python3
"""Check the routed bayamo_tbp against the targets that sign-off does not measure."""

import argparse
import os
import re
import sys

from check_verdict import verdict

SLVT_SHARE_MAX = 0.32
CLOCKS = ("clk", "clk_reg")
PORT_SKEW_SHARE = 0.05
CLOCK_SLEW_MAX_PS = 60.0
CORNERS = ("slow", "fast")

CELL_LINE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
MACRO_LINE = re.compile(r"^\s*(fakeram_\w+)\s+\S+\s*\(")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
CLOCK_LINE = re.compile(
    r"^(clk|clk_reg) (slow|fast): (\d+) registers, insertion mean (-?[\d.]+) ps, "
    r"(-?[\d.]+) to (-?[\d.]+) ps, port registers within ([\d.]+) ps of the mean$")
SLEW_LINE = re.compile(r"^\w+: clock slew at register and macro pins at most ([\d.]+) ps \(slow\)$")


def vt_counts(netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    with open(netlist) as text:
        for line in text:
            match = CELL_LINE.match(line)
            if match:
                if not match.group(1).startswith(PHYSICAL_ONLY):
                    counts[match.group(2)] += 1
            elif MACRO_LINE.match(line):
                macros += 1
    return counts, macros


def clock_figures(summary):
    clocks = {}
    slews = []
    with open(summary) as text:
        for line in text:
            line = line.strip()
            match = CLOCK_LINE.match(line)
            if match:
                clocks[(match.group(1), match.group(2))] = {
                    "registers": int(match.group(3)),
                    "mean": float(match.group(4)),
                    "low": float(match.group(5)),
                    "high": float(match.group(6)),
                    "port": float(match.group(7)),
                }
                continue
            match = SLEW_LINE.match(line)
            if match:
                slews.append(float(match.group(1)))
    return clocks, slews


def run(folder, stage, clk_period_ps):
    errors = []
    figures = {}

    # threshold voltage share
    counts, macros = vt_counts(os.path.join(folder, f"{stage}.v"))
    cells = sum(counts.values())
    if cells == 0:
        errors.append(f"cells: no standard cell found in {stage}.v")
    else:
        share = counts["SL"] / cells
        figures["cells"] = f"{cells} standard cells and {macros} macros"
        figures["slvt share"] = f"{100.0 * share:.1f}% ({counts['SL']} cells), LVT {counts['L']}, RVT {counts['R']}"
        if share > SLVT_SHARE_MAX:
            errors.append(f"slvt: {100.0 * share:.1f}% of cells, over {100.0 * SLVT_SHARE_MAX:.0f}%")

    # clock tree at each corner
    clocks, slews = clock_figures(os.path.join(folder, f"{stage}_summary.txt"))
    port_skew_max = PORT_SKEW_SHARE * clk_period_ps
    for clock in CLOCKS:
        for corner in CORNERS:
            figure = clocks.get((clock, corner))
            if figure is None:
                errors.append(f"clocks: no figures for {clock} at the {corner} corner")
                continue
            figures[f"{clock} {corner}"] = (
                f"{figure['registers']} registers, insertion {figure['mean']:.1f} ps "
                f"({figure['low']:.1f} to {figure['high']:.1f}), skew {figure['high'] - figure['low']:.1f} ps, "
                f"port registers within {figure['port']:.1f} ps")
            if figure["registers"] == 0:
                errors.append(f"clocks: {clock} reaches no register at the {corner} corner")
            if figure["port"] > port_skew_max:
                errors.append(f"clocks: {clock} port registers {figure['port']:.1f} ps from the mean at the "
                              f"{corner} corner, over {port_skew_max:.1f} ps")
    if len(slews) != 1:
        errors.append(f"clocks: {len(slews)} clock slew lines in {stage}_summary.txt, not 1")
    else:
        figures["clock slew"] = f"{slews[0]:.1f} ps at the slow corner"
        if slews[0] > CLOCK_SLEW_MAX_PS:
            errors.append(f"clocks: clock slew {slews[0]:.1f} ps at the slow corner, over {CLOCK_SLEW_MAX_PS:.0f} ps")
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with STAGE.v and STAGE_summary.txt")
    parser.add_argument("--stage", default="route")
    parser.add_argument("--clk-period-ps", type=float, default=909.0,
                        help="period of clk, whose share bounds the port registers' skew")
    parser.add_argument("--self-test", action="store_true",
                        help="the folder is a bad case: pass only if every finding in its expected.txt is reported")
    args = parser.parse_args()

    try:
        errors, figures = run(args.folder, args.stage, args.clk_period_ps)
    except Exception as error:
        errors, figures = [f"check could not run: {error!r}"], {}

    return verdict("targets", args.folder, args.self_test, errors, figures)


if __name__ == "__main__":
    sys.exit(main())
