#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import sys

from analysis_common import run_session

LEVELS = ["tlb_slice", "kindersley_tlb"]
STAGES = ["final", "route", "groute", "cts", "place"]
CORNERS = {"slow": r"(slow|ss|wc)", "typical": r"(typ\w*|tt|tc|nom\w*)", "fast": r"(fast|ff|bc)"}
SLICE = "tlb_slice"
ESTIMATES = {"place": "estimated from placement", "cts": "estimated from placement",
             "groute": "estimated from global routes"}


def newer(path, than):
    return os.path.exists(path) and os.path.getmtime(path) >= os.path.getmtime(than)


def latest_stage(flow, level):
    """The last stage whose database and DEF were both written, the DEF last."""
    for stage in STAGES:
        odb = os.path.join(flow, level, f"{stage}.odb")
        if os.path.exists(odb) and newer(os.path.join(flow, level, f"{stage}.def"), odb):
            return stage
    return None


def corner_file(files, corner):
    """The file of the list whose name ends in the corner's name, or the only one when it names none."""
    named = [path for path in files if re.search(rf"[._/-]{CORNERS[corner]}\.spef$", path, re.I)]
    if named:
        return sorted(named)[0]
    unnamed = [path for path in files if not any(re.search(rf"[._/-]{pattern}\.spef$", path, re.I) for pattern in CORNERS.values())]
    return sorted(unnamed)[0] if len(unnamed) == 1 else None


def outside_choice(level, stage, odb, flow, signoff):
    """Netlist and parasitics that sign-off or the flow wrote for the stage's database: (netlist, {corner: spef},
    label); each may be None where this script must write its own."""
    if stage == "final":
        folder = os.path.join(signoff, level)
        netlist = os.path.join(folder, "layout", "final.v")
        files = glob.glob(os.path.join(folder, "parasitics", "*.spef"))
        spef = {corner: corner_file(files, corner) for corner in CORNERS}
        if newer(netlist, odb) and all(spef.values()) and all(newer(path, odb) for path in spef.values()):
            return netlist, spef, "extracted by sign-off"
    netlist = os.path.join(flow, level, f"{stage}.v")
    netlist = netlist if newer(netlist, odb) else None
    if stage in ("route", "final"):
        files = [path for path in glob.glob(os.path.join(flow, level, f"{stage}*.spef")) if newer(path, odb)]
        spef = {corner: corner_file(files, corner) for corner in CORNERS}
        if all(spef.values()):
            return netlist, spef, "extracted by the flow"
    return netlist, None, ESTIMATES.get(stage, "extracted here with the kit's rules")


def stamp(path):
    status = os.stat(path)
    return f"{status.st_size}:{int(status.st_mtime)}"


def copy(source, target, record):
    """Copies the file unless the copy already holds this version of it; records where it came from."""
    if record.get(target) != [source, stamp(source)] or not os.path.exists(target):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target + ".new")
        os.replace(target + ".new", target)
    record[target] = [source, stamp(source)]
    return target


