#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
SLICE = "tlb_slice"
# Least share of the netlist's flops, and of its clock gates, whose activity must come from the dump.
FLOPS_MAPPED = 0.995
GATES_MAPPED = 1.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


# NETLIST
def read_netlist(path, module):
    """{instance: (master, [pin names])} and the port names of one module of a structural netlist."""
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"power_activity: {path} holds no module {module}")
    cells = {}
    for master, name, body in STATEMENT.findall(match.group(1)):
        if master in KEYWORDS:
            continue
        cells[name[1:] if name.startswith("\\") else name] = (master, PIN.findall(body))
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", match.group(1), re.M))
    return cells, ports


def read_register_map(path):
    """{register bit in the RTL: (instance, pin, inverted)} from the synthesis register record."""
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[0]] = (fields[2], fields[3], fields[4] == "inverted")
    return registers


# DUMP
def read_header(stream, scope):
    """Bit names under the scope by code, the scopes below it and the time unit in ps."""
    codes = collections.defaultdict(list)
    scopes = set()
    path = []
    unit_ps = None
    prefix = scope.split(".")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
            if path[:len(prefix)] == prefix and len(path) > len(prefix):
                scopes.add(".".join(path[len(prefix):]))
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
            unit = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            unit_ps = int(unit.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[unit.group(2)]
        elif words[0] == "$var":
            if path[:len(prefix)] != prefix or words[1] == "real":
                continue
            width, code, name = int(words[2]), words[3], words[4]
            base = ".".join(path[len(prefix):] + [name])
            bits = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            if bits:
                high, low = int(bits.group(1)), int(bits.group(2))
                step = -1 if high >= low else 1
                names = [f"{base}[{index}]" for index in range(high, low + step, step)]
                if width == 1:
                    names = [names[0] + "|" + base]
            else:
                names = [base] if width == 1 else [f"{base}[{index}]" for index in range(width - 1, -1, -1)]
            codes[code].append(names)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        sys.exit("power_activity: the dump gives no time scale")
    return codes, scopes, unit_ps


class Bit:
    __slots__ = ("value", "before", "changed", "since", "high", "low", "unknown", "toggles")

    def __init__(self):
        self.value = "x"
        self.before = "x"
        self.changed = -1
        self.since = 0
        self.high = 0
        self.low = 0
        self.unknown = 0
        self.toggles = 0

    def close(self, time):
        span = time - self.since
        if self.value == "1":
            self.high += span
        elif self.value == "0":
            self.low += span
        else:
            self.unknown += span
        self.since = time

    def level_before(self, time):
        return self.before if self.changed == time else self.value


def read_changes(stream, tracked, start, end, edges):
    """Fills each tracked Bit with its times and toggles inside [start, end). At each rising edge of a clock
    bit in edges, counts the edge and each of its sampled bits that was high just before it."""
    time = 0
    inside = False
    complete = False
    rises = collections.Counter()
    samples = collections.Counter()

    def change(bit, value):
        if value == bit.value:
            return
        if inside:
            bit.close(time)
            if value != "x" and bit.value != "x":
                bit.toggles += 1
                if value == "1" and bit in edges:
                    rises[id(bit)] += 1
                    for sampled in edges[bit]:
                        if sampled.level_before(time) == "1":
                            samples[id(sampled)] += 1
        bit.before = bit.value
        bit.changed = time
        bit.value = value

    for line in stream:
        head = line[:1]
        if head == "#":
            now = int(line[1:])
            if now >= end:
                complete = True
                break
            if not inside and now >= start:
                inside = True
                for slots in tracked.values():
                    for bit in slots:
                        if bit is not None:
                            bit.since = start
            time = now
        elif head in "01xzXZ":
            slots = tracked.get(line[1:].strip())
            if slots:
                value = head.lower().replace("z", "x")
                change(slots[0], value)
        elif head in "bB":
            value, code = line[1:].split()
            slots = tracked.get(code)
            if slots:
                value = value.lower().replace("z", "x")
                value = value.rjust(len(slots), "x" if value[0] == "x" else "0")
                for bit, level in zip(slots, value):
                    if bit is not None:
                        change(bit, level)
    if not complete:
        sys.exit(f"power_activity: the dump ends at {time}, before the window closes at {end}")
    for slots in tracked.values():
        for bit in slots:
            if bit is not None:
                bit.close(end)
    return rises, samples


def read_window(path):
    """The window that the run's log states, as a summary entry."""
    for line in open(path):
        match = re.match(r"POWER WINDOW (\S+) start_ns ([\d.]+) end_ns ([\d.]+) cycles (\d+) requests (\d+) responses (\d+)", line)
        if match:
            return {"run": match.group(1), "start_ns": float(match.group(2)), "end_ns": float(match.group(3)),
                    "cycles": int(match.group(4)), "requests": int(match.group(5)), "responses": int(match.group(6))}
    sys.exit(f"{path} has no POWER WINDOW line; the run never reached its steady load")


# SAIF
def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, top, duration, unit_ps, annotations):
    """annotations: {instance path as a tuple: {pin: (Bit, inverted)}}."""
    tree = {}
    for instance, pins in annotations.items():
        node = tree
        for name in instance:
            node = node.setdefault(name, {})
        node.setdefault(None, {}).update(pins)

    def entry(pin, bit, invert):
        high, low = (bit.low, bit.high) if invert else (bit.high, bit.low)
        low, high, unknown = (round(span * unit_ps) for span in (low, high, bit.unknown))
        return f"({escape(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {bit.toggles}) (IG 0))"

    out = open(path, "w")
    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{top}")\n(DIVIDER / )\n'
              f"(TIMESCALE 1 ps)\n(DURATION {round(duration * unit_ps)})\n")

    def emit(name, node, depth):
        indent = "  " * depth
        out.write(f"{indent}(INSTANCE {escape(name)}\n")
        pins = node.get(None)
        if pins:
            out.write(f"{indent}  (NET\n")
            for pin, (bit, invert) in sorted(pins.items()):
                out.write(f"{indent}    {entry(pin, bit, invert)}\n")
            out.write(f"{indent}  )\n")
        for child in sorted(key for key in node if key is not None):
            emit(child, node[child], depth + 1)
        out.write(f"{indent})\n")

    emit(top, tree, 0)
    out.write(")\n")
    out.close()


