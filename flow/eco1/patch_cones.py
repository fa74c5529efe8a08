#!/usr/bin/env python3
"""Fan-in cones of the named registers in a synthesized netlist, as JSON for the ECO stage."""
import argparse
import json
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_[A-Z]+$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def pin_direction(directions, master, pin):
    return directions[master].get(pin, directions[master].get(pin + "[0]"))


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[body.strip()] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if net.startswith("{"):
                # a bus pin of a macro, most significant bit first
                bits = [bit.strip().lstrip("\\") for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        cells[name.strip().lstrip("\\")] = {"master": master, "pins": pins}
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression on register instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("patch cones: no cell read from " + args.netlist)

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        pin_directions = directions.get(cell["master"])
        if pin_directions is None:
            sys.exit(f"patch cones: no LEF for {cell['master']} ({name})")
        for pin, net in cell["pins"].items():
            direction = pin_directions.get(pin, pin_directions.get(pin + "[0]"))
            if direction is None:
                sys.exit(f"patch cones: {cell['master']} has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"patch cones: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    patterns = [re.compile(expression) for expression in args.register]
    registers = sorted(name for name, cell in cells.items()
                       if FLOP.match(cell["master"]) and any(p.search(name) for p in patterns))
    if not registers:
        sys.exit("patch cones: no register matches " + " ".join(args.register))
    for expression, pattern in zip(args.register, patterns):
        if not any(pattern.search(name) for name in registers):
            sys.exit(f"patch cones: no register matches {expression}")

    # backwards from the registers' data pins to flops, ports and macros
    cone = list(registers)
    seen = set(registers)
    boundary = {}
    index = 0
    while index < len(cone):
        cell = cells[cone[index]]
        index += 1
        for pin, net in cell["pins"].items():
            if pin_direction(directions, cell["master"], pin) == "OUTPUT":
                continue
            if FLOP.match(cell["master"]) and pin == "CLK":
                if ports.get(net) != "input":
                    sys.exit(f"patch cones: the clock of {cone[index - 1]} is not a port ({net})")
                boundary[net] = {"kind": "clock", "port": net}
                continue
            if net in drivers:
                driver, driver_pin = drivers[net]
                master = cells[driver]["master"]
                if driver in seen:
                    continue
                if FLOP.match(master):
                    boundary[net] = {"kind": "flop", "instance": driver, "pin": driver_pin}
                elif master in ("fakeram7_256x34", "fakeram7_64x28", "vtx_tile"):
                    boundary[net] = {"kind": "macro", "instance": driver, "pin": driver_pin}
                else:
                    seen.add(driver)
                    cone.append(driver)
            elif ports.get(net) == "input":
                boundary[net] = {"kind": "port", "port": net}
            else:
                sys.exit(f"patch cones: net {net} of {cone[index - 1]} has no driver")

    # the registers' outputs as the rest of the netlist reads them
    outside = {}
    for name in registers:
        for pin, net in cells[name]["pins"].items():
            if pin_direction(directions, cells[name]["master"], pin) != "OUTPUT":
                continue
            users = [f"{load}/{load_pin}" for load, load_pin in loads.get(net, []) if load not in seen]
            outside[name] = {"net": net, "loads": users}

    result = {
        "netlist": args.netlist,
        "registers": registers,
        "cells": [{"name": name, "master": cells[name]["master"], "pins": cells[name]["pins"],
                   "register": name in registers} for name in cone],
        "boundary": boundary,
        "outside": outside,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    flops = sum(1 for name in cone if FLOP.match(cells[name]["master"]))
    print(f"patch cones: {len(registers)} registers, {len(cone) - flops} gates, {len(boundary)} boundary nets")
    for net, source in sorted(boundary.items()):
        print(f"  boundary {net}: {source}")


if __name__ == "__main__":
    main()
