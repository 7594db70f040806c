#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

# Filler, decap and tap cells carry no logic, so the share counts placed standard cells alone.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

if len(sys.argv) != 2:
    sys.exit("usage: check_vt.py NETLIST.v")

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*((\w+)_ASAP7_75t_(\w+?))\s+\\?\S+\s*\(", text, re.MULTILINE)
if not cells:
    sys.exit("FAIL: no ASAP7 cell instance found in " + sys.argv[1])

flavours = Counter(flavour for _, _, flavour in cells)
unknown = set(flavours) - {"L", "R", "SL", "SRAM"}
if unknown:
    sys.exit("FAIL: unknown cell flavour " + " ".join(sorted(unknown)))

physical = Counter(flavour for _, base, flavour in cells if PHYSICAL_ONLY.match(base))
logic = flavours - physical
total = sum(logic.values())
if total == 0:
    sys.exit("FAIL: no standard cell other than filler, decap and tap cells in " + sys.argv[1])

share = 100.0 * logic["SL"] / total
print("standard cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.1f%%" % (total, logic["L"], logic["R"], logic["SL"], share))
print("filler, decap and tap cells %d, not counted" % sum(physical.values()))
if share > LIMIT_PCT:
    sys.exit("FAIL: SLVT share %.1f%% is over %.0f%%" % (share, LIMIT_PCT))
print("PASS")
