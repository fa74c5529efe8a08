#!/usr/bin/env python3
# Fault of the scan flush: leaves the scan input of the netlist's first scan flop open. Usage: cut_scan.py NETLIST
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])

# The shared build folder is a link on the build machine. A path through a link is refused, so that only
# a copy of the build (signoff's, or a scratch copy) is ever damaged.
if netlist.resolve() != netlist.absolute():
    sys.exit(f"cut_scan: {netlist} lies behind a symbolic link, so it is no copy of the build")

text = netlist.read_text()
flop = re.compile(r"^ *(SDF\w+) +(\\\S+ |\S+) *\([^;]*?\.SI\(([^()]*)\)", re.M)
found = flop.search(text)
if found is None:
    sys.exit(f"cut_scan: no scan flop in {netlist}")

netlist.write_text(text[:found.start(3)] + text[found.end(3):])
master, name, net = found.group(1), found.group(2).strip(), found.group(3).strip()
print(f"cut_scan: {name} ({master}) SI taken off {net} and left open")
