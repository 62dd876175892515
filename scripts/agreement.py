#!/usr/bin/env python3
"""Endpoint slacks of the flow beside sign-off's, by class of path."""

import argparse
import csv
import pathlib
import sys

CLASSES = ("register to register", "input port to register", "register to output port",
           "macro pins", "clock gating", "scan inputs")
WORST = 100
AGREE_PS = 2.0


class Unreadable(Exception):
    pass


def read_flow(path):
    """The flow's dump: reference pins, slack rows, endpoint counts, masters."""
    slacks = {"max": {}, "min": {}}
    counts = {}
    masters = {}
    references = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "slack" and len(words) >= 6 and words[1] in slacks:
            side, role, (slack, endpoint, startpoint) = words[1], " ".join(words[2:-3]), words[-3:]
            slacks[side][endpoint] = (role, float(slack) * 1000.0, startpoint)
        elif kind == "endpoints" and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif kind == "cell" and len(words) == 3:
            masters[words[1].replace("\\", "")] = words[2]
        elif kind == "reference" and len(words) == 11:
            references.append(words[1:])
        else:
            raise Unreadable(f"{path}:{number}: unread line: {line[:80]}")
    for side in ("max", "min"):
        if counts.get(side) != len(slacks[side]):
            raise Unreadable(f"{path}: {side} endpoint count {counts.get(side)} against {len(slacks[side])} rows")
    if not masters:
        raise Unreadable(f"{path}: no instance masters")
    return slacks, masters, references


def read_signoff(path, side):
    """Sign-off's slack rows of one session: role, slack in ps, startpoint by endpoint."""
    rows = {}
    worst = None
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == side:
                if len(row) != 7:
                    raise Unreadable(f"{path}: slack row with {len(row)} fields")
                rows[row[5]] = (row[2], float(row[4]) * 1000.0, row[6])
            elif row and row[0] == "worst" and row[1] == side:
                worst = row[2]
    if worst is None or not rows:
        raise Unreadable(f"{path}: no {side} slack rows")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_class(endpoint, startpoint, masters, mode):
    end_cell = masters.get(instance(endpoint) or "", "")
    start_cell = masters.get(instance(startpoint) or "", "")
    if mode == "shift":
        return "scan inputs" if endpoint.endswith("/SI") else None
    if end_cell.startswith("ICG"):
        return "clock gating"
    if end_cell.startswith("fakeram") or start_cell.startswith("fakeram"):
        return "macro pins"
    if instance(endpoint) is None:
        return "register to output port"
    if instance(startpoint) is None:
        return "input port to register"
    return "register to register"


def compare(flow, signoff, masters, mode):
    """Per class: both sides' rows, the endpoints timed by one side only."""
    table = {}
    for endpoint in set(flow) | set(signoff):
        row = flow.get(endpoint) or signoff.get(endpoint)
        name = path_class(endpoint, row[2], masters, mode)
        if name is None:
            continue
        entry = table.setdefault(name, {"both": [], "flow only": [], "sign-off only": []})
        if endpoint in flow and endpoint in signoff:
            entry["both"].append((endpoint, flow[endpoint][1], signoff[endpoint][1], signoff[endpoint][2]))
        elif endpoint in flow:
            entry["flow only"].append(endpoint)
        else:
            entry["sign-off only"].append(endpoint)
    return table


def summary(name, entry):
    both = entry["both"]
    by_signoff = sorted(both, key=lambda item: item[2])[:WORST]
    by_flow = sorted(both, key=lambda item: item[1])[:WORST]
    worst = {item[0]: item for item in by_signoff + by_flow}
    gaps = [item[1] - item[2] for item in worst.values()]
    line = {
        "class": name, "endpoints": len(both),
        "flow only": len(entry["flow only"]), "sign-off only": len(entry["sign-off only"]),
        "flow worst": min((item[1] for item in both), default=float("nan")),
        "sign-off worst": min((item[2] for item in both), default=float("nan")),
        "gap min": min(gaps, default=float("nan")), "gap max": max(gaps, default=float("nan")),
        "gap mean": sum(gaps) / len(gaps) if gaps else float("nan"),
    }
    line["agree"] = bool(gaps) and max(abs(gap) for gap in gaps) <= AGREE_PS
    return line, sorted(worst.values(), key=lambda item: -abs(item[1] - item[2]))


def report(flow_file, signoff_max, signoff_min, mode, out):
    slacks, masters, references = read_flow(flow_file)
    sessions = [("min", signoff_min)] if mode == "shift" else [("max", signoff_max), ("min", signoff_min)]
    lines = [f"# flow {flow_file}", *(f"# sign-off {side} {path}" for side, path in sessions)]
    for words in references:
        lines.append("# reference " + " ".join(words))
    header = f"{'check':6} {'class':24} {'ends':>6} {'flow':>5} {'s/o':>5} {'flow worst':>10} " \
             f"{'s/o worst':>10} {'gap min':>8} {'gap max':>8} {'mean':>7} agree"
    details = []
    for side, path in sessions:
        table = compare(slacks[side], read_signoff(path, side), masters, mode)
        lines.append(header)
        for name in CLASSES:
            if name not in table:
                continue
            line, ranked = summary(name, table[name])
            check = "setup" if side == "max" else "hold"
            lines.append(f"{check:6} {name:24} {line['endpoints']:6d} {line['flow only']:5d} {line['sign-off only']:5d} "
                         f"{line['flow worst']:10.1f} {line['sign-off worst']:10.1f} {line['gap min']:8.1f} "
                         f"{line['gap max']:8.1f} {line['gap mean']:7.1f} {'yes' if line['agree'] else 'NO'}")
            details.append(f"## {check} {name}: the 20 largest gaps of the worst {WORST} by either side (ps)")
            for endpoint, flow_slack, signoff_slack, startpoint in ranked[:20]:
                details.append(f"{flow_slack - signoff_slack:7.1f} flow {flow_slack:7.1f} sign-off {signoff_slack:7.1f} "
                               f"{startpoint} -> {endpoint}")
            for side_name in ("flow only", "sign-off only"):
                if table[name][side_name]:
                    details.append(f"## {check} {name}: timed by the {side_name.replace(' only', '')} only "
                                   f"({len(table[name][side_name])})")
                    details.extend(sorted(table[name][side_name]))
    text = "\n".join(lines + [""] + details) + "\n"
    pathlib.Path(out).write_text(text)
    print("\n".join(lines))


def self_test(folder):
    """Each bad dump in the folder must be refused."""
    folder = pathlib.Path(folder)
    signoff = folder / "signoff.tsv"
    bad = sorted(folder.glob("flow_*.txt"))
    if not bad:
        print(f"agreement self-test: no bad cases in {folder}")
        return 1
    for case in bad:
        try:
            report(case, signoff, signoff, "func", folder / "out.txt")
        except (Unreadable, ValueError, KeyError, OSError) as error:
            print(f"agreement self-test: {case.name} refused ({error})")
            continue
        print(f"agreement self-test: {case.name} was read as good")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", metavar="FOLDER")
    parser.add_argument("--flow")
    parser.add_argument("--signoff-max", help="sign-off's facts of the slow session")
    parser.add_argument("--signoff-min", help="sign-off's facts of the fast session")
    parser.add_argument("--mode", choices=("func", "shift"), default="func")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    try:
        report(args.flow, args.signoff_max, args.signoff_min, args.mode, args.out)
    except (Unreadable, ValueError, KeyError, OSError) as error:
        print(f"agreement: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
