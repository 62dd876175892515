#!/usr/bin/env python3
"""Writes the bad cases of scripts/macro_clock_table.py into this folder."""

import pathlib

HEADER = "corner\tmacro\toffset_ps\tdriver_cells\tdriver_delay_ps\tslew_ps\tgating_slack_ps\tinput_hold_slack_ps"
FOLDER = pathlib.Path(__file__).resolve().parent


def rows(corner):
    lines = [HEADER]
    for link in range(3):
        for candidate in range(4):
            for kind in ("desc", "image"):
                name = f"g_link[{link}].u_link.g_candidate[{candidate}].u_{kind}.u_macro"
                lines.append(f"{corner}\t{name}\t-12.0\tICGx1_ASAP7_75t_R+BUFx16f_ASAP7_75t_SL\t50.0\t20.0\t150.0\t30.0")
    return lines


def write(case, change=None):
    folder = FOLDER / case
    folder.mkdir(exist_ok=True)
    for corner in ("SS", "FF", "TT"):
        lines = rows(corner)
        if change:
            lines = change(corner, lines)
        (folder / f"{corner}.tsv").write_text("\n".join(lines) + "\n")


# a macro behind the registers' mean at FF
write("late_macro", lambda corner, lines: lines[:5] + [lines[5].replace("\t-12.0\t", "\t3.0\t")] + lines[6:]
      if corner == "FF" else lines)
# a macro clock pin at 75 ps of slew at TT
write("slow_edge", lambda corner, lines: lines[:2] + [lines[2].replace("\t20.0\t", "\t75.0\t")] + lines[3:]
      if corner == "TT" else lines)
# a table that lost a macro
write("missing_macro", lambda corner, lines: lines[:-1] if corner == "SS" else lines)
# macros on leaf buffers, with no gating check
write("no_gate", lambda corner, lines: [line.replace("\t150.0\t", "\tNA\t") for line in lines])
