#!/usr/bin/env python3
"""Noise immunity of the receivers at SS"""

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLY = 0.63
WIDTHS = (10, 20, 40, 80, 150, 300)
VTS = ("rvt", "lvt")
LIBRARY = {"rvt": "R", "lvt": "L"}

# Glitch shape: a linear rise, then the held victim's exponential decay
START_PS = 20.0
RISE_PS = 2.0
DECAY_TAUS = 8.0

# Gates and inputs of the DC transfer sweeps, with the other input tied non-controlling
TRANSFER = [
    ("INVx1", "A", {}),
    ("INVxp67", "A", {}),
    ("NAND2xp5", "A", {"B": 1}),
    ("NAND2xp5", "B", {"A": 1}),
    ("NOR2xp33", "A", {"B": 0}),
    ("NOR2xp33", "B", {"A": 0}),
]

# Receivers of the glitch sweeps: cell, input, other inputs on a quiet low input and on a quiet high one, the
# node that must not reach the next stage's margin, and the thresholds swept. A flop's D, SI and SE, and a clock
# gate's ENA, are watched at the master latch node (MH), which is transparent with CLK low, so a glitch there is
# captured at the next edge.
BOTH = ("rvt", "lvt")
FLOP_D = ({"CLK": 0, "SE": 0, "SI": 0}, {"CLK": 0, "SE": 0, "SI": 1})
FLOP_SI = ({"CLK": 0, "SE": 1, "D": 0}, {"CLK": 0, "SE": 1, "D": 1})
RECEIVERS = [
    ("INVx1", "A", {}, {}, "Y", BOTH),
    ("BUFx2", "A", {}, {}, "Y", BOTH),
    ("NAND2xp5", "A", {"B": 1}, {"B": 1}, "Y", BOTH),
    ("NAND2xp5", "B", {"A": 1}, {"A": 1}, "Y", BOTH),
    ("NOR2xp33", "A", {"B": 0}, {"B": 0}, "Y", BOTH),
    ("NOR2xp33", "B", {"A": 0}, {"A": 0}, "Y", BOTH),
    ("AND2x2", "A", {"B": 1}, {"B": 1}, "Y", BOTH),
    ("OR2x2", "A", {"B": 0}, {"B": 0}, "Y", BOTH),
    ("AO32x1", "A1", {"A2": 1, "A3": 1, "B1": 0, "B2": 0}, {"A2": 1, "A3": 1, "B1": 0, "B2": 0}, "Y", BOTH),
    ("AO32x1", "B1", {"A1": 0, "A2": 0, "A3": 0, "B2": 1}, {"A1": 0, "A2": 0, "A3": 0, "B2": 1}, "Y", BOTH),
    ("OAI22x1", "A1", {"A2": 0, "B1": 1, "B2": 1}, {"A2": 0, "B1": 1, "B2": 1}, "Y", BOTH),
    ("SDFHx1", "D", *FLOP_D, "MH", BOTH),
    ("SDFHx1", "SI", *FLOP_SI, "MH", BOTH),
    ("SDFHx1", "SE", {"CLK": 0, "D": 0, "SI": 1}, {"CLK": 0, "D": 1, "SI": 0}, "MH", BOTH),
    ("ICGx1", "ENA", {"CLK": 0, "SE": 0}, {"CLK": 0, "SE": 0}, "MH", BOTH),
]

