#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.setrecursionlimit(100000)

from analysis_common import table, write_report
from power_report import CLOCK_GATE, FLOP, KINDS, LATCH, OUTPUT_PINS, PASS_THROUGH, STANDARD_CELL, read_instances, read_kinds, \
    read_netlist

WORKLOADS = ["one_port", "sustained"]
LOAD = {"one_port": 1, "sustained": 4}
AHEAD = "clock tree ahead of the gates"
OTHER = "other"
UNATTRIBUTED = "unattributed"
# Largest share of standard-cell power, and of cells, that the connectivity may leave without a unit.
UNATTRIBUTED_LIMIT = 0.01

# UNITS
SLICE_UNITS = ["u_queue", "u_index", "u_hit", "u_response", "u_fill", "u_miss", "u_walker", "u_bist", "u_input", AHEAD, OTHER]
TOP_UNITS = ["u_port_input*", "u_request_spine", "u_response_crossbar", "u_port_output*", "u_fill_router", "u_miss_arbiter",
             "u_invalidate_control", "u_slice_clock_control", AHEAD, OTHER]
NUMBERED = re.compile(r"^(u_port_input|u_port_output)\d+$")

# Where logic ends on a port, a macro pin or a slice pin, the unit that takes the value. Ports and pins that
# no rule names fail the run.
SLICE_OUTPUTS = [(r"rsp_(valid|port|data)", "u_response"), (r"miss_(valid|data)", "u_miss"),
                 (r"fill_(credit|drop)", "u_fill"), (r"inv_done", "u_walker"), (r"credit_return", "u_queue"),
                 (r"bist_(done|fail)", "u_bist"), (r"busy|init_done|parity_error|err_inject_used|scan_out", OTHER)]
# The lookup index selects each bank's address and enables, and the fill control makes its write data.
MACRO_PINS = [(r"addr_in|ce_in|we_in", "u_index"), (r"wd_in|w_mask_in", "u_fill")]
TOP_OUTPUTS = [(r"lk\d_rsp_(valid|data)", "u_port_output*"), (r"lk\d_req_ready", "u_port_input*"),
               (r"miss_(valid|data)", "u_miss_arbiter"), (r"fill_ready", "u_fill_router"),
               (r"inv_(ready|done)", "u_invalidate_control"), (r"reg_(ack|rdata)|scan_out", OTHER)]
SLICE_INPUTS = [(r"lane_(data|valid)", "u_request_spine"), (r"fill_(valid|data)", "u_fill_router"),
                (r"inv_(valid|data)", "u_invalidate_control"), (r"rsp_ready", "u_response_crossbar"),
                (r"miss_ready", "u_miss_arbiter"), (r"clk", "u_slice_clock_control"),
                (r"rst_n|test_mode|scan_en|scan_in|mbist_mode|bist_start|err_inject", OTHER)]

# TOGGLES
BENCH = "power_window.bench.dut"
SLICE_PINS = ["lane_data", "lane_valid", "fill_data", "inv_data"]
LANES = 4


def rule_unit(rules, name):
    for pattern, unit in rules:
        if re.fullmatch(pattern, name):
            return unit
    return None


