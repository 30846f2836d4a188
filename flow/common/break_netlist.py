#!/usr/bin/env python3
"""Netlist with one wrong gate"""

import re
import sys

# Swap one gate for another of the same pins, so that the logic changes and the wiring does not
SWAPS = [("AND2x2", "OR2x2"), ("XOR2xp5", "XNOR2xp5"), ("XOR2x2", "XNOR2x2"), ("NAND2x1", "NOR2x1")]
arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
# With --at-register, the gate is one whose output a register's D pin takes, so that the difference shows in one cycle
at_register = "--at-register" in sys.argv[1:]
source, target = arguments
text = open(source).read()
register_inputs = set(re.findall(r"\.D\(([^()\s]+)\)", text)) if at_register else None
for old, new in SWAPS:
    for match in re.finditer(rf"^(\s*){old}(_ASAP7_75t_[A-Z]+)(\s+\S+)\s*\(([^;]*)\);", text, re.M):
        output = re.search(r"\.Y\(([^()\s]+)\)", match.group(4))
        if register_inputs is not None and (not output or output.group(1) not in register_inputs):
            continue
        text = text[:match.start()] + f"{match.group(1)}{new}{match.group(2)}{match.group(3)}" + text[match.end(3):]
        print(f"break_netlist: {match.group(3).strip()} changed from {old} to {new}")
        break
    else:
        continue
    break
else:
    sys.exit("break_netlist: no gate to swap")
open(target, "w").write(text)
