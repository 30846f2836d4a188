#!/usr/bin/env python3
# Top bench runs, one at a time

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    # leave out plusargs that name a folder
    words = [word.lstrip("+").replace("=", "-") for word in plusargs.split() if "/" not in word]
    return "_".join(words)


def read_runs(path):
    runs = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not runs:
        sys.exit(f"bench-runs: {path} lists no run")
    return runs


def judge(log, returncode):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = returncode == 0 and not failures and bool(lines) and lines[-1].strip() == "BENCH PASS"
    return passed, failures, [line for line in lines if line.startswith("FIGURE ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes TOP FILE_LIST LOG PLUSARGS...")
    parser.add_argument("--top", default="pyr_top_tb")
    parser.add_argument("--list", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect-fail", nargs="*", default=[], metavar="RUN")
    parser.add_argument("--reasons", nargs="*", default=[], metavar="REGEX",
                        help="the only failures that an expected failing run may show")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = read_runs(args.runs)
    names = [run_name(run) for run in runs]
    if len(set(names)) != len(names):
        sys.exit(f"{args.name}: two runs of {args.runs} share a name")
    unknown = sorted(set(args.expect_fail) - set(names))
    if unknown:
        sys.exit(f"{args.name}: expected failing runs {' '.join(unknown)} are not in {args.runs}")
    reasons = [re.compile(reason) for reason in args.reasons]

    # run each entry of the list separately
    results = []
    for run, name in zip(runs, names):
        log = work / f"{name}.log"
        print(f"{args.name}: run {name} ({run})", flush=True)
        start = time.time()
        command = shlex.split(args.simulate) + [args.top, args.list, str(log)] + shlex.split(run)
        try:
            returncode = subprocess.run(command, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"{args.name}: run {name} stopped after {args.timeout:.0f} s")
            returncode = -1
        passed, failures, figures = judge(log, returncode)
        results.append((name, passed, failures, figures, time.time() - start, log))

    # print the table of runs
    width = max(len(name) for name in names)
    print(f"{args.name}: {'run'.ljust(width)}  result  expected  seconds  first failure or figure")
    status = 0
    for name, passed, failures, figures, seconds, log in results:
        expected = "fail" if name in args.expect_fail else "pass"
        detail = failures[0] if failures else (figures[0] if figures else "")
        if not passed and not failures:
            detail = f"no BENCH PASS at the end of {log}"
        print(f"{args.name}: {name.ljust(width)}  {'pass' if passed else 'FAIL':6}  {expected:8}  {seconds:7.1f}  {detail}")
        if not passed and expected == "fail" and reasons:
            others = [line for line in failures if not any(reason.search(line) for reason in reasons)]
            if not failures or others:
                print(f"{args.name}: {name} failed for another reason: {others[0] if others else 'no BENCH FAIL line'}")
                status = 1

    failed = {name for name, passed, *_ in results if not passed}
    if failed != set(args.expect_fail):
        print(f"{args.name}: failing runs {sorted(failed)} differ from the expected {sorted(args.expect_fail)}")
        status = 1
    passed_count = sum(1 for result in results if result[1])
    if args.expect_fail:
        verdict = "as expected" if status == 0 else "not as expected"
        print(f"{args.name}: {passed_count} of {len(results)} runs passed and {len(failed)} failed, {verdict}")
    else:
        print(f"{args.name}: {passed_count} passed, {len(results) - passed_count} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
