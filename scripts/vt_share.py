#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the SoC leakage budget of at most 25% of cells."""
import re
import sys

LIMIT_PERCENT = 25.0

if len(sys.argv) != 2:
    print("usage: vt_share.py NETLIST")
    sys.exit(2)

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_([A-Z]+))\s+\S+\s*\(")
counts = {}
try:
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                flavour = match.group(2)
                counts[flavour] = counts.get(flavour, 0) + 1
except OSError as error:
    print(f"vt_share: {error}")
    print("VT SHARE FAIL")
    sys.exit(1)

total = sum(counts.values())
if total == 0:
    print("vt_share: no ASAP7 cell found")
    print("VT SHARE FAIL")
    sys.exit(1)

# suffixes: L LVT, R RVT, SL SLVT, SRAM the SRAM flavour
for flavour, count in sorted(counts.items()):
    print(f"{flavour:5s} {count:7d} {100.0 * count / total:6.2f}%")
slvt = 100.0 * counts.get("SL", 0) / total
print(f"SLVT share {slvt:.2f}% of {total} cells, limit {LIMIT_PERCENT:.0f}%")
if slvt > LIMIT_PERCENT:
    print("VT SHARE FAIL")
    sys.exit(1)
print("VT SHARE PASS")
