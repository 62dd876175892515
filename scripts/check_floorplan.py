#!/usr/bin/env python3
"""Check the floorplan, placement and routed layout of bayamo_tbp against its floorplan and scan plan."""

import argparse
import glob
import json
import math
import os
import re
import sys

from check_verdict import verdict

ASPECT_RANGE = (1.4, 1.6)
MACRO_HALO_UM = 2.0
CHANNEL_RANGE_UM = (8.0, 12.0)
PIN_FACING_CLEARANCE_UM = 4.0
SLIVER_UM = 0.2
TRACK_GRID_UM = 0.048
CHAIN_COUNT = 16
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
TOP_SIGNAL_LAYER = 7
PHY_BAND_UM = 20.0
SCAN_HEAD_UM = 20.0

# A descriptor register of link 2 at the west edge leaves the stager's decode
# of the ac and length fields a path of 150 to 200 um. The released layouts
# keep these registers within 30 um of the entry_length registers, so 50 um
# leaves 20 um of margin and still fails anything west of about x = 105 um.
DESCRIPTOR_STAGER_UM = 50.0

# Each level's utilization at the floorplan (lowest, highest), utilization
# after placement, largest die, the edge and share of its length where the
# TX DMA pins lie, how far the TX DMA pin registers may stand from the east
# core edge and the rows they must keep to (None for any), and a list of pins
# that the level must keep, under the flow folder
LEVELS = {
    "base": {"utilization": (0.60, 0.64), "placed_max": 0.72, "die_max_um2": None,
             "dma": ("top", (2.0 / 3.0 - 0.01, 1.0)), "dma_east_um": 25.0, "dma_rows_um": (75.0, 125.0)},
    "compact": {"utilization": (0.695, 0.72), "placed_max": 0.76, "die_max_um2": 32000.0,
                "dma": ("right", (0.0, 0.5)), "dma_east_um": 20.0, "dma_rows_um": None},
    "fast": {"utilization": (0.61, 0.64), "placed_max": 0.72, "die_max_um2": None,
             "dma": ("top", (2.0 / 3.0 - 0.01, 1.0)), "dma_east_um": 25.0, "dma_rows_um": (75.0, 125.0),
             "pin_list": "bayamo_tbp_fast/pin_boxes.txt"},
}

LINK_COUNT = 3
PHY_PIN_REGISTER = re.compile(r"^g_link\[(\d+)\]\.(u_psdu_pin|u_trigger)\.")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
DMA_PIN_REGISTER = re.compile(r"^u_dma_if\.g_link\[\d+\]\.u_\w+_pin\.")
DESCRIPTOR_REGISTER = re.compile(r"^g_link\[2\]\.u_desc_pin\.(out_data\[(\d+)\]|out_valid)(\$|$)")
STAGER_LENGTH_REGISTER = re.compile(r"^g_link\[2\]\.u_link\.u_stager\.entry_length_q")


