#!/usr/bin/env python3
"""Macro clock figures of layouts side by side, from make macro-clock."""

import argparse
import pathlib
import sys

CORNERS = ("SS", "FF", "TT")
COLUMNS = ("corner", "macro", "offset_ps", "driver_cells", "driver_delay_ps", "slew_ps",
           "gating_slack_ps", "input_hold_slack_ps")
MACROS = 24
SLEW_LIMIT_TT = 60.0


class TableError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{what}: '{text}' is not a number") from None


def read_corner(folder, corner):
    path = folder / f"{corner}.tsv"
    if not path.is_file():
        raise TableError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise TableError(f"{path}: no header line")
    rows = []
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number_of_line}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner:
            raise TableError(f"{path}:{number_of_line}: corner {row['corner']}")
        where = f"{path}:{number_of_line}"
        for key in ("offset_ps", "driver_delay_ps", "slew_ps", "input_hold_slack_ps"):
            row[key] = number(row[key], where)
        row["gating_slack_ps"] = None if row["gating_slack_ps"] == "NA" else number(row["gating_slack_ps"], where)
        rows.append(row)
    if len(rows) != MACROS:
        raise TableError(f"{path}: {len(rows)} macros, not {MACROS}")
    return rows


def summary(folder):
    figures = {}
    for corner in CORNERS:
        rows = read_corner(folder, corner)
        offsets = [row["offset_ps"] for row in rows]
        gating = [row["gating_slack_ps"] for row in rows if row["gating_slack_ps"] is not None]
        drivers = sorted({row["driver_cells"] for row in rows})
        figures[corner] = {
            "offset_min": min(offsets),
            "offset_max": max(offsets),
            "offset_mean": sum(offsets) / len(offsets),
            "delay_mean": sum(row["driver_delay_ps"] for row in rows) / len(rows),
            "slew_max": max(row["slew_ps"] for row in rows),
            "gating_min": min(gating) if gating else None,
            "hold_min": min(row["input_hold_slack_ps"] for row in rows),
            "drivers": drivers,
        }
    return figures


def table(labels, summaries):
    rows = []
    for corner in CORNERS:
        rows.append((f"{corner} macro offset from the mean, min / max (ps)",
                     [f"{s[corner]['offset_min']:.1f} / {s[corner]['offset_max']:.1f}" for s in summaries]))
        rows.append((f"{corner} gate and buffer, or leaf buffer, mean delay (ps)",
                     [f"{s[corner]['delay_mean']:.1f}" for s in summaries]))
        rows.append((f"{corner} slew at the macro clock pins, max (ps)",
                     [f"{s[corner]['slew_max']:.1f}" for s in summaries]))
    rows.append(("SS gating check setup slack, min (ps)",
                 ["--" if s["SS"]["gating_min"] is None else f"{s['SS']['gating_min']:.1f}" for s in summaries]))
    rows.append(("FF macro input hold slack, min (ps)", [f"{s['FF']['hold_min']:.1f}" for s in summaries]))
    width = max(len(name) for name, _ in rows)
    columns = [max(len(label), *(len(values[index]) for _, values in rows)) for index, label in enumerate(labels)]
    rule = " ".join(["=" * width] + ["=" * column for column in columns])
    out = [rule, " ".join(["Figure".ljust(width)] + [label.rjust(column) for label, column in zip(labels, columns)]),
           rule]
    for name, values in rows:
        out.append(" ".join([name.ljust(width)] + [value.rjust(column) for value, column in zip(values, columns)]))
    out.append(rule)
    return "\n".join(out)


def check(summaries, labels, gated):
    problems = []
    for label, figures in zip(labels, summaries):
        if label not in gated:
            continue
        for corner in ("SS", "FF"):
            if figures[corner]["offset_max"] > 0.0:
                problems.append(f"{label}: a macro is {figures[corner]['offset_max']:.1f} ps behind the mean at {corner}")
        if figures["TT"]["slew_max"] > SLEW_LIMIT_TT:
            problems.append(f"{label}: {figures['TT']['slew_max']:.1f} ps of slew at a macro clock pin at TT")
        if figures["SS"]["gating_min"] is None:
            problems.append(f"{label}: no gating check")
    return problems


def self_test(folder):
    found = 0
    cases = sorted(path for path in folder.iterdir() if path.is_dir())
    for case in cases:
        try:
            problems = check([summary(case)], [case.name], {case.name})
        except TableError as error:
            problems = [str(error)]
        if problems:
            found += 1
        print(f"self-test {case.name}: {'; '.join(problems) if problems else 'nothing found'}")
    if not cases or found != len(cases):
        print(f"self-test: {found} of {len(cases)} bad cases found")
        return False
    print(f"self-test: {found} of {len(cases)} bad cases found")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="*", metavar="LABEL=FOLDER")
    parser.add_argument("--gated", action="append", default=[],
                        help="a label whose macros are behind clock gates, held to the release 1.5 rules")
    parser.add_argument("--self-test", type=pathlib.Path, metavar="FOLDER")
    arguments = parser.parse_args()
    if arguments.self_test and not self_test(arguments.self_test):
        return 1
    if not arguments.layouts:
        return 0
    labels, summaries = [], []
    try:
        for item in arguments.layouts:
            label, _, folder = item.partition("=")
            if not folder:
                raise TableError(f"{item}: not LABEL=FOLDER")
            labels.append(label)
            summaries.append(summary(pathlib.Path(folder)))
    except TableError as error:
        print(f"macro clock table: {error}")
        return 1
    print(table(labels, summaries))
    problems = check(summaries, labels, set(arguments.gated))
    for problem in problems:
        print(f"macro clock table: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