def resolve(path, inputs):
    """A path of the inputs file, where 'build/' is the build folder that holds the inputs file."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(inputs)))
    return os.path.join(root, path[len("build/"):]) if path.startswith("build/") else path


class Level:
    """Connectivity of one level's netlist and the unit of each of its cells."""

    def __init__(self, path, kinds, units, blocks, outputs, block_inputs):
        self.module, self.ports, self.cells = read_netlist(path)
        self.kinds = kinds
        self.units = units
        self.outputs = outputs
        self.block_inputs = block_inputs
        self.problems = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                output = self.is_output(master, pin, blocks)
                for net in nets:
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for line in open(path):
            match = re.match(r"^\s*assign\s+\\?(\S+)\s*=\s*\\?([^\s;]+)\s*;", line)
            if match:
                self.loads[match[2]].append(("PORT", match[1]))
        self.reach_memo = {}
        self.attribution = {}

    @staticmethod
    def is_output(master, pin, blocks):
        if STANDARD_CELL.search(master):
            return pin in OUTPUT_PINS
        if master in blocks:
            return blocks[master].get(pin) == "output"
        return pin.endswith("_out")

    def named_unit(self, name):
        """Unit of a cell named by its RTL path, or by a clock gate copy's flattened path; None if anonymous."""
        if re.match(r"^_\d+_$", name):
            return None
        copy = re.match(r"^clone_\d+_(u_\w+)$", name)
        if copy:
            candidates = [unit for unit in self.known if copy[1].startswith(unit + "_")]
            return self.group(max(candidates, key=len)) if candidates else None
        if name.startswith(("u_", "g_")) or "$" in name or "." in name:
            head = re.split(r"[.\[$]", name, 1)[0]
            return self.group(head)
        return None

    def group(self, head):
        numbered = NUMBERED.match(head)
        if numbered:
            head = numbered[1] + "*"
        return head if head in self.units else f"{OTHER} ({head})"

    def port_unit(self, port):
        return rule_unit(self.outputs, re.sub(r"\[\d+\]$", "", port))

    def endpoint(self, name, pin):
        """Unit of a load that ends the logic, or None where the logic runs on through it."""
        if name == "PORT":
            return self.port_unit(pin) or f"port {pin}?"
        master, _ = self.cells[name]
        if not STANDARD_CELL.search(master):
            if name in self.blocks:
                return rule_unit(self.block_inputs, pin) or f"pin {pin}?"
            return rule_unit(MACRO_PINS, pin) or f"macro pin {pin}?"
        kind = self.kinds.get(name)
        if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master) or kind in (AHEAD, "clock tree behind the gates"):
            return self.unit_of_named(name)
        if kind == "logic" and not PASS_THROUGH.match(master) and self.named_unit(name) and not name.startswith(("remap", "clone_")):
            return self.named_unit(name)
        return None

    def unit_of_named(self, name):
        return self.attribution.get(name, {}).get("unit") or self.named_unit(name) or f"cell {name}?"

    def reach(self, net, trail=frozenset()):
        """Units that a net reaches forward through combinational cells."""
        if net in self.reach_memo:
            return self.reach_memo[net]
        if net in trail:
            return frozenset()
        found = set()
        if re.sub(r"\[\d+\]$", "", net) in self.ports and self.ports[re.sub(r"\[\d+\]$", "", net)] == "output":
            found.add(self.port_unit(net) or f"port {net}?")
        for name, pin in self.loads.get(net, []):
            unit = self.endpoint(name, pin)
            if unit is not None:
                found.add(unit)
                continue
            for output in self.output_nets(name):
                found |= self.reach(output, trail | {net})
        self.reach_memo[net] = frozenset(found)
        return self.reach_memo[net]

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]

    def input_net(self, name):
        master, pins = self.cells[name]
        nets = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
        return nets[0] if len(nets) == 1 else None

    def forward(self, name):
        units = set()
        for net in self.output_nets(name):
            units |= self.reach(net)
        return split(units)

    def backward(self, name, kinds_through):
        """Weights of the unit that drives a buffer's input, through buffers of the given kinds; None at a port or pin."""
        seen = set()
        while True:
            net = self.input_net(name)
            driver = self.driver.get(net) if net else None
            if driver is None or driver[0] in self.blocks or name in seen:
                return None
            seen.add(name)
            upstream = driver[0]
            master = self.cells[upstream][0]
            if not STANDARD_CELL.search(master):
                return None
            if self.kinds.get(upstream) in kinds_through and PASS_THROUGH.match(master):
                name = upstream
                continue
            return self.weights(upstream)

    def weights(self, name):
        if name not in self.memo_weights:
            self.memo_weights[name] = {}
            self.memo_weights[name] = self.attribute(name)
        return self.memo_weights[name]

    def attribute(self, name):
        kind = self.kinds[name]
        master = self.cells[name][0]
        if kind == AHEAD:
            return {AHEAD: 1.0}
        if kind == "clock tree behind the gates":
            return self.backward(name, {"clock tree behind the gates"}) or {UNATTRIBUTED: 1.0}
        if kind in ("clock gates", "flops"):
            unit = self.named_unit(name)
            return {unit: 1.0} if unit else {UNATTRIBUTED: 1.0}
        if kind in ("hold buffers", "repair buffers and inverters"):
            return self.backward(name, {"hold buffers", "repair buffers and inverters"}) or self.forward(name)
        unit = self.named_unit(name)
        if unit and not name.startswith(("remap", "clone_")) and not PASS_THROUGH.match(master):
            return {unit: 1.0}
        return self.forward(name)

    def attribute_all(self, blocks):
        self.blocks = blocks
        self.known = {re.split(r"[.\[]", name, 1)[0] for name in self.cells if name.startswith("u_")}
        self.memo_weights = {}
        result = {}
        for name, (master, _) in self.cells.items():
            if name in self.kinds:
                result[name] = self.weights(name)
        return result


