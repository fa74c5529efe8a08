#!/usr/bin/env python3
"""Join an original and a mutated netlist into one product module for an equivalence miter."""

import argparse
import fnmatch
import json
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"}


def fail(message):
    print(f"product: {message}", file=sys.stderr)
    sys.exit(1)


def load_module(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        fail(f"{path} has no module {top}")
    module = design["modules"][top]
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$mem") or kind in ("$dlatch", "$adlatch"):
            fail(f"{path}: {kind} {name} left in the netlist")
        if not kind.startswith("$"):
            fail(f"{path}: instance {name} of {kind} left after flattening")
    return module


def new_bit(state):
    state["next"] += 1
    return state["next"]


def add_cell(module, name, kind, parameters, connections, directions):
    module["cells"][name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {key: format(value, "032b") for key, value in parameters.items()},
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


def bit_names(module):
    """Map each bit to its first public name and index, and to the set of all its public names."""
    names = {}
    aliases = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            key = (name, index)
            aliases.setdefault(bit, set()).add(name)
            if bit not in names or key < names[bit]:
                names[bit] = key
    return names, aliases


def flop_bits(module):
    """Yield (cell name, Q bit) for every flop bit."""
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            for bit in cell["connections"]["Q"]:
                yield name, bit


def label(key):
    return f"{key[0]}[{key[1]}]"


def domain_depths(module, enable):
    """Register depth of each flop enabled by one clock gate, counted along those flops alone."""
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = name
    domain = {name for name, cell in module["cells"].items()
              if cell["type"] == "$dffe" and cell["connections"]["EN"] == [enable]}
    if not domain:
        fail("no flop takes the clock gate's enable")
    depth = {}
    cone = {}
    active = set()

    def bit_depth(bit):
        if isinstance(bit, str) or bit not in drivers:
            return 0
        name = drivers[bit]
        cell = module["cells"][name]
        if cell["type"] in FLOP_TYPES:
            return flop_depth(name) if name in domain else 0
        if name in cone:
            return cone[name]
        if name in active:
            fail(f"combinational loop through {name}")
        active.add(name)
        result = 0
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for source in bits:
                    result = max(result, bit_depth(source))
        active.discard(name)
        cone[name] = result
        return result

    def flop_depth(name):
        if name in depth:
            if depth[name] is None:
                fail(f"gated flop {name} feeds itself")
            return depth[name]
        depth[name] = None
        cell = module["cells"][name]
        result = 1 + max(bit_depth(bit) for bit in cell["connections"]["D"])
        depth[name] = result
        return result

    sys.setrecursionlimit(100000)
    for name in sorted(domain):
        flop_depth(name)
    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--header", required=True, help="Verilog header with the product's sizes")
    parser.add_argument("--report", required=True, help="register matching report")
    parser.add_argument("--exempt", action="append", default=[],
                        help="registers kept in both copies for the miter's lemmas (glob on the name)")
    parser.add_argument("--domain", help="enable net of the clock gate whose flops are compared by depth")
    parser.add_argument("--valid", action="append", default=[],
                        help="valid registers of the gated domain (glob on the name)")
    parser.add_argument("--merge-all", action="store_true",
                        help="merge the gated data registers too, for checks from a state of equal copies")
    parser.add_argument("--export", action="append", default=[],
                        help="internal net of both copies made an output (exact name)")
    arguments = parser.parse_args()

    original = load_module(arguments.original, arguments.top)
    mutant = load_module(arguments.mutant, arguments.top)

    # Mutant bits are moved above every original bit, except that both copies share the inputs.
    highest = 1
    for module in (original, mutant):
        for net in module["netnames"].values():
            highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in module["cells"].values():
            for bits in cell["connections"].values():
                highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    offset = highest + 1
    state = {"next": 2 * offset}

    if sorted(original["ports"]) != sorted(mutant["ports"]):
        fail("the two copies have different ports")
    shared = {}
    for name, port in original["ports"].items():
        if port["direction"] == "input":
            for mine, theirs in zip(port["bits"], mutant["ports"][name]["bits"]):
                if not isinstance(theirs, int) or not isinstance(mine, int):
                    fail(f"input {name} has a constant bit")
                shared[theirs] = mine

    def move(bit):
        if isinstance(bit, str):
            return bit
        return shared.get(bit, bit + offset)

    for name, cell in mutant["cells"].items():
        cell["connections"] = {pin: [move(bit) for bit in bits] for pin, bits in cell["connections"].items()}
    for net in mutant["netnames"].values():
        net["bits"] = [move(bit) for bit in net["bits"]]
    for port in mutant["ports"].values():
        port["bits"] = [move(bit) for bit in port["bits"]]

    product = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    for prefix, module in (("original", original), ("mutant", mutant)):
        for name, cell in module["cells"].items():
            product["cells"][f"{prefix}.{name}"] = cell
        for name, net in module["netnames"].items():
            product["netnames"][f"{prefix}.{name}"] = {"hide_name": net.get("hide_name", 0),
                                                      "bits": net["bits"], "attributes": {}}
    for name, port in original["ports"].items():
        if port["direction"] == "input":
            product["ports"][name] = {"direction": "input", "bits": port["bits"]}
        else:
            product["ports"][f"original_{name}"] = {"direction": "output", "bits": port["bits"]}
            product["ports"][f"mutant_{name}"] = {"direction": "output",
                                                  "bits": mutant["ports"][name]["bits"]}

    # registers matched by name
    original_names, original_aliases = bit_names(original)
    mutant_names, _ = bit_names(mutant)
    mutant_flops = {}
    for name, bit in flop_bits(mutant):
        if bit in mutant_names:
            mutant_flops[mutant_names[bit]] = (name, bit)
    pairs = []
    unmatched = []
    seen = set()
    for name, bit in flop_bits(original):
        key = original_names.get(bit)
        if key is None or key not in mutant_flops:
            unmatched.append(f"original {label(key) if key else name}")
            continue
        pairs.append((key, name, bit, mutant_flops[key][1], mutant_flops[key][0]))
        seen.add(key)
    for key in sorted(set(mutant_flops) - seen):
        unmatched.append(f"mutant {label(key)}")

    def matches(pair, patterns):
        return any(fnmatch.fnmatchcase(name, pattern)
                   for name in original_aliases[pair[2]] for pattern in patterns)

    def exempt(pair):
        return matches(pair, arguments.exempt)

    def is_valid(pair):
        return matches(pair, arguments.valid)

    def equality(name, group):
        output = new_bit(state)
        if not group:
            product["ports"][name] = {"direction": "output", "bits": ["1"]}
            return
        width = len(group)
        add_cell(product, f"$product${name}", "$eq",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
                 {"A": [pair[2] for pair in group], "B": [pair[3] for pair in group], "Y": [output]},
                 {"A": "input", "B": "input", "Y": "output"})
        product["ports"][name] = {"direction": "output", "bits": [output]}

    depths = {}
    if arguments.domain:
        if arguments.domain not in original["netnames"]:
            fail(f"original has no net {arguments.domain}")
        enable = original["netnames"][arguments.domain]["bits"]
        if len(enable) != 1 or isinstance(enable[0], str):
            fail(f"{arguments.domain} is not a one-bit net")
        depths = domain_depths(original, enable[0])
        product["ports"]["original_gate_enable"] = {"direction": "output", "bits": enable}

    def data(pair):
        return pair[1] in depths and not is_valid(pair)

    always = [pair for pair in pairs if not exempt(pair) and (arguments.merge_all or not data(pair))]

    # Registers that must always be equal are merged: the mutant reads the original's register, and the
    # two next states are compared instead. Logic that the mutant leaves alone then folds into one copy.
    merged = [pair for pair in always
              if original["cells"][pair[1]]["type"] in ("$dff", "$dffe")
              and mutant["cells"][pair[4]]["type"] in ("$dff", "$dffe")]
    substitute = {pair[3]: pair[2] for pair in merged}

    def next_state(cell, bit, shared_q):
        index = cell["connections"]["Q"].index(bit)
        data = cell["connections"]["D"][index]
        if cell["type"] == "$dff":
            return data
        enable = cell["connections"]["EN"][0]
        hold, take = shared_q, data
        if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            hold, take = take, hold
        output = new_bit(state)
        add_cell(product, f"$product$next${output}", "$mux", {"WIDTH": 1},
                 {"A": [hold], "B": [take], "S": [enable], "Y": [output]},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return output

    def enable_and_data(cell, bit):
        index = cell["connections"]["Q"].index(bit)
        enable = cell["connections"]["EN"][0]
        if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            output = new_bit(state)
            add_cell(product, f"$product$enable${output}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                     {"A": [enable], "Y": [output]}, {"A": "input", "Y": "output"})
            enable = output
        return [enable, cell["connections"]["D"][index]]

    # Where both flops have an enable, equal enables and equal data are compared, which is sufficient
    # and keeps the hold path out of the comparison. Flops behind the compared clock gate are the
    # exception, since their enables differ by design.
    def compare(pair):
        mine = original["cells"][pair[1]]
        theirs = mutant["cells"][pair[4]]
        if mine["type"] == "$dffe" and theirs["type"] == "$dffe" and (data(pair) or pair[1] not in depths):
            return enable_and_data(mine, pair[2]), enable_and_data(theirs, pair[3])
        return [next_state(mine, pair[2], pair[2])], [next_state(theirs, pair[3], pair[2])]

    for name, cell in mutant["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [substitute.get(bit, bit) for bit in bits]
    for port in mutant["ports"].values():
        port["bits"] = [substitute.get(bit, bit) for bit in port["bits"]]
    for net in mutant["netnames"].values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]

    # Next states of every merged register, and of those outside the gated data alone
    original_next = []
    mutant_next = []
    next_names = []
    outside = []
    compared = set()
    for pair in merged:
        for mine, theirs in zip(*compare(pair)):
            if mine != theirs and (mine, theirs) not in compared:
                compared.add((mine, theirs))
                original_next.append(mine)
                mutant_next.append(theirs)
                next_names.append(label(pair[0]))
                outside.append(not data(pair))
    for pair in merged:
        pins = mutant["cells"][pair[4]]["connections"]
        pins["Q"] = [new_bit(state) if bit == pair[3] else bit for bit in pins["Q"]]

    def next_equality(name, keep):
        mine = [bit for bit, use in zip(original_next, keep) if use]
        theirs = [bit for bit, use in zip(mutant_next, keep) if use]
        if not mine:
            product["ports"][name] = {"direction": "output", "bits": ["1"]}
            return
        output = new_bit(state)
        add_cell(product, f"$product${name}", "$eq",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(mine), "B_WIDTH": len(mine), "Y_WIDTH": 1},
                 {"A": mine, "B": theirs, "Y": [output]}, {"A": "input", "B": "input", "Y": "output"})
        product["ports"][name] = {"direction": "output", "bits": [output]}

    next_equality("next_equal", [True] * len(original_next))
    next_equality("next_equal_outside", outside)

    for name, port in original["ports"].items():
        if port["direction"] == "output":
            product["ports"][f"mutant_{name}"]["bits"] = mutant["ports"][name]["bits"]
    for name, net in mutant["netnames"].items():
        product["netnames"][f"mutant.{name}"]["bits"] = net["bits"]

    merged_keys = {pair[0] for pair in merged}
    equality("initial_equal", [pair for pair in pairs if pair[0] not in merged_keys])
    equality("registers_equal", [pair for pair in always if pair[0] not in merged_keys])

    deepest = max(depths.values(), default=0)
    depth_equal = []
    depth_valid = []
    for level in range(1, deepest + 1):
        group = [pair for pair in pairs if depths.get(pair[1]) == level]
        equality(f"$depth_equal_{level}", [pair for pair in group if pair[0] not in merged_keys])
        depth_equal += product["ports"].pop(f"$depth_equal_{level}")["bits"]
        valids = [pair[2] for pair in group if is_valid(pair)]
        if not valids:
            depth_valid.append("0")
            continue
        output = new_bit(state)
        add_cell(product, f"$product$depth_valid_{level}", "$reduce_or",
                 {"A_SIGNED": 0, "A_WIDTH": len(valids), "Y_WIDTH": 1},
                 {"A": valids, "Y": [output]}, {"A": "input", "Y": "output"})
        depth_valid.append(output)
    if deepest:
        product["ports"]["depth_equal"] = {"direction": "output", "bits": depth_equal}
        product["ports"]["depth_valid"] = {"direction": "output", "bits": depth_valid}

    # A net that the mutant has lost (a register it no longer reads) is taken from the original alone.
    for name in arguments.export:
        if name not in original["netnames"]:
            fail(f"original has no net {name}")
        for prefix, module in (("original", original), ("mutant", mutant)):
            if name not in module["netnames"]:
                continue
            port = prefix + "_" + name.replace(".", "_").replace("[", "_").replace("]", "")
            product["ports"][port] = {"direction": "output", "bits": module["netnames"][name]["bits"]}

    with open(arguments.output, "w") as handle:
        json.dump({"creator": "product.py", "modules": {"product": product}}, handle)

    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int DEPTHS = {deepest};\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"matched register bits: {len(pairs)}\n")
        handle.write(f"always equal: {len(always)}, of which merged: {len(merged)}\n")
        for level in range(1, deepest + 1):
            group = [pair for pair in pairs if depths.get(pair[1]) == level]
            members = sorted({label(pair[0]).split('[')[0] for pair in group})
            valids = sum(1 for pair in group if is_valid(pair))
            handle.write(f"depth {level}: {len(group)} bits, {valids} valid: {' '.join(members)}\n")
        names = sorted({label(pair[0]).rsplit('[', 1)[0] for pair in pairs if exempt(pair)})
        handle.write(f"exempt: {' '.join(names)}\n")
        handle.write(f"next states compared: {len(next_names)}\n")
        for index, name in enumerate(next_names):
            handle.write(f"  {index} {name}\n")
        handle.write(f"unmatched: {len(unmatched)}\n")
        for line in unmatched:
            handle.write(f"  {line}\n")


if __name__ == "__main__":
    main()
