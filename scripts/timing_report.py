#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from analysis_common import read_figures, run_session, table, write_report

MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "fast"]
SCOPES = ["flat", "tlb_slice", "kindersley_tlb"]
CLASSES = ["inside a slice", "into a slice", "out of a slice", "top"]


def place_of(name, slices):
    head = name.split("/", 1)[0]
    return head if head in slices and "/" in name else "top"


def path_class(start, end, slices):
    start_place, end_place = place_of(start, slices), place_of(end, slices)
    if start_place == end_place:
        return "top" if start_place == "top" else "inside a slice"
    return "into a slice" if start_place == "top" else "out of a slice"


def read_paths(path, slices):
    """{side: {class: worst slack}} and the worst few paths of each side."""
    worst = {"max": {}, "min": {}}
    listed = {"max": [], "min": []}
    for line in open(path):
        side, slack, start, end = line.split()
        slack = float(slack)
        kind = path_class(start, end, slices)
        worst[side][kind] = min(slack, worst[side].get(kind, slack))
        if len(listed[side]) < 5:
            listed[side].append((slack, kind, start, end))
    return worst, listed


def main():
    parser = argparse.ArgumentParser(description="Report flat timing of the whole block against each level's own slack.")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()
    modes = args.modes.split(",")
    corners = args.corners.split(",")

    failures = []
    inputs = json.load(open(args.inputs))
    slices = set(inputs["slice_instances"])
    os.makedirs(args.out, exist_ok=True)
    results = {}
    for mode in modes:
        for corner in corners:
            for scope in SCOPES:
                prefix = os.path.join(args.out, f"{scope}.{mode}.{corner}")
                ok = run_session(args.pnr, "timing.tcl", prefix + ".log", args.threads,
                                 {"TIMING_SCOPE": scope, "TIMING_MODE": mode, "TIMING_CORNER": corner, "TIMING_OUT": prefix,
                                  "ANALYSIS_INPUTS": re.sub(r"\.json$", ".tcl", args.inputs)})
                try:
                    if not ok:
                        raise OSError("the session failed")
                    figures = read_figures(prefix + ".figures")
                    worst, listed = read_paths(prefix + ".paths", slices)
                    results[scope, mode, corner] = (figures, worst, listed)
                except (OSError, ValueError) as error:
                    failures.append(f"{scope} {mode} {corner}: no timing ({error}, log {prefix}.log)")

    sections = []
    rows = [[level, chosen["stage"], chosen["parasitics"]] for level, chosen in inputs["levels"].items()]
    trees = all(chosen["tree"] for chosen in inputs["levels"].values())
    sections.append(
        "The flat run links both levels' netlists under the top, reads the top's constraints of each mode and "
        "each slice's parasitics by instance (read_spef -path), and derates the typical-only SRAM views by 10% as "
        "the slice's own constraints do. Each level's own slack comes from that level alone, with its own "
        "constraints; the top alone sees the slices through their timing views. "
        + ("Clocks are propagated." if trees else
           "Clocks are ideal in the flat run, since not every level has its clock tree yet."))
    sections.append(table(["level", "stage", "parasitics"], rows))

    for side, key, title in (("max", "setup", "Setup"), ("min", "hold", "Hold")):
        rows = []
        for mode in modes:
            for corner in corners:
                if not all((scope, mode, corner) in results for scope in SCOPES):
                    continue
                flat, slice_alone, top_alone = (results[scope, mode, corner][0] for scope in SCOPES)
                worst = results["flat", mode, corner][1][side]
                verdict = "met" if flat[f"{key}_ps"] >= 0 else "MISSED"
                if flat[f"{key}_ps"] < 0:
                    failures.append(f"flat {key} in {mode} at the {corner} corner: {flat[f'{key}_ps']:.1f} ps, "
                                    f"total {flat[f'{key}_tns_ps']:.1f} ps")
                rows.append([mode, corner, f"{flat[f'{key}_ps']:.1f}", f"{flat[f'{key}_tns_ps']:.1f}",
                             f"{slice_alone[f'{key}_ps']:.1f}", f"{top_alone[f'{key}_ps']:.1f}",
                             f"{top_alone[f'{key}_tns_ps']:.1f}"]
                            + [f"{worst[kind]:.1f}" if kind in worst else "-" for kind in CLASSES] + [verdict])
        sections.append(f"{title} slack (ps): worst and total of the flat run, each level alone, and the flat run's "
                        f"worst by where the path runs (- where none of the 1,000 worst endpoints is of that kind):")
        sections.append(table(["mode", "corner", "flat", "flat total", "slice", "top", "top total", *CLASSES, ""], rows))

    rows = []
    for mode in modes:
        for corner in corners:
            if not all((scope, mode, corner) in results for scope in SCOPES):
                continue
            figures = {scope: results[scope, mode, corner][0] for scope in SCOPES}
            for name in sorted(key for key in figures["flat"] if key.startswith("mean_arrival_")):
                clock = name[len("mean_arrival_"):-len("_ps")]
                rows.append([mode, corner, clock] + [f"{figures[scope][name]:.1f}" if name in figures[scope] else "-"
                                                     for scope in SCOPES])
    if rows:
        sections.append("Port budgets count from the mean clock arrival at the registers (ps). The flat run takes "
                        "the mean over the slices' registers too, so its paths from and to the pins move by the "
                        "difference against the top alone:")
        sections.append(table(["mode", "corner", "clock", "flat", "slice", "top"], rows))

    lines = []
    for mode in modes:
        for corner in corners:
            if ("flat", mode, corner) not in results:
                continue
            for side, key in (("max", "setup"), ("min", "hold")):
                slack, kind, start, end = results["flat", mode, corner][2][side][0]
                lines.append(f"- {mode} {corner} {key}: {slack:.1f} ps, {kind}, {start} to {end}")
    if lines:
        sections.append("Worst flat path of each mode, corner and side:")
        sections.append("\n".join(lines))
    sys.exit(write_report(args.report, "Flat timing across the hierarchy", sections, failures))


if __name__ == "__main__":
    main()
