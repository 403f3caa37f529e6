#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

from analysis_common import table, write_report

WORKLOADS = ["sustained", "one_port", "idle"]
LOAD = {"sustained": 4, "one_port": 1, "idle": 0, "idle_toggle": 0}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
# Least share of the netlist's nets whose activity a netlist run's dump must give.
NETS_FROM_DUMP = 0.99
CONSTRAINTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints")

# CELL KINDS
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
# Every output pin of the kit's cells has one of these names.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")
# The clock mux is one AND-OR cell, which takes its two clocks on A1 and B1.
CLOCK_SELECT = re.compile(r"(^|\.)u_\w*clock_mux\.u_select$")
HOLD_BUFFER = re.compile(r"^hold\d")
# Repair and the tree builder name their cells with a prefix and a number; synthesis names its own _N_ or by
# the RTL instance path.
REPAIR_NAME = re.compile(r"^(clone_\d+_)?(rebuffer|load_slew|max_length|max_cap|max_fanout|split|wire|gain|input|port_buffer|"
                         r"output|remap|clkgate_enable|test_enable|scan_enable|scan_input)_?\d")
SYNTHESIZED = re.compile(r"^(_\d+_|[ug]_\S+)$")
# Spare cells and their tie cells, placed for metal-only changes.
SPARE = re.compile(r"^spare_\d+_[a-z]+\d*$")
KINDS = ["clock tree ahead of the gates", "clock gates", "clock tree behind the gates", "flops", "hold buffers",
         "repair buffers and inverters", "logic", "spare cells"]
# Largest difference between the kinds' sum and the standard-cell total.
KINDS_TOLERANCE = 0.005


def read_groups(path):
    groups = {}
    for line in open(path):
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in groups:
        raise ValueError(f"{path} holds no power table")
    return groups


def read_instances(path, macros):
    """Power of each leaf instance but the macros, in watts, by the name without escapes."""
    instances = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if not match:
            continue
        try:
            values = [float(value) for value in match.groups()[:4]]
        except ValueError:
            continue
        name = match.group(5).replace("\\", "")
        if name not in macros:
            instances[name] = [total + value for total, value in zip(instances.get(name, [0.0] * 4), values)]
    return instances


def read_levels(instances, slices):
    """Standard-cell power by level (the top's own cells and each slice), in watts."""
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, values in instances.items():
        head = name.split("/", 1)[0]
        level = head if head in slices and "/" in name else "top"
        power[level] = [total + value for total, value in zip(power[level], values)]
    return power


