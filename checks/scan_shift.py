#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import generate  # noqa: E402
from common import RESULTS, CheckError, module_ports, need, netlist_modules, run, snapshot  # noqa: E402

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
HELD_HIGH = ("scan_en", "test_mode")
# Known bits that a chain must carry unchanged before its length counts as measured
LEAST_COMPARED = 128


def read_summary(path):
    with open(need(path, "scan chain summary")) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "chain" not in rows[0] or "length" not in rows[0]:
        raise CheckError(f"{path} has no chain and length columns")
    return {int(row["chain"]): row for row in rows}


def read_table(path):
    """Flops of each chain: {chain: [(position, flop, inverted)]}, without the rows that stand for an engine chain"""
    with open(need(path, "scan chain table")) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "position", "flop", "inverted"} <= set(rows[0]):
        raise CheckError(f"{path} has no chain, position, flop and inverted columns")
    chains = {}
    for row in rows:
        if row["position"] == "-":
            continue
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["flop"], int(row["inverted"])))
    return chains


def tabled_flops(table, engine_table, summary):
    """Hierarchical name, chain, position and inversion of every tabled flop of a level"""
    flops = [(flop, chain, position, inverted) for chain, rows in table.items() for position, flop, inverted in rows]
    for chain, row in sorted(summary.items()):
        found = re.match(r"(u_engine\d+)/scan_in\[(\d+)\]", row["first"]) if row["length"] == "-" else None
        if found and engine_table is not None:
            flops += [(f"{found.group(1)}.{flop}", chain, position, inverted)
                      for position, flop, inverted in engine_table.get(int(found.group(2)), [])]
    return flops


def expected_chains(summary, engine_summary=None):
    """Length and output inversion that each chain should show at its ports"""
    chains = {}
    for chain, row in sorted(summary.items()):
        if row["length"] != "-":
            chains[chain] = (int(row["length"]), int(row["output_inverted"]))
            continue
        found = re.match(r"u_engine(\d+)/scan_in\[(\d+)\]", row["first"])
        if not found or engine_summary is None:
            raise CheckError(f"chain {chain} has no length and goes through no engine chain: {row['first']}")
        inner = engine_summary.get(int(found.group(2)))
        if inner is None:
            raise CheckError(f"chain {chain} goes through engine chain {found.group(2)}, which the engine has not")
        chains[chain] = (int(inner["length"]), int(inner["output_inverted"]))
    return chains


def reference(name):
    """A bench reference to a flop of the netlist, by its escaped instance name"""
    if re.match(r"u_engine\d+\.", name):
        engine, flop = name.split(".", 1)
        return f"dut.{engine}.\\{flop} .QN"
    return f"dut.\\{name} .QN"


