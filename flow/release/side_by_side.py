#!/usr/bin/env python3
"""Commands side by side"""

import argparse
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--jobs", type=int, required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--name", action="append", required=True)
parser.add_argument("--command", action="append", required=True)
args = parser.parse_args()
if len(args.name) != len(args.command):
    sys.exit("side_by_side: each command needs a name")

logs = pathlib.Path(args.logs)
logs.mkdir(parents=True, exist_ok=True)
waiting = list(zip(args.name, args.command))
running = {}
results = {}
start = time.time()

# Start a command whenever a slot is free, and note each result as it ends
while waiting or running:
    while waiting and len(running) < args.jobs:
        name, command = waiting.pop(0)
        log = open(logs / f"{name}.log", "w")
        running[name] = (subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT), log, time.time())
        print(f"side_by_side: started {name}: {command}", flush=True)
    time.sleep(5)
    for name, (process, log, began) in list(running.items()):
        if process.poll() is None:
            continue
        log.close()
        del running[name]
        results[name] = process.returncode
        verdict = [line for line in (logs / f"{name}.log").read_text().splitlines() if line.startswith("SIGNOFF ")]
        print(f"side_by_side: {name} ended with {process.returncode} after {time.time() - began:.0f} s"
              + (f": {verdict[-1]}" if verdict else ""), flush=True)

failed = [name for name in args.name if results.get(name) != 0]
print(f"side_by_side: {len(args.name) - len(failed)} of {len(args.name)} ended with 0 in {time.time() - start:.0f} s")
if failed:
    for name in failed:
        print(f"side_by_side: FAILED {name}, log {logs / (name + '.log')}")
    sys.exit(1)
