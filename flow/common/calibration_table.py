#!/usr/bin/env python3
"""Coupled figures of the earlier stages beside the final estimate"""

import argparse
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
STAGES = ("placed", "clocked", "global_route")
CORNERS = ("slow", "fast")
SETTINGS = ("plain", "off", "on")
CHECKS = (("setup", "max"), ("hold", "min"))
STAGE_VIEW = {
    "placed": "ideal clocks, placement estimates",
    "clocked": "propagated clocks, placement estimates",
    "global_route": "propagated clocks, global-route estimates from the guides of routed.odb, after the route "
                    "stage's repair",
    "final": "propagated clocks, extraction with pairs",
}
SUMMARY_HEADER = "setting\tmode\tcorner\tsetup_wns_ps\thold_wns_ps\tsetup_tns_ps\thold_tns_ps"
WORST = 10
# figures that decide which stage predicts the final one: check, corner and the modes read
KEY_FIGURES = (("setup", "slow", ("func",)), ("hold", "slow", MODES), ("hold", "fast", MODES))


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        return handle.read().splitlines()


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: line {line}: '{text}' is no number") from None


def read_summary(path, mode):
    lines = read_lines(path)
    if not lines or lines[0] != SUMMARY_HEADER:
        raise InputError(f"{path}: no header line")
    if len(lines) < 2 or not lines[-1].startswith("end\t"):
        raise InputError(f"{path}: no closing line")
    rows = {}
    for index, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise InputError(f"{path}: line {index}: {len(fields)} fields, expected 7")
        setting, row_mode, corner = fields[:3]
        if setting not in SETTINGS or corner not in CORNERS or row_mode != mode:
            raise InputError(f"{path}: line {index}: unexpected row '{line}'")
        setup, hold, setup_tns, hold_tns = (number(value, path, index) for value in fields[3:])
        rows[setting, corner] = {"setup": (setup, setup_tns), "hold": (hold, hold_tns)}
    missing = [f"{setting} {corner}" for setting in SETTINGS for corner in CORNERS if (setting, corner) not in rows]
    if missing:
        raise InputError(f"{path}: no row for {', '.join(missing)}")
    return rows


def read_ends(path):
    lines = read_lines(path)
    if not lines or lines[0] != "endpoint\tslack_ps":
        raise InputError(f"{path}: no header line")
    if len(lines) < 2 or not lines[-1].startswith("end\t"):
        raise InputError(f"{path}: no closing line")
    ends = []
    for index, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise InputError(f"{path}: line {index}: {len(fields)} fields, expected 2")
        ends.append((number(fields[1], path, index), fields[0]))
    count = lines[-1].split("\t")[1]
    if not count.isdigit() or int(count) != len(ends):
        raise InputError(f"{path}: closing line gives {count} endpoints, the list has {len(ends)}")
    return {name: slack for slack, name in ends}


def worst_ends(ends):
    return [name for name, _ in sorted(ends.items(), key=lambda item: (item[1], item[0]))[:WORST]]


SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")