# Receivers of the nets over their bar, or within 10% of it, on the routed levels of releases 1.5 and 1.7, in the
# thresholds that those nets drive
OA332_A = {"B1": 1, "B2": 1, "B3": 1, "C1": 1, "C2": 1}
OA332_B = {"A1": 1, "A2": 1, "A3": 1, "C1": 1, "C2": 1}
OA332_C = {"A1": 1, "A2": 1, "A3": 1, "B1": 1, "B2": 1, "B3": 1}
OA331_A = {"B1": 1, "B2": 1, "B3": 1, "C1": 1}
AO32_B2 = {"A1": 0, "A2": 0, "A3": 0, "B1": 1}
AO32_A3 = {"A1": 1, "A2": 1, "B1": 0, "B2": 0}
RECEIVERS += [
    ("SDFHx2", "D", *FLOP_D, "MH", ("rvt",)),
    ("SDFHx2", "SI", *FLOP_SI, "MH", ("rvt",)),
    ("SDFHx4", "D", *FLOP_D, "MH", ("rvt",)),
    ("SDFHx4", "SI", *FLOP_SI, "MH", ("rvt",)),
    ("BUFx3", "A", {}, {}, "Y", BOTH),
    ("BUFx4", "A", {}, {}, "Y", ("rvt",)),
    ("BUFx8", "A", {}, {}, "Y", ("rvt",)),
    ("INVx2", "A", {}, {}, "Y", ("rvt",)),
    ("AND2x2", "B", {"A": 1}, {"A": 1}, "Y", BOTH),
    ("AND2x4", "B", {"A": 1}, {"A": 1}, "Y", ("rvt",)),
    ("OR2x2", "B", {"A": 0}, {"A": 0}, "Y", ("rvt",)),
    ("NAND2x1", "A", {"B": 1}, {"B": 1}, "Y", ("rvt",)),
    ("NAND2x1", "B", {"A": 1}, {"A": 1}, "Y", ("rvt",)),
    ("AO32x1", "A3", AO32_A3, AO32_A3, "Y", ("rvt",)),
    ("AO32x1", "B2", AO32_B2, AO32_B2, "Y", BOTH),
    ("AO32x2", "B2", AO32_B2, AO32_B2, "Y", ("lvt",)),
    ("OA22x2", "A2", {"A1": 0, "B1": 1, "B2": 1}, {"A1": 0, "B1": 1, "B2": 1}, "Y", ("rvt",)),
    ("OAI22x1", "A2", {"A1": 0, "B1": 1, "B2": 1}, {"A1": 0, "B1": 1, "B2": 1}, "Y", ("rvt",)),
    ("OAI22x1", "B2", {"A1": 1, "A2": 1, "B1": 0}, {"A1": 1, "A2": 1, "B1": 0}, "Y", ("rvt",)),
    ("OA331x1", "A2", dict(OA331_A, A1=0, A3=0), dict(OA331_A, A1=0, A3=0), "Y", ("lvt",)),
    ("OA331x1", "A3", dict(OA331_A, A1=0, A2=0), dict(OA331_A, A1=0, A2=0), "Y", ("lvt",)),
    ("OA332x1", "A2", dict(OA332_A, A1=0, A3=0), dict(OA332_A, A1=0, A3=0), "Y", ("rvt",)),
    ("OA332x1", "A3", dict(OA332_A, A1=0, A2=0), dict(OA332_A, A1=0, A2=0), "Y", ("rvt",)),
    ("OA332x1", "B2", dict(OA332_B, B1=0, B3=0), dict(OA332_B, B1=0, B3=0), "Y", ("rvt",)),
    ("OA332x1", "B3", dict(OA332_B, B1=0, B2=0), dict(OA332_B, B1=0, B2=0), "Y", ("rvt",)),
    ("OA332x1", "C2", dict(OA332_C, C1=0), dict(OA332_C, C1=0), "Y", ("rvt",)),
    ("OA332x2", "C2", dict(OA332_C, C1=0), dict(OA332_C, C1=0), "Y", ("rvt",)),
]
# the flop's slave latch is isolated with CLK low, so start it at a rail rather than its metastable point
NODESETS = {cell: ".nodeset v(x1.sh)=0" for cell in ("SDFHx1", "SDFHx2", "SDFHx4")}


class SweepError(Exception):
    pass


def read_cells(path, names):
    """Subcircuits of the kit's schematic netlist, as ngspice needs them"""
    cells = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and words[1] in names:
            current = words[1]
            cells[current] = {"ports": words[2:], "lines": [f".subckt {current} {' '.join(words[2:])}"]}
        elif current and words[0].upper() == ".ENDS":
            cells[current]["lines"].append(".ends")
            current = None
        elif current:
            if not words[0].upper().startswith("M") or len(words) < 6 or words[0].startswith("+"):
                raise SweepError(f"{path}: unparsed device in {current}: {line.strip()}")
            # devices of the compact model must be named N; the width follows from nfin
            kept = [word for word in words[5:] if not word.lower().startswith("w=")]
            cells[current]["lines"].append(" ".join(["N" + words[0][1:]] + words[1:5] + kept))
    missing = sorted(set(names) - set(cells))
    if missing:
        raise SweepError(f"{path} has no subcircuit {', '.join(missing)}")
    return cells


