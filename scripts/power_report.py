#!/usr/bin/env python3
"""Standard-cell power of the testbench's idle, one-port and sustained workloads, and the ratios to full load."""

import argparse
import collections
import json
import os
import re
import sys

from analysis_common import table, write_report

WORKLOADS = ["sustained", "one_port", "idle"]
LOAD = {"sustained": 4, "one_port": 1, "idle": 0}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
# Least share of the netlist's nets whose activity a netlist run's dump must give.
NETS_FROM_DUMP = 0.99


def read_groups(path):
    groups = {}
    for line in open(path):
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in groups:
        raise ValueError(f"{path} holds no power table")
    return groups


def read_levels(path, macros, slices):
    """Standard-cell power by level (the top's own cells and each slice), in watts."""
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for line in open(path):
        match = INSTANCE.match(line)
        if not match:
            continue
        try:
            values = [float(value) for value in match.groups()[:4]]
        except ValueError:
            continue
        name = match.group(5).replace("\\", "")
        if name in macros:
            continue
        head = name.split("/", 1)[0]
        level = head if head in slices and "/" in name else "top"
        power[level] = [total + value for total, value in zip(power[level], values)]
    return power


def read_annotation(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power runs")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--idle-limit", type=float, default=0.15, help="idle power over full-load power, at most")
    parser.add_argument("--one-port-limit", type=float, default=0.40, help="one-port power over full-load power, at most")
    args = parser.parse_args()

    failures = []
    inputs = json.load(open(args.inputs))
    slices = inputs["slice_instances"]
    results = {}
    for workload in WORKLOADS:
        stem = os.path.join(args.power, workload)
        try:
            summary = json.load(open(stem + ".activity.json"))
            groups = read_groups(stem + ".groups")
            macros = {line.strip().replace("\\", "") for line in open(stem + ".macros") if line.strip()}
            levels = read_levels(stem + ".instances", macros, set(slices))
            annotation = read_annotation(stem + ".annotation")
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{workload}: no power figures ({error})")
            continue
        cells = [sum(groups[group][index] for group in groups if group not in ("Macro", "Pad", "Total")) for index in range(4)]
        results[workload] = {"summary": summary, "groups": groups, "cells": cells, "levels": levels, "annotation": annotation}

        window = summary["window"]
        nominal = LOAD[workload] * window["cycles"]
        if workload == "idle" and (window["requests"] or window["responses"]):
            failures.append(f"idle: {window['requests']} requests in the idle window")
        elif workload != "idle" and min(window["requests"], window["responses"]) < 0.99 * nominal:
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
            "valid anywhere for idle) and lasts 1,000 edges of the 909 ps clock.")
        sections.append(table(["run", "dump", "from (ns)", "to (ns)", "edges", "requests", "responses", "pins from the dump"], rows))

    # POWER
    if "sustained" in results:
        full = results["sustained"]["cells"][3]
        rows = []
        limits = {"one_port": args.one_port_limit, "idle": args.idle_limit}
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

    status = write_report(args.report, "Power of the testbench workloads", sections, failures)
    json.dump({workload: {"cells_mw": [value * 1e3 for value in result["cells"]],
                          "levels_mw": {name: [value * 1e3 for value in values] for name, values in result["levels"].items()},
                          "macros": result["summary"]["macros"]}
               for workload, result in results.items()},
              open(os.path.join(args.power, "power.json"), "w"), indent=1)
    sys.exit(status)


if __name__ == "__main__":
    main()
