#!/usr/bin/env python3
"""Metal-only fix on the spare gates of a routed level"""

import argparse
import collections
import itertools
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from functional import FULL, HELD, Exact, Simulation, clock_nets, compile_function, leaf, read_netlists, \
    routed_arguments, tcl_word  # noqa: E402
from layout import Layout, read_sizes  # noqa: E402

TIE = "<tie>"
HOLE = "<hole>"


def say(text):
    print(f"metal: {text}", flush=True)


def fail(text):
    sys.exit(f"metal: ERROR: {text}")


def read_spares(path):
    lines = open(path).read().splitlines()
    header = lines[1].split("\t")
    if header[:6] != ["group", "cell", "master", "x", "y", "orient"]:
        fail(f"{path}: unexpected header {header}")
    rows = [line.split("\t") for line in lines[2:] if line.strip()]
    return lines[0], header, rows


def spare_kind(name):
    match = re.fullmatch(r"spare_\d+_([a-z0-9]+)_\d+", name)
    if not match:
        fail(f"spare cell {name} does not follow spare_NN_KIND_I")
    return match.group(1)


class Gates:
    """Output functions of the spare masters, on signatures or truth tables of any width"""

    def __init__(self, library):
        self.library = library
        self.compiled = {}

    def inputs(self, master):
        pins = self.library.cells[master]["pins"]
        return sorted(pin for pin, info in pins.items() if info["direction"] == "input")

    def output(self, master):
        pins = self.library.cells[master]["pins"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output" and info["function"]]
        if len(outputs) != 1:
            fail(f"{master} has {len(outputs)} outputs with a function")
        return outputs[0]

    def evaluate(self, master, values, full):
        key = (master, full)
        if key not in self.compiled:
            code, _ = compile_function(self.library.cells[master]["pins"][self.output(master)]["function"])
            self.compiled[key] = eval(f"lambda v: {code}", {"FULL": full})
        return self.compiled[key](values)


def main():
    parser = argparse.ArgumentParser()
    routed_arguments(parser)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="the spare table with the cells that the fix takes marked")
    parser.add_argument("--top", default="pyr_top")
    parser.add_argument("--held", nargs="+", default=["scan_en", "test_mode"])
    parser.add_argument("--break-gate", action="store_true",
                        help="map the first gate of the fix onto a wrong master, to show that the proof stops")
    args = parser.parse_args()
    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)["fix"]
    report = []
    note = report.append

    # Read the libraries, both netlists and the layout
    library, boxes, old, new = read_netlists(args, say)
    gates = Gates(library)
    layout = Layout(args.def_file, read_sizes(args.lef))

    def place(instance):
        cell = layout.cells.get(old.def_name(instance)) or layout.cells.get(instance)
        if cell is None:
            return None
        return cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2

    def gap(first, second):
        if first is None or second is None:
            return float("inf")
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Find the registers whose next state differs
    say(f"simulating both netlists, half of the patterns with {' '.join(args.held)} at 0")
    old_sim = Simulation(old, library, args.held).run()
    new_sim = Simulation(new, library, args.held).run()
    old_registers = {name: master for name, master in old.registers(library).items() if not name.startswith("spare_")}
    new_registers = new.registers(library)
    if set(old_registers) != set(new_registers):
        fail(f"the netlists' registers differ: {sorted(set(old_registers) ^ set(new_registers))[:4]}")
    changed = [name for name in sorted(old_registers)
               if (old_sim.need(old.pin_net(name, "D"), name) ^ new_sim.need(new.pin_net(name, "D"), name)) & HELD]
    say(f"changed registers: {', '.join(changed) or 'none'}")
    if changed != sorted(settings["registers"]):
        fail(f"expected exactly {settings['registers']} to change, found {changed}")

    # The condition under which the new next state differs, and which way each bit goes
    old_d = {name: old.pin_net(name, "D") for name in changed}
    new_d = {name: new.pin_net(name, "D") for name in changed}
    deltas = {name: old_sim.value[old_d[name]] ^ new_sim.value[new_d[name]] for name in changed}
    condition = deltas[changed[0]]
    if any(delta != condition for delta in deltas.values()):
        fail("the changed bits differ under different conditions, so one decode cannot serve them")
    sense = {}
    for name in changed:
        after = new_sim.value[new_d[name]] & condition
        if after == 0:
            sense[name] = "clear"
        elif after == condition:
            sense[name] = "set"
        else:
            fail(f"{name} takes neither 0 nor 1 throughout the condition")

    # The index decode, from the access register's index bits
    low, high = settings["index_bits"]
    index = FULL
    for bit in range(low, high + 1):
        flop = next((name for name in old_registers if name.startswith(f"{settings['index_register']}[{bit}]$")), None)
        if flop is None:
            fail(f"no flop of {settings['index_register']}[{bit}] in {args.old}")
        stored = leaf(f"flop {flop}")
        index &= stored if (settings["index_value"] >> (bit - low)) & 1 else FULL ^ stored
    if condition & ~index & FULL:
        fail("the changed bits differ outside the index decode")

    # Old nets that the fix may reuse, nearest to the changed registers first
    anchor = tuple(sum(place(name)[axis] for name in changed) / len(changed) for axis in (0, 1))
    clocks = clock_nets(old, library)
    spare_nets = {bits[0] for name, (_, pins) in old.instances.items() if name.startswith("spare_")
                  for bits in pins.values() if bits}
    classes = collections.defaultdict(list)
    for net, value in old_sim.value.items():
        if net.startswith("<") or net in clocks or net in spare_nets or net not in old.driver:
            continue
        inverse = FULL ^ value
        for name in changed:
            if value == old_sim.value[old_d[name]]:
                classes[f"D {name}"].append(net)
            if inverse == old_sim.value[old_d[name]]:
                classes[f"not D {name}"].append(net)
        for label, function in (("index", index), ("condition", condition)):
            if value == function:
                classes[label].append(net)
            elif inverse == function:
                classes[f"not {label}"].append(net)
        if value != condition and index & value == condition:
            classes["enable"].append(net)
        if inverse != condition and index & inverse == condition:
            classes["not enable"].append(net)

    def driver_place(net):
        owner = old.driver[net][0]
        return None if owner == "<port>" else place(owner)

    # Truth tables over every leaf of both cones, reset included; signatures only suggest a fix
    exact = {mode: (Exact(new, library, held, settings["leaves"]), Exact(old, library, held, settings["leaves"]))
             for held, mode in ((args.held, "functional"), ((), "test"))}

    index_outputs = {}
    for bit in range(low, high + 1):
        flop = next(name for name in old_registers if name.startswith(f"{settings['index_register']}[{bit}]$"))
        pin = next(pin for pin in old.instances[flop][1] if old.driver.get(old.pin_net(flop, pin)) == (flop, pin))
        index_outputs[old.pin_net(flop, pin)] = (settings["index_value"] >> (bit - low)) & 1

    def holds(name, net, label):
        """Whether an old net has its class's function exactly, in functional mode"""
        new_exact, old_exact = exact["functional"]
        nets = [net, old_d[name]] + list(index_outputs)
        supports = [new_exact.support(new_d[name])] + [old_exact.support(each) for each in nets]
        if any(support is None for support in supports):
            return False
        order = sorted(set().union(*supports))
        full = (1 << (1 << len(order))) - 1
        value = old_exact.table(net, order)
        before = old_exact.table(old_d[name], order)
        decode = full
        for output, one in index_outputs.items():
            table = old_exact.table(output, order)
            inverted = old_exact.leaf(output)[1]
            decode &= table if one != inverted else full ^ table
        flips = before ^ new_exact.table(new_d[name], order)
        if decode & flips != flips:
            return False
        if label.startswith("not "):
            value ^= full
            label = label[4:]
        kind = label.split()[0]
        if kind == "D":
            return value == before
        if kind == "index":
            return value == decode
        if kind == "condition":
            return value == flips
        return decode & value == flips

    # Each bit draws on its own D net and the decode, the nearest few nets of each kind proved exactly
    shared = ["index", "not index", "condition", "not condition", "enable", "not enable"]
    vocabulary = {}
    note("Old nets the fix may reuse (nearest first, distance in um from the changed registers)")
    for name in changed:
        vocabulary[name] = {}
        for label in [f"D {name}", f"not D {name}"] + shared:
            nets = sorted(classes.get(label, []), key=lambda net: (gap(driver_place(net), anchor), net))
            kept = [net for net in nets[:settings["tries"]] if holds(name, net, label)][:settings["candidates"]]
            for net in kept:
                vocabulary[name][net] = label
                note(f"  {label}: {net} ({gap(driver_place(net), anchor) / 1000:.1f})")
    say(", ".join(f"{len(nets)} old nets for {name}" for name, nets in vocabulary.items()))

    # The nearest spare group, and its kinds
    comment, header, rows = read_spares(args.spares)
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[0]].append(row)
    distance = {group: gap((sum(float(row[3]) for row in members) / len(members) * 1000,
                            sum(float(row[4]) for row in members) / len(members) * 1000), anchor)
                for group, members in groups.items()}
    group = min(groups, key=lambda key: (distance[key], key))
    members = groups[group]
    kinds = collections.Counter(spare_kind(row[1]) for row in members if spare_kind(row[1]) not in ("tie", "flop"))
    masters = {spare_kind(row[1]): row[2] for row in members}
    tie_cell = next(row[1] for row in members if spare_kind(row[1]) == "tie")
    say(f"nearest group {group}, {distance[group] / 1000:.1f} um from the changed registers: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Search each bit's fix: one gate, then two, each input an old net, the tie or the first gate
    def forms(signals, with_hole):
        found = []
        for kind in sorted(kinds):
            master = masters[kind]
            pins = gates.inputs(master)
            choices = list(signals) + [TIE] + ([HOLE] if with_hole else [])
            for assignment in itertools.product(choices, repeat=len(pins)):
                holes = assignment.count(HOLE)
                if (with_hole and holes != 1) or assignment.count(TIE) == len(pins):
                    continue
                found.append((kind, master, dict(zip(pins, assignment))))
        return found

    def value_of(form, signatures, hole=0):
        kind, master, pins = form
        values = {pin: hole if net == HOLE else 0 if net == TIE else signatures[net] for pin, net in pins.items()}
        return gates.evaluate(master, values, FULL)

    # Fewest gates first, then fewest old nets to reroute, pins to cut and wire to the reused nets
    def cost(solution):
        used = {net for form in solution for net in form[2].values() if net not in (TIE, HOLE)}
        cut = sum(1 for form in solution for net in form[2].values() if net != TIE)
        return (len(solution), len(used), cut, sum(gap(driver_place(net), anchor) for net in used))

    def differing(name, gates_of_fix, mode):
        """Rows in which the gates, each (master, pins) in order, differ from the new synthesis"""
        new_exact, old_exact = exact[mode]
        used = sorted({net for _, pins in gates_of_fix for net in pins.values() if net not in (TIE, HOLE)})
        supports = [new_exact.support(new_d[name])] + [old_exact.support(net) for net in used]
        if any(support is None for support in supports):
            fail(f"{name}: a cone has more than {settings['leaves']} leaves in {mode} mode, so the proof cannot run")
        order = sorted(set().union(*supports))
        full = (1 << (1 << len(order))) - 1
        tables = {net: old_exact.table(net, order) for net in used}
        value = None
        for master, pins in gates_of_fix:
            inputs = {pin: value if net == HOLE else 0 if net == TIE else tables[net] for pin, net in pins.items()}
            value = gates.evaluate(master, inputs, full)
        return len(order), bin(value ^ new_exact.table(new_d[name], order)).count("1")

    solutions = {}
    for name in changed:
        target = new_sim.value[new_d[name]]
        signatures = {net: old_sim.value[net] for net in vocabulary[name]}
        first_values = collections.defaultdict(list)
        for form in forms(vocabulary[name], False):
            first_values[value_of(form, signatures)].append(form)
        last_forms = forms(vocabulary[name], True)
        say(f"{name}: {len(first_values)} one-gate functions, {len(last_forms)} forms on a first gate")
        proved = []
        refused = 0
        for size in range(1, settings["gates"] + 1):
            if size == 1:
                found = [(form,) for form in first_values.get(target, [])]
            else:
                found = [(first, last) for last in last_forms for value, firsts in first_values.items()
                         if value_of(last, signatures, value) == target for first in firsts]
            found.sort(key=cost)
            for solution in found[:settings["tries"]]:
                if differing(name, [(form[1], form[2]) for form in solution], "functional")[1]:
                    refused += 1
                else:
                    proved.append(solution)
            if proved:
                break
        if not proved:
            fail(f"no fix of {name} with at most {settings['gates']} gates of group {group} holds over its truth table")
        solutions[name] = proved
        say(f"{name}: {len(proved)} fixes of {len(proved[0])} gates proved, {refused} that signatures suggested refused")
        note(f"Fixes of {name}: {len(proved)} of {len(proved[0])} gates proved, {refused} suggested and refused")

    # Take the cheapest choice for every bit that fits the group
    best = None
    for choice in itertools.product(*(solutions[name] for name in changed)):
        need = collections.Counter(form[0] for solution in choice for form in solution)
        if any(need[kind] > kinds[kind] for kind in need):
            continue
        key = (sum(len(solution) for solution in choice),
               len({net for solution in choice for form in solution for net in form[2].values()
                    if net not in (TIE, HOLE)}),
               sum(cost(solution)[3] for solution in choice))
        if best is None or key < best[0]:
            best = (key, choice)
    if best is None:
        fail(f"the fixes do not fit group {group}")
    choice = dict(zip(changed, best[1]))

    # Give each gate a spare cell of its kind, nearest to the register it feeds
    free = collections.defaultdict(list)
    for row in members:
        free[spare_kind(row[1])].append(row)
    taken = {}
    cells = []
    for name in changed:
        load = place(name)
        for position, form in enumerate(choice[name]):
            options = free[form[0]]
            options.sort(key=lambda row: (gap((float(row[3]) * 1000, float(row[4]) * 1000), load), row[1]))
            row = options.pop(0)
            cells.append((name, position, row, form))
            taken[row[1]] = name

    # Map the first gate wrongly, where asked, so that the proof must stop
    if args.break_gate:
        name, position, row, (kind, master, pins) = cells[0]
        wrong = next(other for other in sorted(masters.values())
                     if other != master and gates.inputs(other) == gates.inputs(master))
        cells[0] = (name, position, row, (kind, wrong, pins))
        say(f"breaking the fix: {row[1]} evaluated as {wrong}")

    # Name the fix's nets: the register's new D is the last gate's output
    label = {name: re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_") for name in changed}
    outputs = {}
    for name, position, row, form in cells:
        last = position == len(choice[name]) - 1
        outputs[(name, position)] = f"{settings['prefix']}{label[name]}_{'d' if last else position}"

    # Prove each bit as mapped, before any edit is written
    proofs = []
    for mode in exact:
        for name in changed:
            leaves, rows_differing = differing(name, [(form[1], form[2]) for cell_name, _, _, form in cells
                                                      if cell_name == name], mode)
            proofs.append((mode, name, leaves, rows_differing))
            say(f"proof in {mode} mode, {name}: {leaves} leaves, {1 << leaves} rows, {rows_differing} differ")
    failed = [proof for proof in proofs if proof[0] == "functional" and proof[3]]
    if failed:
        mode, name, leaves, differing = failed[0]
        fail(f"the mapped gates of {name} differ from {args.new} in {differing} of {1 << leaves} rows; no edit is written")

    # Write the edits: spares taken, ties cut, nets joined, and the nets to route
    tie_net = f"{group}_tie"
    cuts = []
    connections = []
    for name, position, row, (kind, master, pins) in cells:
        for pin, net in pins.items():
            if net == TIE:
                continue
            cuts.append((row[1], pin, tie_net))
            connections.append((row[1], pin, outputs[(name, position - 1)] if net == HOLE else old.def_name(net)))
        connections.append((row[1], gates.output(master), outputs[(name, position)]))
    for name in changed:
        connections.append((old.def_name(name), "D", outputs[(name, len(choice[name]) - 1)]))
    new_nets = sorted(outputs.values())
    reused = sorted({old.def_name(net) for _, _, _, form in cells for net in form[2].values() if net not in (TIE, HOLE)})
    touched = sorted(set(new_nets) | set(reused) | {old.def_name(old_d[name]) for name in changed} | {tie_net})
    with open(args.tcl, "w") as handle:
        handle.write(f"# Metal-only fix, generated by flow/eco/metal.py from {args.new}\n")
        handle.write("set metal_spares {\n" + "".join(f"    {row[1]}\n" for _, _, row, _ in cells) + "}\n")
        handle.write("set metal_cuts {\n" + "".join(f"    {{{cell} {pin} {net}}}\n" for cell, pin, net in cuts) + "}\n")
        handle.write("set metal_nets {\n" + "".join(f"    {net}\n" for net in new_nets) + "}\n")
        handle.write("set metal_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\nset metal_touched {\n" + "".join(f"    {tcl_word(net)}\n" for net in touched) + "}\n")
    say(f"wrote {args.tcl}: {len(cells)} spare gates, {len(cuts)} ties cut, {len(touched)} nets to route")

    # Mark the spares that the fix takes in the level's spare table
    with open(args.table, "w") as handle:
        handle.write(f"{comment}; the use column, by flow/eco/metal.py, names the register each taken cell feeds\n")
        handle.write("\t".join(header[:6] + ["use"]) + "\n")
        for row in rows:
            handle.write("\t".join(row[:6] + [taken.get(row[1], "free")]) + "\n")

    # Old gates whose output lost its last load
    moved = {(old.def_name(name), "D") for name in changed}
    joined = collections.Counter(net for _, _, net in connections)
    dead = [(name, old_d[name], old.driver[old_d[name]][0]) for name in changed
            if all((old.def_name(load), pin) in moved for load, pin in old.loads[old_d[name]])
            and not joined[old.def_name(old_d[name])]]

    # Write the report
    note("")
    note("Changed registers (next state against the new synthesis)")
    for name in changed:
        note(f"  {name}: old D {old_d[name]}, the new synthesis {'clears' if sense[name] == 'clear' else 'sets'} "
             f"it where the condition holds")
    note(f"  condition: the index decode of {settings['index_register']}[{high}:{low}] == {settings['index_value']} "
         f"outside reset")
    note("")
    note(f"Group {group}, {distance[group] / 1000:.1f} um from the changed registers")
    for name, position, row, (kind, master, pins) in cells:
        spot = (float(row[3]) * 1000, float(row[4]) * 1000)
        wiring = ", ".join(f"{pin} {'tie' if net == TIE else 'first gate' if net == HOLE else net}"
                           for pin, net in sorted(pins.items()))
        note(f"  {row[1]} {master}: {wiring} -> {outputs[(name, position)]}; "
             f"{gap(spot, place(name)) / 1000:.1f} um from {name}")
    note("")
    note("Proof by truth tables over each cone's leaves (rows that differ)")
    for mode, name, leaves, differing in proofs:
        note(f"  {mode} mode, {name}: {leaves} leaves, {1 << leaves} rows, {differing} differ")
    note("")
    note(f"Ties cut: {len(cuts)}; inputs left on {tie_net}: "
         f"{sum(list(form[2].values()).count(TIE) for _, _, _, form in cells)}")
    note(f"Nets to route: {len(touched)} ({len(new_nets)} new, {len(reused)} reused old nets, "
         f"{len(changed)} old D nets, the tie net; some overlap)")
    for net in touched:
        note(f"  {net}")
    for name, net, driver in dead:
        note(f"Old gate left with no load, in place: {driver} ({old.instances[driver][0]}), drove {net}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"wrote {args.report}")


if __name__ == "__main__":
    main()
