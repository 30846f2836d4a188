#!/usr/bin/env python3
"""Broken floorplan copies"""

import os
import re
import shutil
import sys

engine, top, target = sys.argv[1], sys.argv[2], sys.argv[3]
planted, failed = [], []


def plant(text, pattern, replacement, fault, flags=0):
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    (planted if count else failed).append(fault)
    return text


# Copy both placed levels with their plans
for level, source in (("pyr_engine", engine), ("pyr_top", top)):
    folder = os.path.join(target, level)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "floorplan"))
    os.makedirs(os.path.join(folder, "views"))
    names = ["placed.def", "scan_chains.tsv", os.path.join("floorplan", "plan.tcl")]
    if level == "pyr_engine":
        names.append(os.path.join("floorplan", "design.json"))
    for name in names:
        shutil.copyfile(os.path.join(source, name), os.path.join(folder, name))
    print(f"break_floorplan: copied {level} from {source}")

# Take the engine views that were written last, because the top is laid out on either the placed or the routed engine's
views = [os.path.join(engine, folder) for folder in ("views", os.path.join("final", "views"))]
views = [folder for folder in views if os.path.isfile(os.path.join(folder, "pyr_engine.lef"))]
if not views:
    sys.exit(f"break_floorplan: no pyr_engine.lef under {engine}")
views = max(views, key=lambda folder: os.path.getmtime(os.path.join(folder, "pyr_engine.lef")))
for name in os.listdir(views):
    if name.endswith(".lef"):
        shutil.copyfile(os.path.join(views, name), os.path.join(target, "pyr_engine", "views", name))
lef = open(os.path.join(views, "pyr_engine.lef")).read()
engine_width = float(re.search(r"MACRO\s+pyr_engine\b.*?SIZE\s+([\d.]+)\s+BY", lef, re.S).group(1))
print(f"break_floorplan: engine views from {views}")

# Break the engine
path = os.path.join(target, "pyr_engine", "placed.def")
text = open(path).read()
height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
text = plant(text, r"(- band_out_data\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+ (\d+ \) )\S+", r"\g<1>0 \g<2>W",
             "engine pin band_out_data[0] on the west edge", re.S)
text = plant(text, r"( fakeram7_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", "engine macro unmirrored (first FN one at N)")
text = plant(text, r"(DIEAREA \( 0 0 \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 540), "engine die 0.54 um wider")
text = plant(text, r"(u_bank4\S*u_macro1 fakeram7_128x64 \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1080),
             "bank 4 channel 1.08 um narrower (u_macro1 moved west)")
text = plant(text, r"(- rst_n \+ NET .*?\+ (?:PLACED|FIXED) \( \d+ )\d+", lambda m: m.group(1) + str(height - 5000),
             "port group pin rst_n 5 um below the die's top, out of the middle band", re.S)

# Hand bank 1's first fenced cell to bank 0's fence
stranger = re.search(r"- bank1_cells\s+(\S+)", text)
if stranger and stranger.group(1) != "+":
    text = text.replace(stranger.group(0), "- bank1_cells", 1)
    text = plant(text, r"- bank0_cells ", f"- bank0_cells {stranger.group(1)} ", f"bank 1 cell {stranger.group(1)} in bank 0's fence")
else:
    failed.append("a bank 1 cell in bank 0's fence")
open(path, "w").write(text)

# Break the top
path = os.path.join(target, "pyr_top", "placed.def")
text = open(path).read()
# Unmirror the first engine at MX and put a prefetch macro in front of its port group
mirrored = re.search(r"- (u_engine\d+) pyr_engine \+ FIXED \( \d+ \d+ \) FS", text)
engine_name = mirrored.group(1) if mirrored else "u_engine1"
text = plant(text, rf"(- {engine_name} pyr_engine \+ FIXED \( \d+ \d+ \) )FS", r"\1N", f"{engine_name} at R0 instead of MX")
corner = re.search(rf"- {engine_name} pyr_engine \+ FIXED \( (\d+) \d+ \)", text)
if corner:
    front = int(corner.group(1)) + round(engine_width * 1000) + 2000
    text = plant(text, r"(- \S+ fakeram_256x128 \+ FIXED \( )\d+", lambda m: m.group(1) + str(front),
                 f"prefetch macro moved to x {front / 1000:.3f} um, in front of {engine_name}'s port group")
else:
    failed.append(f"a prefetch macro in front of {engine_name}'s port group")
open(path, "w").write(text)

# Triple engine chain 0 in its table
path = os.path.join(target, "pyr_engine", "scan_chains.tsv")
lines = open(path).readlines()
chain_zero = [line for line in lines[1:] if line.startswith("0\t")]
with open(path, "a") as handle:
    handle.writelines(chain_zero * 2)
(planted if chain_zero else failed).append("engine chain 0 tripled, overlong")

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
    planted.append(f"top chain {chain} ends on {stage.split(chr(9))[2]}")
else:
    failed.append("a top chain ending on a synchronizer's first stage")

# Report the faults
for fault in planted:
    print(f"break_floorplan: planted {fault}")
for fault in failed:
    print(f"break_floorplan: could not plant {fault}")
print(f"break_floorplan: {len(planted)} faults in {target}")
if failed:
    sys.exit(1)
