#!/usr/bin/env python3
"""Power of a sign-off power run by unit, class and threshold-voltage flavour."""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
TILES = 16

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter}"
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram|vtx_tile$)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = [("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")]
GROUPS = ["clock", "sequential", "combinational", "macro"]

SCAN = "scan paths"
UNATTRIBUTED = "not attributed"

# Units by instance or port name, first match. Yosys names a flop after its output net, so a flop can carry
# the name of the port that it drives in another module. Those come ahead of the module's own rule: the
# sequencer's pair registers appear as intersection.c1, det_cross.b and so on, its phase counter as
# buffers.phase, and the top sequencer's SRAM write registers as inner_sram.wd_in.
TILE_RULES = [
    (r"^intersection\.(pair_valid|pair_half|c1|c2|det_cross\.[bd]|nx_cross\.[ac])\b", "sequencer"),
    (r"^(sequencer\.|buffers\.(phase|load_half)\b)", "sequencer"),
    (r"^buffers\.", "input buffers"),
    (r"^(bus_|chain_)", "bus and chain registers"),
    (r"^intersection\.(det_cross|nx_cross|ny_cross|det\b|normalize\.(nx|ny)\b)", "pipe: products det, nx, ny"),
    (r"^intersection\.(normalize\.|lead\b|nonzero\b)", "pipe: sign and normalization"),
    (r"^intersection\.divide\.", "pipe: reciprocal"),
    (r"^intersection\.(x_scale|y_scale|x\b|y\b|x_fits|y_fits)", "pipe: coordinate products"),
    (r"^intersection\.(nx_delay|ny_delay|lead_delay)", "pipe: delay registers"),
    (r"^(intersection\.(valid|half)|crossing_|pipe_gate\.)", "pipe: valid and half"),
    (r"^select\.", "fiducial cut and stub match"),
    (r"^vote_delay\.", "vote delay"),
    (r"^accumulator\.", "accumulator banks"),
]
TILE_UNITS = ["input buffers", "bus and chain registers", "sequencer", "pipe: products det, nx, ny",
              "pipe: sign and normalization", "pipe: reciprocal", "pipe: coordinate products",
              "pipe: delay registers", "pipe: valid and half", "fiducial cut and stub match", "vote delay",
              "accumulator banks", SCAN, "clock tree", "clock gates", UNATTRIBUTED]
TILE_GATE_KINDS = [
    (r"^pipe_gate\.", "pipe"),
    (r"\.inner_gate\.", "buffer halves: inner segments"),
    (r"\.outer_gate\.", "buffer halves: outer segments"),
    (r"\.stub_gate\.", "buffer halves: stubs"),
    (r"\.config_gate\.", "buffer halves: configuration words"),
    (r"^accumulator\..*group_gate\.", "accumulator bin groups"),
]

CLOCK_KINDS = [
    (r"^clkbuf_leaf_", "leaf buffers"),
    (r"^clkbuf_", "tree buffers"),
    (r"^clkload", "dummy loads"),
    (r"^delaybuf_", "level-balancing delay chains"),
    (r"^clock_delay_", "delay buffers ahead of early gates"),
    (r"_delay_\d+$", "delay buffers of the hand-built branches"),
    (r"^clock_", "hand-built H-tree and trunks"),
]