def read_netlist(path):
    """Module name, ports and cells of a flat structural netlist: {name: (master, {pin: [nets]})}."""
    module = None
    ports = {}
    cells = {}
    statement = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        statement.append(text)
        if text == "endmodule":
            statement = []
            continue
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        keyword = whole.split(None, 1)[0]
        if keyword == "module":
            module = whole.split()[1].split("(")[0]
        elif keyword in ("input", "output", "inout"):
            for name in re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", whole).rstrip(";").split(","):
                ports[name.strip().lstrip("\\")] = keyword
        elif keyword == "assign":
            # A port joined to an inner net, as a chain's last flop to its scan output; no cell.
            if not re.match(r"^assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+|1'b[01])\s*;$", whole):
                raise ValueError(f"{path} line {number}: unread assignment {whole[:80]}")
        elif keyword != "wire":
            match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", whole)
            if not match:
                raise ValueError(f"{path} line {number}: no cell in {whole[:80]}")
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", body):
                nets = [net.strip().lstrip("\\") for net in pin.group(2).strip("{}").split(",")]
                pins[pin.group(1)] = [net for net in nets if net]
            if re.sub(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", "", body).strip(" ,"):
                raise ValueError(f"{path} line {number}: unread connections of {name}")
            cells[name.lstrip("\\")] = (master, pins)
    if module is None or statement:
        raise ValueError(f"{path}: no module, or a statement cut off")
    return module, ports, cells


def clock_ports(level):
    ports = set()
    for path in glob.glob(os.path.join(CONSTRAINTS, f"{level}_*.sdc")):
        for line in open(path):
            if line.startswith("create_clock"):
                ports.update(re.findall(r"\[get_ports\s+\{?([^]}]+)\}?\]", line))
    if not ports:
        raise ValueError(f"no create_clock on a port in {CONSTRAINTS}/{level}_*.sdc")
    return ports


def clock_tree(cells, ports):
    """Buffers, inverters and clock selects met from the clock ports, each ahead of or behind the first gate."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if not (STANDARD_CELL.search(master) and pin in OUTPUT_PINS):
                for net in nets:
                    loads[net].append((name, pin))
    tree = {}
    problems = []
    pending = [(port, "ahead") for port in sorted(ports)]
    visited = set()
    while pending:
        net, place = pending.pop()
        if (net, place) in visited:
            continue
        visited.add((net, place))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if not STANDARD_CELL.search(master):
                if pin != "clk":
                    problems.append(f"a clock reaches pin {pin} of {name} ({master})")
                continue
            if FLOP.match(master) and pin == "CLK":
                continue
            if CLOCK_GATE.match(master) and pin == "CLK":
                pending += [(output, "behind") for output in pins.get("GCLK", [])]
                continue
            if PASS_THROUGH.match(master) or (CLOCK_SELECT.search(name) and pin in ("A1", "B1")):
                if tree.setdefault(name, place) != place:
                    problems.append(f"{name} is met both ahead of and behind a clock gate")
                pending += [(output, place) for output in pins.get("Y", [])]
                continue
            problems.append(f"a clock reaches pin {pin} of {name} ({master})")
    return tree, problems


def cell_kind(name, master, tree):
    if SPARE.match(name):
        return "spare cells"
    if name in tree:
        return KINDS[0] if tree[name] == "ahead" else KINDS[2]
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if LATCH.match(master):
        return None
    if PASS_THROUGH.match(master):
        if HOLD_BUFFER.match(name):
            return "hold buffers"
        if REPAIR_NAME.match(name):
            return "repair buffers and inverters"
        return "logic" if SYNTHESIZED.match(name) else None
    return "logic"


def read_kinds(inputs):
    """Kind of each cell of the top and of the slice, the macros by their full names, and the problems met."""
    netlists = {level: read_netlist(chosen["netlist"]) for level, chosen in inputs["levels"].items()}
    modules = {module for module, _, _ in netlists.values()}
    slices = inputs["slice_instances"]
    kinds = {}
    macros = set()
    problems = []
    for level, (module, ports, cells) in netlists.items():
        blocks = sorted(name for name, (master, _) in cells.items() if master in modules)
        place = "top" if blocks else "slices"
        if place in kinds or (blocks and blocks != sorted(slices)):
            problems.append(f"{level}: partitions {' '.join(blocks) or 'none'} where the top holds {' '.join(slices)}")
            continue
        clocks = clock_ports(level)
        if clocks - set(ports):
            problems.append(f"{level}: no clock port {' '.join(sorted(clocks - set(ports)))} in the netlist")
        tree, found = clock_tree(cells, clocks & set(ports))
        problems += [f"{level}: {problem}" for problem in found]
        kinds[place] = {}
        unknown = []
        for name, (master, _) in cells.items():
            if master in modules:
                continue
            if not STANDARD_CELL.search(master):
                macros.update([name] if blocks else [f"{instance}/{name}" for instance in slices])
                continue
            kinds[place][name] = cell_kind(name, master, tree)
            if kinds[place][name] is None:
                unknown.append(f"{name} ({master})")
        if unknown:
            problems.append(f"{level}: no kind for {len(unknown)} cells, for example {', '.join(sorted(unknown)[:3])}")
    if set(kinds) != {"top", "slices"}:
        problems.append(f"netlists of {' and '.join(sorted(kinds))} only, where the top and the slice are needed")
    return kinds, macros, problems


def kind_power(instances, kinds, slices):
    """Power in watts by (level, kind), the power report's instances that the netlists lack, and the netlists'
    cells that the power report lacks."""
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    missing = []
    found = collections.defaultdict(set)
    for name, values in instances.items():
        head, _, leaf = name.partition("/")
        level, cell = ("slices", leaf) if head in slices and leaf else ("top", name)
        kind = kinds[level].get(cell)
        if kind is None:
            missing.append(name)
            continue
        found[head if level == "slices" else level].add(cell)
        power[level, kind] = [total + value for total, value in zip(power[level, kind], values)]
    unpowered = [f"{name}/{cell}" for name in slices for cell in sorted(set(kinds["slices"]) - found[name])]
    unpowered += sorted(set(kinds["top"]) - found["top"])
    return power, missing, unpowered


def read_annotation(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description="Report the standard-cell power of the idle, one-port and sustained workloads.")
    parser.add_argument("--power", required=True, help="folder of the power runs")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--idle-limit", type=float, default=0.15, help="idle power over full-load power, at most")
    parser.add_argument("--one-port-limit", type=float, default=0.40, help="one-port power over full-load power, at most")
    parser.add_argument("--workloads", default=",".join(WORKLOADS), help="runs to report, full load first")
    parser.add_argument("--json", help="figures as JSON; default power.json in the folder of the power runs")
    args = parser.parse_args()

    failures = []
    inputs = json.load(open(args.inputs))
    slices = inputs["slice_instances"]
    try:
        kinds, netlist_macros, problems = read_kinds(inputs)
        failures += problems
    except (OSError, ValueError, KeyError) as error:
        kinds, netlist_macros = {}, set()
        failures.append(f"no cell kinds ({error})")
    results = {}
    workloads = args.workloads.split(",")
    unknown = [workload for workload in workloads if workload not in LOAD]
    if unknown or workloads[0] != "sustained":
        sys.exit(f"power_report: runs {' '.join(workloads)}, of which the first must be sustained and each one of "
                 f"{' '.join(LOAD)}")
    for workload in workloads:
        stem = os.path.join(args.power, workload)
        try:
            summary = json.load(open(stem + ".activity.json"))
            groups = read_groups(stem + ".groups")
            macros = {line.strip().replace("\\", "") for line in open(stem + ".macros") if line.strip()}
            instances = read_instances(stem + ".instances", macros)
            levels = read_levels(instances, set(slices))
            annotation = read_annotation(stem + ".annotation")
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{workload}: no power figures ({error})")
            continue
        cells = [sum(groups[group][index] for group in groups if group not in ("Macro", "Pad", "Total")) for index in range(4)]
        results[workload] = {"summary": summary, "groups": groups, "cells": cells, "levels": levels, "annotation": annotation}

        window = summary["window"]
        nominal = LOAD[workload] * window["cycles"]
        if LOAD[workload] == 0 and (window["requests"] or window["responses"]):
            failures.append(f"{workload}: {window['requests']} requests in the idle window")
        elif LOAD[workload] and min(window["requests"], window["responses"]) < 0.99 * nominal:
            failures.append(f"{workload}: {window['responses']} responses in a window that should carry {nominal}")
        if "mapping_complete" in summary and not summary["mapping_complete"]:
            failures.append(f"{workload}: the dump's names reach too few of the netlist's flops or clock gates, and no "
                            f"netlist run was made")
        for name, level in summary["levels"].items():
            if "nets" in level and level["nets_from_dump"] < NETS_FROM_DUMP * level["nets"]:
                failures.append(f"{workload}: the netlist run gives {level['nets_from_dump']} of {level['nets']} nets of {name}")
        total = sum(level[3] for level in levels.values())
        if abs(total - cells[3]) > 0.01 * cells[3] + 1e-6:
            failures.append(f"{workload}: the cells add up to {total * 1e3:.3f} mW against {cells[3] * 1e3:.3f} mW in the groups")

        if set(kinds) != {"top", "slices"}:
            continue
        if macros != netlist_macros:
            failures.append(f"{workload}: {len(macros)} macros in the power run against {len(netlist_macros)} in the netlists")
        power, missing, unpowered = kind_power(instances, kinds, slices)
        if missing:
            failures.append(f"{workload}: the netlists lack {len(missing)} of the power run's instances, for example "
                            f"{', '.join(missing[:3])}")
        if unpowered:
            failures.append(f"{workload}: the power run has no figure for {len(unpowered)} of the netlists' cells, for "
                            f"example {', '.join(unpowered[:3])}")
        total = sum(values[3] for values in power.values())
        if abs(total - cells[3]) > KINDS_TOLERANCE * cells[3]:
            failures.append(f"{workload}: the cell kinds add up to {total * 1e3:.3f} mW against {cells[3] * 1e3:.3f} mW "
                            f"in the groups")
        results[workload]["kinds"] = power

    # DESIGN DATA
    sections = []
    rows = [[level, chosen["stage"], chosen["source"]["netlist"], chosen["parasitics"]]
            for level, chosen in inputs["levels"].items()]
    final = all(chosen["stage"] == "final" and "estimated" not in chosen["parasitics"] for chosen in inputs["levels"].values())
    sections.append(
        f"Power is computed at the {args.corner} corner in the func mode, on both levels' netlists linked flat, with "
        f"the top's constraints and each slice's parasitics read by instance. Macros (the SRAMs) are left out of "
        f"every figure. " + ("Every level is the final netlist with extracted parasitics."
                             if final else "ESTIMATE: not every level is the final netlist with extracted parasitics, "
                             "so these figures only foretell the sign-off ones."))
    sections.append(table(["level", "stage", "netlist", "parasitics"], rows))

    # ACTIVITY
    if results:
        sources = {result["summary"]["activity"] for result in results.values()}
        shown = [name for name in ("kindersley_tlb", slices[0])]
        if any("mapped" in source for source in sources):
            summary = next(result["summary"] for result in results.values() if "mapped" in result["summary"]["activity"])
            rows = [[name, f"{level['flops_mapped']} of {level['flops']}", f"{level['clock_gates_mapped']} of {level['clock_gates']}",
                     level["clock_gate_copies"], level["registers_unmatched"]]
                    for name, level in summary["levels"].items() if name in shown]
            sections.append(
                "Activity comes from the testbench's own register-level runs. The simulator dumps the block in a "
                "window of each run, and the dump's register and kit-cell names are mapped to the netlist through "
                "the synthesis register record. Flops, clock gates (their copies from the clock tree included), macro "
                "pins and ports get their activity from the dump, and the timer propagates it through the logic "
                "between them. Each slice instance is mapped alike; the first stands for all in the table below.")
            sections.append(table(["level", "flops from the dump", "clock gates from the dump", "gate copies",
                                   "records unmatched"], rows))
        if "netlist run" in sources:
            summary = next(result["summary"] for result in results.values() if result["summary"]["activity"] == "netlist run")
            rows = [[name, f"{level['nets_from_dump']} of {level['nets']}", level["pins"]]
                    for name, level in summary["levels"].items() if name in shown]
            sections.append(
                "Activity comes from the testbench's own runs on the netlists (zero delay, the kit's cell models), "
                "dumped in a window of each run, and every pin takes the activity of its net. "
                + ("Every run used it" if len(sources) == 1 else "Only the runs marked so below used it")
                + (", since both levels are final and sign-off measures its workload on the final netlist alike."
                   if final else ", as asked or since the register names reached too little of the netlist."))
            sections.append(table(["level", "nets from the dump", "pins"], rows))
        rows = []
        for workload, result in results.items():
            window = result["summary"]["window"]
            annotated = result["annotation"].get("saif", 0)
            share = annotated / max(1, annotated + result["annotation"].get("unannotated", 0))
            annotated = f"{annotated} ({100 * share:.1f}%)"
            rows.append([workload, result["summary"]["activity"].split()[0], f"{window['start_ns']:.1f}",
                         f"{window['end_ns']:.1f}", window["cycles"], window["requests"], window["responses"], annotated])
        sections.append(
            "Each window opens 32 edges after the run's load has settled (all four ports taking a request and "
            "returning a response every edge for sustained, port 0 alone for one_port, every port ready and no "
            "valid anywhere for idle) and lasts 1,000 edges of the 909 ps clock."
            + (" The idle_toggle run is the idle run with every bit of the four lookup request buses and of the fill "
               "and invalidate data driven with new pseudo-random values on each edge of its window, every valid "
               "low." if "idle_toggle" in results else ""))
        sections.append(table(["run", "dump", "from (ns)", "to (ns)", "edges", "requests", "responses", "pins from the dump"], rows))

    # POWER
    if "sustained" in results:
        full = results["sustained"]["cells"][3]
        rows = []
        limits = {"one_port": args.one_port_limit, "idle": args.idle_limit, "idle_toggle": args.idle_limit}
        for workload, result in results.items():
            internal, switching, leakage, total = (value * 1e3 for value in result["cells"])
            ratio = result["cells"][3] / full if full else float("inf")
            limit = limits.get(workload)
            verdict = "" if limit is None else ("met" if ratio <= limit else "MISSED")
            if limit is not None and ratio > limit:
                failures.append(f"{workload}: {100 * ratio:.1f}% of full-load power, at most {100 * limit:.0f}% allowed")
            rows.append([workload, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{total:.2f}", f"{100 * ratio:.1f}%",
                         "" if limit is None else f"{100 * limit:.0f}%", verdict])
        sections.append("Standard-cell power (mW), internal, switching and leakage, with each workload's share of full load:")
        sections.append(table(["run", "internal", "switching", "leakage", "total", "of full load", "limit", ""], rows))

        rows = []
        for workload, result in results.items():
            levels = result["levels"]
            slice_power = [levels[name][3] * 1e3 for name in slices]
            rows.append([workload, f"{levels['top'][3] * 1e3:.2f}", f"{sum(slice_power):.2f}", f"{min(slice_power):.2f}",
                         f"{max(slice_power):.2f}", f"{results[workload]['groups']['Clock'][3] * 1e3:.2f}"])
        sections.append("By level (mW): the top's own cells, the eight slices together and the least and most of one "
                        "slice, with the clock network's cells (gates and tree buffers) on their own:")
        sections.append(table(["run", "top", "slices", "least slice", "most slice", "clock network"], rows))
    else:
        failures.append("no full-load power, so no ratio can be formed")

    # POWER BY CELL KIND
    shown = [workload for workload, result in results.items() if "kinds" in result]
    if shown:
        counts = {level: collections.Counter(kinds[level].values()) for level in ("top", "slices")}
        counts["slices"] = collections.Counter({kind: count * len(slices) for kind, count in counts["slices"].items()})
        milliwatts = {workload: {key: values[3] * 1e3 for key, values in results[workload]["kinds"].items()}
                      for workload in shown}
        rows = []
        for level in ("slices", "top"):
            for kind in KINDS:
                rows.append([level, kind, counts[level][kind],
                             *(f"{milliwatts[workload].get((level, kind), 0.0):.3f}" for workload in shown)])
            rows.append([level, "all", sum(counts[level].values()),
                         *(f"{sum(value for key, value in milliwatts[workload].items() if key[0] == level):.3f}"
                           for workload in shown)])
        rows.append(["both", "all", sum(sum(count.values()) for count in counts.values()),
                     *(f"{sum(milliwatts[workload].values()):.3f}" for workload in shown)])
        spread = max(abs(sum(milliwatts[workload].values()) / (results[workload]["cells"][3] * 1e3) - 1)
                     for workload in shown)
        sections.append(
            "Standard-cell power by level and cell kind (mW), with the cells of each kind. The kinds come from each "
            "cell's name and its master in the netlists above, and the eight slices are summed. The clock tree is "
            "traced in each level's netlist from its clock ports through buffers, inverters and the clock selects "
            "(u_*_clock_mux.u_select) to the clock pins of the gates, flops, macros and slices. Its cells count as "
            "behind the gates once the trace has passed a gate, and as ahead of them otherwise, which takes in the "
            "branches to flops and macros that no gate stops. The slices are traced from their own clock port, so "
            "their tree ahead of their own gates still runs behind the top's gate of each slice. Clock gates are "
            "every ICG cell, from the RTL or copied by the tree builder. Hold buffers are the buffers named holdN. "
            "Repair buffers and inverters are the other buffers and inverters that repair and the tree builder add "
            "(rebufferN, load_slewN, inputN, clkgate_enableN, scan_inputN and alike). Spare cells are the cells named "
            "spare_N_KIND and spare_N_tie, spare flops and tie cells included. Logic is every other cell, synthesis's own "
            f"inverters and tie cells included. The kinds add up to the standard-cell totals above within "
            f"{100 * spread:.2f}% (at most {100 * KINDS_TOLERANCE:.1f}% allowed).")
        sections.append(table(["level", "kind", "cells", *shown], rows))

    status = write_report(args.report, "Power of the testbench workloads", sections, failures)
    json.dump({workload: {"cells_mw": [value * 1e3 for value in result["cells"]],
                          "levels_mw": {name: [value * 1e3 for value in values] for name, values in result["levels"].items()},
                          "kinds_mw": {f"{level}: {kind}": [value * 1e3 for value in values]
                                       for (level, kind), values in result.get("kinds", {}).items()},
                          "macros": result["summary"]["macros"]}
               for workload, result in results.items()},
              open(args.json or os.path.join(args.power, "power.json"), "w"), indent=1)
    sys.exit(status)


if __name__ == "__main__":
    main()