def write_bench(path, module, ports, cycles, pattern_file, flops):
    width = ports["scan_in"][1]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name in CLOCKS or name == "scan_in":
            connections.append(f".{name}({name})")
        elif name in RESETS or name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({bits}'d0)")
    joined = ",\n    ".join(connections)
    shown = "\n".join(f'    $display("scan_flop {index} %b", {reference(name)});' for index, (name, _, _, _) in enumerate(flops))
    text = f"""// Generated scan shift bench
`timescale 1ps/1ps
module scan_bench;
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [CYCLES];

  {module} dut (
    {joined}
  );

  // Shift one pattern bit a cycle at the shift period and show the outputs after each edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4000;
      clk = 1'b1;
      pclk = 1'b1;
      #5000;
      clk = 1'b0;
      pclk = 1'b0;
      #1000;
      $display("scan_bench %0d %b", cycle, scan_out);
    end
    // Show the state of every tabled flop after the last edge
{shown}
    $display("scan_bench done");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def measure(pattern, observed, chain, most):
    """Shortest length and inversion under which the output repeats the input, if any"""
    inputs = [bits[chain] for bits in pattern]
    outputs = [bits[chain] for bits in observed]
    for length in range(1, most + 1):
        compared = [(outputs[cycle], inputs[cycle - length + 1]) for cycle in range(length - 1, len(outputs))]
        if len(compared) < LEAST_COMPARED:
            break
        if any(out not in "01" for out, _ in compared):
            continue
        for inverted in (0, 1):
            if all(int(out) == int(bit) ^ inverted for out, bit in compared):
                return length, inverted, len(compared)
    unknown = sum(out not in "01" for out in outputs[-LEAST_COMPARED:])
    return None, None, unknown


def netlist_flops(netlists, module):
    """Names of the instances of a level, engines' by their copies"""
    modules = {}
    for path in netlists:
        modules.update(netlist_modules(path))
    names = set()
    for master, instance in modules.get(module, []):
        if master == "pyr_engine" and "pyr_engine" in modules:
            names |= {f"{instance}.{inner}" for _, inner in modules["pyr_engine"]}
        else:
            names.add(instance)
    return names


def run_level(verdict, label, netlists, module, summary, engine_summary, tables, args):
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    given = netlists
    netlists = snapshot(netlists, os.path.join(work, "inputs"))
    ports = module_ports(netlists[-1], module)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{module} in {given[-1]} has no scan_in or scan_out")
    summary_rows = read_summary(summary)
    chains = expected_chains(summary_rows, read_summary(engine_summary) if engine_summary else None)
    flops = tabled_flops(read_table(tables[0]), read_table(tables[1]) if len(tables) > 1 else None, summary_rows)
    present = netlist_flops(netlists, module)
    absent = [name for name, _, _, _ in flops if name not in present]
    verdict.measure(f"{label} tabled flops in the netlist", f"{len(flops) - len(absent)} of {len(flops)}"
                    + (f", first absent {absent[0]}" if absent else ""), "all", not absent)
    flops = [flop for flop in flops if flop[0] in present]
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)):
        verdict.measure(f"{label} chains in the summary", f"{len(chains)} ({min(chains)} to {max(chains)})",
                        f"one for each of {width} scan ports", False)
        chains = {chain: value for chain, value in chains.items() if 0 <= chain < width}
    cycles = max(length for length, _ in chains.values()) + 2 * LEAST_COMPARED

    # Draw a pattern for every chain and write the bench
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        handle.writelines("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in pattern)
    bench = os.path.join(work, "scan_bench.sv")
    write_bench(bench, module, ports, cycles, pattern_file, flops)
    views = os.path.join(work, "cells.sv")
    own = generate(netlists, args.own, views, args.support)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(os.path.abspath(path) + "\n" for path in [views] + own + netlists + [bench])

    # Simulate from an unknown state
    log = os.path.join(work, "simulation.log")
    print(f"scan-shift: {label}: {len(chains)} chains, {cycles} shift cycles, simulating ({log})", flush=True)
    start = time.time()
    try:
        status = subprocess.run(shlex.split(args.simulate) + ["scan_bench", file_list, log],
                                timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label} simulation ran past {args.timeout} s")
    print(f"scan-shift: {label}: simulation ended with {status} after {time.time() - start:.0f} s", flush=True)
    lines = [line.split() for line in open(log) if line.startswith("scan_bench")]
    if status != 0 or ["scan_bench", "done"] not in lines:
        tail = "".join(open(log).readlines()[-5:])
        raise CheckError(f"{label} simulation failed (exit {status}); last lines:\n{tail}")
    observed = [list(reversed(words[2])) for words in lines if len(words) == 3]
    states = {int(words[1]): words[2] for words in (line.split() for line in open(log) if line.startswith("scan_flop "))}
    if len(states) != len(flops):
        raise CheckError(f"{label} bench showed {len(states)} of {len(flops)} flops")
    if len(observed) != cycles or any(len(bits) != width for bits in observed):
        raise CheckError(f"{label} bench printed {len(observed)} of {cycles} cycles")

    # Compare each chain's output with its input
    for chain, (length, inverted) in sorted(chains.items()):
        found, parity, compared = measure(pattern, observed, chain, cycles)
        if found is None:
            verdict.measure(f"{label} chain {chain}", f"no length repeats the input ({compared} unknown bits at the end)",
                            f"length {length}, inversion {inverted}", False)
        else:
            verdict.measure(f"{label} chain {chain}", f"length {found}, inversion {parity} over {compared} bits",
                            f"length {length}, inversion {inverted}", (found, parity) == (length, inverted))

    # Hold each flop's state to its tabled position and inversion: it holds the input of as many edges ago
    last = cycles - 1
    wrong = {}
    for index, (name, chain, position, inverted) in enumerate(flops):
        held = states[index]
        expected = pattern[last - position][chain] ^ inverted if position <= last else None
        if held not in "01" or expected is None or 1 - int(held) != expected:
            wrong.setdefault(chain, []).append(name)
    tabled = {}
    for _, chain, _, _ in flops:
        tabled[chain] = tabled.get(chain, 0) + 1
    for chain, (length, _) in sorted(chains.items()):
        count = tabled.get(chain, 0)
        misplaced = wrong.get(chain, [])
        verdict.measure(f"{label} chain {chain} flops", f"{count - len(misplaced)} of {count} tabled hold their bit"
                        + (f", first off {misplaced[0]}" if misplaced else ""), f"all, and {length} tabled",
                        not misplaced and count == length)
    return len(chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-netlist", default="build/pyr_engine/placed.v")
    parser.add_argument("--engine-summary", default="build/pyr_engine/scan_chains_summary.tsv")
    parser.add_argument("--top-netlist", default="build/pyr_top/placed.v")
    parser.add_argument("--top-summary", default="build/pyr_top/scan_chains_summary.tsv")
    parser.add_argument("--engine-table", default="build/pyr_engine/scan_chains.tsv")
    parser.add_argument("--top-table", default="build/pyr_top/scan_chains.tsv")
    parser.add_argument("--levels", nargs="+", default=["engine", "top"], choices=["engine", "top"])
    parser.add_argument("--work", default=os.path.join(RESULTS, "scan_shift"))
    parser.add_argument("--simulate", default="tools/simulate.sh", help="command: TOP FILE_LIST LOG")
    parser.add_argument("--own", nargs="*", default=["tb/cells", "tb/macros"], help="folders of own simulation views")
    parser.add_argument("--support", nargs="*", default=["tb/macros/sram_behaviour.sv"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a level")
    parser.add_argument("--name", default="scan-shift")
    args = parser.parse_args()

    def body(verdict):
        counted = 0
        if "engine" in args.levels:
            counted += run_level(verdict, "engine", [args.engine_netlist], "pyr_engine", args.engine_summary, None,
                                 [args.engine_table], args)
        if "top" in args.levels:
            counted += run_level(verdict, "top", [args.engine_netlist, args.top_netlist], "pyr_top", args.top_summary,
                                 args.engine_summary, [args.top_table, args.engine_table], args)
        return verdict.finish(f"{counted} chains of {', '.join(args.levels)} on {args.engine_netlist}"
                              + (f" and {args.top_netlist}" if "top" in args.levels else ""))

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())
