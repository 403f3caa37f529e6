#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import statistics
import sys

from analysis_common import run_session, table, write_report

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
CLASSES = [
    ("scan", "shift paths into scan inputs (SI)"),
    ("pins", "flop data inputs behind the pins"),
    ("sram", "SRAM inputs"),
    ("other", "other (flop to flop data and the rest)"),
    ("untimed", "on no timed hold path"),
]
CLASS_TITLES = dict(CLASSES)
MARGINS = (0.0, 8.0)
SKEW_BINS = [(None, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, None)]
TERMS = ("pin", "arrival", "leaf", "gate")
CLONE = re.compile(r"^clone_\d+_")


def scene(mode, corner):
    return f"{mode}.{corner}"


def number(text):
    return None if text == "-" else float(text)


def clock_terms(words):
    return dict(zip(TERMS, words), arrival=number(words[1]))


# SESSION DUMPS
def read_dump(path):
    """Budget reference, hold paths and chain pairs of one session, with the problems found."""
    dump = {"reference": None, "holds": {}, "pairs": [], "problems": []}
    name = os.path.basename(path)
    if not os.path.isfile(path):
        dump["problems"].append(f"{name}: no dump (a missing mode or corner)")
        return dump
    closing = None
    for count, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        found = re.match(r"^# hold buffers (\d+) timed (\d+) pairs (\d+)$", line)
        if found:
            closing = [int(value) for value in found.groups()]
            continue
        if line.startswith("# mode "):
            continue
        parts = line.split("\t")
        try:
            if parts[0] == "reference" and len(parts) == 5:
                dump["reference"] = clock_terms(parts[1:5])
            elif parts[0] == "hold" and len(parts) == 3 and parts[2] == "none":
                dump["holds"][parts[1]] = None
            elif parts[0] == "hold" and len(parts) == 16:
                delays = {}
                for entry in filter(None, parts[7].split(",")):
                    buffer, delay = entry.split(":")
                    delays[buffer] = float(delay)
                dump["holds"][parts[1]] = {
                    "start": parts[2], "end": parts[3], "start_kind": parts[4], "end_kind": parts[5],
                    "slack": float(parts[6]), "delays": delays, "launch": clock_terms(parts[8:12]),
                    "capture": clock_terms(parts[12:16])}
            elif parts[0] == "pair" and len(parts) == 15:
                dump["pairs"].append({
                    "chain": parts[1], "position": int(parts[2]), "launch_name": parts[3], "capture_name": parts[4],
                    "driver": parts[5], "hold_buffers": int(parts[6]), "launch": clock_terms(parts[7:11]),
                    "capture": clock_terms(parts[11:15])})
            else:
                raise ValueError
        except (ValueError, IndexError):
            dump["problems"].append(f"{name} line {count}: unparsed")
    if closing is None:
        dump["problems"].append(f"{name}: no closing count line, the dump was cut off")
    elif closing != [len(dump["holds"]), sum(1 for path in dump["holds"].values() if path), len(dump["pairs"])]:
        dump["problems"].append(f"{name}: the closing line counts {closing[0]} buffers, {closing[1]} timed and "
                                f"{closing[2]} pairs, the dump holds {len(dump['holds'])}, "
                                f"{sum(1 for path in dump['holds'].values() if path)} and {len(dump['pairs'])}")
    if dump["reference"] is None:
        dump["problems"].append(f"{name}: no budget reference")
    if not dump["holds"]:
        dump["problems"].append(f"{name}: no hold buffers")
    return dump


# CLASSES
def class_of(path):
    if path is None:
        return "untimed"
    if path["end_kind"] == "scan":
        return "scan"
    if path["start_kind"] == "port" and path["end_kind"] == "data":
        return "pins"
    if path["end_kind"] == "macro":
        return "sram"
    return "other"


def worst_paths(dumps):
    """Each buffer's worst hold path over every scene, with the scene it was found in."""
    worst = {}
    for key, dump in dumps.items():
        for name, path in dump["holds"].items():
            if path and (worst.get(name) is None or path["slack"] < worst[name]["slack"]):
                worst[name] = dict(path, scene=key)
            else:
                worst.setdefault(name, None)
    return worst


def family(gate):
    """A clock gate and the clones that repair made of it share one name once the clone prefix and the
    punctuation are taken off."""
    return re.sub(r"[^A-Za-z0-9]", "_", CLONE.sub("", gate))


def spread(values):
    if not values:
        return "-", "-"
    return f"{statistics.fmean(values):.1f}", f"{max(values) - min(values):.1f}"


