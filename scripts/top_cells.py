#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import statistics
import sys

from analysis_common import run_session, table, write_report

TOP = "kindersley_tlb"
SLICE_MASTER = "tlb_slice"
SLICES = 8
BIN_UM = 50.0

# NAMES
# Repair and the clock tree builder name each cell they add with a prefix and a number; synthesis names its
# cells _N_ or by the RTL instance path.
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_PREFIX = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|max_fanout|split|wire|gain|input|output|port_buffer|clone)"
                           r"_?\d")
REMAP_PREFIX = re.compile(r"^(remap|clone_\d+_)")
ENABLE_BUFFER = re.compile(r"^clkgate_enable\d+$")
TEST_TREE = re.compile(r"^(test_enable|scan_enable)_\d+_\d+$")
SCAN_INPUT_BUFFER = re.compile(r"^scan_input\d+$")
GATE_COPY = re.compile(r"^clone_\d+_")
SYNTHESIZED = re.compile(r"^(_\d+_|u_\S+)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
SPARE = re.compile(r"^spare_\d+_[a-z]+\d*$")
MODE_AND_RESET_PORTS = {"test_mode", "scan_en", "mbist_mode", "scan_in", "rst_n", "reg_rst_n"}


class Design:
    def __init__(self, prefix):
        self.cells = {}
        self.instances = None
        self.placed = None
        self.nets = collections.defaultdict(list)
        self.net_type = {}
        self.pin_net = {}
        self.clock_inputs = collections.defaultdict(list)
        self.arrival = {}
        self.problems = []
        self.read_cells(prefix + ".cells")
        self.read_pins(prefix + ".pins")
        self.read_clock(prefix + ".clock")
        self.instance_pins = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for instance, pin, direction in pins:
                self.instance_pins[instance][pin] = (net, direction)

    def lines(self, path, fields):
        for number, line in enumerate(open(path), 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                yield None, line
                continue
            parts = line.split("\t")
            if len(parts) != fields:
                self.problems.append(f"{os.path.basename(path)} line {number}: {len(parts)} fields, {fields} expected")
                continue
            yield parts, line

    def read_cells(self, path):
        for parts, line in self.lines(path, 7):
            if parts is None:
                found = re.match(r"^# instances (\d+) placed (\d+)$", line)
                if found:
                    self.instances, self.placed = int(found.group(1)), int(found.group(2))
                continue
            name, master, kind, sequential, status, x, y = parts
            self.cells[name] = {"master": master, "type": kind, "sequential": sequential == "1", "status": status,
                                "x": float(x), "y": float(y)}
        if self.instances is None:
            self.problems.append(f"{os.path.basename(path)}: no closing count line, the dump was cut off")

    def read_pins(self, path):
        for parts, _ in self.lines(path, 5):
            if parts is None:
                continue
            net, kind, instance, pin, direction = parts
            self.nets[net].append((instance, pin, direction))
            self.net_type[net] = kind
            self.pin_net[instance, pin] = net

    def read_clock(self, path):
        for parts, _ in self.lines(path, 6):
            if parts is None:
                continue
            instance, pin, direction, clocks, late, early = parts
            if (instance, pin) in self.arrival:
                continue
            self.arrival[instance, pin] = (float(late), clocks)
            if direction == "INPUT" and instance != "PORT":
                self.clock_inputs[instance].append(pin)

    @staticmethod
    def drives(instance, direction):
        return direction == ("INPUT" if instance == "PORT" else "OUTPUT")

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin, direction in self.nets[net] if self.drives(instance, direction)]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(instance, pin) for instance, pin, direction in self.nets[net] if not self.drives(instance, direction)]

    def outputs(self, instance):
        return [net for net, direction in self.instance_pins[instance].values() if direction == "OUTPUT"]

    def inputs(self, instance):
        return [net for net, direction in self.instance_pins[instance].values() if direction == "INPUT"]

    def direction(self, instance, pin):
        return self.instance_pins[instance].get(pin, (None, None))[1]


