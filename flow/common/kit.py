#!/usr/bin/env python3
"""Kit copy"""

import argparse
import hashlib
import os
import shutil
import sys

# The 256x64 shape is withdrawn; leaving it out of the copy makes any instance of it fail to link.
MACROS = ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256"]
WITHDRAWN = "fakeram_256x64"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for kind in ("lef", "lib"):
        os.makedirs(os.path.join(args.out, kind), exist_ok=True)

    # drop copies left by an older kit
    for kind in ("lef", "lib"):
        for name in os.listdir(os.path.join(args.out, kind)):
            if name.split(".")[0] not in MACROS:
                os.remove(os.path.join(args.out, kind, name))
                print(f"kit: removed {kind}/{name}")

    manifest = []
    for macro in MACROS:
        for kind, source_dir in (("lef", "lef"), ("lib", os.path.join("lib", "NLDM"))):
            source = os.path.join(args.platform, source_dir, f"{macro}.{kind}")
            target = os.path.join(args.out, kind, f"{macro}.{kind}")
            if not os.path.isfile(source):
                sys.exit(f"kit: missing {source}")
            shutil.copyfile(source, target)
            with open(target, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            manifest.append(f"{digest}  {kind}/{macro}.{kind}")
            print(f"kit: {kind}/{macro}.{kind}")

    for kind in ("lef", "lib"):
        if os.path.exists(os.path.join(args.out, kind, f"{WITHDRAWN}.{kind}")):
            sys.exit(f"kit: {WITHDRAWN}.{kind} must not be in the kit")

    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    print(f"kit: {len(manifest)} files in {args.out}")


if __name__ == "__main__":
    main()
