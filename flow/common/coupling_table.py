#!/usr/bin/env python3
"""Coupling timing table"""

import argparse
import collections
import json
import os
import re
import sys

SETTINGS = ("plain", "off", "on")
CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")
SIDES = (("max", "setup"), ("min", "hold"))

# Buffers that the trace passes through, and instance names that synthesis or repair choose afresh in each run
BUFFER = re.compile(r"^(BUFx|HB\d)")
UNSTABLE = re.compile(r"^(_\d+_|(load_slew|hold|wire|max_length|fanout|input|output|split|rebuffer|clkbuf|net)\d+)")


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def read_listing(path, columns):
    """Rows of a TSV that the timing script closes with its own count"""
    lines = read_lines(path)
    if len(lines) < 2:
        fail(f"{path}: no header or no closing line")
    header = lines[0].split("\t")
    if len(header) != columns:
        fail(f"{path}: header has {len(header)} columns, {columns} expected")
    closing = lines[-1].split("\t")
    if closing[0] != "end" or len(closing) != 2:
        fail(f"{path}: no closing line, so the run did not finish")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows.append(fields)
    return rows, closing[1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Cured nets

def read_connectivity(path):
    """Masters, drivers, loads and the net on each pin of a connectivity file"""
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    lines = read_lines(path)
    if not lines or not lines[-1].startswith("end\t"):
        fail(f"{path}: no closing line")
    for number_, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 4:
            masters[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 5:
            _, inst, pin, direction, net = fields
            pin_net[(inst, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        elif fields[0] == "port" and len(fields) == 4:
            _, port, direction, net = fields
            pin_net[("PIN", port)] = net
            if direction == "INPUT":
                drivers[net] = ("PIN", port)
            else:
                loads[net].append(("PIN", port))
        else:
            fail(f"{path}:{number_}: cannot parse '{line}'")
    return masters, drivers, loads, pin_net


def is_buffer(masters, inst):
    return inst != "PIN" and BUFFER.match(masters.get(inst, "")) is not None


def root_of(design, pin):
    """The net and driver above a pin, past any buffers"""
    masters, drivers, _, pin_net = design
    net = pin_net.get(pin)
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or not is_buffer(masters, driver[0]):
            return net, driver
        net = pin_net[(driver[0], "A")]
    fail(f"buffer chain above {pin} is longer than 64")


def sinks_of(design, net):
    """The pins below a net, past any buffers"""
    masters, _, loads, pin_net = design
    found = []
    pending = [net]
    while pending:
        for inst, pin in loads[pending.pop()]:
            if is_buffer(masters, inst):
                pending.append(pin_net[(inst, "Y")])
            else:
                found.append((inst, pin))
    return found


def name_of(pin):
    return pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def cured(args):
    print(f"coupling-table: reading {args.release}, {args.before} and {args.part}")
    release = read_connectivity(args.release)
    before = read_connectivity(args.before)
    part = read_connectivity(args.part)
    buffers = sorted(inst for inst in release[0] if inst.startswith(args.prefix) and inst not in before[0])
    if not buffers:
        fail(f"no {args.prefix} buffer of {args.release} is missing from {args.before}")
    print(f"coupling-table: {len(buffers)} {args.prefix} buffers added after the clock stage")

    # Group the cure buffers by the net that they split
    groups = {}
    for buffer in buffers:
        net, driver = root_of(release, (buffer, "A"))
        groups.setdefault(net, driver)

    # Map each net by its functional loads whose names both layouts share, and by its driver
    part_nets = collections.OrderedDict()
    kinds = collections.Counter()
    detail = []
    for net, driver in sorted(groups.items()):
        sinks = sinks_of(release, net)
        # scan inputs follow each layout's own stitching, so they name no net
        named = [pin for pin in sinks if pin[1] != "SI" and not UNSTABLE.match(pin[0]) and pin in part[3]]
        roots = collections.Counter(root_of(part, pin)[0] for pin in named)
        by_driver = None
        if driver and not UNSTABLE.match(driver[0]) and driver in part[3]:
            by_driver = part[3][driver]
        if roots:
            mapped = roots.most_common(1)[0][0]
            kind = "driver and loads" if by_driver == mapped else "loads" if by_driver is None else "loads, driver differs"
        elif by_driver:
            mapped, kind = by_driver, "driver"
        else:
            mapped, kind = None, "unmapped"
        kinds[kind] += 1
        detail.append((net, name_of(driver) if driver else "-", len(sinks), len(named), kind, mapped or "-"))
        if mapped:
            part_driver = part[1].get(mapped)
            part_nets.setdefault(mapped, [name_of(part_driver) if part_driver else "-", []])[1].append(net)

    with open(args.detail, "w") as handle:
        handle.write("release_net\trelease_driver\tloads\tnamed_loads\tmatched_by\tpart_net\n")
        for row in detail:
            handle.write("\t".join(str(field) for field in row) + "\n")
        handle.write(f"end\t{len(detail)}\n")
    with open(args.out, "w") as handle:
        handle.write("net\tdriver\trelease_nets\n")
        for net, (driver, sources) in part_nets.items():
            handle.write(f"{net}\t{driver}\t{','.join(sources)}\n")
        handle.write(f"end\t{len(part_nets)}\n")
    summary = ", ".join(f"{kinds[kind]} {'by ' if kind != 'unmapped' else ''}{kind}" for kind in sorted(kinds))
    print(f"coupling-table: {len(groups)} cured nets of release 1.3: {summary}")
    print(f"coupling-table: {len(part_nets)} nets of the part in {args.out}")


# Table

def read_run(folder, mode):
    """Worst slacks and near endpoints of one run"""
    path = os.path.join(folder, mode, "summary.tsv")
    rows, seconds = read_listing(path, 7)
    worst = {}
    for setting, row_mode, corner, setup, hold, _, _ in rows:
        if row_mode != mode:
            fail(f"{path}: row of mode {row_mode}")
        worst[(setting, corner)] = (number(setup, path), number(hold, path))
    for setting in SETTINGS:
        for corner, _ in CORNERS:
            if (setting, corner) not in worst:
                fail(f"{path}: no row for setting {setting} at corner {corner}")
    ends = {}
    for setting in ("off", "on"):
        for corner, _ in CORNERS:
            for side, _ in SIDES:
                listing = os.path.join(folder, mode, f"ends_{setting}_{corner}_{side}.tsv")
                rows, count = read_listing(listing, 2)
                if str(len(rows)) != count:
                    fail(f"{listing}: {len(rows)} rows, closing line says {count}")
                ends[(setting, corner, side)] = {name: number(slack, listing) for name, slack in rows}
    return worst, ends, number(seconds, path)


def sign_changes(ends, corner, side):
    """Endpoints that meet with the coupling terms off and fail with them on, and the reverse"""
    off = ends[("off", corner, side)]
    on = ends[("on", corner, side)]
    lost = sum(1 for name, slack in on.items() if slack < 0 and off.get(name, 1.0) >= 0)
    gained = sum(1 for name, slack in off.items() if slack < 0 and on.get(name, 1.0) >= 0)
    return lost, gained


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            fail(f"{path}: no figures")
    found = {}
    for mode in MODES:
        for _, code in CORNERS:
            for _, check in SIDES:
                key = f"{check}_slack_{mode}_{code}_ns"
                if key not in figures:
                    fail(f"{path}: no figure {key}")
                found[(mode, code, check)] = figures[key] * 1000.0
    return found


def read_nets(folder, mode):
    slacks = {}
    for setting in ("off", "on"):
        for corner, _ in CORNERS:
            path = os.path.join(folder, mode, f"nets_{setting}_{corner}.tsv")
            rows, count = read_listing(path, 3)
            if str(len(rows)) != count:
                fail(f"{path}: {len(rows)} rows, closing line says {count}")
            for net, setup, hold in rows:
                values = [None if text == "-" else number(text, path) for text in (setup, hold)]
                slacks.setdefault(net, {})[(setting, corner)] = values
    return slacks


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def table(args):
    levels = []
    for entry in args.level:
        name, _, rest = entry.partition("=")
        folder, _, report = rest.partition(",")
        if not folder or not report:
            fail(f"--level {entry}: give NAME=FOLDER,SIGNOFF_REPORT")
        levels.append((name, folder, report))

    rows = []
    changes = []
    seconds = {}
    for name, folder, report in levels:
        signoff = read_signoff(report)
        for mode in MODES:
            worst, ends, run_seconds = read_run(folder, mode)
            seconds[(name, mode)] = run_seconds
            for corner, code in CORNERS:
                row = [name, code, mode]
                for index, (side, check) in enumerate(SIDES):
                    row += [worst[(setting, corner)][index] for setting in SETTINGS]
                    row.append(signoff[(mode, code, check)])
                    lost, gained = sign_changes(ends, corner, side)
                    changes.append((name, code, mode, check, lost, gained))
                rows.append(row)
    print(f"coupling-table: read {len(levels)} levels, {len(rows)} rows")

    columns = ["level", "corner", "mode", "setup_plain_ps", "setup_off_ps", "setup_on_ps", "setup_signoff_ps",
               "hold_plain_ps", "hold_off_ps", "hold_on_ps", "hold_signoff_ps"]
    with open(os.path.join(args.out, "table.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[:3] + [f"{value:.2f}" for value in row[3:]]) + "\n")
    with open(os.path.join(args.out, "sign_changes.tsv"), "w") as handle:
        handle.write("level\tcorner\tmode\tcheck\tmet_to_failed\tfailed_to_met\n")
        for change in changes:
            handle.write("\t".join(str(field) for field in change) + "\n")

    # Text table in ps
    lines = ["Worst slack in ps: plain timing, router with coupling off and on, sign-off", ""]
    header = f"{'level':<16} {'corner':<6} {'mode':<6} | {'setup':>8} {'off':>8} {'on':>8} {'signoff':>8} | " \
             f"{'hold':>7} {'off':>7} {'on':>7} {'signoff':>7}"
    lines += [header, "-" * len(header)]
    for row in rows:
        values = row[3:]
        lines.append(f"{row[0]:<16} {row[1]:<6} {row[2]:<6} | " + " ".join(f"{value:8.1f}" for value in values[:4])
                     + " | " + " ".join(f"{value:7.1f}" for value in values[4:]))
    lines += ["", "Endpoints that change sign from coupling off to on (met to failed / failed to met)", ""]
    for name, code, mode, check, lost, gained in changes:
        lines.append(f"{name:<16} {code:<6} {mode:<6} {check:<6} {lost:6d} / {gained}")
    lines += ["", "Run times in s (extraction and three settings at both corners)", ""]
    for (name, mode), run_seconds in seconds.items():
        lines.append(f"{name:<16} {mode:<6} {run_seconds:6.0f}")

    # Nets of the part that lost a cure
    if args.nets:
        name, _, folder = args.nets.partition("=")
        listed, _ = read_listing(args.cured, 3)
        slacks = {}
        for mode in MODES:
            for net, values in read_nets(folder, mode).items():
                for key, pair in values.items():
                    slacks.setdefault(net, {})[(mode,) + key] = pair
        missing = [net for net, _, _ in listed if net not in slacks]
        if missing:
            fail(f"{len(missing)} nets of {args.cured} have no slack, {missing[0]} first")
        worst = []
        for net, driver, sources in listed:
            entry = [net, driver]
            for setting in ("on", "off"):
                for corner, _ in CORNERS:
                    for index in (0, 1):
                        values = [slacks[net][(mode, setting, corner)][index] for mode in MODES]
                        values = [value for value in values if value is not None]
                        entry.append(min(values) if values else None)
            entry.append(sources)
            worst.append(entry)
        def worst_on(entry):
            values = [value for value in entry[2:6] if value is not None]
            return min(values) if values else float("inf")
        ranked = sorted(worst, key=worst_on)
        with open(os.path.join(args.out, "cured_nets.tsv"), "w") as handle:
            handle.write("net\tdriver\tsetup_SS_on_ps\thold_SS_on_ps\tsetup_FF_on_ps\thold_FF_on_ps\t"
                         "setup_SS_off_ps\thold_SS_off_ps\tsetup_FF_off_ps\thold_FF_off_ps\trelease_1.3_nets\n")
            for entry in ranked:
                handle.write("\t".join(field if isinstance(field, str) else cell(field) for field in entry) + "\n")
        negative = {label: sum(1 for entry in worst if entry[position] is not None and entry[position] < 0)
                    for label, position in (("setup SS", 2), ("hold SS", 3), ("setup FF", 4), ("hold FF", 5))}
        lines += ["", f"Nets of {name} that lost a cure: {len(worst)}, worst over both modes, coupling on (off)",
                  "failing with coupling on: " + ", ".join(f"{label} {count}" for label, count in negative.items()), "",
                  f"{'net':<28} {'driver':<64} {'setup SS':>14} {'hold SS':>14} {'setup FF':>14} {'hold FF':>14}"]
        for entry in ranked[:args.top]:
            pairs = [f"{cell(entry[2 + index])} ({cell(entry[6 + index])})" for index in range(4)]
            lines.append(f"{entry[0]:<28} {entry[1]:<64} " + " ".join(f"{pair:>14}" for pair in pairs))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cured")
    command.add_argument("--release", required=True)
    command.add_argument("--before", required=True)
    command.add_argument("--part", required=True)
    command.add_argument("--prefix", default="load_slew")
    command.add_argument("--out", required=True)
    command.add_argument("--detail", required=True)
    command = commands.add_parser("table")
    command.add_argument("--level", action="append", required=True)
    command.add_argument("--nets")
    command.add_argument("--cured")
    command.add_argument("--top", type=int, default=20)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "cured":
            cured(args)
        else:
            if args.nets and not args.cured:
                fail("--nets needs --cured")
            os.makedirs(args.out, exist_ok=True)
            table(args)
    except TableError as error:
        sys.exit(f"coupling-table: FAILED: {error}")


if __name__ == "__main__":
    main()