def class_table(classes, worst):
    rows = []
    figures = {}
    for key, title in CLASSES:
        names = [name for name, found in classes.items() if found == key]
        paths = [worst[name] for name in names if worst[name]]
        launched = [path for path in paths if path["start_kind"] == "register" and path["launch"]["leaf"] != "-"
                    and path["capture"]["leaf"] != "-"]
        leaf = sum(1 for path in launched if path["launch"]["leaf"] == path["capture"]["leaf"])
        gate = sum(1 for path in launched if path["launch"]["gate"] == path["capture"]["gate"])
        clones = sum(1 for path in launched if family(path["launch"]["gate"]) == family(path["capture"]["gate"]))
        launch = [path["launch"]["arrival"] for path in paths if path["launch"]["arrival"] is not None]
        capture = [path["capture"]["arrival"] for path in paths if path["capture"]["arrival"] is not None]
        rows.append([f"{title}", len(names), *spread(launch), *spread(capture), len(paths) - len(launched),
                     len(launched), leaf, gate, clones])
        figures[key] = {"buffers": len(names), "register_launched": len(launched), "same_leaf": leaf,
                        "same_gate": gate, "same_gate_family": clones}
    rows.append(["all", len(classes), *[""] * 10])
    header = ["class", "buffers", "launch mean", "launch spread", "capture mean", "capture spread", "port or macro",
              "register to register", "same leaf net", "same gate", "same gate or clone"]
    return table(header, rows), figures


# NEEDS
def kept_buffers(path, margin):
    """The hold buffers that a path keeps: the largest are taken off first, each while the slack stays at or
    above the margin without it."""
    left = path["slack"]
    kept = set()
    for buffer, delay in sorted(path["delays"].items(), key=lambda item: (-item[1], item[0])):
        if left - delay >= margin:
            left -= delay
        else:
            kept.add(buffer)
    return kept


def needs(classes, dumps, margin, problems):
    """{class: Counter of scene keys, 'any' and 'none'} of buffers that their own worst path needs there."""
    counts = collections.defaultdict(collections.Counter)
    for name, key in classes.items():
        needed_in = []
        for scene_key, dump in dumps.items():
            path = dump["holds"].get(name)
            if not path:
                continue
            if name not in path["delays"]:
                problems.append(f"{scene_key}: the worst path through {name} does not list it among its buffers")
                continue
            if name in kept_buffers(path, margin):
                needed_in.append(scene_key)
        for scene_key in needed_in:
            counts[key][scene_key] += 1
        counts[key]["any" if needed_in else "none"] += 1
    return counts


def needs_table(counts):
    keys = [scene(mode, corner) for mode in MODES for corner in CORNERS]
    rows = []
    for key, title in CLASSES:
        entry = counts.get(key, collections.Counter())
        rows.append([title, *[entry[scene_key] for scene_key in keys], entry["any"], entry["none"]])
    rows.append(["all", *[sum(counts[key][scene_key] for key in counts) for scene_key in keys],
                 sum(counts[key]["any"] for key in counts), sum(counts[key]["none"] for key in counts)])
    return table(["class", *[key.replace(".", " ") for key in keys], "any", "none"], rows)


# CHAIN ORDER
def skew_label(low, high):
    if low is None:
        return f"<{high}"
    return f">={low}" if high is None else f"{low} to {high}"


def skew_bin(value):
    for low, high in SKEW_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return skew_label(low, high)
    raise ValueError(value)