def split(units):
    """Even shares of the units reached; a reach that ends nowhere or on an unknown pin is unattributed."""
    if not units:
        return {UNATTRIBUTED: 1.0}
    known = [unit for unit in units if not unit.endswith("?")]
    if len(known) < len(units):
        return {UNATTRIBUTED: 1.0}
    return {unit: 1.0 / len(known) for unit in known}


def unknown_endpoints(level):
    return sorted({unit for units in level.reach_memo.values() for unit in units if unit.endswith("?")})


# POWER BY UNIT
def unit_power(instances, attribution, kinds, slices):
    power = collections.defaultdict(float)
    by_kind = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    missing = []
    for name, values in instances.items():
        head, _, leaf = name.partition("/")
        level, cell = ("slices", leaf) if head in slices and leaf else ("top", name)
        weights = attribution[level].get(cell)
        if weights is None:
            missing.append(name)
            continue
        for unit, share in weights.items():
            power[level, unit] += share * values[3]
            leakage[level, unit] += share * values[2]
            by_kind[level, unit.split(" (")[0], kinds[level][cell]] += share * values[3]
    return power, by_kind, leakage, missing


# TOGGLES
def read_window(path):
    for line in open(path):
        match = re.match(r"^POWER WINDOW (\S+) start_ns (\S+) end_ns (\S+) cycles (\d+)", line)
        if match:
            return float(match[2]), float(match[3]), int(match[4])
    raise ValueError(f"{path}: no POWER WINDOW line")


def count_toggles(path, wanted, clock, start_ps, end_ps):
    """Toggles of each wanted signal ((scope, name) keys) inside the window, bit by bit, and the rising clock edges."""
    ids = collections.defaultdict(list)
    widths = {}
    scope = []
    found = set()
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                key = (".".join(scope), words[4])
                if key in wanted or key == clock:
                    ids[words[3]].append(key)
                    widths[key] = int(words[2])
                    found.add(key)
            elif words[0] == "$enddefinitions":
                break
        lacking = sorted(set(wanted) - found) + ([clock] if clock not in found else [])
        if lacking:
            raise ValueError(f"{path}: no signal {'.'.join(lacking[0])}" + (f" and {len(lacking) - 1} others" if len(lacking) > 1 else ""))
        value = {}
        toggles = {key: [0] * widths[key] for key in widths}
        unknown = collections.Counter()
        edges = 0
        time = 0
        for line in dump:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time > end_ps:
                    break
                continue
            if head == "b":
                bits, code = line[1:].split()
            elif head in "01xzXZ":
                bits, code = head, line[1:].strip()
            else:
                continue
            if code not in ids:
                continue
            for key in ids[code]:
                new = bits.rjust(widths[key], "0" if bits[0] in "01" else bits[0])
                old = value.get(key)
                value[key] = new
                if old is None or time <= start_ps:
                    continue
                if key == clock:
                    edges += old == "0" and new == "1"
                    continue
                for bit, (before, after) in enumerate(zip(old, new)):
                    if before != after:
                        if before in "01" and after in "01":
                            toggles[key][widths[key] - 1 - bit] += 1
                        else:
                            unknown[key] += 1
        if time < end_ps:
            raise ValueError(f"{path} ends at {time} ps, inside the window that closes at {end_ps:.0f} ps")
    return toggles, edges, unknown


