#!/usr/bin/env python3
"""Stand-in LEF of vtx_tile from its ports, for the top floorplan before the tile has a database.

The file is generated into the build folder and never committed. Pins keep the tile's sides: bus inputs
and chain outputs south, bus outputs and chain inputs north at the same x, clk at the centre, the rest west.
"""

import argparse
import json

M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
PIN_DEPTH = 0.48
STRAP_WIDTH = 0.544
STRAP_PITCH = 5.4


def bits(ports, names):
    found = []
    for name in names:
        width = len(ports[name]["bits"])
        if width == 1:
            found.append(name)
        else:
            found.extend(f"{name}[{i}]" for i in range(width))
    return found


def swap_suffix(name, old, new):
    base, _, index = name.partition("[")
    assert base.endswith(old), name
    return base[: -len(old)] + new + ("[" + index if index else "")


def pin(name, direction, layer, rect, use="SIGNAL"):
    x0, y0, x1, y1 = rect
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n"
            f"      LAYER {layer} ;\n      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
            f"    END\n  END {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="Yosys JSON of the tile module")
    parser.add_argument("--side", type=float, required=True, help="outline edge in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = json.load(open(args.ports))["modules"]["vtx_tile"]
    ports = module["ports"]
    side = round(args.side / (2 * 0.27)) * 2 * 0.27
    inputs = [n for n, p in ports.items() if p["direction"] == "input"]
    outputs = [n for n, p in ports.items() if p["direction"] == "output"]

    # column bus and chain pairs
    bus_in = bits(ports, [n for n in inputs if n.startswith("bus_")])
    chain_in = bits(ports, [n for n in inputs if n.startswith("chain_")])
    chain_out = [swap_suffix(n, "_in", "_out") for n in chain_in]
    south = bus_in + chain_out
    tracks = int(side / M5_PITCH)
    step = max(1, min(12, tracks // (len(south) + 2)))
    first = (tracks - step * (len(south) - 1)) // 2
    text = []
    for k, name in enumerate(south):
        x = M5_OFFSET + (first + k * step) * M5_PITCH
        rect_south = (x - 0.012, 0.0, x + 0.012, PIN_DEPTH)
        rect_north = (x - 0.012, side - PIN_DEPTH, x + 0.012, side)
        if name.startswith("bus_"):
            text.append(pin(name, "INPUT", "M5", rect_south))
            text.append(pin(swap_suffix(name, "_in", "_out"), "OUTPUT", "M5", rect_north))
        else:
            text.append(pin(name, "OUTPUT", "M5", rect_south))
            text.append(pin(swap_suffix(name, "_out", "_in"), "INPUT", "M5", rect_north))

    # west pins
    west = [n for n in inputs + outputs
            if not n.startswith(("bus_", "chain_")) and n != "clk"]
    west_bits = bits(ports, west)
    y = side / 2 - len(west_bits) * 4 * M4_PITCH / 2
    for name in west_bits:
        base = name.split("[")[0]
        direction = "INPUT" if base in inputs else "OUTPUT"
        y = round(y / M4_PITCH) * M4_PITCH + 0.012
        text.append(pin(name, direction, "M4", (0.0, y - 0.012, PIN_DEPTH, y + 0.012)))
        y += 4 * M4_PITCH

    # clock at the centre
    centre = side / 2
    text.append(pin("clk", "INPUT", "M6", (centre - 0.25, centre - 0.016, centre + 0.25, centre + 0.016)))

    # supply stripes on M6, leaving every third band free
    supplies = {"VDD": [], "VSS": []}
    obstruction = []
    band = 0
    y = 1.0
    while y + STRAP_PITCH < side:
        if band % 3 != 2:
            supplies["VDD"].append((0.0, y, side, y + STRAP_WIDTH))
            supplies["VSS"].append((0.0, y + STRAP_PITCH / 2, side, y + STRAP_PITCH / 2 + STRAP_WIDTH))
            half = STRAP_PITCH / 2
            obstruction.append((0.0, y + STRAP_WIDTH + 0.1, side, y + half - 0.1))
            obstruction.append((0.0, y + half + STRAP_WIDTH + 0.1, side, y + STRAP_PITCH - 0.1))
        band += 1
        y += STRAP_PITCH
    for net, rects in supplies.items():
        use = "POWER" if net == "VDD" else "GROUND"
        body = "".join(f"      RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)
        text.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                    f"      LAYER M6 ;\n{body}    END\n  END {net}\n")

    obs = "".join(f"    LAYER {layer} ;\n      RECT 0.5 0.5 {side - 0.5:.3f} {side - 0.5:.3f} ;\n"
                  for layer in ("M1", "M2", "M3", "M4", "M5"))
    obs += "    LAYER M6 ;\n" + "".join(
        f"      RECT {a:.3f} {max(b, 0.5):.3f} {c:.3f} {min(d, side - 0.5):.3f} ;\n"
        for a, b, c, d in obstruction)
    with open(args.out, "w") as out:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        out.write(f"MACRO vtx_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN vtx_tile 0 0 ;\n"
                  f"  SIZE {side:.3f} BY {side:.3f} ;\n  SYMMETRY X Y ;\n")
        out.write("".join(text))
        out.write(f"  OBS\n{obs}  END\nEND vtx_tile\n\nEND LIBRARY\n")


if __name__ == "__main__":
    main()
