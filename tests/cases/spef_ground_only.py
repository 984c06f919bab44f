#!/usr/bin/env python3
"""Writes a copy of a SPEF with every coupling capacitor taken out, for the coupling check's refusal."""
import sys

source, target = sys.argv[1], sys.argv[2]
in_cap = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*"):
            in_cap = line.startswith("*CAP")
        elif in_cap and len(line.split()) == 4:
            continue
        out.write(line)
