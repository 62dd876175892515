#!/usr/bin/env python3
"""Fail a routed level on negative slack or router violations that signoff/pending does not list."""

import argparse
import math
import os
import re
import subprocess
import sys

from check_verdict import verdict

USAGE_NOTE = """\
A miss may stand in signoff/pending as a row of the project's own, under a key
without a colon and with its reason in three words or more:

  routed_setup_slow_NAME    setup WNS at the slow corner
  routed_setup_fast_NAME    setup WNS at the fast corner
  routed_hold_slow_NAME     hold WNS at the slow corner
  routed_hold_fast_NAME     hold WNS at the fast corner
  routed_violations_NAME    router violations
  routed_antenna_NAME       antenna violations (route stage only)

NAME is the level's sign-off configuration (bayamo_tbp, bayamo_tbp_eco,
bayamo_tbp_compact, bayamo_tbp_fast), for example

  routed_hold_fast_bayamo_tbp_eco  -1.2 ps at dma0_tdata[3] after the last repair round

A row of this level under which nothing fails is reported, so that it is
removed. A missing summary, a missing line or a figure that does not parse
always fails.
"""

FIGURE = r"(-?\d+\.\d+)"
COUNT = r"(\d+)"
SLACK_LINE = (r"^{stage}: {check} at slow WNS {figure} ps, TNS {figure} ps, "
              r"at fast WNS {figure} ps, TNS {figure} ps$")
VIOLATION_LINES = {
    "route": (re.compile(rf"^route: router violations {COUNT}, antenna violations {COUNT}$"),
              ("violations", "antenna")),
    "eco": (re.compile(rf"^eco: router violations {COUNT}$"), ("violations",)),
}
VIOLATION_LABELS = {"violations": "router violations", "antenna": "antenna violations"}

# level of every self-test run
SELF_TEST_NAME = "bayamo_tbp"


class Unreadable(Exception):
    pass


def pending_rows(path):
    """{key: reason} of every row, as signoff reads them. A missing list has no rows."""
    if not os.path.exists(path):
        return {}
    rows = {}
    with open(path) as text:
        for line in text:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 1)
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def one_line(lines, head, path, errors):
    found = [line for line in lines if line.startswith(head)]
    if len(found) == 1:
        return found[0]
    errors.append(f"{path}: no '{head.strip()}' line" if not found
                  else f"{path}: {len(found)} '{head.strip()}' lines, not 1")
    return None


def read_summary(path):
    """Slack and violation figures of a stage summary ({item: (figure, text)}), and what could not be read."""
    stage = os.path.basename(path).removesuffix("_summary.txt")
    if stage not in VIOLATION_LINES:
        raise Unreadable(f"{path}: not a routed summary (route_summary.txt or eco_summary.txt)")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing, so the level was not routed or its summary not written")
    with open(path) as text:
        lines = [line.strip() for line in text]

    figures = {}
    errors = []
    for check in ("setup", "hold"):
        line = one_line(lines, f"{stage}: {check} at ", path, errors)
        if line is None:
            continue
        match = re.match(SLACK_LINE.format(stage=stage, check=check, figure=FIGURE), line)
        if not match:
            errors.append(f"{path}: unparsed {check} line '{line}'")
            continue
        for corner, wns, tns in (("slow", match[1], match[2]), ("fast", match[3], match[4])):
            figures[f"{check}_{corner}"] = (float(wns), f"{check} at the {corner} corner: WNS {wns} ps, TNS {tns} ps")

    pattern, items = VIOLATION_LINES[stage]
    line = one_line(lines, f"{stage}: router violations", path, errors)
    if line is not None:
        match = pattern.match(line)
        if match:
            for item, count in zip(items, match.groups()):
                figures[item] = (int(count), f"{VIOLATION_LABELS[item]}: {count}")
        else:
            errors.append(f"{path}: unparsed violation line '{line}'")
    return figures, errors


def misses(item, figure):
    # A WNS printed as -0.0 ps still misses by a fraction, so the sign decides.
    if item in VIOLATION_LABELS:
        return figure > 0
    return math.copysign(1.0, figure) < 0