# MAPPING
def main():
    parser = argparse.ArgumentParser(description="Write a SAIF file in a netlist's names from a register-level dump.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="the run's log, with its POWER WINDOW line")
    parser.add_argument("--scope", default="power_window.bench.dut")
    parser.add_argument("--inputs", required=True, help="the analysis inputs, which name each level's netlist")
    parser.add_argument("--registers", action="append", required=True,
                        help="LEVEL=FILE, the synthesis register record of a level")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    window = read_window(args.window)
    stream = open(args.vcd)
    codes, scopes, unit_ps = read_header(stream, args.scope)
    start = round(window["start_ns"] * 1000 / unit_ps)
    end = round(window["end_ns"] * 1000 / unit_ps)
    by_name = {}
    for code, groups in codes.items():
        for names in groups:
            for index, name in enumerate(names):
                for alias in name.split("|"):
                    by_name[alias] = (code, index)

    bits = {}
    annotations = collections.defaultdict(dict)
    summary = {"activity": "register-level run mapped to the netlist", "window": window, "levels": {}}
    macro_clocks = []

    def bit_of(name):
        found = by_name.get(name)
        if not found:
            return None
        if found not in bits:
            bits[found] = Bit()
        return bits[found]

    inputs = json.load(open(args.inputs))
    records = dict(item.split("=", 1) for item in args.registers)
    top = next(level for level in inputs["levels"] if level != SLICE)
    places = {top: [""], SLICE: inputs["slice_instances"]}
    modules = set(inputs["levels"])
    for module, chosen in inputs["levels"].items():
        if module not in records or not os.path.exists(records[module]):
            sys.exit(f"power_activity: no register record of {module}")
        cells, ports = read_netlist(chosen["netlist"], module)
        register_map = read_register_map(records[module])
        flops = {name for name, (master, _) in cells.items() if FLOP_MASTER.match(master)}
        for path in places[module]:
            prefix = path + "." if path else ""
            place = tuple(part for part in [path] if part)
            mapped_flops = set()
            missing = []
            for register, (instance, pin, invert) in register_map.items():
                bit = bit_of(prefix + register)
                if instance not in cells or bit is None:
                    missing.append(register)
                    continue
                annotations[place + (instance,)][pin] = (bit, invert)
                mapped_flops.add(instance)

            # Kit cells and macros that the RTL places itself keep their names, and each pin follows its port in the dump.
            named_cells = 0
            named_pins = 0
            named = {}
            for instance, (master, pins) in cells.items():
                if instance in flops or master in modules or prefix + instance not in scopes:
                    continue
                found = {}
                for pin in set(pins):
                    if bit_of(f"{prefix}{instance}.{pin}"):
                        found[pin] = bit_of(f"{prefix}{instance}.{pin}")
                    index = 0
                    while bit_of(f"{prefix}{instance}.{pin}[{index}]"):
                        found[f"{pin}[{index}]"] = bit_of(f"{prefix}{instance}.{pin}[{index}]")
                        index += 1
                if found:
                    named[instance] = found
                    named_cells += 1
                    named_pins += len(found)
                    for pin, bit in found.items():
                        annotations[place + (instance,)][pin] = (bit, False)
                    clock = found.get("clk")
                    enable = found.get("ce_in")
                    if master.startswith("fakeram") and clock and enable:
                        macro_clocks.append((path, instance, master, clock, enable))

            # The clock tree builder copies a clock gate next to its registers under a new name; each copy has
            # the enable and the clock of its original, so it takes the original's activity.
            originals = {re.sub(r"[^A-Za-z0-9]", "_", name): name for name in named}
            copies = 0
            for instance, (master, pins) in cells.items():
                match = re.match(r"clone_\d+_(.*)", instance)
                original = originals.get(match.group(1)) if match else None
                if original:
                    for pin, bit in named[original].items():
                        if pin in pins:
                            annotations[place + (instance,)][pin] = (bit, False)
                    copies += 1
            gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")}
            gates_mapped = {name for name in gates if place + (name,) in annotations}

            if not path:
                for name in list(by_name):
                    if re.sub(r"\[\d+\]$", "", name) in ports:
                        annotations[()][name] = (bit_of(name), False)
            summary["levels"][path or module] = {
                "module": module, "flops": len(flops), "flops_mapped": len(mapped_flops & flops),
                "registers_in_record": len(register_map), "registers_unmatched": len(missing),
                "unmatched_examples": sorted(missing)[:10], "named_cells": named_cells, "named_pins": named_pins,
                "clock_gates": len(gates), "clock_gates_mapped": len(gates_mapped), "clock_gate_copies": copies,
                "clock_gates_unmapped": sorted(gates - gates_mapped)[:10]}

    tracked = {}
    for (code, index), bit in bits.items():
        width = max(len(names) for names in codes[code])
        slots = tracked.setdefault(code, [None] * width)
        slots[index] = bit
    edges = collections.defaultdict(list)
    for _, _, _, clock, enable in macro_clocks:
        edges[clock].append(enable)
    rises, samples = read_changes(stream, tracked, start, end, edges)

    summary["macros"] = [{"path": path, "instance": instance, "master": master, "enabled_cycles": samples[id(enable)],
                          "cycles": rises[id(clock)]} for path, instance, master, clock, enable in macro_clocks]
    write_saif(args.saif, top, end - start, unit_ps, annotations)
    summary["annotated_pins"] = sum(len(pins) for pins in annotations.values())
    summary["mapping_complete"] = all(level["flops_mapped"] >= FLOPS_MAPPED * level["flops"] and
                                      level["clock_gates_mapped"] >= GATES_MAPPED * level["clock_gates"]
                                      for level in summary["levels"].values())
    json.dump(summary, open(args.summary, "w"), indent=1)

    for name, level in summary["levels"].items():
        print(f"{name}: {level['flops_mapped']} of {level['flops']} flops and {level['clock_gates_mapped']} of "
              f"{level['clock_gates']} clock gates mapped, {level['registers_unmatched']} registers unmatched")


if __name__ == "__main__":
    main()