# where each port group must lie: edge, and a share of the edge's length
def pin_rules(level):
    return [
        (r"^clk$", "bottom", (0.45, 0.55)),
        (r"^phy\d_", "bottom", (0.0, 1.0)),
        (r"^dma\d_", *LEVELS[level]["dma"]),
        (r"^(qm|axil_|scan_|rst_n$|reg_rst_n$|clk_reg_phase$)", "left", (0.0, 1.0)),
    ]


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": []}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][words[1].replace("\\", "")] = (words[2], place)
            elif section == "PINS" and words[0] == "-":
                pin = {"layers": set(), "place": None, "use": "SIGNAL"}
                design["pins"][words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
            elif section == "PINS" and pin is not None:
                if "LAYER" in words:
                    pin["layers"].add(words[words.index("LAYER") + 1])
                    corners = [float(n) for n in re.findall(r"-?\d+", line.split("LAYER")[1])[1:]]
                    pin.setdefault("shapes", []).append(corners)
                match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    pin["place"] = (float(match.group(2)), float(match.group(3)))
                    pin["orientation"] = match.group(4)
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    design["components"] = {
        name: (master, None if place is None else (place[0] / dbu, place[1] / dbu, place[2]))
        for name, (master, place) in design["components"].items()
    }
    for pin in design["pins"].values():
        if pin["place"]:
            x, y = pin["place"]
            pin["shapes"] = [((x + a) / dbu, (y + b) / dbu, (x + c) / dbu, (y + d) / dbu)
                             for a, b, c, d in pin.get("shapes", [])]
            pin["place"] = (x / dbu, y / dbu)
    rows = design["rows"]
    design["core"] = (
        min(r[0] for r in rows) / dbu,
        min(r[1] for r in rows) / dbu,
        max(r[0] + r[2] * r[3] for r in rows) / dbu,
        max(r[1] for r in rows) / dbu + 0.27,
    )
    return design


def box(sizes, master, place):
    width, height = sizes[master]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def utilization(design, sizes, skip_taps):
    core = design["core"]
    area = 0.0
    for master, _ in design["components"].values():
        if skip_taps and master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def link_of(name):
    match = re.search(r"link\[?(\d)\]?[./]", name)
    return int(match.group(1)) if match else None


def check_macros(design, sizes, errors):
    macros = {n: (m, box(sizes, m, p), p[2]) for n, (m, p) in design["components"].items()
              if m.startswith("fakeram") and p is not None}
    if len(macros) != 24:
        errors.append(f"macros: {len(macros)} placed, not 24")
    core = design["core"]
    for name, (master, (x1, y1, x2, y2), orient) in macros.items():
        if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core[2] + 1e-6 or y2 > core[3] + 1e-6:
            errors.append(f"macros: {name} leaves the core")
        if abs(y1 / TRACK_GRID_UM - round(y1 / TRACK_GRID_UM)) > 1e-3:
            errors.append(f"macros: {name} is off the M4 track grid ({y1:.3f} um)")
        if orient not in ("N", "FN"):
            errors.append(f"macros: {name} is turned ({orient})")
            continue
        # pins lie on the left edge of the master, the right edge once mirrored
        for other, (_, (ox1, oy1, ox2, oy2), _) in macros.items():
            if other == name or oy2 <= y1 or oy1 >= y2:
                continue
            gap = ox1 - x2 if orient == "FN" else x1 - ox2
            if -1e-6 < gap < PIN_FACING_CLEARANCE_UM:
                errors.append(f"macros: pins of {name} face {other} at {gap:.1f} um")
    for name, (_, (x1, y1, x2, y2), _) in macros.items():
        for other, (_, (ox1, oy1, ox2, oy2), _) in macros.items():
            if other != name and oy1 < y2 and oy2 > y1 and 1e-6 < ox1 - x2 < SLIVER_UM:
                errors.append(f"macros: a sliver of {ox1 - x2:.3f} um between {name} and {other}")
    for link in range(3):
        images = [(b, o) for n, (m, b, o) in macros.items() if m == "fakeram_256x64" and link_of(n) == link]
        west = [b for b, o in images if o == "FN"]
        east = [b for b, o in images if o == "N"]
        if len(west) != 2 or len(east) != 2:
            errors.append(f"macros: link {link} image macros are not two mirrored columns of two")
            continue
        channel = min(b[0] for b in east) - max(b[2] for b in west)
        if not CHANNEL_RANGE_UM[0] <= channel <= CHANNEL_RANGE_UM[1]:
            errors.append(f"macros: link {link} pin channel is {channel:.1f} um wide")
        if max(b[3] for b in west + east) < core[3] - 2.2:
            errors.append(f"macros: link {link} image macros are not on the north edge")
    return macros


def check_straps(design, macros, errors):
    for net in ("VDD", "VSS"):
        straps = design["pins"].get(net, {}).get("shapes", [])
        for name, (master, (x1, y1, x2, y2), _) in macros.items():
            if master != "fakeram_256x64":
                continue
            if not any(sx1 >= x1 and sx2 <= x2 and sy1 <= y1 and sy2 >= y2 for sx1, sy1, sx2, sy2 in straps):
                errors.append(f"grid: no M9 strap of {net} runs across {name}")


def check_keepouts(design, sizes, macros, errors):
    halos = [(x1 - MACRO_HALO_UM + 1e-3, y1 - MACRO_HALO_UM + 1e-3, x2 + MACRO_HALO_UM - 1e-3,
              y2 + MACRO_HALO_UM - 1e-3, name) for name, (_, (x1, y1, x2, y2), _) in macros.items()]
    inside = []
    for name, (master, place) in design["components"].items():
        if place is None:
            errors.append(f"placement: {name} is not placed")
            continue
        if master.startswith("fakeram"):
            continue
        x1, y1, x2, y2 = box(sizes, master, place)
        for hx1, hy1, hx2, hy2, macro in halos:
            if x1 < hx2 and x2 > hx1 and y1 < hy2 and y2 > hy1:
                inside.append((name, macro))
    if inside:
        errors.append(f"keep-outs: {len(inside)} cells within {MACRO_HALO_UM} um of a macro, "
                      f"such as {inside[0][0]} at {inside[0][1]}")


def check_pins(design, level, errors):
    x1, y1, x2, y2 = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {"M9"}:
                errors.append(f"pins: supply {name} on {sorted(pin['layers'])}, not M9 only")
            continue
        if not pin["layers"] <= SIGNAL_LAYERS:
            errors.append(f"pins: {name} on {sorted(pin['layers'])}, outside M4 to M7")
        if pin["place"] is None:
            errors.append(f"pins: {name} is not placed")
            continue
        x, y = pin["place"]
        edges = {"bottom": y - y1 < 1.0, "top": y2 - y < 1.0, "left": x - x1 < 1.0, "right": x2 - x < 1.0}
        for pattern, edge, (low, high) in pin_rules(level):
            if re.search(pattern, name):
                along = (x - x1) / (x2 - x1) if edge in ("bottom", "top") else (y - y1) / (y2 - y1)
                if not edges[edge] or not low - 1e-6 <= along <= high + 1e-6:
                    errors.append(f"pins: {name} at ({x:.2f}, {y:.2f}) is not on its stretch of the {edge} edge")
                break
        else:
            errors.append(f"pins: {name} belongs to no edge")


# The level keeps another level's pins: each signal pin of the layout must be
# in the list, with the same layer and box.
def check_pin_list(design, path, errors):
    listed = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            listed[words[0]] = (words[1], tuple(float(value) for value in words[2:]))
    if not listed:
        errors.append(f"pin list: {path} lists no pin")
        return "none listed"
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    differ = []
    for name, (layer, box) in sorted(listed.items()):
        pin = signal.get(name)
        if pin is None or pin["layers"] != {layer} or len(pin.get("shapes", [])) != 1 \
                or any(abs(a - b) > 0.0005 for a, b in zip(pin["shapes"][0], box)):
            differ.append(name)
    if differ:
        errors.append(f"pin list: {len(differ)} of {len(listed)} listed pins are missing or differ in layer or "
                      f"box, such as {differ[0]}")
    unlisted = sorted(set(signal) - set(listed))
    if unlisted:
        errors.append(f"pin list: {len(unlisted)} signal pins of the layout are not listed, such as {unlisted[0]}")
    return f"{len(listed) - len(differ)} of {len(listed)} listed pins in place, {len(unlisted)} unlisted"


def check_phy_band(design, sizes, band_um, errors):
    south = design["die"][1]
    heights = []
    for name, (master, place) in design["components"].items():
        match = PHY_PIN_REGISTER.match(name)
        if not match or not FLOP_MASTER.match(master) or place is None:
            continue
        heights.append((box(sizes, master, place)[3] - south, name, int(match.group(1))))
    for link in range(LINK_COUNT):
        if not any(entry[2] == link for entry in heights):
            errors.append(f"phy band: no PHY pin register of link {link} is placed")
    if not heights:
        return "none found"

    # The top edge is measured, because the whole cell must lie in the band.
    outside = [entry for entry in heights if entry[0] > band_um + 1e-6]
    worst, worst_name, _ = max(heights)
    if outside:
        errors.append(f"phy band: {len(outside)} of {len(heights)} PHY pin registers reach more than "
                      f"{band_um:.1f} um above the south edge, the worst {worst_name} at {worst:.2f} um")
    return f"{len(heights)}, top edges up to {worst:.2f} um above the south edge ({worst_name})"


def check_scan(design, chains_path, errors):
    with open(chains_path) as text:
        chains = json.load(text)["chains"]
    lengths = [chain["length"] for chain in chains]
    if len(chains) != CHAIN_COUNT:
        errors.append(f"scan: {len(chains)} chains, not {CHAIN_COUNT}")
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"scan: chain lengths from {min(lengths)} to {max(lengths)}")
    seen = {}
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        if len(flops) != chain["length"]:
            errors.append(f"scan: {chain['scan_in']} lists {len(flops)} flops for a length of {chain['length']}")
        for before, after in zip(chain["cells"], chain["cells"][1:]):
            if before["kind"] == "flop" and after["kind"] == "flop" and before["clock"] != after["clock"]:
                errors.append(f"scan: {chain['scan_in']} passes from {before['clock']} to {after['clock']} "
                              "without a lockup latch")
        for cell in flops:
            seen[cell["instance"]] = seen.get(cell["instance"], 0) + 1
    scan_flops = {n for n, (m, _) in design["components"].items() if m.startswith("SDFH")}
    missing = scan_flops - set(seen)
    if missing:
        errors.append(f"scan: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    extra = [name for name, count in seen.items() if count > 1 or name not in scan_flops]
    if extra:
        errors.append(f"scan: {len(extra)} chain entries that are no scan flop or repeat, such as {extra[0]}")
    plain = sorted(n for n, (m, _) in design["components"].items() if m.startswith("DFF"))
    if any(not re.search(r"sync|divider", name) for name in plain):
        errors.append(f"scan: plain flops other than synchronizers and the divider: {plain[:3]}")
    return lengths


def centre(sizes, master, place):
    x1, y1, x2, y2 = box(sizes, master, place)
    return (x1 + x2) / 2, (y1 + y2) / 2


def flop_count(design):
    return sum(1 for master, _ in design["components"].values() if FLOP_MASTER.match(master))


# Each chain must start next to its scan input, measured from the pin to the
# centre of the first cell in the chain's order.
def check_scan_heads(design, sizes, chains_path, errors):
    with open(chains_path) as text:
        chains = json.load(text)["chains"]
    heads = []
    for chain in chains:
        cells = chain["cells"]
        master, place = design["components"].get(cells[0]["instance"], (None, None)) if cells else (None, None)
        if not cells or cells[0]["kind"] != "flop" or place is None:
            errors.append(f"scan heads: {chain['scan_in']} does not start at a placed flop")
            continue
        pin = design["pins"].get(chain["scan_in"])
        if pin is None or pin["place"] is None:
            errors.append(f"scan heads: {chain['scan_in']} has no placed pin")
            continue
        x, y = centre(sizes, master, place)
        heads.append((math.hypot(x - pin["place"][0], y - pin["place"][1]), chain["scan_in"]))
    if not heads:
        return "none measured"

    far = [head for head in heads if head[0] > SCAN_HEAD_UM + 1e-6]
    worst, worst_pin = max(heads)
    if far:
        errors.append(f"scan heads: {len(far)} of {len(chains)} chains start more than {SCAN_HEAD_UM:.1f} um "
                      f"from their scan input, the worst {worst_pin} at {worst:.2f} um")
    return (f"up to {worst:.2f} um from the scan input ({worst_pin}), "
            f"{len(far)} of {len(chains)} chains over {SCAN_HEAD_UM:.1f} um")


def check_dma_registers(design, sizes, east_um, rows_um, errors):
    east = design["core"][2]
    boxes = sorted((box(sizes, master, place), name) for name, (master, place) in design["components"].items()
                   if DMA_PIN_REGISTER.match(name) and FLOP_MASTER.match(master) and place is not None)
    if not boxes:
        errors.append("dma pin registers: none is placed")
        return "none found"

    # The whole cell must lie in the region, so the west and the row edges are measured.
    far = [(cell, name) for cell, name in boxes if cell[0] < east - east_um - 1e-6]
    if far:
        (x1, y1, _, _), name = far[0]
        errors.append(f"dma pin registers: {len(far)} of {len(boxes)} reach more than {east_um:.0f} um from the east "
                      f"core edge, the farthest west {name} at ({x1:.2f}, {y1:.2f})")
    if rows_um is not None:
        low, high = rows_um
        off = sorted((max(low - cell[1], cell[3] - high), name, cell) for cell, name in boxes
                     if cell[1] < low - 1e-6 or cell[3] > high + 1e-6)
        if off:
            _, name, (x1, y1, _, _) = off[-1]
            errors.append(f"dma pin registers: {len(off)} of {len(boxes)} leave the rows from y {low:.0f} to "
                          f"{high:.0f} um, the farthest out {name} at ({x1:.2f}, {y1:.2f})")
    west = boxes[0][0][0]
    return (f"{len(boxes)}, x {west:.2f} to {max(cell[2] for cell, _ in boxes):.2f} um "
            f"({east - west:.2f} um from the east core edge), "
            f"y {min(cell[1] for cell, _ in boxes):.2f} to {max(cell[3] for cell, _ in boxes):.2f} um")


# Link 2's descriptor registers that its stager decodes in the next cycle:
# the ac and length fields (out_data[15:0]) and out_valid
def check_descriptor_registers(design, sizes, errors):
    stager = [centre(sizes, master, place) for name, (master, place) in design["components"].items()
              if STAGER_LENGTH_REGISTER.match(name) and FLOP_MASTER.match(master) and place is not None]
    registers = []
    for name, (master, place) in design["components"].items():
        match = DESCRIPTOR_REGISTER.match(name)
        if match and FLOP_MASTER.match(master) and place is not None \
                and (match.group(2) is None or int(match.group(2)) < 16):
            registers.append((name, centre(sizes, master, place)))
    if not stager:
        errors.append("descriptor registers: no entry_length register of link 2's stager is placed")
    if len(registers) != 17:
        errors.append(f"descriptor registers: {len(registers)} of the 17 of link 2's out_data[15:0] and out_valid "
                      "are placed")
    if not stager or not registers:
        return "none measured"

    stager_x = sum(x for x, _ in stager) / len(stager)
    stager_y = sum(y for _, y in stager) / len(stager)
    distances = sorted(((math.hypot(x - stager_x, y - stager_y), name) for name, (x, y) in registers), reverse=True)
    far = [entry for entry in distances if entry[0] > DESCRIPTOR_STAGER_UM + 1e-6]
    worst, worst_name = distances[0]
    if far:
        errors.append(f"descriptor registers: {len(far)} of {len(distances)} of link 2 stand more than "
                      f"{DESCRIPTOR_STAGER_UM:.0f} um from its stager's entry_length registers, "
                      f"the worst {worst_name} at {worst:.2f} um")
    return (f"{len(distances)}, up to {worst:.2f} um ({worst_name}) from the centre of the stager's "
            f"entry_length registers at ({stager_x:.2f}, {stager_y:.2f})")


# Rules that hold on the placed and on the routed layout alike. Findings and
# figures name the layout's DEF.
def check_layout(label, design, sizes, chains_path, floorplan_flops, level, errors, figures):
    found = []
    lengths = check_scan(design, chains_path, found)
    flops = flop_count(design)
    if flops != floorplan_flops:
        found.append(f"flops: {flops} flop cells, {floorplan_flops} in floorplan.def")
    rules = LEVELS[level]
    figures[f"scan chains, {label}"] = (f"{len(lengths)} of {min(lengths, default=0)} to {max(lengths, default=0)} "
                                        f"flops, {flops} flop cells against {floorplan_flops} in floorplan.def")
    figures[f"scan heads, {label}"] = check_scan_heads(design, sizes, chains_path, found)
    figures[f"PHY pin registers, {label}"] = check_phy_band(design, sizes, PHY_BAND_UM, found)
    figures[f"TX DMA pin registers, {label}"] = check_dma_registers(
        design, sizes, rules["dma_east_um"], rules["dma_rows_um"], found)
    figures[f"link 2 descriptor registers, {label}"] = check_descriptor_registers(design, sizes, found)
    errors.extend(f"{label}: {finding}" for finding in found)


def check_settings(flow_dir, errors):
    for path in sorted(glob.glob(os.path.join(flow_dir, "**", "*.tcl"), recursive=True)):
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if line.lstrip().startswith("#"):
                    continue
                for layer in re.findall(r"-(?:signal|clock)\s+M\d-M(\d)", line):
                    if int(layer) > TOP_SIGNAL_LAYER:
                        errors.append(f"settings: {os.path.relpath(path, flow_dir)}:{number} routes signals up to M{layer}")
                if "place_pins" in line:
                    for layer in re.findall(r"M(\d)", line):
                        if not 4 <= int(layer) <= TOP_SIGNAL_LAYER:
                            errors.append(f"settings: {os.path.relpath(path, flow_dir)}:{number} puts pins on M{layer}")


def run(folder, flow_dir, platform, level):
    errors = []
    names = ("floorplan.def", "place.def", "scan_chains.json", "final.def", "cts_scan_chains.json")
    paths = {name: os.path.join(folder, name) for name in names}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        return [f"missing {path}" for path in missing], {}
    sizes = lef_sizes(platform)
    floorplan = read_def(paths["floorplan.def"])
    placed = read_def(paths["place.def"])
    routed = read_def(paths["final.def"])
    masters = {master for design in (floorplan, placed, routed) for master, _ in design["components"].values()}
    unknown = masters - set(sizes)
    if unknown:
        return [f"no LEF size for {sorted(unknown)[:3]}"], {}

    start = utilization(floorplan, sizes, skip_taps=True)
    end = utilization(placed, sizes, skip_taps=False)
    core = placed["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    rules = LEVELS[level]
    low, high = rules["utilization"]
    if not low <= start <= high:
        errors.append(f"utilization: {100 * start:.1f}% at the floorplan, not {100 * low:g}% to {100 * high:g}%")
    if end > rules["placed_max"]:
        errors.append(f"utilization: {100 * end:.1f}% after placement")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        errors.append(f"outline: aspect ratio {aspect:.2f}")
    die = placed["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if rules["die_max_um2"] is not None and die_area > rules["die_max_um2"]:
        errors.append(f"outline: die of {die_area:.0f} um2, over {rules['die_max_um2']:.0f} um2")

    macros = check_macros(placed, sizes, errors)
    check_straps(placed, macros, errors)
    check_keepouts(placed, sizes, macros, errors)
    check_pins(placed, level, errors)
    check_settings(flow_dir, errors)
    figures = {
        "core": f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die_area:.0f} um2",
        "utilization": f"{100 * start:.1f}% at the floorplan, {100 * end:.1f}% placed",
    }
    if rules.get("pin_list"):
        figures["pins"] = check_pin_list(placed, os.path.join(flow_dir, rules["pin_list"]), errors)

    floorplan_flops = flop_count(floorplan)
    check_layout("place.def", placed, sizes, paths["scan_chains.json"], floorplan_flops, level, errors, figures)
    check_layout("final.def", routed, sizes, paths["cts_scan_chains.json"], floorplan_flops, level, errors, figures)
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with floorplan.def, place.def, final.def and their scan chain files")
    parser.add_argument("--level", choices=sorted(LEVELS), default="base")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts whose settings are checked")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--self-test", action="store_true",
                        help="the folder is a bad case: pass only if every finding in its expected.txt is reported")
    args = parser.parse_args()

    flow_dir = args.folder if args.self_test else args.flow
    try:
        errors, figures = run(args.folder, flow_dir, args.platform, args.level)
    except Exception as error:
        errors, figures = [f"check could not run: {error!r}"], {}

    return verdict("floorplan", args.folder, args.self_test, errors, figures)


if __name__ == "__main__":
    sys.exit(main())
