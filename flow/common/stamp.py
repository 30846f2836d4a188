#!/usr/bin/env python3
"""Stage runner keyed on input content"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command):
    summary = hashlib.sha256()
    summary.update(" ".join(command).encode())
    for path in paths:
        summary.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            summary.update(hashlib.sha256(handle.read()).digest())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    inputs = sorted({path for pattern in args.inputs for path in (glob.glob(pattern) or [pattern])})
    key = digest(inputs, command)
    have_outputs = all(os.path.exists(path) for path in args.outputs)
    if have_outputs and os.path.isfile(args.stamp) and open(args.stamp).read().strip() == key:
        print(f"{args.name}: up to date")
        return 0

    # run the stage afresh; a failed run leaves no stamp
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    print(f"{args.name}: running", flush=True)
    start = time.time()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    seconds = time.time() - start
    if result.returncode != 0:
        if args.log:
            with open(args.log, errors="replace") as log:
                tail = log.readlines()[-40:]
            sys.stdout.write("".join(tail))
        print(f"{args.name}: FAILED with exit code {result.returncode} after {seconds:.0f} s"
              + (f"; log in {args.log}" if args.log else ""))
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: FAILED, no {' '.join(missing)}")
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
