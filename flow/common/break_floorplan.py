#!/usr/bin/env python3
"""Broken floorplan copies"""

import os
import re
import shutil
import sys

# Copy both placed levels and break them: an engine pin on the west edge, a macro
# unmirrored, the engine's die 0.54 um wider, an engine copy at the wrong orientation and an overlong scan chain.
engine, top, target = sys.argv[1], sys.argv[2], sys.argv[3]
for level, source in (("pyr_engine", engine), ("pyr_top", top)):
    folder = os.path.join(target, level)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "floorplan"))
    os.makedirs(os.path.join(folder, "views"))
    for name in ("placed.def", "scan_chains.tsv", os.path.join("floorplan", "plan.tcl")):
        shutil.copyfile(os.path.join(source, name), os.path.join(folder, name))
    for name in os.listdir(os.path.join(source, "views")) if os.path.isdir(os.path.join(source, "views")) else []:
        if name.endswith(".lef"):
            shutil.copyfile(os.path.join(source, "views", name), os.path.join(folder, "views", name))

path = os.path.join(target, "pyr_engine", "placed.def")
text = open(path).read()
text, pins = re.subn(r"(- band_out_data\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+ (\d+ \) )\S+", r"\g<1>0 \g<2>W", text, count=1, flags=re.S)
text, macros = re.subn(r"( fakeram7_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)
text, outline = re.subn(r"(DIEAREA \( 0 0 \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 540), text, count=1)
open(path, "w").write(text)

path = os.path.join(target, "pyr_top", "placed.def")
text = open(path).read()
text, engines = re.subn(r"(- u_engine1 pyr_engine \+ FIXED \( \d+ \d+ \) )FS", r"\1N", text, count=1)
open(path, "w").write(text)

path = os.path.join(target, "pyr_engine", "scan_chains.tsv")
lines = open(path).readlines()
chain_zero = [line for line in lines[1:] if line.startswith("0\t")]
with open(path, "a") as handle:
    handle.writelines(chain_zero * 2)

# End a top chain on a synchronizer's first stage, found by its name
path = os.path.join(target, "pyr_top", "scan_chains.tsv")
lines = open(path).readlines()
stage = next((line for line in lines[1:] if re.search(r"sync.*stage1", line.split("\t")[2])), None)
if stage:
    chain = stage.split("\t")[0]
    lines.remove(stage)
    last = max(index for index, line in enumerate(lines) if line.split("\t")[0] == chain)
    lines.insert(last + 1, stage)
    open(path, "w").writelines(lines)
    print(f"break_floorplan: chain {chain} now ends on {stage.split(chr(9))[2]}")

print(f"break_floorplan: {pins} pin, {macros} macro, {outline} outline and {engines} engine broken, chain 0 tripled, in {target}")
if not (pins and macros and outline and engines):
    sys.exit("break_floorplan: a fault could not be planted")
