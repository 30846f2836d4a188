#!/usr/bin/env python3
"""Stage settings as Tcl"""

import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    settings = tomllib.load(handle)


def tcl(value):
    if isinstance(value, bool):
        return "{" + str(int(value)) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"


for section, values in settings.items():
    for key, value in values.items():
        print(f"set cfg({section}.{key}) {tcl(value)}")