# CELLS BY KIND
# The first rule that matches a cell gives its kind; a cell that no rule matches fails the report.
def is_clock_net(design, instance):
    return any(design.net_type.get(net) == "CLOCK" for net in design.outputs(instance))


KINDS = [
    ("slices", "an instance of the slice's block", lambda d, n, c: c["master"] == SLICE_MASTER),
    ("spare cells", "spare_N_KIND and spare_N_tie, placed for metal-only changes", lambda d, n, c: SPARE.match(n)),
    ("taps", "master class CORE WELLTAP", lambda d, n, c: c["type"] == "CORE_WELLTAP"),
    ("fillers", "FILLER masters", lambda d, n, c: c["master"].startswith("FILLER")),
    ("decaps", "DECAP masters", lambda d, n, c: c["master"].startswith("DECAP")),
    ("tie cells", "TIEHI and TIELO masters", lambda d, n, c: c["master"].startswith("TIE")),
    ("hold buffers", "buffers named holdN by hold repair",
     lambda d, n, c: HOLD_BUFFER.match(n) and PASS_THROUGH.match(c["master"])),
    ("scan flops", "SDF masters", lambda d, n, c: c["master"].startswith("SDF")),
    ("plain flops", "DFF masters", lambda d, n, c: c["master"].startswith("DFF")),
    ("latches", "DHL and DLL masters", lambda d, n, c: c["master"].startswith(("DHL", "DLL"))),
    ("clock gates", "ICG masters under a synthesized name",
     lambda d, n, c: c["master"].startswith("ICG") and SYNTHESIZED.match(n)),
    ("clock gate copies", "ICG masters named clone_N_ by the clock tree builder",
     lambda d, n, c: c["master"].startswith("ICG") and GATE_COPY.match(n)),
    ("clock-tree buffers and inverters", "buffers and inverters that drive a clock net",
     lambda d, n, c: PASS_THROUGH.match(c["master"]) and is_clock_net(d, n)),
    ("clock selects", "other logic that drives a clock net", lambda d, n, c: is_clock_net(d, n)),
    ("gate enable buffers", "buffers named clkgate_enableN by the clock tree builder",
     lambda d, n, c: ENABLE_BUFFER.match(n) and PASS_THROUGH.match(c["master"])),
    ("test enable tree", "the flow's own fanout tree of test_mode and scan_en",
     lambda d, n, c: TEST_TREE.match(n) and PASS_THROUGH.match(c["master"])),
    ("scan input buffers", "the flow's own buffers at the scan input pins, named scan_inputN",
     lambda d, n, c: SCAN_INPUT_BUFFER.match(n) and PASS_THROUGH.match(c["master"])),
    ("other repair buffers", "buffers that repair names rebufferN, load_slewN, max_lengthN, inputN, outputN and alike",
     lambda d, n, c: REPAIR_PREFIX.match(n) and PASS_THROUGH.match(c["master"])),
    ("logic from repair", "logic that repair remapped (remapN) or cloned (clone_N_)",
     lambda d, n, c: REMAP_PREFIX.match(n) and c["type"] == "CORE" and not c["sequential"]),
    ("logic from synthesis", "other logic under a synthesized name (_N_ or an RTL path)",
     lambda d, n, c: SYNTHESIZED.match(n) and c["type"] == "CORE" and not c["sequential"]),
]
PHYSICAL_KINDS = {"slices", "taps", "fillers", "decaps"}


def cell_kinds(design):
    kinds = {}
    unclassified = []
    for name, cell in design.cells.items():
        for kind, _, rule in KINDS:
            if rule(design, name, cell):
                kinds[name] = kind
                break
        else:
            unclassified.append(name)
    return kinds, unclassified


# HOLD BUFFERS BY CLASS
# Sequential cells, slices and ports bound the logic; a pin on a clock net ends it too, so that a path into a
# clock select does not run on into the tree.
def is_boundary(design, kinds, instance):
    if instance == "PORT":
        return True
    cell = design.cells[instance]
    return cell["sequential"] or cell["type"] != "CORE" or kinds.get(instance) == "tie cells"