def slice_instances(netlist):
    return sorted(re.findall(rf"^\s*{SLICE}\s+\\?(\S+)\s*\(", open(netlist).read(), re.M),
                  key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def main():
    parser = argparse.ArgumentParser(description="Copy each level's database, netlist and parasitics for the analysis sessions.")
    parser.add_argument("--flow", required=True, help="folder of the flow's results")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--design", required=True, help="folder of the copies and of what this script writes")
    parser.add_argument("--stage", default="", help="stage to analyze at every level; default the latest")
    parser.add_argument("--out", required=True, help="inputs file (.json), written with a .tcl twin")
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Sessions read copies, so that a flow run that finishes meanwhile cannot mix two stages in one check.
    record_path = os.path.join(args.design, "copies.json")
    record = json.load(open(record_path)) if os.path.exists(record_path) else {}
    inputs = {"levels": {}}
    for level in LEVELS:
        stage = args.stage or latest_stage(args.flow, level)
        odb = os.path.join(args.flow, level, f"{stage}.odb")
        if not stage or not os.path.exists(odb):
            sys.exit(f"analysis inputs: no database of {level} for the stage {stage or 'place'} under {args.flow}")
        folder = os.path.join(args.design, level)
        netlist, spef, label = outside_choice(level, stage, odb, args.flow, args.signoff)
        chosen = {"stage": stage, "tree": stage != "place", "parasitics": label,
                  "odb": copy(odb, os.path.join(folder, f"{level}.odb"), record)}

        # Own netlist and parasitics, written from the copied database whenever it is newer than they are.
        wanted = [part for part, outside in (("netlist", netlist), ("parasitics", spef)) if not outside]
        done = os.path.join(folder, "written.txt")
        if wanted and not (newer(done, chosen["odb"]) and open(done).read().split() == [stage] + wanted):
            print(f"{level}: writing the {' and '.join(wanted)} of {odb}")
            if not run_session(args.pnr, "level_views.tcl", os.path.join(folder, "written.log"), args.threads,
                               {"ANALYSIS_LEVEL": level, "ANALYSIS_STAGE": stage, "ANALYSIS_ODB": chosen["odb"],
                                "ANALYSIS_VIEWS": folder, "ANALYSIS_WRITE": " ".join(wanted)}):
                sys.exit(1)
            with open(done, "w") as out:
                out.write(" ".join([stage] + wanted) + "\n")
        chosen["source"] = {"database": odb, "netlist": netlist or f"written from {odb}",
                            "parasitics": sorted(set(spef.values())) if spef else f"written from {odb}"}
        chosen["netlist"] = copy(netlist, os.path.join(folder, f"{level}.v"), record) if netlist \
            else os.path.join(folder, "netlist.v")
        if spef:
            shared = len(set(spef.values())) == 1
            chosen["spef"] = {corner: copy(path, os.path.join(folder, f"{level}.spef" if shared else f"{level}.{corner}.spef"),
                                           record) for corner, path in spef.items()}
        else:
            chosen["spef"] = {corner: os.path.join(folder, "parasitics.spef") for corner in CORNERS}
        for path in [chosen["netlist"], *chosen["spef"].values()]:
            if not os.path.exists(path):
                sys.exit(f"analysis inputs: {path} is missing")
        chosen["stamps"] = {os.path.basename(path): stamp(path) for path in [chosen["odb"], chosen["netlist"], *chosen["spef"].values()]}
        inputs["levels"][level] = chosen
    with open(record_path, "w") as out:
        json.dump(record, out, indent=1)

    inputs["slice_instances"] = slice_instances(inputs["levels"]["kindersley_tlb"]["netlist"])
    if not inputs["slice_instances"]:
        sys.exit("analysis inputs: the top netlist holds no slice")

    # The inputs change only when a chosen file does, so later steps rerun only then.
    text = json.dumps(inputs, indent=1, sort_keys=True) + "\n"
    braced = lambda path: "{" + os.path.abspath(path) + "}"
    lines = [f"set slice_instances {{{' '.join(inputs['slice_instances'])}}}"]
    for level, chosen in inputs["levels"].items():
        lines += [f"set level_stage({level}) {chosen['stage']}", f"set level_tree({level}) {int(chosen['tree'])}",
                  f"set level_odb({level}) {braced(chosen['odb'])}", f"set level_netlist({level}) {braced(chosen['netlist'])}"]
        lines += [f"set level_spef({level},{corner}) {braced(path)}" for corner, path in chosen["spef"].items()]
    for path, content in [(args.out, text), (re.sub(r"\.json$", "", args.out) + ".tcl", "\n".join(lines) + "\n")]:
        if not os.path.exists(path) or open(path).read() != content:
            with open(path, "w") as out:
                out.write(content)
    for level, chosen in inputs["levels"].items():
        print(f"{level}: {chosen['stage']}, parasitics {chosen['parasitics']}")


if __name__ == "__main__":
    main()
