#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TARGET_PCT = 95.0
SLICE_MODULE = "tlb_slice"
FLOP = re.compile(r"^(S?DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
# Spare flops count as flops; each is clocked from a clock gate's branch.
SPARE_FLOP = re.compile(r"^spare_\d+_flop\d+$")


# LEF PIN DIRECTIONS
def read_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                if fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                macro = pin = None
    return outputs


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb)
        self.widths = {}       # declared name: (msb, lsb)
        self.instances = []    # (master, name, {pin: [bit nets, MSB first]})
        self.assigns = []      # (bit net, bit net)


def bits_of(name, declared):
    if name in declared and declared[name] is not None:
        msb, lsb = declared[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def parse_expression(tokens, position, declared):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, declared)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{msb}]"], position + 4
    return bits_of(token, declared), position + 1


def read_netlist(path):
    modules = {}
    tokens = list(tokens_of(Path(path).read_text()))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name != ",":
                    module.widths[name] = width
                    if token != "wire":
                        msb, lsb = width if width else (0, 0)
                        module.ports[name] = (token, msb, lsb)
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module.widths)
            right, position = parse_expression(tokens, position + 1, module.widths)
            module.assigns += list(zip(left, right))
            position += 1
        else:
            master, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = parse_expression(tokens, position + 3, module.widths)
                    position += 1
                pins[pin] = bits
            module.instances.append((master, name, pins))
            position += 2
    return modules


# CLOCK TRACE
class Design:
    def __init__(self, module, outputs):
        self.module = module
        self.cells = {}
        self.driver = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                if pin in outputs.get(master, ()):
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        for left, right in module.assigns:
            self.driver[left] = ("=", right)

    # Source of a clock net through buffers and inverters: ("gate", ICG), ("port", name) or ("cell", master, name).
    def clock_source(self, net):
        for _ in range(1000):
            if net not in self.driver:
                return ("port", net)
            name, pin = self.driver[net]
            if name == "=":
                net = pin
                continue
            master, pins = self.cells[name]
            if GATE.match(master):
                return ("gate", name)
            if PASS_THROUGH.match(master) and len(pins.get("A", [])) == 1:
                net = pins["A"][0]
                continue
            return ("cell", master, name)
        return ("loop", net)

    def flops(self):
        for master, name, pins in self.module.instances:
            if FLOP.match(master):
                yield name, pins["CLK"][0]


# Spare flops of a design and how many of them a clock gate stops.
def spare_gating(design):
    spares = [(name, design.clock_source(clock)) for name, clock in design.flops() if SPARE_FLOP.match(name)]
    return len(spares), sum(source[0] == "gate" for _, source in spares)


