#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

if len(sys.argv) != 2:
    sys.exit("usage: check_vt.py NETLIST.v")

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(\w+?))\s+\\?\S+\s*\(", text, re.MULTILINE)
if not cells:
    sys.exit("FAIL: no ASAP7 cell instance found in " + sys.argv[1])

flavours = Counter(flavour for _, flavour in cells)
unknown = set(flavours) - {"L", "R", "SL", "SRAM"}
if unknown:
    sys.exit("FAIL: unknown cell flavour " + " ".join(sorted(unknown)))

total = sum(flavours.values())
share = 100.0 * flavours["SL"] / total
print("cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.1f%%" % (total, flavours["L"], flavours["R"], flavours["SL"], share))
if share > LIMIT_PCT:
    sys.exit("FAIL: SLVT share %.1f%% is over %.0f%%" % (share, LIMIT_PCT))
print("PASS")