class Cones:
    def __init__(self, design, kinds):
        self.design = design
        self.kinds = kinds
        self.sources = {}
        self.ends = {}
        self.registers = {}

    def source_kinds(self, net, trail=()):
        """Start points that reach a net through logic: 'port BUS' for each input bus, slice, register, constant."""
        if net in self.sources:
            return self.sources[net]
        if net in trail:
            raise RuntimeError(f"a loop of logic through net {net}")
        design = self.design
        found = set()
        driver = design.driver(net)
        if driver is None:
            found.add("undriven")
        else:
            instance, pin = driver
            if instance == "PORT":
                found.add("port " + re.sub(r"\[\d+\]$", "", pin))
            elif design.cells[instance]["master"] == SLICE_MASTER:
                found.add("slice")
            elif self.kinds.get(instance) == "tie cells":
                found.add("constant")
            elif is_boundary(design, self.kinds, instance):
                found.add("register")
            else:
                for upstream in design.inputs(instance):
                    found |= self.source_kinds(upstream, trail + (net,))
        self.sources[net] = frozenset(found)
        return self.sources[net]

    def start_registers(self, net):
        """Flops and clock gates that start paths into a net."""
        if net not in self.registers:
            design = self.design
            found = set()
            driver = design.driver(net)
            if driver is not None and driver[0] != "PORT":
                instance = driver[0]
                if design.cells[instance]["sequential"] and design.cells[instance]["type"] == "CORE":
                    found.add(instance)
                elif not is_boundary(design, self.kinds, instance):
                    for upstream in design.inputs(instance):
                        found |= self.start_registers(upstream)
            self.registers[net] = frozenset(found)
        return self.registers[net]

    def end_pins(self, net, trail=()):
        """End points that a net reaches through logic, as (instance, pin); ports stand as (PORT, name)."""
        if net in self.ends:
            return self.ends[net]
        if net in trail:
            raise RuntimeError(f"a loop of logic through net {net}")
        design = self.design
        found = set()
        for instance, pin in design.loads(net):
            if is_boundary(design, self.kinds, instance):
                found.add((instance, pin))
                continue
            downstream = design.outputs(instance)
            if any(design.net_type.get(out) == "CLOCK" for out in downstream):
                found.add((instance, pin))
                continue
            for out in downstream:
                found |= self.end_pins(out, trail + (net,))
        self.ends[net] = frozenset(found)
        return self.ends[net]


def end_kind(design, kinds, end):
    instance, pin = end
    if instance == "PORT":
        return "scan output port" if SCAN_PORT.match(pin) else "output port"
    master = design.cells[instance]["master"]
    if master == SLICE_MASTER:
        return "slice scan input" if pin.startswith("scan_in") else "slice input"
    kind = kinds.get(instance)
    if kind in ("scan flops", "plain flops"):
        return "flop scan input" if pin == "SI" else f"flop {pin}"
    if kind in ("clock gates", "clock gate copies"):
        return f"clock gate {pin}"
    return f"{kind} {pin}"


def register_clock(design, instance):
    return design.arrival.get((instance, "CLK"), (None, "none"))[1] or "none"


# A buffer goes to the first class whose rule it meets, in this order.
SCAN_ENDS = {"flop scan input", "slice scan input", "scan output port"}
OWN_ENDS = ("flop ", "clock gate ", "output port")
HOLD_CLASSES = [
    ("a", "port inputs", "a top input port starts a path through the buffer",
     lambda sources, ends: any(source.startswith("port ") for source in sources)),
    ("b", "scan inputs", "a path through the buffer ends at a flop's SI pin, a slice's scan_in pin or a scan_out port",
     lambda sources, ends: bool(ends & SCAN_ENDS)),
    ("c", "behind slice outputs", "an output pin of a slice starts a path through the buffer",
     lambda sources, ends: "slice" in sources),
    ("d", "slice inputs", "a path through the buffer ends at another input pin of a slice",
     lambda sources, ends: "slice input" in ends),
    ("e", "other registers", "a path through the buffer runs from the top's own flops, clock gates or tie cells to "
     "the top's own flops, clock gates or output ports",
     lambda sources, ends: bool(sources & {"register", "constant"}) and any(end.startswith(OWN_ENDS)
                                                                           for end in ends - SCAN_ENDS)),
]


