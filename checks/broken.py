#!/usr/bin/env python3
"""Broken inputs for the checks"""

import argparse
import json
import os
import re
import sys


def slvt(source, target):
    # Turn every logic cell into its SLVT twin
    text = open(source).read()
    text, count = re.subn(r"(_ASAP7_75t_)(R|L)\b(?=\s)", r"\1SL", text)
    open(target, "w").write(text)
    print(f"broken: {count} cells of {source} turned SLVT in {target}")


def wide_rows(source, target):
    # Give every row a quarter more sites, so that the core grows and utilization falls
    lines = []
    for line in open(source):
        found = re.match(r"(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( .*)", line)
        if found:
            line = f"{found.group(1)}{int(found.group(2)) * 5 // 4}{found.group(3)}\n"
        lines.append(line)
    open(target, "w").writelines(lines)
    print(f"broken: rows of {source} widened in {target}")


def far_engines(source, target, lift):
    # Lift every engine that stands above another, widening each channel
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"(- (u_engine\d+) pyr_engine \+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \))"
    places = {found.group(2): (int(found.group(3)), int(found.group(4))) for found in re.finditer(pattern, text)}
    northern = sorted((name for name, (x, y) in places.items()
                       if any(abs(x - other_x) < units and other_y < y for other_x, other_y in places.values())),
                      key=lambda name: int(name[len("u_engine"):]))
    if not northern:
        sys.exit(f"broken: found no engine above another in {source}")

    def move(found):
        if found.group(2) not in northern:
            return found.group(0)
        return f"{found.group(1)}{int(found.group(4)) + int(lift * units)}{found.group(5)}"

    text = re.sub(pattern, move, text)
    open(target, "w").write(text)
    print(f"broken: {' and '.join(northern)} of {source} lifted by {lift} um in {target}")


