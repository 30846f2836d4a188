#!/usr/bin/env python3
"""Netlist with one wrong gate"""

import re
import sys

# Swap one gate for another of the same pins, so that the logic changes and the wiring does not
SWAPS = [("AND2x2", "OR2x2"), ("XOR2xp5", "XNOR2xp5"), ("XOR2x2", "XNOR2x2"), ("NAND2x1", "NOR2x1")]
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for old, new in SWAPS:
    match = re.search(rf"^(\s*){old}(_ASAP7_75t_[A-Z]+)(\s+\S+)", text, re.M)
    if match:
        text = text[:match.start()] + f"{match.group(1)}{new}{match.group(2)}{match.group(3)}" + text[match.end():]
        print(f"break_netlist: {match.group(3).strip()} changed from {old} to {new}")
        break
else:
    sys.exit("break_netlist: no gate to swap")
open(target, "w").write(text)