def hold_chains(design, kinds):
    """Hold buffers joined output to input, as lists from the first buffer of each chain."""
    buffers = {name for name, kind in kinds.items() if kind == "hold buffers"}
    following = collections.defaultdict(list)
    has_previous = set()
    for name in buffers:
        for net in design.outputs(name):
            for instance, _ in design.loads(net):
                if instance in buffers:
                    following[name].append(instance)
                    has_previous.add(instance)
    chains = []
    for head in sorted(buffers - has_previous):
        chain = []
        pending = [head]
        while pending:
            name = pending.pop()
            chain.append(name)
            pending.extend(sorted(following[name]))
        chains.append(chain)
    covered = sum(len(chain) for chain in chains)
    if covered != len(buffers):
        raise RuntimeError(f"hold buffer chains cover {covered} of {len(buffers)} buffers; a loop of hold buffers")
    return chains


# CLOCK PATHS
# Each sink's clock path from its port, as (instance, pin) from the port to the sink.
def clock_path(design, instance, pin):
    stages = [(instance, pin)]
    while True:
        net = design.pin_net.get((instance, pin))
        driver = design.driver(net) if net else None
        if driver is None:
            raise RuntimeError(f"clock path of {instance}/{pin} has no single driver")
        instance, pin = driver
        stages.append((instance, pin))
        if instance == "PORT":
            return list(reversed(stages))
        inputs = design.clock_inputs.get(instance, [])
        if len(inputs) != 1:
            raise RuntimeError(f"clock path through {instance} has {len(inputs)} clocked inputs")
        stages.append((instance, inputs[0]))
        pin = inputs[0]


# A path is cut at the clock select's output and at the clock pin of its first gate. Every gate's own delay
# counts as a root gate or a gate copy, and the rest after the first gate as leaf.
def segments(design, kinds, stages):
    """Delay of each part of a sink's clock path in ps, and the first gate that it passes."""
    def arrival(point):
        return design.arrival[point][0]

    selects = [point for point in stages
               if kinds.get(point[0]) == "clock selects" and design.direction(*point) == "OUTPUT"]
    if len(selects) > 1:
        raise RuntimeError(f"clock path of {stages[-1][0]} passes {len(selects)} clock selects")
    gates = [point for point in stages if kinds.get(point[0]) in ("clock gates", "clock gate copies")]
    parts = {"select": arrival(selects[0]) if selects else 0.0}
    end = arrival(stages[-1])
    if not gates:
        parts["trunk"] = end - parts["select"]
        return parts, None
    parts["trunk"] = arrival(gates[0]) - parts["select"]
    after = end - arrival(gates[0])
    for gate_in, gate_out in zip(gates[::2], gates[1::2]):
        kind = "root gate" if kinds[gate_in[0]] == "clock gates" else "gate copy"
        parts[kind] = parts.get(kind, 0.0) + arrival(gate_out) - arrival(gate_in)
        after -= arrival(gate_out) - arrival(gate_in)
    parts["leaf"] = after
    return parts, gates[0][0]


def summary(values):
    return len(values), min(values), statistics.fmean(values), max(values)