def instance(name, cell, ports, nodes):
    return f"{name} {' '.join(nodes.get(port, port) for port in ports)} {cell}"


def bench(cells, cell, vt, pin, ties, watch, source):
    """The receiver with its input source, tied inputs and a load of two gates"""
    full = f"{cell}_ASAP7_75t_{LIBRARY[vt]}"
    ports = cells[full]["ports"]
    outputs = [port for port in ports if port not in ties and port not in (pin, "VDD", "VSS")]
    if len(outputs) != 1:
        raise SweepError(f"{full}: expected one output among {ports}, found {outputs}")
    nodes = {"VDD": "vdd", "VSS": "0", pin: "in", outputs[0]: "out"}
    nodes.update({port: f"tie_{port.lower()}" for port in ties})
    lines = [source]
    lines += [f"V{port} tie_{port.lower()} 0 {SUPPLY * level}" for port, level in ties.items()]
    lines.append(instance("X1", full, ports, nodes))
    if watch == "Y":
        # two gates of the same kind, driven at the same input
        for index in (2, 3):
            loaded = dict(nodes, **{pin: "out", outputs[0]: f"next{index}"})
            lines.append(instance(f"X{index}", full, ports, loaded))
        node = "v(out)"
    else:
        inverter = f"INVx1_ASAP7_75t_{LIBRARY[vt]}"
        for index in (2, 3):
            lines.append(f"X{index} out vdd 0 next{index} {inverter}")
        node = f"v(x1.{watch.lower()})"
    return "\n".join(lines), node


def ngspice(folder, name, deck):
    path = os.path.join(folder, f"{name}.sp")
    with open(path, "w") as handle:
        handle.write(deck)
    done = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, capture_output=True, text=True, timeout=300)
    if done.returncode != 0:
        raise SweepError(f"ngspice failed on {path}: {(done.stdout + done.stderr).strip()[-300:]}")
    return done.stdout


