#!/usr/bin/env python3
"""Patched copy of the frozen sources"""

import argparse
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # copy the frozen sources afresh
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in args.folders:
        shutil.copytree(folder, out / folder)

    # apply each patch; one that does not apply exactly stops the build
    for patch in args.patches:
        if not pathlib.Path(patch).read_text().strip():
            print(f"eco-sources: {patch} is empty")
            continue
        print(f"eco-sources: applying {patch}", flush=True)
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr.strip())
            sys.exit(f"eco-sources: {patch} does not apply exactly to the frozen sources")
    print(f"eco-sources: wrote {out}")


if __name__ == "__main__":
    main()
