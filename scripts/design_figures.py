#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

from analysis_common import read_figures, run_session, table, write_report

TOP = "kindersley_tlb"
SLICE = "tlb_slice"
CORNERS = ["slow", "fast"]
# CELL ESTIMATES
PLANNED_CELLS = {SLICE: 24000, TOP: 14000, "block": 206000}


def locked_cells(level):
    with open(os.path.join("signoff", f"{level}.limits.toml"), "rb") as source:
        return int(tomllib.load(source)["cells"])


def main():
    parser = argparse.ArgumentParser(description="Report each level's VT mix, utilization, clock latency and skew, and cell counts.")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells in SLVT, at most")
    args = parser.parse_args()

    failures = []
    inputs = json.load(open(args.inputs))
    levels = inputs["levels"]
    copies = len(inputs["slice_instances"])
    os.makedirs(args.out, exist_ok=True)
    scopes = [SLICE, TOP] + (["flat"] if all(chosen["tree"] for chosen in levels.values()) else [])
    results = {}
    for scope in scopes:
        for corner in CORNERS:
            prefix = os.path.join(args.out, f"{scope}.{corner}")
            ok = run_session(args.pnr, "figures.tcl", prefix + ".log", args.threads,
                             {"FIGURES_SCOPE": scope, "FIGURES_CORNER": corner, "FIGURES_OUT": prefix,
                              "ANALYSIS_INPUTS": re.sub(r"\.json$", ".tcl", args.inputs)})
            if ok and os.path.exists(prefix + ".figures"):
                results[scope, corner] = read_figures(prefix + ".figures")
            else:
                failures.append(f"{scope} at the {corner} corner: no figures (log {prefix}.log)")

    sections = []
    rows = [[level, chosen["stage"], chosen["source"]["database"]] for level, chosen in levels.items()]
    sections.append("Counts and areas come from each level's database; clock arrivals from the same database "
                    "timed in func with its parasitics, at the slow and the fast corner. Cells are the instances "
                    "with signal pins, so taps, fillers and decaps are not counted.")
    sections.append(table(["level", "stage", "database"], rows))

    # CELLS AND VT
    own = {level: results.get((level, "slow")) for level in (SLICE, TOP)}
    if all(own.values()):
        block = {key: copies * own[SLICE][key] + own[TOP][key] for key in ("cells", "flops", "clock_gates", "spare_cells",
                                                                             "spare_flops", "vt_L", "vt_SL", "vt_R")}
        block["macros"] = copies * own[SLICE]["macros"] + own[TOP]["macros"] - copies
        rows = []
        for name, figures, count in ((SLICE, own[SLICE], 1), (TOP, own[TOP], 1), ("block", block, 1)):
            share = 100.0 * figures["vt_SL"] / figures["cells"] if figures["cells"] else float("nan")
            verdict = "met" if share <= args.slvt_limit else "MISSED"
            if not share <= args.slvt_limit:
                failures.append(f"{name}: {share:.1f}% of cells in SLVT, at most {args.slvt_limit:.0f}% allowed")
            limit = locked_cells(name) if name != "block" else ""
            rows.append([name, int(figures["cells"]), PLANNED_CELLS[name], limit, int(figures["flops"]),
                         int(figures["clock_gates"]), int(figures["spare_cells"]), int(figures["spare_flops"]),
                         int(figures["macros"]), int(figures["vt_L"]), int(figures["vt_SL"]),
                         int(figures["vt_R"]), f"{share:.1f}", verdict])
        sections.append(f"Cells by level (the top's own, without its slices; the block counts {copies} slices), "
                        f"against the estimate and the size set in the locked limits (sign-off holds the synthesized "
                        f"count to 1.5 times that), and the SLVT share against "
                        f"{args.slvt_limit:.0f}%. Spare cells (spare_*, their tie cells and spare flops included) are a class "
                        f"of their own: they count among the cells and the Vt mix, and the flops column leaves the "
                        f"spare flops out. The top's macros are its slices, and the block's its SRAMs:")
        sections.append(table(["level", "cells", "planned", "size set", "flops", "clock gates", "spare cells",
                               "spare flops", "macros", "LVT", "SLVT", "RVT", "SLVT %", ""], rows))

        rows = [[level, f"{own[level]['core_area_um2']:.0f}", f"{own[level]['cell_area_um2']:.0f}",
                 f"{own[level]['tap_area_um2']:.0f}", f"{own[level]['macro_area_um2']:.0f}",
                 f"{own[level]['utilization_pct']:.1f}"] for level in (SLICE, TOP)]
        sections.append("Utilization (cells, taps and macros over the core; 53% is set for the slice at RTL "
                        "freeze, which the floorplan check holds):")
        sections.append(table(["level", "core um2", "cells um2", "taps um2", "macros um2", "utilization %"], rows))

    # CLOCKS
    rows = []
    for scope in scopes:
        if scope != "flat" and not levels[scope]["tree"]:
            failures.append(f"{scope}: no clock tree yet (stage {levels[scope]['stage']}), so no latency or skew")
            continue
        for corner in CORNERS:
            figures = results.get((scope, corner))
            if not figures:
                continue
            clocks = sorted(key[:-len("_registers")] for key in figures if key.endswith("_registers"))
            if not clocks:
                failures.append(f"{scope} at the {corner} corner: no clocked flop found")
            for clock in clocks:
                rows.append([scope, corner, clock, int(figures[f"{clock}_registers"]), f"{figures[f'{clock}_latency_min_ps']:.1f}",
                             f"{figures[f'{clock}_latency_max_ps']:.1f}", f"{figures[f'{clock}_spread_ps']:.1f}",
                             f"{figures['worst_skew_ps']:.1f}"])
    if rows:
        sections.append("Clock insertion delay at the flops (ps, from the level's clock port, in func), the spread "
                        "of arrivals, and the timer's worst skew between related registers, uncertainty and CRPR "
                        "included. The flat rows count from the top's clock port to every flop of the block:")
        sections.append(table(["level", "corner", "clock", "flops", "earliest", "latest", "spread", "worst skew"], rows))
    sys.exit(write_report(args.report, "Design figures", sections, failures))


if __name__ == "__main__":
    main()