TOP_RULES = [
    (r"^(assembler\.(inner|outer|stub)\.link_|(inner|outer|stub)_input\.)", "link row"),
    (r"^(assembler|slot_table)\.", "link receivers and event assembly"),
    (r"^(inner|outer|stub)_fifo\.", "write FIFOs"),
    (r"^(inner|outer|stub)_sram\.macro$", "SRAMs"),
    (r"^(sequencer\.|bus_driver\.|bus_|(inner|outer|stub)_sram\.|(inner|outer)_(address|ce)\b|distributing\b"
     r"|load_slot\b)", "distributor and column buses"),
    (r"^(column_adder\.|bin[01]\b)", "column adders"),
    (r"^(peak_finder|event_info)\.", "peak finder"),
    (r"^(candidate_output\.|cand_)", "candidate output"),
    (r"^(registers\.|counters\.|active_config\.|s_axi_|clear_counters\b|candidates_sent\b)",
     "register file and counters"),
    (r"^resets\.", "resets"),
]
TILE_PIN_RULES = [
    (r"^(bus_|tile_id)", "distributor and column buses"),
    (r"^chain_", "column adders"),
    (r"^(scan_|test_mode)", SCAN),
]
TOP_UNITS = ["link row", "link receivers and event assembly", "write FIFOs", "SRAMs",
             "distributor and column buses", "column adders", "peak finder", "candidate output",
             "register file and counters", "resets", SCAN, "clock H-tree to the tiles",
             "clock tree of the top's registers", "clock root shared by both", "clock tree of axi_clk",
             UNATTRIBUTED, "tiles"]


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: missing")
    return path


def plain(name):
    return name.replace("\\", "")


def first_match(rules, name):
    return next((unit for pattern, unit in rules if re.search(pattern, name)), None)


def read_power(path):
    rows = {}
    with need(path).open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}:1: the header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                raise Failure(f"{path}:{number}: the total is not internal + switching + leakage")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_connectivity(path):
    cells, ports = {}, {}
    drivers, sinks = {}, collections.defaultdict(list)
    outputs, inputs = collections.defaultdict(list), collections.defaultdict(dict)
    with need(path).open() as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port" and len(fields) == 4 and fields[2] in ("INPUT", "OUTPUT", "INOUT"):
                name, direction, net = plain(fields[1]), fields[2], fields[3]
                ports[name] = direction
                if direction == "INPUT":
                    drivers[net] = ("port", name)
                else:
                    sinks[net].append(("port", name))
            elif kind == "cell" and len(fields) == 4:
                try:
                    cells[plain(fields[1])] = (fields[2], float(fields[3]))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}") from None
            elif kind == "pin" and len(fields) == 5 and fields[3] in ("INPUT", "OUTPUT", "INOUT"):
                cell, pin, direction, net = plain(fields[1]), fields[2], fields[3], fields[4]
                if direction == "OUTPUT":
                    drivers[net] = (cell, pin)
                    outputs[cell].append(net)
                else:
                    sinks[net].append((cell, pin))
                    inputs[cell][pin] = net
            else:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, ports, drivers, sinks, outputs, inputs


