#!/usr/bin/env python3
"""Rebuilt layouts against their recorded digests"""

import argparse
import hashlib
import os
import subprocess
import sys
import tomllib

DIGEST_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_digest.py")


def file_digest(path):
    summary = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summary.update(block)
    return summary.hexdigest()


def gds_digest(path, klayout):
    result = subprocess.run([klayout, "-zz", "-rd", f"gds={path}", "-r", DIGEST_SCRIPT], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["digest"] and len(words) == 3:
            return words[1]
    raise RuntimeError(f"no digest of {path} (exit {result.returncode}): {result.stderr.strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="recorded digests, TOML")
    parser.add_argument("--build", default="build", help="folder that the recorded paths count from")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    with open(args.record, "rb") as handle:
        record = tomllib.load(handle)
    entries = record.get("layout", [])
    if not entries:
        sys.exit(f"identity: {args.record} records no layout")
    differ = 0
    for entry in entries:
        path = os.path.join(args.build, entry["path"])
        kind = entry["kind"]
        if not os.path.isfile(path):
            print(f"identity: MISS {entry['name']}: {path} is missing")
            differ += 1
            continue
        try:
            found = file_digest(path) if kind == "def" else gds_digest(path, args.klayout)
        except RuntimeError as error:
            print(f"identity: MISS {entry['name']}: {error}")
            differ += 1
            continue
        same = found == entry["digest"]
        differ += not same
        print(f"identity: {'ok  ' if same else 'MISS'} {entry['name']} {kind} {path}: {found[:16]}"
              + ("" if same else f", recorded {entry['digest'][:16]}"), flush=True)
    print(f"identity: {len(entries) - differ} of {len(entries)} layouts as recorded in {args.record}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