def broadcast_cells(level, starts, kinds, target):
    """Buffers and inverters met forward from the start nets, those of them that lie on a path to a target load,
    and the loads where they end."""
    cells = set()
    ends = collections.Counter()
    reached = []
    pending = list(starts)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in level.loads.get(net, []):
            if name == "PORT":
                ends[f"port {pin}"] += 1
                continue
            master = level.cells[name][0]
            if name in level.blocks:
                label = f"slice pin {pin}"
            elif not STANDARD_CELL.search(master):
                label = f"macro pin {pin}"
            elif PASS_THROUGH.match(master) and kinds.get(name) != AHEAD:
                cells.add(name)
                pending += level.output_nets(name)
                continue
            else:
                label = f"{kinds.get(name)} of {level.named_unit(name) or 'no unit'} pin {pin}"
            ends[label] += 1
            if target(name, pin):
                reached.append(net)

    # Walk back from the target loads to keep the buffers on their paths.
    on_path = set()
    pending = reached
    while pending:
        net = pending.pop()
        driver = level.driver.get(net)
        if driver and driver[0] in cells and driver[0] not in on_path:
            on_path.add(driver[0])
            pending.append(level.input_net(driver[0]))
    return cells, on_path, ends


def main():
    parser = argparse.ArgumentParser(description="Attribute the one-port and full-load standard-cell power to the design's units.")
    parser.add_argument("--power", required=True, help="folder of the power runs")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--unattributed-limit", type=float, default=UNATTRIBUTED_LIMIT)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    failures = []
    sections = []

    # NETLISTS AND KINDS
    inputs = json.load(open(args.inputs))
    for chosen in inputs["levels"].values():
        chosen["netlist"] = resolve(chosen["netlist"], args.inputs)
    slices = inputs["slice_instances"]
    kinds, macros, problems = read_kinds(inputs)
    failures += problems
    slice_path = inputs["levels"]["tlb_slice"]["netlist"]
    top_path = inputs["levels"]["kindersley_tlb"]["netlist"]
    slice_level = Level(slice_path, kinds["slices"], SLICE_UNITS, {}, SLICE_OUTPUTS, [])
    top_level = Level(top_path, kinds["top"], TOP_UNITS, {slice_level.module: slice_level.ports}, TOP_OUTPUTS, SLICE_INPUTS)
    attribution = {"slices": slice_level.attribute_all(set()),
                   "top": top_level.attribute_all({name for name, (master, _) in top_level.cells.items()
                                                   if master == slice_level.module})}
    for name, level in (("slice", slice_level), ("top", top_level)):
        unknown = unknown_endpoints(level)
        if unknown:
            failures.append(f"{name}: logic ends on {len(unknown)} pins that no rule names, for example {', '.join(unknown[:3])}")

    # POWER
    results = {}
    for workload in WORKLOADS:
        path = os.path.join(args.power, f"{workload}.instances")
        if not os.path.isfile(path):
            failures.append(f"no file {path}")
            continue
        instances = read_instances(path, macros)
        power, by_kind, leakage, missing = unit_power(instances, attribution, kinds, slices)
        if missing:
            failures.append(f"{workload}: the netlists lack {len(missing)} of the power run's instances, for example "
                            f"{', '.join(sorted(missing)[:3])}")
        unpowered = [f"{name}/{cell}" for name in slices for cell in attribution["slices"] if f"{name}/{cell}" not in instances]
        unpowered += [cell for cell in attribution["top"] if cell not in instances]
        if unpowered:
            failures.append(f"{workload}: the power run has no figure for {len(unpowered)} of the netlists' cells, for "
                            f"example {', '.join(unpowered[:3])}")
        results[workload] = {"power": power, "by_kind": by_kind, "leakage": leakage, "instances": instances,
                             "total": sum(values[3] for values in instances.values())}

    # CELLS LEFT WITHOUT A UNIT
    left = {level: [name for name, weights in attribution[level].items() if UNATTRIBUTED in weights] for level in attribution}
    left_cells = len(left["slices"]) * len(slices) + len(left["top"])
    all_cells = len(attribution["slices"]) * len(slices) + len(attribution["top"])
    if all_cells and left_cells > args.unattributed_limit * all_cells:
        failures.append(f"{left_cells} of {all_cells} cells have no unit, at most {100 * args.unattributed_limit:.1f}% allowed")
    rows = []
    for workload, result in results.items():
        lost = sum(value for (level, unit), value in result["power"].items() if unit == UNATTRIBUTED)
        share = lost / result["total"] if result["total"] else 1.0
        if share > args.unattributed_limit:
            failures.append(f"{workload}: {lost * 1e3:.3f} mW without a unit, {100 * share:.2f}% of "
                            f"{result['total'] * 1e3:.2f} mW, at most {100 * args.unattributed_limit:.1f}% allowed")
        rows.append([workload, f"{result['total'] * 1e3:.2f}", f"{lost * 1e3:.3f}", f"{100 * share:.2f}%"])

    sections.append(
        "Standard-cell power of the power runs' instance reports, by unit, with the eight slices summed. Flops, "
        "clock gates and their copies take the unit of their RTL path. Each other logic cell takes the units of the "
        "flops, clock gates, macro pins, slice pins and ports that its output reaches through combinational cells, "
        "in even shares where it reaches several. Hold and repair buffers take the unit of the cell that drives "
        "them (through other such buffers), or the units that they reach where a port or a slice pin drives them. "
        "The clock tree behind a gate belongs to the gate's unit, and the tree ahead of every gate is a unit of its "
        "own. The excess is the one-port power less a quarter of full load, and three quarters of the "
        "leakage, which the two runs share, is part of it.")
    sections.append(f"Cells without a unit: {len(left['slices'])} in the slice (times "
                    f"{len(slices)}) and {len(left['top'])} in the top, {left_cells} of {all_cells} cells "
                    f"(at most {100 * args.unattributed_limit:.1f}% allowed), for example "
                    f"{', '.join((left['slices'] + left['top'])[:4]) or 'none'}.")
    sections.append(table(["run", "cells (mW)", "without a unit (mW)", "share"], rows))

    if set(results) == set(WORKLOADS):
        for level, units, title in (("slices", SLICE_UNITS, "Slices, summed over eight"), ("top", TOP_UNITS, "Top")):
            copies = len(slices) if level == "slices" else 1
            counts = collections.Counter()
            for weights in attribution[level].values():
                for unit, share in weights.items():
                    counts[unit] += share * copies
            figures = {workload: {unit: value * 1e3 for (place, unit), value in results[workload]["power"].items()
                                  if place == level} for workload in WORKLOADS}
            others = sorted({unit for workload in WORKLOADS for unit in figures[workload] if unit.startswith(OTHER)}
                            | {unit for unit in counts if unit.startswith(OTHER)})

            leakage = {unit: value * 1e3 for (place, unit), value in results["one_port"]["leakage"].items() if place == level}

            def row(label, names):
                one = sum(figures["one_port"].get(name, 0.0) for name in names)
                full = sum(figures["sustained"].get(name, 0.0) for name in names)
                still = sum(leakage.get(name, 0.0) for name in names)
                return [label, f"{sum(counts[name] for name in names):.0f}", f"{one:.3f}", f"{full:.3f}", f"{one - full / 4:.3f}",
                        f"{0.75 * still:.3f}"]

            rows = [row(unit, others if unit == OTHER else [unit]) for unit in units + [UNATTRIBUTED]]
            rows += [row(f"  {unit}", [unit]) for unit in others]
            rows.append(row("all", list(counts)))
            sections.append(f"{title} (mW), with the parts of other below the total:")
            sections.append(table(["unit", "cells", "one port", "full load", "excess", "of it leakage"], rows))

            # EXCESS BY CELL KIND
            by_kind = {workload: results[workload]["by_kind"] for workload in WORKLOADS}
            shown = [kind for kind in KINDS if any(key[0] == level and key[2] == kind for key in by_kind["one_port"])]
            rows = []
            for unit in units + [UNATTRIBUTED]:
                excess = [1e3 * (by_kind["one_port"].get((level, unit, kind), 0.0)
                                 - by_kind["sustained"].get((level, unit, kind), 0.0) / 4) for kind in shown]
                rows.append([unit, *(f"{value:.3f}" for value in excess)])
            sections.append(f"{title}, excess by cell kind (mW):")
            sections.append(table(["unit", *shown], rows))

    # BROADCAST CELLS
    spine = {"lane_data": re.compile(r"^u_request_spine\.g_lane\[\d+\]\.lane_data_q"),
             "lane_valid": re.compile(r"^u_request_spine\.lane_valid_q")}
    rows = []
    broadcast = {}
    for bus, pattern in spine.items():
        registers = sorted(name for name in top_level.cells if pattern.match(name) and FLOP.match(top_level.cells[name][0]))
        if not registers:
            failures.append(f"no {bus} register of the spine in the top netlist")
            continue
        top_cells, top_path, top_ends = broadcast_cells(
            top_level, [net for name in registers for net in top_level.output_nets(name)], kinds["top"],
            lambda name, pin: name in top_level.blocks and pin == bus)
        starts = [net for net in slice_level.loads if re.sub(r"\[\d+\]$", "", net) == bus]
        slice_cells, slice_path, slice_ends = broadcast_cells(
            slice_level, starts, kinds["slices"],
            lambda name, pin: slice_level.named_unit(name) == "u_input" and pin in ("D", "ENA", "E"))
        broadcast[bus] = {"ends in the top": dict(top_ends), "ends in the slice": dict(slice_ends)}
        groups = [("spine registers", registers, "top"),
                  ("buffers in the top to the slice pins", sorted(top_path), "top"),
                  ("other buffers on the registers' outputs", sorted(top_cells - top_path), "top"),
                  ("input buffers in the slices to u_input", sorted(slice_path), "slices"),
                  ("other buffers on the slices' pins", sorted(slice_cells - slice_path), "slices")]
        for label, names, level in groups:
            full_names = names if level == "top" else [f"{slice_name}/{name}" for slice_name in slices for name in names]
            figures = [sum(results[workload]["instances"][name][3] for name in full_names
                           if name in results[workload]["instances"]) * 1e3 if workload in results else None
                       for workload in WORKLOADS]
            excess = figures[0] - figures[1] / 4 if None not in figures else None
            rows.append([bus, label, len(full_names), *("n/a" if value is None else f"{value:.3f}" for value in figures + [excess])])
    sections.append("Cells on the broadcast nets from the spine's lane registers to the slices' pins (mW). The buffers "
                    "are every buffer and inverter met forward from the registers' outputs up to the slice pins, "
                    "and inside the slices from the pins up to the first other cell. Those that lead to no slice pin, "
                    "or to no lane register of the slice, are counted apart (most drive the scan inputs of the "
                    "next flops in the chain).")
    sections.append(table(["bus", "cells", "count", *WORKLOADS, "excess"], rows))
    for bus, ends in broadcast.items():
        sections.append(f"The {bus} buffers end on: " + "; ".join(
            f"{place} " + ", ".join(f"{label} ({count})" for label, count in sorted(found.items())[:8])
            for place, found in ends.items()) + ".")

    # TOGGLES
    toggle_figures = {}
    for workload in WORKLOADS:
        dump = os.path.join(args.power, f"{workload}.vcd")
        log = os.path.join(args.power, f"{workload}.log")
        try:
            start_ns, end_ns, cycles = read_window(log)
            if end_ns <= start_ns or cycles <= 0:
                raise ValueError(f"{log}: a window of {cycles} edges from {start_ns} to {end_ns} ns")
            wanted = [(f"{BENCH}.u_request_spine.g_lane[{lane}]", "lane_data_q") for lane in range(LANES)]
            wanted += [(f"{BENCH}.{name}", pin) for name in slices for pin in SLICE_PINS]
            toggles, edges, unknown = count_toggles(dump, wanted, (BENCH, "clk"), start_ns * 1e3, end_ns * 1e3)
        except (OSError, ValueError) as error:
            failures.append(f"{workload} toggles: {error}")
            continue
        if edges == 0:
            failures.append(f"{workload} toggles: no rising clock edge in the window of {dump}")
            continue
        if edges != cycles:
            failures.append(f"{workload} toggles: {edges} clock edges in the window, {cycles} in its log line")
        if unknown:
            failures.append(f"{workload} toggles: {sum(unknown.values())} changes to or from an unknown value in "
                            f"{len(unknown)} signals, for example {'.'.join(next(iter(unknown)))}")
        rate = lambda counts: sum(counts) / (len(counts) * edges)
        figures = {}
        for lane in range(LANES):
            figures[f"spine g_lane[{lane}] lane_data_q"] = rate(toggles[f"{BENCH}.u_request_spine.g_lane[{lane}]", "lane_data_q"])
        for pin in SLICE_PINS:
            per_slice = [rate(toggles[f"{BENCH}.{name}", pin]) for name in slices]
            figures[f"slice {pin} (least, most of 8)"] = (min(per_slice), max(per_slice))
            figures[f"slice {pin} (8 slices)"] = sum(per_slice) / len(per_slice)
        for lane in range(LANES):
            width = len(toggles[f"{BENCH}.{slices[0]}", "lane_data"]) // LANES
            per_slice = [rate(toggles[f"{BENCH}.{name}", "lane_data"][lane * width:(lane + 1) * width]) for name in slices]
            figures[f"slice lane_data lane {lane} (8 slices)"] = sum(per_slice) / len(per_slice)
        figures["edges"] = edges
        toggle_figures[workload] = figures
    if toggle_figures:
        keys = [key for key in next(iter(toggle_figures.values())) if key != "edges"]
        rows = []
        for key in keys:
            row = [key]
            for workload in WORKLOADS:
                value = toggle_figures.get(workload, {}).get(key)
                row.append("n/a" if value is None else (f"{value[0]:.4f} to {value[1]:.4f}" if isinstance(value, tuple)
                                                       else f"{value:.4f}"))
            rows.append(row)
        sections.append("Toggles per bit per clock edge in each window of the register-level dumps, counted "
                        "from the clock's rising edges inside the window (" +
                        ", ".join(f"{workload} {figures['edges']}" for workload, figures in toggle_figures.items()) + ").")
        sections.append(table(["signal", *WORKLOADS], rows))

    status = write_report(args.report, "Power by unit", sections, failures)
    json.dump({"power_mw": {workload: {f"{level}: {unit}": value * 1e3 for (level, unit), value in result["power"].items()}
                            for workload, result in results.items()},
               "toggles": {workload: {key: value for key, value in figures.items()} for workload, figures in toggle_figures.items()},
               "broadcast_ends": broadcast},
              open(os.path.splitext(args.report)[0] + ".json", "w"), indent=1)
    sys.exit(status)


if __name__ == "__main__":
    main()
