#!/usr/bin/env python3
# ===========================================================================
# sort_supply_pins.py    DEF with each supply net's pins sorted
# ===========================================================================

import re
import sys

PIN = re.compile(r"\( \S+ \S+ \)")

lines = open(sys.argv[1]).read().split("\n")
out = []
index = 0
special = False
while index < len(lines):
    line = lines[index]
    if line.startswith("SPECIALNETS"):
        special = True
    elif line.startswith("END SPECIALNETS"):
        special = False
    if special and line.startswith("    - "):
        pins = PIN.findall(line)
        index += 1
        while index < len(lines) and lines[index].startswith("      ( "):
            pins += PIN.findall(lines[index])
            index += 1
        out.append("    - " + line.split()[1])
        out.extend(sorted(pins))
        continue
    out.append(line)
    index += 1
sys.stdout.write("\n".join(out))