def prepare(folder, models, osdi, cells_text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\nset num_threads=1\n")
    with open(os.path.join(folder, "cells.sp"), "w") as handle:
        handle.write(cells_text)


def transfer(context, cell, pin, ties, vt):
    """Unity-gain points of one gate's DC transfer and the noise margins between them"""
    template, folder, models, cells = context
    name = f"transfer_{cell}_{pin}_{vt}"
    output = f"{name}.txt"
    source = "VIN in 0 0"
    text, node = bench(cells, cell, vt, pin, ties, "Y", source)
    deck = template.format(models=models, cells="cells.sp", supply=SUPPLY, bench=text, output=output, watch=node)
    ngspice(folder, name, deck)
    points = [tuple(map(float, line.split()[:2])) for line in open(os.path.join(folder, output)) if line.strip()]
    vin = [point[0] for point in points]
    vout = [point[1] for point in points]
    if len(vin) < 100:
        raise SweepError(f"{name}: {len(vin)} points in {output}")
    gain = [(vout[i + 1] - vout[i - 1]) / (vin[i + 1] - vin[i - 1]) for i in range(1, len(vin) - 1)]
    steep = [i + 1 for i, value in enumerate(gain) if value <= -1.0]
    if not steep:
        raise SweepError(f"{name}: the transfer never reaches a gain of -1")
    low, high = steep[0], steep[-1]
    middle = min(range(len(vin)), key=lambda i: abs(vout[i] - vin[i]))
    return {"vil": vin[low], "vih": vin[high], "voh": vout[low], "vol": vout[high],
            "nml": vin[low] - vout[high], "nmh": vout[low] - vin[high], "vm": vin[middle]}


def glitch_source(base, sign, height, width):
    """Piecewise-linear glitch whose time above half its height is the width"""
    tau = (width - RISE_PS / 2.0) / math.log(2.0)
    points = [(0.0, base), (START_PS, base), (START_PS + RISE_PS, base + sign * height)]
    steps = 80
    for step in range(1, steps + 1):
        elapsed = DECAY_TAUS * tau * step / steps
        points.append((START_PS + RISE_PS + elapsed, base + sign * height * math.exp(-elapsed / tau)))
    points[-1] = (points[-1][0], base)
    text = " ".join(f"{moment:.3f}p {level:.6f}" for moment, level in points)
    return f"VIN in 0 PWL({text})", points[-1][0]


def excursion(context, cell, pin, vt, polarity, ties, watch, height, width, tag):
    template, folder, models, cells = context
    base, sign = (0.0, 1.0) if polarity == "rise" else (SUPPLY, -1.0)
    source, end = glitch_source(base, sign, height, width)
    text, node = bench(cells, cell, vt, pin, ties, watch, source)
    deck = template.format(models=models, cells="cells.sp", nodeset=NODESETS.get(cell, ""), supply=SUPPLY,
                           bench=text, stop=f"{end + 200.0:.0f}", watch=node)
    output = ngspice(folder, tag, deck)
    found = re.search(r"^excursion\s*=\s*([-+\d.eE]+)", output, re.M)
    quiet = re.search(r"^quiet\s*=\s*([-+\d.eE]+)", output, re.M)
    if not found or not quiet:
        raise SweepError(f"{folder}/{tag}.sp: no excursion in the output: {output.strip()[-200:]}")
    return float(found.group(1)), float(quiet.group(1))


def immunity(context, receiver, vt, polarity, width, criterion):
    """Least glitch height, by bisection to 1 mV, whose excursion at the watched node reaches the criterion"""
    cell, pin, low_ties, high_ties, watch, _ = receiver
    ties = low_ties if polarity == "rise" else high_ties
    tag = f"glitch_{cell}_{pin}_{vt}_{polarity}_{width}"
    swing, quiet = excursion(context, cell, pin, vt, polarity, ties, watch, SUPPLY, width, tag)
    if min(quiet, SUPPLY - quiet) > 0.1 * SUPPLY:
        raise SweepError(f"{tag}: watched node {watch} rests at {quiet:.3f} V, away from both rails")
    if swing < criterion:
        return None
    low, high = 0.0, SUPPLY
    while high - low > 0.001:
        middle = (low + high) / 2.0
        swing, _ = excursion(context, cell, pin, vt, polarity, ties, watch, middle, width, tag)
        if swing >= criterion:
            high = middle
        else:
            low = middle
    return math.floor(1000.0 * low)


def generate(args):
    begin = time.time()
    pdk = args.pdk
    models = os.path.join(pdk, "models", "ngspice", "7nm_SS.pm")
    osdi = os.path.join(pdk, "models", "osdi", "bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.isfile(path):
            raise SweepError(f"missing {path}")
    names = {cell for cell, _, _ in TRANSFER} | {receiver[0] for receiver in RECEIVERS} | {"INVx1"}
    folders = {}
    cells = {}
    for vt in VTS:
        netlist = os.path.join(pdk, "netlist", f"asap7sc7p5t_28_{LIBRARY[vt]}.cdl")
        cells.update(read_cells(netlist, {f"{name}_ASAP7_75t_{LIBRARY[vt]}" for name in names}))
    cells_text = "\n".join("\n".join(cell["lines"]) for cell in cells.values()) + "\n"
    glitch_template = open(os.path.join(HERE, "glitch.sp")).read()
    transfer_template = open(os.path.join(HERE, "transfer.sp")).read()

    # DC transfer and the receivers' margin
    folder = os.path.join(args.work, "transfer")
    prepare(folder, models, osdi, cells_text)
    context = (transfer_template, folder, models, cells)
    margins = []
    for vt in VTS:
        for cell, pin, ties in TRANSFER:
            result = transfer(context, cell, pin, ties, vt)
            margins.append((cell, pin, vt, result))
            print(f"noise-curves: transfer {cell} {pin} {vt}: NML {1000 * result['nml']:.0f} mV, "
                  f"NMH {1000 * result['nmh']:.0f} mV", flush=True)
    lowest = min(min(result["nml"], result["nmh"]) for _, _, _, result in margins)
    # the margin is the lowest of the gates, rounded down to 10 mV
    margin_mv = 10 * math.floor(100.0 * lowest)
    print(f"noise-curves: lowest margin {1000 * lowest:.0f} mV, receivers' margin {margin_mv} mV", flush=True)

    # Glitch heights that each receiver passes on, by width
    jobs = []
    for receiver in RECEIVERS:
        for vt in receiver[5]:
            for polarity in ("rise", "fall"):
                for width in WIDTHS:
                    jobs.append((receiver, vt, polarity, width))

    def sweep(job):
        receiver, vt, polarity, width = job
        folder = os.path.join(args.work, "glitch", f"{receiver[0]}_{receiver[1]}_{vt}_{polarity}_{width}")
        prepare(folder, models, osdi, cells_text)
        return immunity((glitch_template, folder, models, cells), receiver, vt, polarity, width, margin_mv / 1000.0)

    # start the widest glitches first, since they take the longest to simulate
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        order = sorted(range(len(jobs)), key=lambda index: -jobs[index][3])
        started = {index: pool.submit(sweep, jobs[index]) for index in order}
        bars = [started[index].result() for index in range(len(jobs))]
    curves = {}
    for (receiver, vt, polarity, width), bar in zip(jobs, bars):
        curves.setdefault((receiver[0], receiver[1], vt, polarity), []).append(bar)
    for (cell, pin, vt, polarity), values in curves.items():
        shown = " ".join("-" if value is None else str(value) for value in values)
        print(f"noise-curves: {cell} {pin} {vt} {polarity}: {shown} mV at {', '.join(map(str, WIDTHS))} ps",
              flush=True)

    lines = [f"# generated by checks/noise/curves.py (make noise-curves) from the kit's SS models and cell netlists",
             f"supply_mv\t{1000 * SUPPLY:.0f}",
             f"margin_mv\t{margin_mv}",
             "transfer\tcell\tpin\tvt\tvil_mv\tvih_mv\tvoh_mv\tvol_mv\tnml_mv\tnmh_mv\tvm_mv"]
    for cell, pin, vt, result in margins:
        values = "\t".join(f"{1000 * result[key]:.0f}" for key in ("vil", "vih", "voh", "vol", "nml", "nmh", "vm"))
        lines.append(f"transfer\t{cell}\t{pin}\t{vt}\t{values}")
    lines.append("widths_ps\t" + "\t".join(map(str, WIDTHS)))
    lines.append("curve\tcell\tpin\tvt\tpolarity\twatched\t" + "\t".join(f"h{width}_mv" for width in WIDTHS))
    watched = {(receiver[0], receiver[1]): receiver[4] for receiver in RECEIVERS}
    for (cell, pin, vt, polarity), values in curves.items():
        shown = "\t".join("none" if value is None else str(value) for value in values)
        lines.append(f"curve\t{cell}\t{pin}\t{vt}\t{polarity}\t{watched[(cell, pin)]}\t{shown}")
    lines.append(f"end\t{len(curves)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"noise-curves: {len(curves)} curves of {len(jobs)} sweeps in {time.time() - begin:.0f} s, "
          f"table {args.table}", flush=True)
    return 0


def compare(committed, generated):
    """The committed table against a fresh one, line by line"""
    old = open(committed).read().splitlines()
    new = open(generated).read().splitlines()
    differences = [(index + 1, a, b) for index, (a, b) in enumerate(zip(old, new)) if a != b]
    if len(old) != len(new):
        differences.append((min(len(old), len(new)) + 1, f"{len(old)} lines", f"{len(new)} lines"))
    for number, a, b in differences[:10]:
        print(f"noise-curves-check: line {number} differs: committed '{a}', generated '{b}'")
    if differences:
        print(f"noise-curves-check FAIL: {committed} differs from {generated} in {len(differences)} lines")
        return 1
    print(f"noise-curves-check PASS: {committed} equals {generated}, {len(old)} lines")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--work", help="folder of the decks and their results")
    parser.add_argument("--table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar=("COMMITTED", "GENERATED"))
    args = parser.parse_args()
    try:
        if args.compare:
            return compare(*args.compare)
        if not args.work or not args.table:
            parser.error("--work and --table are needed to generate")
        return generate(args)
    except (SweepError, OSError, subprocess.TimeoutExpired) as error:
        print(f"noise-curves FAIL: cannot decide: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