def read_paths(path):
    """Paths of a report_checks report with nets: (type, slack, endpoint, nets) each"""
    lines = read_lines(path)
    blocks = []
    for index, line in enumerate(lines, start=1):
        if line.startswith("Startpoint:"):
            blocks.append([(index, line)])
        elif blocks:
            blocks[-1].append((index, line))
    if not blocks and not any("No paths found" in line for line in lines):
        raise InputError(f"{path}: no path and no 'No paths found'")
    paths = []
    for block in blocks:
        first = block[0][0]
        endpoint = kind = slack = None
        nets = []
        for index, line in block:
            if line.startswith("Endpoint:"):
                endpoint = line.split(None, 1)[1].strip()
            elif line.startswith("Path Type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.rstrip().endswith(" (net)"):
                nets.append(line.split()[0])
            else:
                found = SLACK_LINE.match(line)
                if found:
                    slack = float(found.group(1))
        if endpoint is None or kind not in ("max", "min") or slack is None or not nets:
            raise InputError(f"{path}: the path from line {first} has no endpoint, type, nets or slack")
        paths.append((kind, slack, endpoint, nets))
    return paths


def worst_paths(paths, kind):
    return sorted((path for path in paths if path[0] == kind), key=lambda path: (path[1], path[2]))[:WORST]


def load_run(folder, mode):
    """Summary, worst coupled endpoints and paths of one run"""
    run = {"summary": read_summary(os.path.join(folder, "summary.tsv"), mode), "ends": {}, "paths": {}}
    for corner in CORNERS:
        paths = read_paths(os.path.join(folder, f"paths_on_{corner}.rpt"))
        for check, kind in CHECKS:
            run["ends"][corner, check] = read_ends(os.path.join(folder, f"ends_on_{corner}_{kind}.tsv"))
            run["paths"][corner, check] = worst_paths(paths, kind)
    return run


def signed(value):
    return f"{value:+.1f}"


def compare(level, mode, stage, run, final):
    rows = []
    for corner in CORNERS:
        for check, _ in CHECKS:
            plain = run["summary"]["plain", corner][check][0]
            off = run["summary"]["off", corner][check][0]
            on, on_tns = run["summary"]["on", corner][check]
            final_plain = final["summary"]["plain", corner][check][0]
            final_on = final["summary"]["on", corner][check][0]
            row = {
                "level": level, "mode": mode, "corner": corner, "check": check, "stage": stage,
                "plain": plain, "off": off, "on": on, "on_tns": on_tns, "shift": on - plain,
                "on_error": on - final_on, "shift_error": (on - plain) - (final_on - final_plain),
            }
            slacks = run["ends"][corner, check]
            final_slacks = final["ends"][corner, check]
            ends = worst_ends(slacks)
            final_ends = worst_ends(final_slacks)
            if final_ends and ends:
                row["worst_same"] = "yes" if ends[0] == final_ends[0] else "no"
                row["ends_shared"] = f"{len(set(ends) & set(final_ends))}/{len(final_ends)}"
            else:
                row["worst_same"] = row["ends_shared"] = "-"

            # Read the final's worst endpoints at this stage, where they are within the lists' reach
            if final_ends:
                worst = final_ends[0]
                row["final_worst_here"] = f"{slacks[worst]:.2f}" if worst in slacks else "over_list"
                offsets = [slacks[name] - final_slacks[name] for name in final_ends if name in slacks]
                row["worst10_offset"] = (f"{sum(offsets) / len(offsets):+.1f} ({min(offsets):+.1f} to "
                                         f"{max(offsets):+.1f}, {len(offsets)})" if offsets else "-")
            else:
                row["final_worst_here"] = row["worst10_offset"] = "-"

            # Count the nets of the final's worst path on this stage's worst paths
            paths = run["paths"][corner, check]
            final_paths = final["paths"][corner, check]
            if final_paths and paths:
                seen = {net for path in paths for net in path[3]}
                worst_nets = final_paths[0][3]
                row["nets_seen"] = f"{sum(net in seen for net in worst_nets)}/{len(worst_nets)}"
            else:
                row["nets_seen"] = "-"
            rows.append(row)
    return rows


COLUMNS = ("level", "mode", "corner", "check", "stage", "plain", "off", "on", "shift", "on_tns", "on_error",
           "shift_error", "worst_same", "ends_shared", "final_worst_here", "worst10_offset", "nets_seen")
HEADINGS = ("level", "mode", "corner", "check", "stage", "plain_wns_ps", "off_wns_ps", "on_wns_ps", "shift_ps",
            "on_tns_ps", "on_minus_final_ps", "shift_minus_final_ps", "worst_endpoint_same",
            "worst10_endpoints_shared", "final_worst_endpoint_ps", "final_worst10_offset_ps",
            "final_worst_path_nets_seen")


def cell(row, column):
    value = row.get(column, "-")
    if isinstance(value, float):
        return f"{value:.2f}"
    return value


def read_margins(paths):
    """The least setup and hold margins of the route stage's repair over the levels' stage settings"""
    setup, hold = [], []
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        with open(path, "rb") as handle:
            try:
                repair = tomllib.load(handle)["repair"]
                setup.append(float(repair["route_setup_margin"]))
                hold.append(float(repair["hold_margin"]))
            except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
                raise InputError(f"{path}: no repair margins ({error})") from None
    return {"setup": min(setup), "hold": min(hold)}


def closing(rows, margins):
    """Per key figure, the stage whose coupled slack comes nearest the final one, against the repair margin"""
    parts = []
    for check, corner, modes in KEY_FIGURES:
        found = {stage: [row for row in rows if row["stage"] == stage and row["check"] == check
                         and row["corner"] == corner and row["mode"] in modes] for stage in STAGES}
        spread = {stage: max(abs(row["on_error"]) for row in found[stage]) for stage in STAGES}
        best = min(STAGES, key=lambda stage: spread[stage])
        misses = ", ".join(f"{row['level']} {row['mode']} {signed(row['on_error'])}" for row in found[best])
        inside = [stage for stage in STAGES if spread[stage] <= margins[check]]
        verdict = (f"inside the {margins[check]:g} ps {check} margin at {', '.join(inside)}" if inside
                   else f"beyond the {margins[check]:g} ps {check} margin at every stage")
        others = ", ".join(f"{stage} {spread[stage]:.1f}" for stage in STAGES if stage != best)
        parts.append(f"{check} at {'SS' if corner == 'slow' else 'FF'} ({', '.join(modes)}) nearest at {best}, "
                     f"within {spread[best]:.1f} ps ({misses}; {others}), {verdict}")
    return "closing: coupled slack of a stage minus the final one, " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=STAGE_FOLDER,FINAL_FOLDER")
    parser.add_argument("--margins", action="append", required=True, help="stage settings of a level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        margins = read_margins(args.margins)
        for entry in args.level:
            level, _, folders = entry.partition("=")
            stage_folder, _, final_folder = folders.partition(",")
            if not level or not stage_folder or not final_folder:
                raise InputError(f"--level {entry}: expected LEVEL=STAGE_FOLDER,FINAL_FOLDER")
            for mode in MODES:
                final = load_run(os.path.join(final_folder, mode), mode)
                for stage in STAGES:
                    run = load_run(os.path.join(stage_folder, mode, stage), mode)
                    rows.extend(compare(level, mode, stage, run, final))
                for corner in CORNERS:
                    for check, _ in CHECKS:
                        summary = final["summary"]
                        plain = summary["plain", corner][check][0]
                        on, on_tns = summary["on", corner][check]
                        rows.append({"level": level, "mode": mode, "corner": corner, "check": check,
                                     "stage": "final", "plain": plain, "off": summary["off", corner][check][0],
                                     "on": on, "on_tns": on_tns, "shift": on - plain})
                print(f"calibrate: read {level} in {mode} mode, three stages and the final estimate")
    except InputError as error:
        print(f"calibration table: FAILED, {error}")
        return 1

    order = {name: index for index, name in enumerate(STAGES + ("final",))}
    rows.sort(key=lambda row: (row["level"], MODES.index(row["mode"]), CORNERS.index(row["corner"]),
                               row["check"] == "hold", order[row["stage"]]))
    last = closing(rows, margins)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "table.tsv"), "w") as handle:
        handle.write("\t".join(HEADINGS) + "\n")
        for row in rows:
            handle.write("\t".join(cell(row, column) for column in COLUMNS) + "\n")
        handle.write(f"end\t{len(rows)}\n")

    widths = [max(len(heading), *(len(cell(row, column)) for row in rows)) for heading, column in zip(HEADINGS, COLUMNS)]
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write("Coupled slack (router's aim, coupling terms on, fitted terms off) of each stage against make "
                     "xtalk's final estimate, in ps\n")
        for stage, view in STAGE_VIEW.items():
            handle.write(f"  {stage}: {view}\n")
        handle.write(f"Worst endpoints and nets from the {WORST} worst coupled endpoints and paths of each run; the "
                     "offset is the stage's slack minus the final one at the final's worst endpoints, as mean (least "
                     "to most, endpoints found), and over_list marks an endpoint above the lists' 100 ps reach\n\n")
        handle.write("  ".join(heading.ljust(width) for heading, width in zip(HEADINGS, widths)).rstrip() + "\n")
        previous = None
        for row in rows:
            group = (row["level"], row["mode"], row["corner"], row["check"])
            if previous is not None and group != previous:
                handle.write("\n")
            previous = group
            handle.write("  ".join(cell(row, column).ljust(width) for column, width in zip(COLUMNS, widths)).rstrip()
                         + "\n")
        handle.write("\n" + last + "\n")
    print(f"calibrate: wrote {os.path.join(args.out, 'table.tsv')} and table.txt, {len(rows)} rows")
    print(last)
    return 0


if __name__ == "__main__":
    sys.exit(main())
