#!/usr/bin/env python3
# Prints the [power] feed points of signoff/vtx_top.toml from the top's DEF, for example:
# python3 flow/top/feed_points.py build/vtx_top/6_final.def
import os
import re
import sys

PITCH = 50.0
# Each feed point stands for a pad about 16 um tall, so it is modelled by three points along its strap.
PAD_POINTS = (-6.0, 0.0, 6.0)
SRAMS = {"fakeram7_256x34": 2, "fakeram7_64x28": 1}

text = open(sys.argv[1]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# M9 straps of each rail
straps = {"VDD": set(), "VSS": set()}
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
for net_text in re.split(r"^ *- ", special, flags=re.M)[1:]:
    net = net_text.split()[0]
    if net not in straps:
        continue
    for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \)", net_text):
        straps[net].add(float(x) / dbu)
for net, xs in straps.items():
    if not xs:
        sys.exit(f"feed_points: no M9 straps on {net}")

# SRAMs
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
srams = []
for master, count in SRAMS.items():
    found = re.findall(r"- \S+ " + master + r" .*?\( (\d+) (\d+) \) (\S+)", components)
    if len(found) != count:
        sys.exit(f"feed_points: expected {count} {master}, found {len(found)}")
    lef = open(os.path.expandvars(f"$FLOW_HOME/platforms/asap7/lef/{master}.lef")).read()
    size = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()]
    srams += [(x, y, size) for x, y, orient in found]


def feed(net, x, y):
    return [[round(x, 3), round(y + dy, 3)] for dy in PAD_POINTS]


points = {"VDD": [], "VSS": []}
# A rail's feed points are 50 um apart on every other strap, and the VSS grid sits half a pitch off.
for net, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
    xs = sorted(straps[net])
    column = xs[0] + shift
    chosen = []
    while column < die[2]:
        chosen.append(min(xs, key=lambda x: abs(x - column)))
        column += PITCH
    y = PITCH / 2 + shift
    while y + max(PAD_POINTS) < die[3]:
        for x in chosen:
            points[net] += feed(net, x, y)
        y += PITCH
# One feed point of each rail over every SRAM. A pad stays inside the die, so over the stub SRAM, which
# is 6 um tall at the south edge, its points move up.
for x, y, size in srams:
    centre_x = float(x) / dbu + size[0] / 2
    centre_y = max(float(y) / dbu + size[1] / 2, -min(PAD_POINTS) + 2.0)
    for net in points:
        strap = min(straps[net], key=lambda s: abs(s - centre_x))
        points[net] += feed(net, strap, centre_y)

print(f"# feed points, written by flow/top/feed_points.py from {sys.argv[1]}")
for net in ("VDD", "VSS"):
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
    print(f"sources.{net} = [{entries}]")