def ir_reports(folder, engine, top, volts=0.7, node=5.5):
    # Write an engine report and a top run whose own cells drop past the top's share on VDD
    top_folder = os.path.join(folder, "pyr_top")
    for sub in ("ir", "power"):
        os.makedirs(os.path.join(top_folder, sub), exist_ok=True)

    def ir_check(nets, where):
        worst = max(nets.values())
        return {"status": "pass", "figures": {"ir_drop_pct": {"value": worst}, "ir_drop_mv": {"value": worst * volts * 10}},
                "notes": ["static, with ideal supplies"],
                "items": [{"name": f"drop/{net}", "status": "pass", "text": f"{drop:.5g} % (at most 5), {drop * volts * 10:.3g} mV at {where}"}
                          for net, drop in nets.items()]}

    # Write both reports
    engine_report = {"name": "pyr_engine", "top": "pyr_engine", "not_run": [], "figures": {"power_mw": {"value": 83.13}},
                     "checks": {"ir": ir_check({"VDD": engine, "VSS": engine / 2}, "u_cell (1.0, 1.0)")}}
    top_report = {"name": "pyr_top", "top": "pyr_top", "not_run": [],
                  "checks": {"power": {"status": "pass", "notes": ["each pyr_engine counts with the 83.13 mW of its own run"]},
                             "ir": ir_check({"VDD": node, "VSS": node - 0.5}, "u_engine1 (55.572, 188.321)")}}
    json.dump(engine_report, open(os.path.join(folder, "pyr_engine.json"), "w"), indent=1)
    json.dump(top_report, open(os.path.join(top_folder, "report.json"), "w"), indent=1)

    # Write the instance table and each rail's solve
    cells = [("u_engine0", "pyr_engine"), ("u_engine1", "pyr_engine"), ("u_logic", "BUFx2_ASAP7_75t_R"),
             ("FILLER_0_0", "FILLER_ASAP7_75t_R")]
    with open(os.path.join(top_folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\ttotal_w\n")
        handle.writelines(f"{name}\t{cell}\t0.0\n" for name, cell in cells)
    for net, level, drops in (("VDD", volts, [node - 1, node, top, 0.2]), ("VSS", 0.0, [node - 1.5, node - 0.5, top / 2, 0.1])):
        sign = -1 if level else 1
        with open(os.path.join(top_folder, "ir", f"{net}.log"), "w") as handle:
            handle.write(f"Net              : {net}\nSupply voltage   : {level:.2e} V\n")
        with open(os.path.join(top_folder, "ir", f"{net}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for index, ((name, _), drop) in enumerate(zip(cells, drops)):
                handle.write(f"{name},{net},M1,{10.0 * index:.4f},5.0000,{level + sign * drop / 100 * volts:.6f}\n")
    print(f"broken: {folder} with the engine at {engine}% and the top's own cells at {top}% on VDD, engine nodes at {node}%")


def skipped_flop(source, target, rank=100):
    # Feed a scan flop from the input of the flop before it, dropping that flop from its chain
    text = open(source).read()
    flops = list(re.finditer(r"\bSDFH\w+\s+(\\?\S+)\s*\((?:[^;]*?)\.QN\(([^)]+)\)(?:[^;]*?)\.SI\(([^)]+)\)", text))
    by_output = {found.group(2).strip(): found for found in flops}
    fed = [found for found in flops if found.group(3).strip() in by_output]
    if len(fed) <= rank:
        sys.exit(f"broken: only {len(fed)} scan flops of {source} follow another")
    follower = fed[rank]
    skipped = by_output[follower.group(3).strip()]
    text = text[:follower.start(3)] + skipped.group(3) + text[follower.end(3):]
    open(target, "w").write(text)
    print(f"broken: {follower.group(1)} now takes {skipped.group(3)}, past {skipped.group(1)}, in {target}")


def unreset_output(source, target, signal="band_out_valid"):
    # Drop the reset of an output register, so that it keeps what it held
    lines = open(source).readlines()
    pattern = re.compile(rf"^\s*{signal}\s*<=\s*1'b0;\s*$")
    hits = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        sys.exit(f"broken: {len(hits)} reset assignments of {signal} in {source}")
    del lines[hits[0]]
    open(target, "w").writelines(lines)
    print(f"broken: {signal} of {source} no longer reset, in {target}")


def late_output(source, target):
    # Widen the interrupt's output budget past what the period leaves
    os.makedirs(target, exist_ok=True)
    for name in ("func.sdc", "shift.sdc"):
        text = open(os.path.join(source, name)).read()
        if name == "func.sdc":
            text, count = re.subn(r"(set_output_delay \{\*\}\$core_side -max )470( \[get_ports irq_done\])", r"\g<1>900\2", text)
            if count != 1:
                sys.exit(f"broken: no irq_done output budget in {source}/{name}")
        open(os.path.join(target, name), "w").write(text)
    print(f"broken: irq_done takes 900 ps outside in {target}")


def late_engine(source, target, stages=24):
    # Delay the clock of the last engine through a chain of buffers
    text = open(source).read()
    engines = sorted(re.findall(r"\bpyr_engine\s+u_engine(\d+)\s*\(", text), key=int)
    last = f"u_engine{engines[-1]}" if engines else "an engine"
    found = re.search(rf"\bpyr_engine\s+{last}\s*\(.*?\);", text, re.S) if engines else None
    pin = found and re.search(r"\.clk\(([^)]+)\)", found.group(0))
    if not pin:
        sys.exit(f"broken: no clock pin of {last} in {source}")
    net = pin.group(1).strip()
    instance = found.group(0).replace(pin.group(0), f".clk(late_clock_{stages})")
    chain = [f" wire late_clock_{stage};" for stage in range(1, stages + 1)]
    for stage in range(stages):
        driver = net if stage == 0 else f"late_clock_{stage}"
        chain.append(f" BUFx2_ASAP7_75t_R late_clock_buffer_{stage} (.A({driver}), .Y(late_clock_{stage + 1}));")
    text = text[:found.start()] + "\n".join(chain).lstrip() + "\n " + instance + text[found.end():]
    open(target, "w").write(text)
    print(f"broken: {last}'s clock passes {stages} more buffers from {net} in {target}")


def moved_pin(source, target, pin="band_out_valid"):
    """An abstract with one signal pin shifted by one track"""
    lines = open(source).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif inside and line.strip().startswith("RECT"):
            words = line.split()
            words[2] = f"{float(words[2]) + 0.048:.3f}"
            words[4] = f"{float(words[4]) + 0.048:.3f}"
            lines[index] = line[:len(line) - len(line.lstrip())] + " ".join(words)
            break
    else:
        sys.exit(f"broken: no shape of pin {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"broken: moved pin {pin} by 0.048 um in {target}")


def reshape_die(source, target, outline, label):
    # Give the die a new outline from its lower left corner and its old width and height
    text = open(source).read()
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        sys.exit(f"broken: no DIEAREA in {source}")
    left, bottom, right, top = (int(value) for value in found.groups())
    new_right, new_top = outline(left, bottom, right, top)
    text = text[:found.start()] + f"DIEAREA ( {left} {bottom} ) ( {new_right} {new_top} )" + text[found.end():]
    open(target, "w").write(text)
    print(f"broken: die of {source} made {label} in {target}")


def square_die(source, target):
    # Make the die as high as it is wide
    reshape_die(source, target, lambda left, bottom, right, top: (right, bottom + right - left), "square")


def wide_die(source, target):
    # Make the die half as wide again as it is high
    reshape_die(source, target, lambda left, bottom, right, top: (left + (top - bottom) * 3 // 2, top), "1.5:1")


BREAKERS = {
    "slvt": slvt,
    "rows": wide_rows,
    "channels": lambda source, target: far_engines(source, target, 4.0),
    "scan": skipped_flop,
    "reset": unreset_output,
    "sdc": late_output,
    "clock": late_engine,
    "ir": lambda source, target: ir_reports(target, 0.6, 1.6),
    "aspect": square_die,
    "wide": wide_die,
    "abstract": moved_pin,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(BREAKERS))
    parser.add_argument("source", nargs="?")
    parser.add_argument("target")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    BREAKERS[args.kind](args.source, args.target)


if __name__ == "__main__":
    main()