def describe(source):
    kind = source[0]
    if kind == "gate":
        return f"clock gate {source[1]}"
    if kind == "port":
        return f"port {source[1]}"
    if kind == "cell":
        return f"{source[1]} {source[2]}"
    return f"loop at {source[1]}"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(args):
    outputs = read_outputs(args.lef)
    slice_modules = read_netlist(args.slice_netlist)
    top_modules = read_netlist(args.top_netlist)
    slice_design = Design(slice_modules[SLICE_MODULE], outputs)
    outputs[SLICE_MODULE] = {name for name, port in slice_modules[SLICE_MODULE].ports.items() if port[0] == "output"}
    top_design = Design(top_modules["kindersley_tlb"], outputs)

    lines = [f"clock gating of {args.slice_netlist} and {args.top_netlist}", ""]
    failures = []

    # SLICE
    slice_sources = Counter()
    for name, clock in slice_design.flops():
        source = slice_design.clock_source(clock)
        slice_sources[source if source[0] != "gate" else ("gate",)] += 1
    slice_flops = sum(slice_sources.values())
    slice_own = slice_sources[("gate",)]
    slice_port = slice_sources[("port", "clk")]

    # ROOT GATES
    roots = {}
    for master, name, pins in top_design.module.instances:
        if master == SLICE_MODULE:
            roots[name] = top_design.clock_source(pins["clk"][0])
    rooted = [name for name, source in roots.items() if source[0] == "gate"]
    for name, source in sorted(roots.items()):
        if source[0] != "gate":
            failures.append(f"{name} has no root clock gate (its clk comes from {describe(source)})")
    if len(roots) != 8:
        failures.append(f"the top holds {len(roots)} slices, not 8")

    slice_gated = slice_own + (slice_port if roots and len(rooted) == len(roots) else 0)
    lines += [
        "tlb_slice",
        f"  flops                                  {slice_flops}",
        f"  behind the slice's own clock gates     {slice_own} ({share(slice_own, slice_flops):.1f}%)",
        f"  on the clk port, behind the root gate  {slice_port}",
    ]
    for source, count in sorted(slice_sources.items()):
        if source not in (("gate",), ("port", "clk")):
            lines.append(f"  clocked from {describe(source)}: {count}")
    slice_share = share(slice_gated, slice_flops)
    spares, spares_gated = spare_gating(slice_design)
    lines += [f"  spare flops, counted above             {spares} ({spares_gated} behind the slice's own gates)",
              f"  behind a clock gate, root included     {slice_gated} ({slice_share:.1f}%)", ""]
    if spares_gated < spares:
        failures.append(f"tlb_slice has {spares - spares_gated} spare flops that no clock gate of its own stops")
    if slice_share < TARGET_PCT:
        failures.append(f"tlb_slice has {slice_share:.1f}% of its flops behind clock gates, below {TARGET_PCT:.0f}%")

    # TOP
    top_sources = Counter()
    for name, clock in top_design.flops():
        source = top_design.clock_source(clock)
        top_sources[source if source[0] != "gate" else ("gate",)] += 1
    top_flops = sum(top_sources.values())
    top_gated = top_sources[("gate",)]
    block_flops = top_flops + slice_flops * len(roots)
    block_gated = top_gated + slice_gated * len(rooted) + slice_own * (len(roots) - len(rooted))
    block_share = share(block_gated, block_flops)
    lines += [
        "kindersley_tlb",
        f"  own flops                              {top_flops}",
        f"  own flops behind clock gates           {top_gated} ({share(top_gated, top_flops):.1f}%)",
    ]
    spares, spares_gated = spare_gating(top_design)
    lines.append(f"  spare flops, counted above             {spares} ({spares_gated} behind clock gates)")
    if spares_gated < spares:
        failures.append(f"kindersley_tlb has {spares - spares_gated} spare flops that no clock gate stops")
    for source, count in top_sources.most_common():
        if source != ("gate",):
            lines.append(f"  own flops clocked from {describe(source)}: {count}")
    lines.append(f"  slices with a root clock gate          {len(rooted)} of {len(roots)}")
    for name, source in sorted(roots.items()):
        lines.append(f"    {name}: {describe(source)}")
    lines += [
        f"  flops of the whole block               {block_flops}",
        f"  behind a clock gate, roots included    {block_gated} ({block_share:.1f}%)",
        "",
    ]
    if block_share < TARGET_PCT:
        failures.append(f"kindersley_tlb has {block_share:.1f}% of its flops behind clock gates, below {TARGET_PCT:.0f}%")

    lines += [f"target: at least {TARGET_PCT:.0f}% of flops behind clock gates, with a root gate for every slice"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"GATING {'FAIL' if failures else 'PASS'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


# BAD COPY
# Every slice takes the clock that enters its root gate, so the gates stop nothing.
def bypass_root_gates(args):
    outputs = read_outputs(args.lef)
    outputs[SLICE_MODULE] = set()
    top_design = Design(read_netlist(args.top_netlist)["kindersley_tlb"], outputs)
    text = Path(args.top_netlist).read_text()
    bypassed = 0
    for master, name, pins in top_design.module.instances:
        if master != SLICE_MODULE:
            continue
        source = top_design.clock_source(pins["clk"][0])
        if source[0] != "gate":
            continue
        gate_clock = top_design.cells[source[1]][1]["CLK"][0]
        pattern = re.compile(r"(" + re.escape(SLICE_MODULE) + r"\s+\\?" + re.escape(name) + r"\s*\(.*?\.clk\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + gate_clock + match.group(3), text, count=1)
        bypassed += count
    Path(args.out).write_text(text)
    print(f"{bypassed} slices take the ungated clock in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--bypass-root-gates", dest="out")
    args = parser.parse_args()
    if args.out:
        bypass_root_gates(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
