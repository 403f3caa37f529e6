#!/usr/bin/env python3
"""Chooses the netlist and parasitics of each level for the analysis sessions."""

import argparse
import glob
import json
import os
import re
import sys

from analysis_common import run_session

LEVELS = ["tlb_slice", "kindersley_tlb"]
STAGES = ["final", "route", "cts", "place"]
CORNERS = {"slow": r"(slow|ss|wc)", "typical": r"(typ\w*|tt|tc|nom\w*)", "fast": r"(fast|ff|bc)"}
SLICE = "tlb_slice"


def newer(path, than):
    return os.path.exists(path) and os.path.getmtime(path) >= os.path.getmtime(than)


def latest_stage(flow, level):
    """The last stage whose database and DEF were both written, the DEF last."""
    for stage in STAGES:
        odb = os.path.join(flow, level, f"{stage}.odb")
        definition = os.path.join(flow, level, f"{stage}.def")
        if os.path.exists(odb) and newer(definition, odb):
            return stage
    return None


def corner_file(files, corner):
    """The file of the list whose name ends in the corner's name, or the only one when it names none."""
    named = [path for path in files if re.search(rf"[._/-]{CORNERS[corner]}\.spef$", path, re.I)]
    if named:
        return sorted(named)[0]
    unnamed = [path for path in files if not any(re.search(rf"[._/-]{pattern}\.spef$", path, re.I) for pattern in CORNERS.values())]
    return sorted(unnamed)[0] if len(unnamed) == 1 else None


def choose(level, stage, flow, signoff, views):
    """{netlist, spef: {corner: path}, parasitics: label, source, own: what this script must write}."""
    odb = os.path.join(flow, level, f"{stage}.odb")
    if stage == "final":
        folder = os.path.join(signoff, level)
        netlist = os.path.join(folder, "layout", "final.v")
        files = glob.glob(os.path.join(folder, "parasitics", "*.spef"))
        spef = {corner: corner_file(files, corner) for corner in CORNERS}
        if newer(netlist, odb) and all(spef.values()) and all(newer(path, odb) for path in spef.values()):
            return {"netlist": netlist, "spef": spef, "parasitics": "extracted by sign-off", "own": []}

    own = os.path.join(views, level, stage)
    chosen = {"netlist": os.path.join(own, "netlist.v"), "own": ["netlist"]}
    flow_netlist = os.path.join(flow, level, f"{stage}.v")
    if newer(flow_netlist, odb):
        chosen.update(netlist=flow_netlist, own=[])
    if stage in ("route", "final"):
        files = [path for path in glob.glob(os.path.join(flow, level, f"{stage}*.spef")) if newer(path, odb)]
        spef = {corner: corner_file(files, corner) for corner in CORNERS}
        if all(spef.values()):
            return dict(chosen, spef=spef, parasitics="extracted by the flow")
    label = "estimated from placement" if stage in ("place", "cts") else "extracted here with the kit's rules"
    return dict(chosen, spef={corner: os.path.join(own, "parasitics.spef") for corner in CORNERS}, parasitics=label,
                own=chosen["own"] + ["parasitics"])


def slice_instances(netlist):
    return sorted(re.findall(rf"^\s*{SLICE}\s+\\?(\S+)\s*\(", open(netlist).read(), re.M),
                  key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the flow's results")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--views", required=True, help="folder of the netlists and parasitics written here")
    parser.add_argument("--stage", default="", help="stage to analyze at every level; default the latest")
    parser.add_argument("--out", required=True, help="inputs file (.json), written with a .tcl twin")
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    stages = {level: args.stage or latest_stage(args.flow, level) for level in LEVELS}
    missing = [level for level, stage in stages.items() if not stage]
    if missing:
        sys.exit(f"analysis inputs: no placed database of {', '.join(missing)} under {args.flow}")

    inputs = {"levels": {}}
    for level in LEVELS:
        odb = os.path.join(args.flow, level, f"{stages[level]}.odb")
        if not os.path.exists(odb):
            sys.exit(f"analysis inputs: {odb} is missing")
        chosen = choose(level, stages[level], args.flow, args.signoff, args.views)
        own = os.path.join(args.views, level, stages[level])
        done = os.path.join(own, "views.txt")
        wanted = " ".join(chosen["own"])
        if chosen["own"] and not (newer(done, odb) and open(done).read().split("\n")[0] == wanted):
            print(f"{level}: writing the {' and '.join(chosen['own'])} of {odb}")
            if not run_session(args.pnr, "level_views.tcl", os.path.join(own, "views.log"), args.threads,
                               {"ANALYSIS_LEVEL": level, "ANALYSIS_STAGE": stages[level], "ANALYSIS_VIEWS": own,
                                "ANALYSIS_WRITE": wanted}):
                sys.exit(1)
        for path in [chosen["netlist"], *chosen["spef"].values()]:
            if not os.path.exists(path):
                sys.exit(f"analysis inputs: {path} is missing")
        chosen.update(stage=stages[level], tree=stages[level] != "place", odb=odb)
        del chosen["own"]
        inputs["levels"][level] = chosen
    inputs["slice_instances"] = slice_instances(inputs["levels"]["kindersley_tlb"]["netlist"])
    if not inputs["slice_instances"]:
        sys.exit("analysis inputs: the top netlist holds no slice")

    text = json.dumps(inputs, indent=1, sort_keys=True) + "\n"
    lines = [f"set slice_instances {tcl_word(' '.join(inputs['slice_instances']))}"]
    for level, chosen in inputs["levels"].items():
        lines += [f"set level_stage({level}) {chosen['stage']}",
                  f"set level_tree({level}) {int(chosen['tree'])}",
                  f"set level_odb({level}) {tcl_word(os.path.abspath(chosen['odb']))}",
                  f"set level_netlist({level}) {tcl_word(os.path.abspath(chosen['netlist']))}"]
        lines += [f"set level_spef({level},{corner}) {tcl_word(os.path.abspath(path))}" for corner, path in chosen["spef"].items()]
    for path, content in [(args.out, text), (re.sub(r"\.json$", "", args.out) + ".tcl", "\n".join(lines) + "\n")]:
        if not os.path.exists(path) or open(path).read() != content:
            with open(path, "w") as out:
                out.write(content)
    for level, chosen in inputs["levels"].items():
        print(f"{level}: {chosen['stage']}, parasitics {chosen['parasitics']}")


if __name__ == "__main__":
    main()