def run(summary, name, pending):
    figures = {}
    rows = pending_rows(pending)
    measured, errors = read_summary(summary)
    keys = {f"routed_{item}_{name}" for item in measured}
    failing = set()
    opens = {}
    for item, (figure, text) in measured.items():
        key = f"routed_{item}_{name}"
        label, value = text.split(": ", 1)
        figures[label] = value
        if not misses(item, figure):
            continue
        failing.add(key)
        if key not in rows:
            errors.append(f"{text} ({key} is not listed in {pending})")
        elif len(rows[key].split()) < 3:
            errors.append(f"{text}: the pending row {key} needs its reason in three words or more")
        else:
            opens[f"open {key}"] = f"{text} [{rows[key]}]"
    figures.update(opens)

    for key in sorted((keys & rows.keys()) - failing):
        errors.append(f"nothing fails under the pending row {key}: remove the row")
    return errors, figures


def found(item, finding):
    """An expected line is its status word and a part of the finding's text."""
    status, _, text = item.partition(" ")
    return finding.startswith(status + " ") and text in finding


def self_test(folder):
    """Run the check on each subfolder of the bad case, with the subfolder's own pending list.

    A subfolder holds one *_summary.txt (route_summary.txt is read where there
    is none) and expected.txt. Every FAIL and open line must be expected and
    every expected line printed, and the exit code must be 1 exactly when a
    FAIL line is expected.
    """
    runs = sorted(entry.path for entry in os.scandir(folder) if entry.is_dir())
    if not runs:
        print(f"self-test: no runs in {folder}")
        return 1
    failed = 0
    for case in runs:
        summaries = sorted(file for file in os.listdir(case) if file.endswith("_summary.txt"))
        summary = os.path.join(case, summaries[0] if summaries else "route_summary.txt")
        with open(os.path.join(case, "expected.txt")) as text:
            expected = [line.strip() for line in text if line.strip()]
        result = subprocess.run([sys.executable, os.path.abspath(__file__), summary, "--name", SELF_TEST_NAME,
                                 "--pending", os.path.join(case, "pending")], capture_output=True, text=True)
        findings = [line for line in result.stdout.splitlines() if line.startswith(("FAIL ", "open "))]
        missed = [item for item in expected if not any(found(item, finding) for finding in findings)]
        unexpected = [finding for finding in findings if not any(found(item, finding) for item in expected)]
        want_code = 1 if any(item.startswith("FAIL ") for item in expected) else 0

        for finding in findings:
            print(f"found: {finding}")
        for item in missed:
            print(f"self-test: {case}: the check did not report '{item}'")
        for finding in unexpected:
            print(f"self-test: {case}: not expected: '{finding}'")
        if result.returncode != want_code:
            print(f"self-test: {case}: exit code {result.returncode}, not {want_code}")
            if result.stderr:
                print(result.stderr.rstrip())
        good = not missed and not unexpected and result.returncode == want_code
        failed += not good
        print(f"self-test: {case}: exit {result.returncode}, {len(expected) - len(missed)} of {len(expected)} "
              f"expected, " + ("as expected" if good else "WRONG"))
    print(f"self-test: {len(runs) - failed} of {len(runs)} runs on {folder} as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE_NOTE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("path", help="a level's route_summary.txt or the ECO's eco_summary.txt "
                        "(with --self-test, the folder of the bad case)")
    parser.add_argument("--name", help="the level's sign-off configuration, which ends each pending key")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    parser.add_argument("--self-test", action="store_true",
                        help="the path is a bad case: pass only if each of its runs fails or passes as expected")
    args = parser.parse_args()

    if args.self_test:
        try:
            return self_test(args.path)
        except Exception as error:
            print(f"self-test could not run: {error}")
            return 1

    try:
        if not args.name or ":" in args.name:
            raise Unreadable("no level name given (--name), or a name with a colon")
        errors, figures = run(args.path, args.name, args.pending)
    except Exception as error:
        errors, figures = [f"check could not run: {error}"], {}
    return verdict("routed", args.path, False, errors, figures)


if __name__ == "__main__":
    sys.exit(main())