def chain_section(dump, corner, sections, problems):
    pairs = dump["pairs"]
    if not pairs:
        problems.append(f"shift.{corner}: no chain pairs")
        return {}
    wrong = [pair for pair in pairs if pair["driver"] != pair["launch_name"]]
    if wrong:
        problems.append(f"shift.{corner}: {len(wrong)} chain pairs whose SI is driven from elsewhere than the flop "
                        f"before it, for example {wrong[0]['capture_name']} from {wrong[0]['driver']}")
    rows = []
    skew_rows = collections.defaultdict(collections.Counter)
    figures = {}
    for chain in sorted({pair["chain"] for pair in pairs}):
        members = [pair for pair in pairs if pair["chain"] == chain]
        first = [pair for pair in members if pair["launch_name"].startswith("scan_in")]
        inner = [pair for pair in members if not pair["launch_name"].startswith("scan_in")]
        leaf = [pair for pair in inner if pair["launch"]["leaf"] != pair["capture"]["leaf"]]
        gate = [pair for pair in inner if pair["launch"]["gate"] != pair["capture"]["gate"]]
        clones = [pair for pair in inner if family(pair["launch"]["gate"]) != family(pair["capture"]["gate"])]
        skews = [pair["capture"]["arrival"] - pair["launch"]["arrival"] for pair in inner]
        buffered = [pair for pair in inner if pair["hold_buffers"]]
        rows.append([chain, len(inner), len(leaf), len(gate), len(clones), f"{min(skews):.1f}",
                     f"{statistics.fmean(abs(skew) for skew in skews):.1f}", f"{max(skews):.1f}", len(buffered),
                     sum(1 for pair in leaf if pair["hold_buffers"]), sum(1 for pair in gate if pair["hold_buffers"]),
                     sum(pair["hold_buffers"] for pair in inner)])
        for pair, skew in zip(inner, skews):
            label = skew_bin(skew)
            skew_rows[label]["pairs"] += 1
            skew_rows[label]["buffered"] += 1 if pair["hold_buffers"] else 0
            skew_rows[label]["buffers"] += pair["hold_buffers"]
        for pair in first:
            skew_rows["scan_in"]["pairs"] += 1
            skew_rows["scan_in"]["buffered"] += 1 if pair["hold_buffers"] else 0
            skew_rows["scan_in"]["buffers"] += pair["hold_buffers"]
        figures[chain] = {"pairs": len(inner), "other_leaf": len(leaf), "other_gate": len(gate),
                          "other_gate_family": len(clones), "skew_mean_size": statistics.fmean(abs(skew) for skew in skews),
                          "skew_min": min(skews), "skew_max": max(skews), "buffered": len(buffered),
                          "buffered_other_leaf": rows[-1][9], "buffers": rows[-1][11],
                          "scan_in": [[pair["capture"]["arrival"] - pair["launch"]["arrival"], pair["hold_buffers"]]
                                      for pair in first]}
    sections.append(f"Scan chain order against the clock tree in shift at the {corner} corner. A pair is two "
                    f"consecutive flops of the chains file, and its skew is the capture flop's mid clock arrival less "
                    f"the launch flop's, in ps ('mean size' is the mean of its magnitude, since the plain mean along a "
                    f"chain is only its last flop less its first over the pairs). 'other gate' counts pairs whose nearest clock gates are different "
                    f"cells, and 'other gate family' those whose gates are not even clones of one gate. The last "
                    f"columns count the pairs with a hold buffer on the wire into SI, all of them and those on "
                    f"another leaf net or gate, and the buffers on them.")
    sections.append(table(["chain", "pairs", "other leaf", "other gate", "other gate family", "skew min", "mean size",
                           "skew max", "buffered", "buffered, other leaf", "buffered, other gate", "buffers"], rows))
    labels = [skew_label(low, high) for low, high in SKEW_BINS] + ["scan_in"]
    sections.append(f"Pairs by skew at the {corner} corner, both chains (scan_in is the pair from the port, launched "
                    f"at the budget's reference register):")
    sections.append(table(["skew, ps", "pairs", "with a hold buffer", "hold buffers"],
                          [[label, skew_rows[label]["pairs"], skew_rows[label]["buffered"], skew_rows[label]["buffers"]]
                           for label in labels]))
    first_rows = [[chain, f"{skew:.1f}", buffers] for chain, entry in figures.items() for skew, buffers in entry["scan_in"]]
    sections.append(f"From scan_in to the first flop at the {corner} corner:")
    sections.append(table(["chain", "skew", "hold buffers"], first_rows))
    return figures


def compare_section(before, after, sections):
    rows = []
    for key, title in CLASSES:
        old = before["classes"].get(key, {})
        new = after["classes"].get(key, {})
        rows.append([title, old.get("buffers", 0), new.get("buffers", 0), old.get("none_0", 0), new.get("none_0", 0),
                     old.get("none_8", 0), new.get("none_8", 0)])
    sections.append("Against the build of --compare, buffers by class and those needed by no mode and corner at "
                    "margins of 0 and 8 ps:")
    sections.append(table(["class", "before", "after", "none at 0, before", "after", "none at 8, before", "after"], rows))
    rows = []
    for corner in CORNERS:
        for chain in sorted(after["chains"].get(corner, {})):
            old = before["chains"].get(corner, {}).get(chain, {})
            new = after["chains"][corner][chain]
            for name in ("pairs", "other_leaf", "other_gate", "buffered", "buffers"):
                rows.append([corner, chain, name, old.get(name, "-"), new[name]])
    sections.append("Chain order against the build of --compare:")
    sections.append(table(["corner", "chain", "figure", "before", "after"], rows))