def kind_section(design, kinds, unclassified, sections, failures):
    counts = collections.Counter(kinds.values())
    total = sum(counts.values())
    logic = sum(count for kind, count in counts.items() if kind not in PHYSICAL_KINDS)
    rows = [[kind, counts[kind], rule] for kind, rule, _ in KINDS]
    rows.append(["total", total, f"of {design.instances} cells in the database, {design.placed} placed"])
    sections.append(f"Cells by kind, each by the first rule that it meets. Without the slices, taps, fillers and "
                    f"decaps the top holds {logic} cells.")
    sections.append(table(["kind", "cells", "rule"], rows))
    repair = collections.Counter(re.sub(r"_?\d+$", "", REPAIR_PREFIX.match(name).group(1))
                                 for name, kind in kinds.items() if kind == "other repair buffers")
    if repair:
        sections.append("Other repair buffers by name: "
                        + ", ".join(f"{name} {count}" for name, count in repair.most_common()) + ".")

    unplaced = [name for name, cell in design.cells.items() if cell["status"] in ("NONE", "UNPLACED")]
    if unclassified:
        failures.append(f"no rule matches {len(unclassified)} of the cells, for example "
                        + ", ".join(f"{name} ({design.cells[name]['master']})" for name in sorted(unclassified)[:5]))
    if unplaced:
        failures.append(f"{len(unplaced)} of the cells are not placed, for example {', '.join(sorted(unplaced)[:5])}")
    if total != design.placed or design.instances != len(design.cells):
        failures.append(f"the kinds add up to {total} cells, the database has {design.placed} placed of "
                        f"{design.instances}, the dump {len(design.cells)}")
    if counts["slices"] != SLICES:
        failures.append(f"{counts['slices']} slices, {SLICES} expected")
    return counts


