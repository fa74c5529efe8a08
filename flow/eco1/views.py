#!/usr/bin/env python3
"""Copies a view that a view script of the released top wrote from the ECO's database, under the ECO's names."""
import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="view as the released top's script wrote it")
parser.add_argument("target", help="view of the ECO top")
parser.add_argument("--library", nargs=2, metavar=("OLD", "NEW"), help="Liberty library to rename")
arguments = parser.parse_args()


def fail(reason):
    sys.exit(f"views: {arguments.source}: {reason}")


with open(arguments.source) as file:
    lines = file.read().split("\n")

# generator line
released = "(make views) from the routed top"
if released not in lines[0]:
    fail(f"the first line does not say '{released}': {lines[0]}")
lines[0] = lines[0].replace(released, "(make eco1-views) from the routed top of ECO 1")

# The library takes the ECO's name. The cell stays vtx_top, since the ECO top is the same block.
if arguments.library:
    old, new = arguments.library
    found = [number for number, line in enumerate(lines) if line.strip() == f"library ({old}) {{"]
    if len(found) != 1:
        fail(f"{len(found)} lines open library {old}, 1 expected")
    lines[found[0]] = lines[found[0]].replace(f"library ({old})", f"library ({new})")

partial = arguments.target + ".partial"
with open(partial, "w") as file:
    file.write("\n".join(lines))
os.replace(partial, arguments.target)
