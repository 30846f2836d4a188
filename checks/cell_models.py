#!/usr/bin/env python3
"""Simulation views of the kit's cells from Liberty"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import PHYSICAL, PLATFORM, CheckError, netlist_modules, open_text, vt_of  # noqa: E402

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;")
KEPT = {"direction", "function", "next_state", "clocked_on", "clear", "preset", "clear_preset_var1",
        "enable", "data_in", "three_state"}


def read_liberty(path, wanted):
    """Pins, flops and latches of the wanted cells of one Liberty file"""
    cells = {}
    stack = []
    cell = None
    for line in open_text(path):
        bare = re.sub(r'"[^"]*"', '""', line)
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = {"pins": {}, "order": [], "ff": None, "latch": None, "statetable": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and len(stack) == 3:
                if kind == "pin":
                    cell["pins"][name] = {}
                    cell["order"].append(name)
                elif kind in ("ff", "latch"):
                    cell[kind] = {"state": [part.strip() for part in name.split(",")]}
                elif kind == "statetable":
                    cell["statetable"] = True
        elif cell is not None and len(stack) == 3:
            found = ATTRIBUTE.match(line)
            if found and found.group(1) in KEPT:
                kind, name = stack[-1]
                value = found.group(2).strip().strip('"')
                if kind == "pin":
                    cell["pins"][name][found.group(1)] = value
                elif kind in ("ff", "latch"):
                    cell[kind][found.group(1)] = value
        for _ in range(bare.count("{") - (1 if opened else 0)):
            stack.append(("", ""))
        for _ in range(bare.count("}")):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    return cells


def expression(text):
    """A Liberty function in SystemVerilog"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']|\S", text)
    out = []
    previous = None
    for token in tokens:
        if token == "'":
            raise CheckError(f"postfix negation in {text!r} is not read")
        # Join two operands side by side as a product
        starts = re.match(r"[\w(!]", token) is not None
        if starts and previous is not None and re.fullmatch(r"[\w\[\]]+|\)", previous):
            out.append("&")
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    if not out:
        raise CheckError(f"empty function {text!r}")
    return " ".join(out)


def module_text(name, cell):
    if cell["statetable"]:
        raise CheckError(f"{name} is a state table; it needs its own simulation view")
    ports = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    # Hold the state of a flop or a latch
    flop, latch = cell["ff"], cell["latch"]
    if flop and latch:
        raise CheckError(f"{name} has both a flop and a latch")
    if flop or latch:
        group = flop or latch
        state, inverse = group["state"][0], group["state"][1]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = expression(group["clear"]) if "clear" in group else None
        preset = expression(group["preset"]) if "preset" in group else None
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[group.get("clear_preset_var1", "X")]
        if clear:
            lines.append(f"  wire clear_on = {clear};")
        if preset:
            lines.append(f"  wire preset_on = {preset};")
        if flop:
            clock = flop["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {expression(clock)}"
            events = [edge] + (["posedge clear_on"] if clear else []) + (["posedge preset_on"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            body = f"{state} <= {expression(flop['next_state'])};"
            kind = "<="
        else:
            lines.append("  always_latch")
            body = f"if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};"
            kind = "="
        if clear and preset:
            lines.append(f"    if (clear_on && preset_on) {state} {kind} {both};")
            lines.append(f"    else if (clear_on) {state} {kind} 1'b0;")
            lines.append(f"    else if (preset_on) {state} {kind} 1'b1;")
            lines.append(f"    else {body}")
        elif clear or preset:
            lines.append(f"    if ({'clear_on' if clear else 'preset_on'}) {state} {kind} 1'b{0 if clear else 1};")
            lines.append(f"    else {body}")
        else:
            lines.append(f"    {body}")

    # Drive the outputs by their functions
    for pin in ports:
        attributes = cell["pins"][pin]
        if attributes["direction"] != "output":
            continue
        if "three_state" in attributes:
            raise CheckError(f"{name}.{pin} is three-state")
        if "function" not in attributes:
            raise CheckError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def liberty_files(vts):
    paths = []
    for vt in sorted(vts):
        found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")))
        if not found:
            raise CheckError(f"no {vt} Liberty under {PLATFORM}/lib/NLDM")
        paths += found
    return paths


def generate(netlists, own_dirs, output, support=()):
    """Write views of the cells that the netlists use and no own view covers; return the own views used"""
    masters = set()
    defined = set()
    for path in netlists:
        modules = netlist_modules(path)
        defined |= set(modules)
        for instances in modules.values():
            masters |= {master for master, _ in instances}
    masters -= defined
    own = {}
    for folder in own_dirs:
        for path in glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v")):
            own.setdefault(os.path.splitext(os.path.basename(path))[0], path)
    used_own = sorted(own[master] for master in masters if master in own)
    missing = sorted(master for master in masters if master not in own)
    unknown = [master for master in missing if vt_of(master) is None]
    if unknown:
        raise CheckError(f"no view for {', '.join(unknown)}")
    vts = {vt_of(master) for master in missing}
    cells = {}
    for path in liberty_files(vts):
        cells.update(read_liberty(path, set(missing) - set(cells)))
        if len(cells) == len(missing):
            break
    # Give taps, fill and decap, which have no Liberty view, empty views
    for master in missing:
        if master not in cells and PHYSICAL.match(master):
            cells[master] = {"pins": {}, "order": [], "ff": None, "latch": None, "statetable": False}
    absent = sorted(set(missing) - set(cells))
    if absent:
        raise CheckError(f"no Liberty cell for {', '.join(absent)}")
    with open(output, "w") as handle:
        handle.write("// Generated from the kit's Liberty functions\n`timescale 1ps/1ps\n")
        for master in missing:
            handle.write(module_text(master, cells[master]))
    print(f"cell views: {len(missing)} generated into {output}, {len(used_own)} own", flush=True)
    return used_own + list(support) if used_own else used_own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--own", nargs="*", default=["tb/cells", "tb/macros"])
    parser.add_argument("--support", nargs="*", default=["tb/macros/sram_behaviour.sv"], help="files that own views need")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in generate(args.netlist, args.own, args.out, args.support):
            print(path)
    except CheckError as error:
        sys.exit(f"cell views: {error}")


if __name__ == "__main__":
    main()
