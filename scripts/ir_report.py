#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

from analysis_common import run_session, table, write_report
from power_report import read_instances, read_levels

TOP = "kindersley_tlb"
SLICE = "tlb_slice"
# SRAM POWER ESTIMATES
# The macro views are typical-only abstracts, so each macro is given its power when enabled every cycle.
SRAM_MW = {"fakeram_256x128": 4.0, "fakeram7_64x256": 5.0}
IR_BLOCK = re.compile(r"Net\s*:\s*(\S+).*?Total power\s*:\s*(\S+) W.*?Supply voltage\s*:\s*(\S+) V.*?"
                      r"Worstcase IR drop\s*:\s*(\S+) V.*?Percentage drop\s*:\s*(\S+) %", re.S)


def locked_limit(level):
    with open(os.path.join("signoff", f"{level}.limits.toml"), "rb") as source:
        return float(tomllib.load(source)["limits"]["ir_drop_pct"])


def nominal_voltage(corner_kit="TT"):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{corner_kit}_nldm_220123.lib")
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", open(path).read())
    return float(match.group(1))


def signoff_drop(folder, level):
    """{rail: percent} from a sign-off run of the level that judged the drop, else None."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None
    report = json.load(open(path))
    if report.get("top", level) != level:
        sys.exit(f"{path} is a sign-off run of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    rails = {}
    for item in check.get("items", []):
        match = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        for rail in ("VDD", "VSS"):
            if rail in item.get("name", "") and match:
                rails[rail] = float(match.group(1))
    if worst is None and not rails:
        return None
    return {rail: rails.get(rail, worst) for rail in ("VDD", "VSS")}, path


def worst_place(path, rail, supply, only=None):
    """(drop in volts, instance, x, y) of the worst pin of a voltage file, of the named instances alone if given."""
    worst = None
    with open(path) as source:
        for row in csv.DictReader(source):
            if only is not None and row["Instance"].replace("\\", "") not in only:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ValueError(f"{path} holds no pin")
    return worst


def tcl_list(pairs):
    return " ".join("{" + name + "} " + f"{value:.6g}" for name, value in pairs)


def main():
    parser = argparse.ArgumentParser(description="Report the static drop of each level at full load and at 1.25 times full load.")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--power", required=True, help="folder of the workload power runs")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one folder a level by its name")
    parser.add_argument("--signoff-run", action="append", default=[],
                        help="LEVEL=FOLDER, a sign-off run of the level in a folder of its own (signoff run --out)")
    parser.add_argument("--bumps", required=True, help="the top's bump list (net, x, y)")
    parser.add_argument("--bump-size", type=float, default=16.0, help="side of a bump pad in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--factor", type=float, default=1.25, help="share of full-load power for the rail limit")
    parser.add_argument("--rail-limit", type=float, default=3.0, help="percent per rail at that power, levels added")
    parser.add_argument("--tighten", type=float, default=1.0, help="factor on the locked limits, for a bad case")
    args = parser.parse_args()

    failures = []
    sections = []
    inputs = json.load(open(args.inputs))
    slices = inputs["slice_instances"]
    limits = {level: locked_limit(level) * args.tighten for level in (SLICE, TOP)}
    os.makedirs(args.out, exist_ok=True)

    # FULL-LOAD POWER
    stem = os.path.join(args.power, "sustained")
    macros = {line.strip().replace("\\", "") for line in open(stem + ".macros") if line.strip()}
    cells = read_levels(read_instances(stem + ".instances", macros), set(slices))
    activity = json.load(open(stem + ".activity.json"))
    sram = {name: [] for name in slices}
    # Each macro is clocked through its own gate, so its clock pin rises only on its enabled edges; the rate
    # counts against every edge of the window.
    window_cycles = activity["window"]["cycles"]
    for macro in activity["macros"]:
        rate = macro["enabled_cycles"] / window_cycles if window_cycles and macro["cycles"] else None
        if rate is None:
            failures.append(f"{macro['path']}/{macro['instance']}: no clock edge in the window, so no enable rate")
            continue
        if macro["enabled_cycles"] > window_cycles:
            failures.append(f"{macro['path']}/{macro['instance']}: enabled on {macro['enabled_cycles']} edges of a "
                            f"{window_cycles}-edge window")
        sram[macro["path"]].append((macro["instance"], macro["master"], rate, SRAM_MW[macro["master"]] * rate / 1e3))
    if any(len(sram[name]) != 5 for name in slices):
        failures.append("the dump gives the enable rate of " + ", ".join(f"{len(sram[name])}" for name in slices) +
                        " macros in the slices, five each expected")
    slice_power = {name: cells[name][3] + sum(entry[3] for entry in sram[name]) for name in slices}
    loaded = max(slices, key=lambda name: slice_power[name])

    # DROP BY LEVEL
    supply = nominal_voltage()
    drops = {}
    sources = {}
    runs = {level: os.path.join(args.signoff, level) for level in (SLICE, TOP)}
    runs.update(item.split("=", 1) for item in args.signoff_run)
    for level in (SLICE, TOP):
        found = signoff_drop(runs[level], level)
        if found:
            drops[level], path = found
            sources[level] = (f"sign-off run ({os.path.relpath(path)}), at sign-off's own power of its workload, with "
                              f"the SRAMs as its configuration gives them (macro_mw where set, else their Liberty)")
            continue
        prefix = os.path.join(args.out, level)
        lines = []
        if level == SLICE:
            lines.append(f"set activity_scope {TOP}/{loaded}")
            lines.append(f"set instance_power {{{tcl_list((entry[0], entry[3]) for entry in sram[loaded])}}}")
        else:
            lines.append(f"set activity_scope {TOP}")
            lines.append(f"set instance_power {{{tcl_list((name, slice_power[name]) for name in slices)}}}")
            rows = list(csv.DictReader(open(args.bumps)))
            for rail, volts in (("VDD", supply), ("VSS", 0.0)):
                bumps = [row for row in rows if row["net"] == rail]
                if not bumps:
                    failures.append(f"{args.bumps} holds no {rail} bump")
                    continue
                path = f"{prefix}.{rail}.vsrc"
                with open(path, "w") as out:
                    out.writelines(f"{float(row['x_um']):.3f},{float(row['y_um']):.3f},{args.bump_size:g},{volts:g}\n" for row in bumps)
                lines.append(f"set sources({rail}) {path}")
        with open(prefix + ".powers.tcl", "w") as out:
            out.write("\n".join(lines) + "\n")
        if any("no VDD bump" in failure or "no VSS bump" in failure for failure in failures) and level == TOP:
            continue
        ok = run_session(args.pnr, "ir.tcl", prefix + ".log", args.threads,
                         {"IR_LEVEL": level, "IR_OUT": prefix, "IR_POWERS": prefix + ".powers.tcl",
                          "IR_SAIF": stem + ".saif", "ANALYSIS_INPUTS": re.sub(r"\.json$", ".tcl", args.inputs)})
        blocks = IR_BLOCK.findall(open(prefix + ".log").read()) if ok else []
        if len(blocks) != 2:
            failures.append(f"{level}: the drop analysis gave no result for both rails (log {prefix}.log)")
            continue
        drops[level] = {}
        places = []
        for net, power, volts, drop, percent in blocks:
            drops[level][net] = float(percent)
            voltage_file = f"{prefix}.{net}.csv"
            volts_drop, instance, x, y = worst_place(voltage_file, net, float(volts))
            places.append(f"{net} {1e3 * volts_drop:.2f} mV at ({x:.1f}, {y:.1f}) um, {instance}")
            if level == TOP:
                volts_drop, instance, x, y = worst_place(voltage_file, net, float(volts), set(slices))
                places.append(f"{net} at the slices' pins {1e3 * volts_drop:.2f} mV ({instance})")
        figures = dict(line.split() for line in open(prefix + ".figures") if line.strip())
        opened = int(figures.get("open_supply_cells", 0))
        sources[level] = (f"own analysis of {inputs['levels'][level]['source']['database']}, "
                          f"{float(blocks[0][1]) * 1e3:.1f} mW drawn; worst pins: " + "; ".join(places))
        if opened:
            sources[level] += (f". {opened} cells have supply pins that the database leaves open; they are "
                               f"joined here, and the grid check of sign-off will fail on them")

    # JUDGEMENT
    rows = []
    for level in (SLICE, TOP):
        if level not in drops:
            continue
        worst = max(drops[level].values())
        verdict = "met" if worst <= limits[level] else "MISSED"
        if worst > limits[level]:
            failures.append(f"{level}: {worst:.2f}% drop at full load, at most {limits[level]:.2f}% allowed")
        rows.append([level, f"{drops[level]['VDD']:.2f}", f"{drops[level]['VSS']:.2f}",
                     f"{drops[level]['VDD'] * supply * 10:.2f}", f"{drops[level]['VSS'] * supply * 10:.2f}",
                     f"{limits[level]:.2f}", verdict])
    total_rows = []
    if len(drops) == 2:
        for rail in ("VDD", "VSS"):
            total = args.factor * (drops[SLICE][rail] + drops[TOP][rail])
            verdict = "met" if total <= args.rail_limit else "MISSED"
            if total > args.rail_limit:
                failures.append(f"{rail}: {total:.2f}% at {args.factor} times full load with both levels added, "
                                f"at most {args.rail_limit:.1f}% allowed")
            total_rows.append([rail, f"{total:.2f}", f"{total * supply * 10:.2f}", f"{args.rail_limit:.1f}", verdict])

    sram_total = sum(entry[3] for name in slices for entry in sram[name]) * 1e3
    cells_total = sum(values[3] for values in cells.values()) * 1e3
    sections.append(
        f"The drop is the static drop of each level at the power of the sustained four-port workload, at the "
        f"typical corner ({supply:.2f} V). Standard cells draw what the flat power run of that workload gives "
        f"({cells_total:.1f} mW for the block). ESTIMATE: the SRAMs draw 4 mW a bank and 5 mW a spill "
        f"array when enabled every cycle, scaled by each macro's enable rate in the same window "
        f"({sram_total:.1f} mW for the 40 macros), since their views are typical-only abstracts. The slice is "
        f"analysed fed over its M6 supply pins, with the power of {loaded}, the most loaded slice "
        f"({slice_power[loaded] * 1e3:.2f} mW). The top is fed at its bumps ({args.bump_size:g} um pads), with every "
        f"slice drawing its own cells and macros at its pins.")
    rates = [[name] + [f"{entry[2]:.2f}" for entry in sorted(sram[name])] + [f"{cells[name][3] * 1e3:.2f}",
             f"{slice_power[name] * 1e3:.2f}"] for name in slices]
    sections.append("Enable rates of each slice's macros (banks 0 to 3, spill array) and its power (mW):")
    sections.append(table(["slice", "bank 0", "bank 1", "bank 2", "bank 3", "spill", "cells", "with SRAMs"], rates))
    sections.append("\n".join(f"- {level}: {source}" for level, source in sources.items()))
    if rows:
        sections.append("Drop at full load (percent and mV of the supply), against the locked limits:")
        sections.append(table(["level", "VDD %", "VSS %", "VDD mV", "VSS mV", "limit %", ""], rows))
    if total_rows:
        sections.append(f"Both levels added at {args.factor} times full load, which scales a static drop alike:")
        sections.append(table(["rail", "drop %", "drop mV", "limit %", ""], total_rows))
    status = write_report(args.report, "Static drop at full load", sections, failures)
    sys.exit(status)


if __name__ == "__main__":
    main()
