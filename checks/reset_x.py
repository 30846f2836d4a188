#!/usr/bin/env python3
"""Known control outputs after reset"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import generate  # noqa: E402
from common import RESULTS, CheckError, module_ports, need, netlist_modules, run, snapshot  # noqa: E402

# Half periods in ps of the func clocks, and the minimum reset lengths of the interface
CLOCK_HALF = {"clk": 472, "pclk": 2500}
RESET_CYCLES = {"rst_n": ("clk", 32), "presetn": ("pclk", 4)}
AFTER_CYCLES = 100
ENGINE_OUTPUTS = ["tile_in_ready", "band_out_valid", "band_out_last"]
ENGINE_MODULE = "pyr_engine"


def engine_instances(path, netlist):
    """Engine instances of the top, as its RTL header or its netlist names them"""
    if netlist:
        found = [instance for master, instance in netlist_modules(path).get("pyr_top", []) if master == ENGINE_MODULE]
    else:
        text = re.sub(r"//[^\n]*", "", open(need(path, "RTL")).read())
        found = re.findall(rf"^\s*{ENGINE_MODULE}\s+(\w+)\s*\(", text, re.M)
    if not found:
        raise CheckError(f"{path} instantiates no {ENGINE_MODULE}")
    return sorted(found, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def watched(module, ports, engines):
    """Control outputs of a level, and those of the engines inside the top"""
    if module == "pyr_engine":
        names = ENGINE_OUTPUTS
    else:
        names = [name for name, (direction, _) in sorted(ports.items())
                 if direction == "output" and re.match(r"m_axi_\w*(valid|ready|last)$", name)]
        names += ["irq_done", "apb_pready", "apb_pslverr"]
        names += [f"{engine}.{name}" for engine in engines for name in ENGINE_OUTPUTS]
    missing = [name for name in names if "." not in name and name not in ports]
    if missing:
        raise CheckError(f"{module} has no output {', '.join(missing)}")
    return names


def write_bench(path, module, ports, names):
    clocks = [name for name in CLOCK_HALF if name in ports]
    resets = [name for name in RESET_CYCLES if name in ports]
    declarations, connections = [], []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            declarations.append(f"  wire [{bits - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in clocks or name in resets:
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({bits}'d0)")
    lines = ["// Generated reset bench", "`timescale 1ps/1ps", "module reset_bench;"]
    lines += [f"  logic {name} = 1'b0;" for name in clocks + resets]
    lines += declarations
    lines += [f"  {module} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines.append("  // Run the clocks from the start")
    lines += [f"  always #{CLOCK_HALF[name]} {name} = ~{name};" for name in clocks]
    lines.append("")
    lines.append("  // Release each reset after its minimum length, at a falling edge of its clock")
    for name in resets:
        clock, cycles = RESET_CYCLES[name]
        lines.append(f"  initial begin repeat ({cycles}) @(posedge {clock}); @(negedge {clock}); {name} = 1'b1; end")
    lines.append("")
    lines.append("  // Sample the control outputs at every falling clk edge from the end of the core reset")
    lines.append("  int samples = 0;")
    lines.append("  int unknown = 0;")
    lines.append("  task automatic sample(input string name, input logic value);")
    lines.append("    samples++;")
    lines.append("    if ($isunknown(value)) begin")
    lines.append("      unknown++;")
    lines.append('      $display("reset_bench unknown %0t %s", $time, name);')
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  initial begin")
    lines.append(f"    repeat ({RESET_CYCLES['rst_n'][1]}) @(posedge clk);")
    lines.append(f"    repeat ({AFTER_CYCLES + 1}) begin")
    lines.append("      @(negedge clk);")
    for name in names:
        reference = f"dut.{name}" if "." in name else name
        lines.append(f'      sample("{name}", {reference});')
    lines.append("    end")
    lines.append('    $display("reset_bench checked %0d samples, %0d unknown", samples, unknown);')
    lines.append('    $display("reset_bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(verdict, label, module, sources, views_from, args):
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    if views_from:
        sources = views_from = snapshot(sources, os.path.join(work, "inputs"))
    header = sources[-1] if views_from else need(args.header[module], "RTL")
    ports = module_ports(header, module)
    engines = engine_instances(header, views_from) if module == "pyr_top" else []
    if engines:
        print(f"reset-x: {label}: engines {', '.join(engines)}", flush=True)
    names = watched(module, ports, engines)
    bench = os.path.join(work, "reset_bench.sv")
    write_bench(bench, module, ports, names)
    files = list(sources)
    if views_from:
        views = os.path.join(work, "cells.sv")
        files = [views] + generate(views_from, args.own, views, args.support) + files
    else:
        files = args.models + files
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(os.path.abspath(need(path, "source")) + "\n" for path in files + [bench])

    # Simulate from an unknown state
    log = os.path.join(work, "simulation.log")
    print(f"reset-x: {label}: {len(names)} outputs, simulating ({log})", flush=True)
    start = time.time()
    try:
        status = subprocess.run(shlex.split(args.simulate) + ["reset_bench", file_list, log], timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label} simulation ran past {args.timeout} s")
    print(f"reset-x: {label}: simulation ended with {status} after {time.time() - start:.0f} s", flush=True)
    text = open(log).read()
    summary = re.search(r"^reset_bench checked (\d+) samples, (\d+) unknown$", text, re.M)
    if summary is None or "reset_bench done" not in text:
        tail = "".join(text.splitlines(True)[-5:])
        raise CheckError(f"{label} simulation failed (exit {status}); last lines:\n{tail}")
    verdict.measure(f"{label} simulation", f"exit {status}, see {log}", "exit 0", status == 0)
    expected = len(names) * (AFTER_CYCLES + 1)
    if int(summary.group(1)) != expected:
        raise CheckError(f"{label} took {summary.group(1)} of {expected} samples")

    # Count the unknown samples of each output
    counts = {name: 0 for name in names}
    first = {}
    for found in re.finditer(r"^reset_bench unknown (\d+) (\S+)$", text, re.M):
        counts[found.group(2)] += 1
        first.setdefault(found.group(2), int(found.group(1)))
    for name in names:
        detail = f"{counts[name]} of {AFTER_CYCLES + 1} samples unknown"
        if name in first:
            detail += f", first at {first[name]} ps"
        verdict.measure(f"{label} {name}", detail, "0 unknown", counts[name] == 0)
    return len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=["engine-rtl", "top-rtl", "engine-netlist", "top-netlist"],
                        choices=["engine-rtl", "top-rtl", "engine-netlist", "top-netlist"])
    parser.add_argument("--engine-design", default="designs/pyr_engine.json")
    parser.add_argument("--top-design", default="designs/pyr_top.json")
    parser.add_argument("--engine-netlist", default="build/pyr_engine/synth/pyr_engine.v")
    parser.add_argument("--top-netlist", default="build/pyr_top/synth/pyr_top.v")
    parser.add_argument("--replace", nargs="*", default=[], metavar="RTL=COPY", help="run a copy in place of an RTL file")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tb/cells/*.sv") + glob.glob("tb/macros/*.sv")),
                        help="own views of cells and macros that the RTL instantiates")
    parser.add_argument("--own", nargs="*", default=["tb/cells", "tb/macros"])
    parser.add_argument("--support", nargs="*", default=["tb/macros/sram_behaviour.sv"])
    parser.add_argument("--work", default=os.path.join(RESULTS, "reset_x"))
    parser.add_argument("--simulate", default="tools/simulate.sh", help="command: TOP FILE_LIST LOG")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--name", default="reset-x")
    args = parser.parse_args()

    def body(verdict):
        replaced = dict(item.split("=", 1) for item in args.replace)
        designs = {}
        for module, path in (("pyr_engine", args.engine_design), ("pyr_top", args.top_design)):
            files = json.load(open(need(path, "design description")))["files"]
            designs[module] = [replaced.get(name, name) for name in files]
        args.header = {module: next(name for name in files if name.endswith(f"/{module}.sv"))
                       for module, files in designs.items()}
        counted = 0
        for level in args.levels:
            module = "pyr_engine" if level.startswith("engine") else "pyr_top"
            if level.endswith("rtl"):
                counted += simulate(verdict, level, module, designs[module], None, args)
            else:
                netlists = [args.engine_netlist] + ([args.top_netlist] if module == "pyr_top" else [])
                counted += simulate(verdict, level, module, netlists, netlists, args)
        return verdict.finish(f"{counted} outputs over {', '.join(args.levels)}")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())
