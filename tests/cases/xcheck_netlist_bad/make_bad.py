#!/usr/bin/env python3
"""Writes a copy of a routed netlist whose phy0_trig_ready buffer takes an unknown input."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"\.A\([^)]*\),(\s*)\.Y\(phy0_trig_ready\)\)")
changed, count = pattern.subn(lambda match: ".A(1'bx)," + match.group(1) + ".Y(phy0_trig_ready))", text)
if count != 1:
    sys.exit(f"make_bad: {count} drivers of phy0_trig_ready found in {source}, not one")
open(target, "w").write(changed)
