#!/usr/bin/env python3
"""Worst sign-off slack of each path class, read from sign-off's timing facts."""

import argparse
import csv
import re
import sys

CHECKS = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold")}


def port(name, prefix):
    return name.startswith(prefix) and "/" not in name


# class, test on (endpoint, startpoint); the first class that matches wins
CLASSES = [
    ("PHY input", lambda end, start: port(start, "phy")),
    ("PHY output", lambda end, start: port(end, "phy")),
    ("DMA input", lambda end, start: port(start, "dma")),
    ("DMA output", lambda end, start: port(end, "dma")),
    ("QM input", lambda end, start: port(start, "qm")),
    ("QM output", lambda end, start: port(end, "qm")),
    ("AXI4-Lite input", lambda end, start: port(start, "axil_")),
    ("AXI4-Lite output", lambda end, start: port(end, "axil_")),
    ("other port", lambda end, start: "/" not in start or "/" not in end),
    ("macro read", lambda end, start: "u_macro/rd_out" in start),
    ("macro write", lambda end, start: "u_macro/" in end),
    ("register file (clk_reg)", lambda end, start: end.startswith("u_regs.") or start.startswith("u_regs.")),
    ("solver", lambda end, start: ".u_solver." in end),
    ("other register to register", lambda end, start: True),
]


def read_slacks(path, side):
    rows = []
    with open(path, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not fields or fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: a slack line with {len(fields)} fields")
            if fields[2] not in CHECKS[side]:
                raise SystemExit(f"{path}:{number}: unknown check {fields[2]!r}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable slack {fields[4]!r}")
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"{path}: no {side} slack lines")
    return rows


def worst_by_class(rows):
    worst = {}
    for slack, end, start in rows:
        for name, test in CLASSES:
            if test(end, start):
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, end, start)
                break
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's output folder")
    args = parser.parse_args()
    base = args.signoff.rstrip("/") + "/timing"

    print("Worst setup slack at SS, functional mode, by class (ps)")
    for name, (slack, end, start) in sorted(worst_by_class(read_slacks(f"{base}/func/SS/sta.tsv", "max")).items(),
                                            key=lambda item: item[1][0]):
        print(f"  {name:28s} {slack * 1000:8.1f}  {start} -> {end}")

    slack, end, start = min(read_slacks(f"{base}/shift/SS/sta.tsv", "max"))
    print(f"Worst setup slack at SS, scan shift: {slack * 1000:.1f} ps, {start} -> {end}")
    for corner in ("FF", "SS"):
        slack, end, start = min(read_slacks(f"{base}/func/{corner}/sta.tsv", "min"))
        print(f"Worst hold slack at {corner}, functional mode: {slack * 1000:.1f} ps, {start} -> {end}")
    slack, end, start = min(read_slacks(f"{base}/shift/FF/sta.tsv", "min"))
    print(f"Worst hold slack at FF, scan shift: {slack * 1000:.1f} ps, {start} -> {end}")


if __name__ == "__main__":
    sys.exit(main())