def main():
    parser = argparse.ArgumentParser(description="The slice's hold buffers by class, need and scan chain order")
    parser.add_argument("--odb", required=True, help="the slice's final database")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="sign-off's parasitics of one corner")
    parser.add_argument("--chains", required=True, help="the chains file (chain, position, instance)")
    parser.add_argument("--out", required=True, help="folder of the session dumps and logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", help="figures for a later comparison")
    parser.add_argument("--compare", help="figures of another build, from --json")
    parser.add_argument("--dumps-only", action="store_true", help="read the dumps in --out without running sessions")
    parser.add_argument("--pnr", default="")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    title = "Hold buffers of the slice"

    # INPUTS
    spef = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        spef[corner] = path
    failures = [f"no parasitics given for the {corner} corner" for corner in CORNERS if corner not in spef]
    if not args.dumps_only:
        failures += [f"no file {path}" for path in [args.odb, args.chains, *spef.values()] if not os.path.isfile(path)]
    if failures:
        return write_report(args.report, title, [], failures)

    # SESSIONS
    os.makedirs(args.out, exist_ok=True)
    if not args.dumps_only:
        for mode in MODES:
            for corner in CORNERS:
                dump = os.path.join(args.out, scene(mode, corner))
                if os.path.exists(dump):
                    os.remove(dump)
                env = {"HOLD_CLASSES_MODE": mode, "HOLD_CLASSES_CORNER": corner, "HOLD_CLASSES_OUT": dump,
                       "HOLD_CLASSES_ODB": os.path.abspath(args.odb),
                       "HOLD_CLASSES_SPEF": os.path.abspath(spef[corner]),
                       "HOLD_CLASSES_CHAINS": os.path.abspath(args.chains), "FLOW_BUILD": os.path.abspath(args.out)}
                if not run_session(args.pnr, "hold_classes.tcl", dump + ".log", args.threads, env):
                    failures.append(f"the {mode} session at the {corner} corner failed (log {dump}.log)")
    dumps = {scene(mode, corner): read_dump(os.path.join(args.out, scene(mode, corner)))
             for mode in MODES for corner in CORNERS}
    for dump in dumps.values():
        failures += dump["problems"]
    counts = {len(dump["holds"]) for dump in dumps.values()}
    if len(counts) > 1:
        failures.append(f"the sessions see different numbers of hold buffers ({sorted(counts)})")
    if failures:
        return write_report(args.report, title, [], failures)

    # CLASSES
    sections = [f"Database {args.odb}, chains {args.chains}, parasitics "
                f"{', '.join(f'{corner} {path}' for corner, path in spef.items())}. One session for each mode and "
                f"corner, on the slice's own constraints with propagated clocks. Logs and dumps are in {args.out}. "
                f"Arrivals are mid clock arrivals (halfway between early and late) in ps."]
    worst = worst_paths(dumps)
    classes = {name: class_of(path) for name, path in worst.items()}
    text, class_figures = class_table(classes, worst)
    scenes = collections.Counter(path["scene"] for path in worst.values() if path)
    sections.append(f"Hold buffers by class, each by the end of its worst hold path over the six scenes (found in "
                    f"{', '.join(f'{key} {count}' for key, count in sorted(scenes.items()))}). Launch and capture "
                    f"are the clock arrivals of that path's two registers; a path from a port launches at its "
                    f"budget's reference register. 'same leaf net' and 'same gate' count register to register paths "
                    f"whose two clock pins hang on one leaf net, or below one clock gate cell; 'same gate or clone' "
                    f"also takes a gate and the clones that repair made of it as one.")
    sections.append(text)

    # NEEDS
    problems = []
    need_figures = {}
    for margin in MARGINS:
        counts = needs(classes, dumps, margin, problems)
        sections.append(f"Hold buffers needed at a margin of {margin:g} ps, by the class of their worst path. A buffer "
                        f"is needed in a scene when its own worst path there would fall below {margin:g} ps without it: "
                        f"the path's slack less the buffer's delay with the wire into it. Where a path holds several "
                        f"hold buffers, the largest are taken off first while the slack stays at or above the margin, "
                        f"and the rest are needed. 'any' counts buffers needed in some scene, 'none' those needed in "
                        f"none.")
        sections.append(needs_table(counts))
        for key in counts:
            class_figures.setdefault(key, {})[f"none_{margin:g}"] = counts[key]["none"]
            class_figures[key][f"any_{margin:g}"] = counts[key]["any"]
        need_figures[f"{margin:g}"] = {key: dict(counts[key]) for key in counts}
    failures += sorted(set(problems))[:5]

    # CHAIN ORDER
    chain_figures = {}
    for corner in CORNERS:
        chain_figures[corner] = chain_section(dumps[scene("shift", corner)], corner, sections, failures)

    figures = {"classes": class_figures, "needs": need_figures, "chains": chain_figures}
    if args.compare and not failures:
        compare_section(json.load(open(args.compare)), figures, sections)
    if args.json and not failures:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    return write_report(args.report, title, sections, failures)


if __name__ == "__main__":
    sys.exit(main())