def hold_section(design, kinds, counts, chains_file, sections, failures):
    cones = Cones(design, kinds)
    chains = hold_chains(design, kinds)
    by_class = collections.defaultdict(lambda: {"chains": 0, "buffers": 0, "ends": set(), "also": 0})
    end_types = collections.defaultdict(collections.Counter)
    port_buses = collections.Counter()
    data_ports = collections.Counter()
    scan_clocks = collections.Counter()
    overlaps = collections.Counter()
    detail = []
    unsorted_buffers = []
    for number, chain in enumerate(chains):
        for name in chain:
            sources = frozenset().union(*(cones.source_kinds(net) for net in design.inputs(name)))
            ends = frozenset().union(*(cones.end_pins(net) for net in design.outputs(name)))
            end_kinds = {end_kind(design, kinds, end) for end in ends}
            matched = [key for key, _, _, rule in HOLD_CLASSES if rule(sources, end_kinds)]
            if not matched:
                unsorted_buffers.append(f"{name} (from {', '.join(sorted(sources)) or 'nothing'} to "
                                        f"{', '.join(sorted(end_kinds)) or 'nothing'})")
                continue
            chosen = matched[0]
            overlaps[tuple(matched)] += 1
            entry = by_class[chosen]
            entry["buffers"] += 1
            entry["ends"] |= ends
            entry["also"] += len(matched) > 1
            end_types[chosen].update(end_kind(design, kinds, end) for end in ends)
            if chosen == "a":
                buses = {source[5:] for source in sources if source.startswith("port ")}
                port_buses.update(buses)
                data_ports["data" if buses - MODE_AND_RESET_PORTS else "mode"] += 1
            if chosen == "b":
                launch = {register_clock(design, register) for net in design.inputs(name)
                          for register in cones.start_registers(net)}
                capture = {register_clock(design, instance) for instance, pin in ends if pin == "SI"}
                scan_clocks[", ".join(sorted(launch)) or "none", ", ".join(sorted(capture)) or "none"] += 1
            if name == chain[0]:
                entry["chains"] += 1
                cell = design.cells[name]
                detail.append([str(number), chosen, str(len(chain)), f"{cell['x']:.1f}", f"{cell['y']:.1f}",
                               ",".join(sorted(sources)), str(len(ends)),
                               " ".join(sorted(f"{instance}/{pin}" for instance, pin in ends))])
    with open(chains_file, "w") as out:
        out.write("# chain\tclass\tbuffers\tx_um\ty_um\tstart_points\tends\tend_pins\n")
        out.writelines("\t".join(line) + "\n" for line in detail)

    classified = sum(entry["buffers"] for entry in by_class.values())
    rows = [[f"({key}) {title}", by_class[key]["chains"], by_class[key]["buffers"], by_class[key]["also"],
             len(by_class[key]["ends"]), rule] for key, title, rule, _ in HOLD_CLASSES]
    rows.append(["total", sum(row[1] for row in rows), classified, sum(row[3] for row in rows),
                 len(set().union(*(entry["ends"] for entry in by_class.values()))), ""])
    sections.append("Hold buffers by class. A path through a buffer runs through logic from a flop, clock gate, tie "
                    "cell, slice pin or input port to a flop, clock gate, slice pin, output port or clock select. "
                    "Each buffer goes to the first class, in the order (a) to (e), whose rule it meets, and 'also' "
                    "counts those that meet a later rule too. A chain is a run of hold buffers joined output to "
                    "input, counted in the class of its first buffer. Ends are counted once in each class. One line "
                    f"a chain, with its ends, is in {chains_file}.")
    sections.append(table(["class", "chains", "buffers", "also", "ends", "rule"], rows))
    rows = [[f"({key}) {title}", ", ".join(f"{name} {count}" for name, count in end_types[key].most_common())]
            for key, title, _, _ in HOLD_CLASSES if end_types[key]]
    sections.append("Ends of each class by pin, summed over its buffers:")
    sections.append(table(["class", "ends by pin"], rows))
    rows = [[", ".join(f"({key})" for key in keys), count] for keys, count in sorted(overlaps.items())]
    sections.append("Buffers by the rules that they meet:")
    sections.append(table(["rules met", "buffers"], rows))
    if port_buses:
        sections.append(f"Input ports behind the buffers of class (a), as buffers that each bus reaches: "
                        + ", ".join(f"{name} {count}" for name, count in port_buses.most_common()) + ". Of these "
                        f"buffers {data_ports['data']} reach back to a data port, and {data_ports['mode']} only to "
                        f"mode, scan or reset pins ({', '.join(sorted(MODE_AND_RESET_PORTS))}).")

    if scan_clocks:
        rows = [[launch, capture, count] for (launch, capture), count in sorted(scan_clocks.items())]
        sections.append("Buffers of class (b) by the clocks of the flops that start their paths and of the flops "
                        "whose SI pin they reach:")
        sections.append(table(["launch clock", "capture clock", "buffers"], rows))

    if unsorted_buffers:
        failures.append(f"no class takes {len(unsorted_buffers)} of the hold buffers, for example "
                        + "; ".join(unsorted_buffers[:3]))
    if classified + len(unsorted_buffers) != counts["hold buffers"]:
        failures.append(f"{classified} hold buffers in classes of {counts['hold buffers']}")


