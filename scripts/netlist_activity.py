#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

from power_activity import SLICE, Bit, read_changes, read_header, read_window, write_saif

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def net_bits(expression):
    """Net bit names of a connection, most significant first; None for a constant bit."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in net_bits(part)]
    if not expression:
        return []
    if re.match(r"^\d*'[bhdo]", expression):
        width = int(expression.split("'")[0] or 1)
        return [None] * width
    if expression.startswith("\\"):
        return [expression[1:].split()[0]]
    match = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    return parts + [current] if current.strip() else parts


def read_connections(path, module):
    """{instance: {pin bit: net bit}} of one module, and its port bits."""
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"netlist_activity: {path} holds no module {module}")
    cells = {}
    for master, name, body in STATEMENT.findall(match.group(1)):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            bits = net_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                pins.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
        cells[name[1:] if name.startswith("\\") else name] = (master, pins)
    ports = []
    for width, port in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", match.group(1), re.M):
        ports += net_bits(f"{port}{width.strip()}") if width else [port]
    return cells, ports


def main():
    parser = argparse.ArgumentParser(description="Write a netlist's switching activity from its own simulation dump as SAIF.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="the run's log, with its POWER WINDOW line")
    parser.add_argument("--scope", default="power_window.bench.dut")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    window = read_window(args.window)
    stream = open(args.vcd)
    codes, _, unit_ps = read_header(stream, args.scope)
    start = round(window["start_ns"] * 1000 / unit_ps)
    end = round(window["end_ns"] * 1000 / unit_ps)
    by_name = {}
    for code, groups in codes.items():
        for names in groups:
            for index, name in enumerate(names):
                for alias in name.split("|"):
                    by_name[alias] = (code, index)

    inputs = json.load(open(args.inputs))
    top = next(level for level in inputs["levels"] if level != SLICE)
    places = {top: [""], SLICE: inputs["slice_instances"]}
    bits = {}
    macro_clocks = []
    annotations = collections.defaultdict(dict)
    summary = {"activity": "netlist run", "window": window, "levels": {}}
    for module, chosen in inputs["levels"].items():
        cells, ports = read_connections(chosen["netlist"], module)
        loads = collections.defaultdict(list)
        for instance, (master, pins) in cells.items():
            if master in inputs["levels"]:
                continue
            for pin, net in pins.items():
                if net is not None:
                    loads[net].append((instance, pin))
        for path in places[module]:
            prefix = path + "." if path else ""
            place = tuple(part for part in [path] if part)
            found = 0
            for net, pins in loads.items():
                # Every pin of a net carries the net's value in a zero-delay run, so any traced one stands for all.
                names = [prefix + net] + [f"{prefix}{instance}.{pin}" for instance, pin in pins]
                key = next((by_name[name] for name in names if name in by_name), None)
                if key is None:
                    continue
                bit = bits.setdefault(key, Bit())
                found += 1
                for instance, pin in pins:
                    annotations[place + (instance,)][pin] = (bit, False)
                if not path and net in ports:
                    annotations[()][net] = (bit, False)
            for instance, (master, pins) in cells.items():
                clock, enable = (annotations[place + (instance,)].get(pin, (None,))[0] for pin in ("clk", "ce_in"))
                if master.startswith("fakeram") and clock and enable:
                    macro_clocks.append((path, instance, master, clock, enable))
            summary["levels"][path or module] = {"module": module, "nets": len(loads), "nets_from_dump": found,
                                                 "pins": sum(len(pins) for pins in loads.values())}

    tracked = {}
    for (code, index), bit in bits.items():
        slots = tracked.setdefault(code, [None] * max(len(names) for names in codes[code]))
        slots[index] = bit
    edges = collections.defaultdict(list)
    for _, _, _, clock, enable in macro_clocks:
        edges[clock].append(enable)
    rises, samples = read_changes(stream, tracked, start, end, edges)
    summary["macros"] = [{"path": path, "instance": instance, "master": master, "enabled_cycles": samples[id(enable)],
                          "cycles": rises[id(clock)]} for path, instance, master, clock, enable in macro_clocks]
    write_saif(args.saif, top, end - start, unit_ps, annotations)
    summary["annotated_pins"] = sum(len(pins) for pins in annotations.values())
    json.dump(summary, open(args.summary, "w"), indent=1)
    for name, level in summary["levels"].items():
        print(f"{name}: {level['nets_from_dump']} of {level['nets']} nets from the dump")


if __name__ == "__main__":
    main()