def read_activity(path):
    activity = {}
    with need(path).open() as file:
        for number, line in enumerate(file, 1):
            if line.startswith(ACTIVITY_TAIL):
                break
            if not line.strip():
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not found:
                    raise ValueError
                activity[plain(found[1])] = (float(found[2]), float(found[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}") from None
        else:
            raise Failure(f"{path}: the annotation loop at its end is missing, so the file may be cut short")
    return activity


def read_figures(folder):
    path = need(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        return {name: float(report["figures"][name]) for name in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figure {error}") from None


def agree(what, measured, recorded):
    if abs(measured - recorded) > TOLERANCE * max(abs(recorded), 1e-9):
        raise Failure(f"{what}: {measured:.4f} mW here against {recorded:.4f} mW in the run")


def activity_of(activity, name):
    if name not in activity:
        raise Failure(f"no activity for {name}")
    return activity[name]


class Design:
    def __init__(self, power, connectivity, clocks):
        self.power = power
        self.cells, self.ports, self.drivers, self.sinks, self.outputs, self.inputs = connectivity
        if set(self.cells) != set(power):
            differing = sorted(set(power) ^ set(self.cells))
            raise Failure(f"the database and the power run differ in {len(differing)} cells, for example "
                          f"{', '.join(differing[:5])}")
        for cell, (master, _) in self.cells.items():
            if power[cell][0] != master:
                raise Failure(f"{cell} is {master} in the database and {power[cell][0]} in the power run")
        for clock in clocks:
            if clock not in self.ports:
                raise Failure(f"no clock port {clock}")
        self.clock_nets, self.clock_cells = self.trace_clocks(clocks)

    def master(self, cell):
        return self.cells[cell][0]

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.master(cell)) or MACRO.match(self.master(cell)))

    def gate(self, cell):
        return cell in self.cells and self.master(cell).startswith("ICG")

    def physical(self, cell):
        return bool(PHYSICAL.match(self.master(cell)))

    def mw(self, cell, column=3):
        return self.power[cell][1][column] * 1e3

    # Nets from the clock ports through buffers, inverters and the gates' GCLK. A cell on such a net is in
    # the clock network unless it is a register or a macro, as in the power run's own grouping.
    def trace_clocks(self, clocks):
        nets, cells = set(), set()
        pending = [net for net, (cell, pin) in self.drivers.items() if cell == "port" and pin in clocks]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for cell, pin in self.sinks[net]:
                if cell == "port":
                    continue
                if (self.gate(cell) and pin == "CLK") or not self.sequential(cell):
                    cells.add(cell)
                    pending += self.outputs[cell]
        return nets, cells

    def group(self, cell):
        if cell in self.clock_cells:
            return "clock"
        if MACRO.match(self.master(cell)):
            return "macro"
        return "sequential" if self.sequential(cell) else "combinational"

    def clock_driver(self, cell):
        """The cell that drives a cell's clock input, "port" at a clock port, None off the clock network."""
        for pin, net in self.inputs[cell].items():
            if net in self.clock_nets and not (self.gate(cell) and pin != "CLK"):
                return self.drivers.get(net, (None, None))[0]
        return None

    def gate_above(self, cell):
        upstream = self.clock_driver(cell)
        while upstream not in (None, "port") and not self.gate(upstream):
            upstream = self.clock_driver(upstream)
        return None if upstream in (None, "port") else upstream

    def clock_sinks(self, cell, through_gates):
        """Registers, gates and macros clocked from below a clock cell."""
        found, pending, seen = [], list(self.outputs[cell]), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, _ in self.sinks[net]:
                if sink == "port":
                    continue
                if sink in self.clock_cells and (through_gates or not self.gate(sink)):
                    pending += self.outputs[sink]
                elif sink not in self.clock_cells or self.gate(sink):
                    found.append(sink)
        return found


class Attribution:
    """The unit of every cell. A named cell takes its unit from the rules. Every other cell takes the units
    of the registers, macro pins and ports that its output reaches through combinational logic and unnamed
    registers: each sink pin of its output nets carries an equal share, and a sink that is itself
    attributed by its cone passes its share on in the same way. Scan inputs count as scan paths."""

    def __init__(self, design, rules, pin_rules, clock_unit):
        self.design, self.rules, self.pin_rules = design, rules, pin_rules
        self.named = {}
        for cell in design.cells:
            if cell in design.clock_cells:
                self.named[cell] = clock_unit(cell)
            elif design.master(cell) == "vtx_tile":
                self.named[cell] = "tiles"
            elif unit := first_match(rules, cell):
                self.named[cell] = unit
        self.cones = {}
        self.loops = 0

    def endpoint(self, cell, pin):
        """The unit of a sink pin, or None where the sink cell passes its own cone on."""
        design = self.design
        if cell == "port":
            return SCAN if pin.startswith("scan_") else first_match(self.rules, pin) or UNATTRIBUTED
        if design.master(cell) == "vtx_tile":
            return first_match(self.pin_rules, pin) or UNATTRIBUTED
        if MACRO.match(design.master(cell)):
            return self.named.get(cell, UNATTRIBUTED)
        if design.sequential(cell) and pin in ("SI", "SE"):
            return SCAN
        # A gate's enable logic belongs to the unit that the gate clocks, not to the clock gates.
        if design.gate(cell):
            return first_match(self.rules, cell) or UNATTRIBUTED
        return self.named.get(cell)

    def sink_pins(self, cell):
        return [sink for net in self.design.outputs[cell] for sink in self.design.sinks[net]]

    def cone(self, start):
        stack = [(start, iter(self.sink_pins(start)), collections.Counter(), 0)]
        active = {start}
        while stack:
            cell, sinks, shares, count = stack[-1]
            deeper = None
            for sink, pin in sinks:
                count += 1
                unit = self.endpoint(sink, pin)
                if unit is not None:
                    shares[unit] += 1.0
                elif sink in self.cones:
                    shares.update(self.cones[sink])
                elif sink in active:
                    # a loop through unnamed registers, such as a counter bit that feeds itself
                    self.loops += 1
                    shares[UNATTRIBUTED] += 1.0
                else:
                    deeper = sink
                    break
            if deeper is not None:
                stack[-1] = (cell, sinks, shares, count)
                stack.append((deeper, iter(self.sink_pins(deeper)), collections.Counter(), 0))
                active.add(deeper)
                continue
            stack.pop()
            active.discard(cell)
            result = {unit: share / count for unit, share in shares.items()} if count else {UNATTRIBUTED: 1.0}
            self.cones[cell] = result
            if stack:
                stack[-1][2].update(result)
        return self.cones[start]

    def units(self, cell):
        if cell in self.named:
            return {self.named[cell]: 1.0}
        return self.cones[cell] if cell in self.cones else self.cone(cell)

    def main_unit(self, cell):
        units = self.units(cell)
        return max(units, key=units.get)


def tile_clock_unit(design):
    return lambda cell: "clock gates" if design.gate(cell) else "clock tree"


def top_clock_unit(design):
    cache = {}

    def unit(cell):
        if cell in cache:
            return cache[cell]
        root = cell
        while design.clock_driver(root) not in (None, "port"):
            root = design.clock_driver(root)
        clock = next((design.drivers[net][1] for net in design.inputs[root].values()
                      if design.drivers.get(net, (None,))[0] == "port"), None)
        sinks = design.clock_sinks(cell, through_gates=True)
        tiles = any(design.master(sink) == "vtx_tile" for sink in sinks)
        own = any(design.master(sink) != "vtx_tile" for sink in sinks)
        if clock == "s_axi_aclk":
            result = "clock tree of axi_clk"
        elif tiles and own:
            result = "clock root shared by both"
        elif tiles:
            result = "clock H-tree to the tiles"
        elif own:
            result = "clock tree of the top's registers"
        else:
            driver = design.clock_driver(cell)
            result = unit(driver) if driver not in (None, "port") else "clock root shared by both"
        cache[cell] = result
        return result

    return unit


def table(title, header, rows, notes=()):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines += [""] + list(notes) + ([""] if notes else [])
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    path.write_text("\n".join("\t".join(str(value) for value in row) for row in [header] + rows) + "\n")


def unit_sums(design, attribution):
    """Per unit: internal, switching, leakage, total, then clock, sequential, combinational, macro."""
    sums = collections.defaultdict(lambda: [0.0] * 8)
    shared = 0.0
    for cell in design.cells:
        if design.physical(cell):
            continue
        units = attribution.units(cell)
        if len(units) > 1:
            shared += design.mw(cell)
        group = GROUPS.index(design.group(cell))
        for unit, share in units.items():
            row = sums[unit]
            for column in range(4):
                row[column] += share * design.mw(cell, column)
            row[4 + group] += share * design.mw(cell)
    return sums, shared


def clock_by_unit(design, attribution):
    """Clock network power shared out over the units of the registers and macros that it clocks: an equal
    share for each of them below a cell, through the gates. A cell with none below it, such as a dummy
    load, takes the share of the cell that drives it."""
    shares = {}

    def share(cell):
        if cell not in shares:
            sinks = [sink for sink in design.clock_sinks(cell, through_gates=True) if not design.gate(sink)]
            if sinks:
                parts = collections.Counter()
                for sink in sinks:
                    parts.update({unit: part / len(sinks) for unit, part in attribution.units(sink).items()})
                shares[cell] = parts
            else:
                driver = design.clock_driver(cell)
                shares[cell] = share(driver) if driver not in (None, "port") else {UNATTRIBUTED: 1.0}
        return shares[cell]

    sums = collections.defaultdict(float)
    for cell in design.clock_cells:
        for unit, part in share(cell).items():
            sums[unit] += part * design.mw(cell)
    return sums


def register_sums(design, attribution, kind_of_gate):
    """Registers by unit and by the kind of gate that clocks them: count and power."""
    sums = collections.defaultdict(lambda: [0, 0.0])
    for cell in design.cells:
        if not SEQUENTIAL.match(design.master(cell)) or design.gate(cell):
            continue
        gate = design.gate_above(cell)
        key = (attribution.main_unit(cell), kind_of_gate(gate) if gate else "ungated")
        sums[key][0] += 1
        sums[key][1] += design.mw(cell)
    return sums


def flavour_rows(design):
    rows = []
    logic = [cell for cell in design.cells if not design.physical(cell)]
    for label, suffix in FLAVOURS:
        cells = [cell for cell in logic if design.master(cell).endswith(suffix)]
        rows.append([label, len(cells), f"{sum(design.cells[cell][1] for cell in cells):.1f}",
                     f"{sum(design.mw(cell, 2) for cell in cells) * 1e3:.2f}",
                     f"{sum(design.mw(cell) for cell in cells):.3f}"])
    other = [cell for cell in logic if not any(design.master(cell).endswith(suffix) for _, suffix in FLAVOURS)]
    if any(not MACRO.match(design.master(cell)) for cell in other):
        raise Failure(f"cells of no flavour: {', '.join(sorted(other)[:5])}")
    physical = [cell for cell in design.cells if design.physical(cell)]
    note = (f"Macros apart: {len(other)}. Fill, decap and tap cells apart: {len(physical)}, "
            f"{sum(design.cells[cell][1] for cell in physical):.1f} um2, "
            f"{sum(design.mw(cell, 2) for cell in physical) * 1e3:.2f} uW of leakage.")
    return rows, note


def tile_clock_branches(design):
    """Each clock cell by the kind of gate above it, or as trunk ahead of the gates or ungated tree."""
    branches = {}

    def branch(cell):
        if cell not in branches:
            gate = design.gate_above(cell)
            if design.gate(cell):
                branches[cell] = "gate cells"
            elif gate:
                branches[cell] = f"behind the gates: {first_match(TILE_GATE_KINDS, gate)}"
            else:
                sinks = design.clock_sinks(cell, through_gates=False)
                driver = design.clock_driver(cell)
                if any(design.gate(sink) for sink in sinks):
                    branches[cell] = "trunk ahead of the gates"
                elif sinks:
                    branches[cell] = "ungated registers"
                elif driver not in (None, "port"):
                    branches[cell] = branch(driver)
                else:
                    branches[cell] = "trunk ahead of the gates"
        return branches[cell]

    sums = collections.defaultdict(lambda: [0, 0.0])
    for cell in design.clock_cells:
        sums[branch(cell)][0] += 1
        sums[branch(cell)][1] += design.mw(cell)
    return sums


def gate_kind(gate):
    kind = first_match(TILE_GATE_KINDS, gate)
    if kind is None:
        raise Failure(f"clock gate {gate} is of no known kind")
    return kind


def tile_activity(design, activity, attribution):
    clock_rate = activity_of(activity, "clk")[0]
    shares = collections.defaultdict(list)
    for cell in sorted(design.cells):
        if design.gate(cell):
            shares[gate_kind(cell)].append(activity_of(activity, f"{cell}.GCLK")[0] / clock_rate)
    gate_rows = [[kind, len(values), f"{100 * sum(values) / len(values):.2f}", f"{100 * min(values):.2f}",
                  f"{100 * max(values):.2f}"] for kind, values in shares.items()]
    reset = activity_of(activity, "bus_reset_out")[1]
    frames = activity_of(activity, "bus_frame_out")[1]
    gate_notes = [f"Tile reset high in {100 * reset:.2f}% of the cycles, and every gate is open then. "
                  f"Frame marker in {100 * frames:.2f}% of the cycles."]

    toggles = collections.defaultdict(list)
    for cell in design.cells:
        if SEQUENTIAL.match(design.master(cell)) and not design.gate(cell):
            gate = design.gate_above(cell)
            if gate and gate_kind(gate) == "pipe":
                rate, _ = activity_of(activity, f"{cell}.QN")
                toggles[attribution.main_unit(cell)].append(2 * rate / clock_rate)
    register_rows = [[unit, len(values), f"{sum(values) / len(values):.3f}"]
                     for unit, values in sorted(toggles.items(), key=lambda item: TILE_UNITS.index(item[0]))]
    every = [value for values in toggles.values() for value in values]
    register_rows.append(["all registers on the pipe clock", len(every), f"{sum(every) / len(every):.3f}"])
    valid = [cell for cell in design.cells if cell.startswith("intersection.pair_valid$")]
    if len(valid) != 1:
        raise Failure("the pair valid register is not found")
    register_notes = [f"A valid pair is issued in {100 * (1 - activity_of(activity, valid[0] + '.QN')[1]):.1f}% "
                      f"of the cycles (high share of {valid[0]})."]
    return gate_rows, gate_notes, register_rows, register_notes


def top_activity(design, activity):
    rows = []
    for cell in sorted(design.cells):
        if design.master(cell).startswith("fakeram"):
            high = activity_of(activity, f"{cell}.ce_in")[1]
            rows.append([cell, design.master(cell), f"{100 * high:.1f}",
                         f"{100 * activity_of(activity, f'{cell}.we_in')[1]:.1f}", f"{design.mw(cell, 0):.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("signoff", help="sign-off folder of the level, for example build/signoff/vtx_tile")
    parser.add_argument("connectivity", help="written by flow/power_breakdown/connectivity.tcl")
    parser.add_argument("out", help="folder for the tables")
    parser.add_argument("--tile", help="sign-off folder of vtx_tile, for the top")
    parser.add_argument("--limits", help="limits file with [power] macro_mw, for the top")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    name = signoff.name
    out = Path(args.out)
    figures = read_figures(signoff)
    power = read_power(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    design = Design(power, read_connectivity(args.connectivity), ["clk"] if args.level == "tile" else
                    ["clk", "s_axi_aclk"])
    out.mkdir(parents=True, exist_ok=True)

    # the run's own groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for cell in design.cells:
        row = groups["fill, decap and tap" if design.physical(cell) else design.group(cell)]
        row[0] += 1
        for column in range(4):
            row[1 + column] += design.mw(cell, column)
    columns = [sum(row[1 + column] for row in groups.values()) for column in range(4)]
    for label, value, figure in [("internal", columns[0], "internal_power_mw"),
                                 ("switching", columns[1], "switching_power_mw"),
                                 ("leakage", columns[2], "leakage_power_mw"),
                                 ("clock", groups["clock"][4], "clock_power_mw"),
                                 ("sequential", groups["sequential"][4], "sequential_power_mw"),
                                 ("combinational", groups["combinational"][4] + groups["fill, decap and tap"][4],
                                  "combinational_power_mw")]:
        agree(f"{name} {label} power", value, figures[figure])

    # what the top adds to its own cells
    added = {}
    if args.level == "top":
        if not args.tile or not args.limits:
            raise Failure("the top needs --tile and --limits")
        limits = need(args.limits)
        try:
            loads = tomllib.loads(limits.read_text())["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise Failure(f"{limits}: no [power] macro_mw {error}") from None
        placed = collections.Counter(design.master(cell) for cell in design.cells)
        if placed["vtx_tile"] != TILES:
            raise Failure(f"{placed['vtx_tile']} tiles in the database, not {TILES}")
        added["tiles"] = TILES * read_figures(args.tile)["power_mw"]
        added["SRAMs"] = sum(load * placed[master] for master, load in loads.items())
        agree(f"{name} macro power", groups["macro"][4] + added["tiles"] + added["SRAMs"],
              figures["macro_power_mw"])
        attribution = Attribution(design, TOP_RULES, TILE_PIN_RULES, top_clock_unit(design))
        order = TOP_UNITS
    else:
        attribution = Attribution(design, TILE_RULES, [], tile_clock_unit(design))
        order = TILE_UNITS

    # units
    sums, shared = unit_sums(design, attribution)
    stray = sorted(set(sums) - set(order))
    if stray:
        raise Failure(f"units outside the table: {', '.join(stray)}")
    counts = collections.Counter(attribution.main_unit(cell) for cell in design.cells if not design.physical(cell))
    total = figures["power_mw"]
    top = args.level == "top"
    rows, tsv = [], []
    unit_sum = 0.0
    for unit in order:
        values = sums.get(unit, [0.0] * 8)
        extra = added.get(unit, 0.0)
        unit_total = values[3] + extra
        unit_sum += unit_total
        label = f"{TILES} tiles, {extra / TILES:.3f} mW each" if unit == "tiles" else unit
        rows.append([label, counts[unit], f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2] * 1e3:.1f}",
                     *(f"{value:.3f}" for value in values[4:7 + top]), *([f"{extra:.3f}"] if top else []),
                     f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}"])
        tsv.append([unit, counts[unit], *(f"{value:.6f}" for value in values), f"{extra:.6f}", f"{unit_total:.6f}"])
    residual = total - unit_sum
    blank = [""] * (len(rows[0]) - 3)
    rows.append(["sum of the units", *blank, f"{unit_sum:.3f}", ""])
    rows.append([f"run's total ({name} report.json)", *blank, f"{total:.3f}", ""])
    rows.append(["residual", *blank, f"{residual:.6f}", ""])
    if abs(residual) > TOLERANCE * total:
        raise Failure(f"{name}: the units add to {unit_sum:.4f} mW against the run's {total:.4f} mW")
    header = ["unit", "cells", "internal", "switching", "leakage uW", "clock", "sequential", "combinational",
              *(["macro", "added"] if top else []), "total", "%"]
    notes = ["Cells: those with most of their power in the unit. Fill, decap and tap cells are left out.",
             f"Cells whose cone spans more than one unit: {shared:.3f} mW, split by the rule.",
             f"Loops through unnamed registers met in the cones: {attribution.loops}."]
    if top:
        notes.append(f"Added: the tiles at the power of their own run, and the SRAM loads of {args.limits}.")
    text = table(f"{name}: power by unit, TT, mW", header, rows, notes)
    write_tsv(out / f"{name}.units.tsv", ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                          "clock_mw", "sequential_mw", "combinational_mw", "macro_mw", "added_mw",
                                          "unit_total_mw"], tsv)

    # classes
    class_rows = [[group, row[0], *(f"{value:.3f}" for value in row[1:])] for group, row in groups.items()]
    class_rows.append(["all cells", len(design.cells), *(f"{value:.3f}" for value in columns)])
    text += table(f"{name}: power by class, TT, mW", ["class", "cells", "internal", "switching", "leakage",
                                                     "total"], class_rows)

    # flavours
    rows, note = flavour_rows(design)
    text += table(f"{name}: threshold-voltage flavours", ["flavour", "cells", "area um2", "leakage uW",
                                                          "total mW"], rows, [note])
    write_tsv(out / f"{name}.flavours.tsv", ["flavour", "cells", "area_um2", "leakage_uw", "total_mw"], rows)

    # clock network by the units it clocks
    clock_sums = clock_by_unit(design, attribution)
    rows = [[unit, f"{value:.3f}"] for unit, value in sorted(clock_sums.items(), key=lambda item: -item[1])]
    rows.append(["all clock cells", f"{sum(clock_sums.values()):.3f}"])
    text += table(f"{name}: clock network by the unit of the registers it clocks, TT, mW", ["unit", "total"],
                  rows)

    # clock network by kind of cell
    kinds = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0, 0.0, 0])
    for cell in design.clock_cells:
        kind = "clock gates" if design.gate(cell) else first_match(CLOCK_KINDS, cell) or "other"
        row = kinds[kind]
        row[0] += 1
        row[1][design.master(cell).split("_ASAP7")[0]] += 1
        for column in range(3):
            row[2 + column] += design.mw(cell, [0, 1, 3][column])
        row[5] += sum(1 for net in design.outputs[cell] for sink, _ in design.sinks[net]
                      if sink != "port" and (sink not in design.clock_cells or design.gate(sink)))
    rows = [[kind, count, " ".join(f"{master} {number}" for master, number in masters.most_common(3)),
             f"{internal:.3f}", f"{switching:.3f}", f"{value:.3f}", f"{1e3 * internal / count:.2f}",
             f"{1e3 * value / count:.2f}", f"{sinks / count:.1f}"]
            for kind, (count, masters, internal, switching, value, sinks) in
            sorted(kinds.items(), key=lambda item: -item[1][4])]
    text += table(f"{name}: clock network by kind of cell, TT", ["kind", "cells", "most used", "internal mW",
                                                                "switching mW", "total mW", "internal uW each",
                                                                "total uW each", "clock pins driven each"], rows)

    # registers
    kind_of_gate = gate_kind if args.level == "tile" else (lambda gate: "gated")
    registers = register_sums(design, attribution, kind_of_gate)
    rows = [[unit, clocking, count, f"{value:.3f}", f"{1e3 * value / count:.3f}"]
            for (unit, clocking), (count, value) in sorted(registers.items(), key=lambda item: order.index(item[0][0]))]
    text += table(f"{name}: registers by unit and clock, TT", ["unit", "clock", "registers", "mW", "uW each"],
                  rows)

    # hold buffers
    holds = collections.defaultdict(lambda: [0.0, 0.0])
    for cell in design.cells:
        if re.fullmatch(r"hold\d+", cell):
            for unit, part in attribution.units(cell).items():
                holds[unit][0] += part
                holds[unit][1] += part * design.mw(cell)
    rows = [[unit, f"{count:.0f}", f"{value:.3f}"] for unit, (count, value) in
            sorted(holds.items(), key=lambda item: -item[1][1]) if value >= 0.0005]
    text += table(f"{name}: hold buffers by unit, TT, mW", ["unit", "cells", "total"], rows)

    if args.level == "tile":
        branches = tile_clock_branches(design)
        rows = [[branch, count, f"{value:.3f}"] for branch, (count, value) in
                sorted(branches.items(), key=lambda item: -item[1][1])]
        text += table(f"{name}: clock network by branch, TT, mW", ["branch", "cells", "total"], rows)
        gate_rows, gate_notes, register_rows, register_notes = tile_activity(design, activity, attribution)
        text += table(f"{name}: share of the cycles in which each kind of clock gate is open, workload run, %",
                      ["gate kind", "gates", "mean", "least", "most"], gate_rows, gate_notes)
        text += table(f"{name}: toggles a cycle of the registers on the pipe clock, workload run",
                      ["unit", "registers", "toggles a cycle"], register_rows, register_notes)
        write_tsv(out / f"{name}.gates.tsv", ["kind", "gates", "mean_pct", "least_pct", "most_pct"], gate_rows)
        write_tsv(out / f"{name}.pipe_registers.tsv", ["unit", "registers", "toggles_per_cycle"], register_rows)
    else:
        rows = top_activity(design, activity)
        text += table(f"{name}: SRAM enables, workload run", ["SRAM", "cell", "ce_in high %", "we_in high %",
                                                              "internal mW"], rows)

    (out / f"{name}.txt").write_text(text)
    print(f"{name}: tables in {out / (name + '.txt')}; the units add to {unit_sum:.4f} mW, the run's total is "
          f"{total:.4f} mW, residual {residual:+.6f} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