def clock_section(design, kinds, sections, failures):
    groups = collections.defaultdict(list)
    flops = []
    slices = []
    for name, kind in sorted(kinds.items()):
        if kind not in ("scan flops", "plain flops", "slices"):
            continue
        pin = "clk" if kind == "slices" else "CLK"
        if (name, pin) not in design.arrival:
            failures.append(f"{name}/{pin} has no clock arrival")
            continue
        late, clock = design.arrival[name, pin]
        if not math.isfinite(late):
            failures.append(f"{name}/{pin} is not reached by its clock")
            continue
        groups["slice clock pins" if kind == "slices" else "top flops", clock].append(late)
        if clock == "core_clk":
            stages = clock_path(design, name, pin)
            parts, gate = segments(design, kinds, stages)
            (slices if kind == "slices" else flops).append((late, name, gate, parts, stages))
    rows = []
    for (group, clock), values in sorted(groups.items()):
        count, low, mean, high = summary(values)
        rows.append([group, clock, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}"])
    sections.append("Clock insertion in ps:")
    sections.append(table(["sinks", "clock", "count", "min", "mean", "max", "spread"], rows))
    if not flops or len(slices) != SLICES:
        failures.append(f"core clock arrivals at {len(flops)} top flops and {len(slices)} slice clock pins")
        return

    # LATENCY BY PLACE
    earliest = min(late for late, *_ in flops)
    for axis in ("x", "y"):
        bins = collections.defaultdict(list)
        for late, name, *_ in flops:
            bins[int(design.cells[name][axis] // BIN_UM)].append(late)
        rows = []
        for index in sorted(bins):
            count, low, mean, high = summary(bins[index])
            rows.append([f"{index * BIN_UM:.0f}-{(index + 1) * BIN_UM:.0f}", count, f"{low:.1f}", f"{mean:.1f}",
                         f"{high:.1f}", "#" * max(1, round((mean - earliest) / 2.0))])
        sections.append(f"Core clock insertion at the top's flops by {axis} in {BIN_UM:.0f} um bins, in ps; "
                        f"a mark is 2 ps of the mean above the earliest flop ({earliest:.1f} ps):")
        sections.append(table([f"{axis} um", "flops", "min", "mean", "max", "mean above earliest"], rows))

    # PARTS OF THE TREE
    names = ["select", "trunk", "root gate", "gate copy", "leaf"]
    ordered = sorted(flops)
    tenth = max(1, len(ordered) // 10)
    rows = []
    for label, chosen in (("earliest tenth", ordered[:tenth]), ("latest tenth", ordered[-tenth:]),
                          ("every flop", ordered)):
        behind = collections.Counter(next((part for part in ("root gate", "gate copy") if part in parts), "none")
                                     for *_, parts, _ in chosen)
        row = [label, len(chosen), f"{statistics.fmean(late for late, *_ in chosen):.1f}"]
        row += [f"{statistics.fmean(parts.get(part, 0.0) for *_, parts, _ in chosen):.1f}" for part in names]
        row.append(f"{behind['root gate']}/{behind['gate copy']}/{behind['none']}")
        rows.append(row)
    sections.append("Core clock path of the top's flops in parts, mean ps: select is the port to the clock select's "
                    "output, trunk runs on to the clock pin of the flop's gate (or to the flop where none stands "
                    "between), then the gate itself (a root gate from the RTL, or a copy that the tree builder "
                    "made) and leaf from the gate's output to the flop. A part that a path lacks counts 0, so the "
                    "parts add up to the insertion. The last column counts the flops behind a root gate, a copy "
                    "and no gate.")
    sections.append(table(["flops", "count", "insertion", *names, "root/copy/none"], rows))

    gates = {}
    for late, name, gate, parts, stages in flops:
        if gate:
            clock_pin, output = [design.arrival[point][0] for point in stages if point[0] == gate]
            entry = gates.setdefault(gate, {"kind": "root gate" if kinds[gate] == "clock gates" else "gate copy",
                                            "trunk": clock_pin, "delay": output - clock_pin, "flops": 0})
            entry["flops"] += 1
    rows = []
    for kind, label in (("root gate", "root gates"), ("gate copy", "gate copies")):
        chosen = [entry for entry in gates.values() if entry["kind"] == kind]
        if not chosen:
            continue
        trunk = summary([entry["trunk"] for entry in chosen])
        delay = summary([entry["delay"] for entry in chosen])
        load = summary([entry["flops"] for entry in chosen])
        rows.append([label, len(chosen), *(f"{value:.1f}" for value in trunk[1:]),
                     *(f"{value:.1f}" for value in delay[1:]), f"{load[1]}-{load[3]}"])
    ungated = [parts["select"] + parts["trunk"] for *_, parts, _ in flops if "leaf" not in parts]
    if ungated:
        rows.append(["flops without a gate", len(ungated), *(f"{value:.1f}" for value in summary(ungated)[1:]),
                     "", "", "", ""])
    sections.append("The trunk's sinks among the top's own clock: the arrival at each gate's clock pin (or at the "
                    "flop without a gate), and each gate's delay, in ps, for the gates that drive the top's flops.")
    sections.append(table(["sinks", "count", "arrival min", "mean", "max", "gate delay min", "mean", "max",
                           "flops a gate"], rows))

    rows = []
    for late, name, gate, parts, _ in ordered[:5] + ordered[-5:]:
        cell = design.cells[name]
        rows.append([name, f"{late:.1f}", f"{cell['x']:.0f},{cell['y']:.0f}", gate or "none",
                     *(f"{parts.get(part, 0.0):.1f}" for part in names)])
    sections.append("The five earliest and the five latest flops:")
    sections.append(table(["flop", "insertion", "x,y um", "gate", *names], rows))

    rows = []
    for late, name, gate, parts, _ in sorted(slices, key=lambda item: item[1]):
        cell = design.cells[name]
        rows.append([name, f"{late:.1f}", f"{cell['x']:.0f},{cell['y']:.0f}", gate or "none",
                     *(f"{parts.get(part, 0.0):.1f}" for part in names)])
    sections.append("The slices' clock pins (x,y is the slice's centre):")
    sections.append(table(["slice", "insertion", "x,y um", "gate", *names], rows))

    # EARLIEST AGAINST LATEST
    first, last = ordered[0], ordered[-1]
    shared = 0
    while shared < min(len(first[4]), len(last[4])) and first[4][shared] == last[4][shared]:
        shared += 1
    rows = []
    for index in range(max(len(first[4]), len(last[4]))):
        row = ["shared" if index < shared else ""]
        for path in (first[4], last[4]):
            if index < len(path) and (index >= shared or path is first[4]):
                instance, pin = path[index]
                master = "port" if instance == "PORT" else design.cells[instance]["master"].split("_ASAP7")[0]
                row += [f"{instance}/{pin}", master, f"{design.arrival[path[index]][0]:.1f}"]
            else:
                row += ["", "", ""]
        rows.append(row)
    sections.append(f"Clock paths of the earliest and the latest flop, pin by pin with the late arrival in ps. They "
                    f"share {shared} pins and part after {first[4][shared - 1][0]}/{first[4][shared - 1][1]}.")
    sections.append(table(["", "earliest flop's path", "cell", "ps", "latest flop's path", "cell", "ps"], rows))


def main():
    parser = argparse.ArgumentParser(description="Cells by kind, hold buffers by class and clock insertion of the top")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the session's dump and log")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    title = "Top cells and hold buffers"
    # The cones recurse once a net along a path, which a long path can take past the default depth of 1,000.
    sys.setrecursionlimit(20000)

    missing = [f"no file {path}" for path in (args.odb, args.spef) if not os.path.isfile(path)]
    if missing:
        return write_report(args.report, title, [], missing)

    os.makedirs(args.out, exist_ok=True)
    prefix = os.path.join(args.out, TOP)
    for suffix in (".cells", ".pins", ".clock", ".hold_chains"):
        if os.path.exists(prefix + suffix):
            os.remove(prefix + suffix)
    log = prefix + ".log"
    if not run_session(args.pnr, "top_cells.tcl", log, args.threads,
                       {"TOP_CELLS_ODB": os.path.abspath(args.odb), "TOP_CELLS_SPEF": os.path.abspath(args.spef),
                        "TOP_CELLS_OUT": os.path.abspath(prefix)}):
        return write_report(args.report, title, [], [f"the session failed (log {log})"])

    design = Design(prefix)
    failures = list(design.problems)
    sections = [f"Database {args.odb} with parasitics {args.spef}, read in one session of the router (log {log}). "
                f"Cells and connections come from the database alone. Clock arrivals are late rising arrivals in "
                f"func at the slow corner, with the 5% OCV of the constraints."]
    kinds, unclassified = cell_kinds(design)
    counts = kind_section(design, kinds, unclassified, sections, failures)
    try:
        hold_section(design, kinds, counts, prefix + ".hold_chains", sections, failures)
        clock_section(design, kinds, sections, failures)
    except RuntimeError as error:
        failures.append(str(error))
    return write_report(args.report, title, sections, failures)


if __name__ == "__main__":
    sys.exit(main())
