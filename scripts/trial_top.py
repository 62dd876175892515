#!/usr/bin/env python3
"""Slack of the sampled top paths with the block's model against flat."""

import argparse
import math
import re
import sys

HEADER_KEYS = ("corner", "mode", "period")
CHECKS = ("setup", "hold")


class Unusable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from error


def read_sample(path):
    lines = read_lines(path)
    if not lines or lines[0].split() != [
            "pin", "direction", "interface", "edge", "layer", "position", "register", "probe", "net"]:
        raise Unusable(f"{path}: no header line")
    sample = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 9 or fields[1] not in ("input", "output"):
            raise Unusable(f"{path} line {number}: unparsed line: {line}")
        sample[fields[0]] = {"direction": fields[1], "interface": fields[2], "edge": fields[3]}
    if not sample:
        raise Unusable(f"{path}: no sampled pins")
    return sample


def slack_value(text, path, number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError as error:
        raise Unusable(f"{path} line {number}: slack {text} is not a number") from error
    # an unconstrained path reports about 1e30
    if not math.isfinite(value) or abs(value) > 1e29:
        return None
    return value


def read_slacks(path):
    lines = read_lines(path)
    header = {}
    pins = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 2 and fields[0] in HEADER_KEYS:
            header[fields[0]] = fields[1]
            continue
        if len(fields) != 6:
            raise Unusable(f"{path} line {number}: unparsed line: {line}")
        pin = fields[0]
        if pin in pins:
            raise Unusable(f"{path} line {number}: {pin} given twice")
        pins[pin] = {
            "plain": [slack_value(text, path, number) for text in fields[1:3]],
            "released": [slack_value(text, path, number) for text in fields[3:5]],
            "ends": fields[5],
        }
    for key in HEADER_KEYS:
        if key not in header:
            raise Unusable(f"{path}: no {key} line")
    return header, pins


def read_capacitances(path):
    """Pin capacitance (fF) of every pin of the model."""
    lines = read_lines(path)
    capacitances = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match and pin is not None:
            capacitances[pin] = float(match.group(1))
            pin = None
    if not capacitances:
        raise Unusable(f"{path}: no pin capacitance found")
    return capacitances


def signed(value):
    return f"{value:+.2f}"


def compare(model_path, flat_path, sample_path, capacitances, limits, note=None):
    """Judge the slacks with the released derates and uncertainty, which is
    how a top times the block, and report those without them."""
    tolerance, long_net_ff, long_net_tolerance = limits
    sample = read_sample(sample_path)
    model_header, model = read_slacks(model_path)
    flat_header, flat = read_slacks(flat_path)
    if model_header["mode"] != "model" or flat_header["mode"] != "flat":
        raise Unusable(f"modes {model_header['mode']} and {flat_header['mode']}, expected model and flat")
    corner = model_header["corner"]
    if flat_header["corner"] != corner:
        raise Unusable(f"corner {corner} in {model_path}, {flat_header['corner']} in {flat_path}")
    if flat_header["period"] != model_header["period"]:
        raise Unusable(f"periods {model_header['period']} and {flat_header['period']} differ")

    label = f"trial compare {corner}" + (f" ({note})" if note else "")
    findings = []
    compared = 0
    long_nets = set()
    largest = {}
    spans = {"released": {}, "plain": {}}
    worst = {"model": [None, None], "flat": [None, None]}
    for pin, entry in sample.items():
        missing = [name for name, table in (("model", model), ("flat", flat)) if pin not in table]
        if missing:
            findings.append(f"{pin}: no slack in the {' and '.join(missing)} session")
            continue
        if pin not in capacitances:
            findings.append(f"{pin}: no capacitance in the model")
            continue
        direction = entry["direction"]
        allowed = tolerance
        if capacitances[pin] > long_net_ff:
            allowed = long_net_tolerance
            long_nets.add(pin)
        for index, check in enumerate(CHECKS):
            with_model = model[pin]["released"][index]
            timed_flat = flat[pin]["released"][index]
            if with_model is None and timed_flat is None:
                findings.append(f"{pin}: no {check} path in either session")
                continue
            if with_model is None or timed_flat is None:
                side = "flat" if with_model is None else "with the model"
                findings.append(f"{pin}: {check} path timed {side} only")
                continue
            compared += 1
            difference = with_model - timed_flat
            best = largest.get(check)
            if best is None or abs(difference) > abs(best[0]):
                largest[check] = (difference, pin, direction, capacitances[pin])
            if abs(difference) > allowed:
                findings.append(f"{pin}: {check} slack {with_model:.1f} ps with the model, "
                                f"{timed_flat:.1f} ps flat ({direction}, {entry['edge']} edge, "
                                f"{capacitances[pin]:.1f} fF, {allowed:g} ps allowed)")
            for name, value in (("model", with_model), ("flat", timed_flat)):
                current = worst[name][index]
                if current is None or value < current[0]:
                    worst[name][index] = (value, pin)
            for kind, gap in (("released", difference),
                              ("plain", None if None in (model[pin]["plain"][index], flat[pin]["plain"][index])
                               else model[pin]["plain"][index] - flat[pin]["plain"][index])):
                if gap is None:
                    continue
                low, high = spans[kind].get((direction, check), (gap, gap))
                spans[kind][(direction, check)] = (min(low, gap), max(high, gap))
    for name, table in (("model", model), ("flat", flat)):
        for pin in table:
            if pin not in sample:
                findings.append(f"{pin}: in the {name} session, not in the sample")
    if compared == 0:
        findings.append("no slack compared")

    lines = [f"{label}: {len(sample)} sampled paths, {compared} slacks compared with the released derates "
             f"and uncertainty, {tolerance:g} ps allowed, {long_net_tolerance:g} ps on the {len(long_nets)} "
             f"pins over {long_net_ff:g} fF"]
    for check in CHECKS:
        if check in largest:
            difference, pin, direction, capacitance = largest[check]
            lines.append(f"{label}: largest {check} difference {signed(difference)} ps at {pin} "
                         f"({direction}, {capacitance:.1f} fF)")
    for kind, what in (("released", "model minus flat"),
                       ("plain", "without derates and uncertainty, for information, model minus flat")):
        for direction in ("input", "output"):
            parts = []
            for check in CHECKS:
                if (direction, check) in spans[kind]:
                    low, high = spans[kind][(direction, check)]
                    parts.append(f"{check} {signed(low)} to {signed(high)} ps")
            if parts:
                count = sum(1 for entry in sample.values() if entry["direction"] == direction)
                lines.append(f"{label}: {what} at {count} {direction} pins: {', '.join(parts)}")
    for name in ("model", "flat"):
        parts = []
        for index, check in enumerate(CHECKS):
            if worst[name][index] is not None:
                parts.append(f"{check} {worst[name][index][0]:.1f} ps at {worst[name][index][1]}")
        if parts:
            lines.append(f"{label}: worst top slack, {name}: {', '.join(parts)}")
    if long_nets:
        lines.append(f"{label}: pins over {long_net_ff:g} fF: {' '.join(sorted(long_nets))}")
    return label, lines, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slack file of the session with the model")
    parser.add_argument("--flat", required=True, help="slack file of the flat session")
    parser.add_argument("--sample", required=True, help="sampled pins of the top")
    parser.add_argument("--lib", required=True, help="the block's model, for its pin capacitances")
    parser.add_argument("--tolerance", required=True, type=float, help="largest allowed difference (ps)")
    parser.add_argument("--long-net-ff", required=True, type=float,
                        help="pin capacitance (fF) over which a pin takes the long-net allowance")
    parser.add_argument("--long-net-tolerance", required=True, type=float,
                        help="largest allowed difference on those pins (ps)")
    parser.add_argument("--note", help="what sets this comparison apart, for its report lines")
    args = parser.parse_args()
    try:
        capacitances = read_capacitances(args.lib)
        limits = (args.tolerance, args.long_net_ff, args.long_net_tolerance)
        label, lines, findings = compare(args.model, args.flat, args.sample, capacitances, limits, args.note)
    except Unusable as error:
        print(f"trial compare: cannot compare: {error}")
        return 2
    print("\n".join(lines))
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"{label}: {len(findings)} slacks differ by more than their allowance or are missing")
        return 1
    print(f"{label}: PASS within {args.tolerance:g} ps, {args.long_net_tolerance:g} ps on long nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
