#!/usr/bin/env python3

import argparse
import bisect
import collections
import json
import os
import re
import statistics
import sys

from analysis_common import run_session, table, write_report
import top_cells

SLICE_PIN = re.compile(r"^(u_slice\d+)/clk$")
SLICE_REGISTER = re.compile(r"^(u_slice\d+)/")
OFFSET_BINS = [(None, 0), (0, 10), (10, 20), (20, 40), (40, 60), (60, None)]
CLASS_TITLES = {key: title for key, title, _, _ in top_cells.HOLD_CLASSES}


def bin_label(low, high):
    if low is None:
        return f"<{high}"
    return f">{low}" if high is None else f"{low}-{high}"


def bin_of(value):
    for low, high in OFFSET_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return bin_label(low, high)
    raise ValueError(value)


def mid(early, late):
    return (early + late) / 2.0


def stats(values):
    return len(values), min(values), statistics.fmean(values), max(values)


# SESSION DUMPS
def read_dump(path):
    """Reference, slice pins, registers and hold paths of one session, with the problems found."""
    dump = {"slices": {}, "registers": {}, "holds": {}, "problems": [], "sinks": None, "reference": None}
    closed = False
    name = os.path.basename(path)
    if not os.path.isfile(path):
        dump["problems"].append(f"{name}: no dump")
        return dump
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("# registers "):
            closed = True
        if line.startswith("#"):
            continue
        parts = line.split("\t")
        try:
            if parts[0] == "reference" and len(parts) == 5:
                dump["reference"] = {"pin": parts[1], "mid": mid(float(parts[2]), float(parts[3])),
                                     "mean": float(parts[4])}
            elif parts[0] == "slice" and len(parts) == 5:
                dump["slices"][SLICE_PIN.match(parts[1]).group(1)] = {
                    "early": float(parts[2]), "late": float(parts[3]), "slew": float(parts[4])}
            elif parts[0] == "sinks" and len(parts) == 4:
                dump["sinks"] = {"registers": int(parts[1]), "mean": float(parts[2]), "flat_estimate": float(parts[3])}
            elif parts[0] == "register" and len(parts) == 4:
                dump["registers"][parts[1]] = mid(float(parts[2]), float(parts[3]))
            elif parts[0] == "hold" and len(parts) == 3 and parts[2] == "none":
                dump["holds"][parts[1]] = None
            elif parts[0] == "hold" and len(parts) == 12:
                dump["holds"][parts[1]] = {
                    "start": parts[2], "end": parts[3], "slack": float(parts[4]), "buffered": float(parts[5]),
                    "launch_pin": parts[6], "launch": mid(float(parts[7]), float(parts[8])),
                    "capture_pin": parts[9], "capture": mid(float(parts[10]), float(parts[11]))}
            else:
                raise ValueError
        except (ValueError, AttributeError):
            dump["problems"].append(f"{name} line {number}: unparsed")
    if not closed:
        dump["problems"].append(f"{name}: no closing count line, the dump was cut off")
    if dump["reference"] is None or len(dump["slices"]) != 8:
        dump["problems"].append(f"{name}: no budget reference or not 8 slice clock pins")
    return dump


# SLICE VIEW
def view_latency(path, slew):
    """The slice view's min and max clock tree path at its clock pin, read at the given slew."""
    text = open(path).read()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r"lu_table_template\((\w+)\)\s*{\s*variable_1\s*:\s*input_net_transition;\s*"
                            r"index_1\(\"([^\"]+)\"\)", text)}
    pin = re.search(r"pin\(\"?clk\"?\)\s*{(.*?)\n    }", text, re.S)
    if not pin:
        raise ValueError(f"{path}: no clk pin")
    found = {}
    for kind, template, values in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*{\s*"
                                             r"values\(\"([^\"]+)\"\)", pin.group(1)):
        found[kind] = interpolate(templates[template], [float(value) for value in values.split(",")], slew)
    if set(found) != {"min", "max"}:
        raise ValueError(f"{path}: the clk pin lacks a min or max clock tree path")
    return found["min"], found["max"]


def interpolate(index, values, point):
    at = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def read_clock_sinks(path):
    figures = dict(line.split() for line in open(path) if line.strip())
    return int(figures["registers"]), float(figures["mean_arrival_ps"])


# HOLD BUFFER CLASSES
def buffer_classes(prefix):
    """The class key of each hold buffer, by the rules of top_cells.py, on that script's dump of the database."""
    design = top_cells.Design(prefix)
    if design.problems:
        raise RuntimeError("; ".join(design.problems[:3]))
    kinds, _ = top_cells.cell_kinds(design)
    cones = top_cells.Cones(design, kinds)
    classes = {}
    for chain in top_cells.hold_chains(design, kinds):
        for name in chain:
            sources = frozenset().union(*(cones.source_kinds(net) for net in design.inputs(name)))
            ends = frozenset().union(*(cones.end_pins(net) for net in design.outputs(name)))
            end_kinds = {top_cells.end_kind(design, kinds, end) for end in ends}
            matched = [key for key, _, _, rule in top_cells.HOLD_CLASSES if rule(sources, end_kinds)]
            classes[name] = matched[0] if matched else "unsorted"
    return classes


def unit(pin):
    """The RTL unit of a pin: the slice, the top-level instance, or the port's bus."""
    if "/" not in pin or pin.startswith("u_slice"):
        found = SLICE_REGISTER.match(pin)
        if found:
            return found.group(1)
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    return re.split(r"[./]", pin)[0]


# HOLD PATHS
# The worst hold path through a buffer over the modes timed, by its slack without the hold buffers on it (bare).
# A slice launches or captures at its clock pin plus the view's mean register arrival. The ECO counted the port
# budgets of its own clock from a reference earlier by the lead, so a port path there needs that much more.
def hold_paths(dumps, slice_mean):
    chosen = {}
    for mode, dump in dumps.items():
        reference = dump["reference"]
        lead = max(0.0, reference["mid"] - dump["sinks"]["flat_estimate"])
        for name, path in dump["holds"].items():
            if path is None:
                chosen.setdefault(name, None)
                continue
            launch = path["launch"] + (slice_mean if SLICE_PIN.match(path["launch_pin"]) else 0.0)
            capture = path["capture"] + (slice_mean if SLICE_PIN.match(path["capture_pin"]) else 0.0)
            port_lead = lead if "/" not in path["start"] and path["launch_pin"] == reference["pin"] else 0.0
            bare = path["slack"] - path["buffered"] - port_lead
            if chosen.get(name) is None or bare < chosen[name]["bare"]:
                chosen[name] = dict(path, mode=mode, bare=bare, lead=port_lead,
                                    offset=capture - (launch - port_lead))
    return chosen


def tally(classes, paths_by_corner):
    """Buffers of each class by offset bin, with those that no corner needs and those that the offset causes.
    A buffer is needed where its bare slack misses hold, and caused by the offset where it would meet hold at
    every such corner had the capture clock arrived with the launch clock."""
    counts = collections.defaultdict(collections.Counter)
    shares = collections.defaultdict(lambda: [0.0, 0.0])
    for name, key in classes.items():
        timed = [paths[name] for paths in paths_by_corner if paths.get(name)]
        if not timed:
            counts[key]["untimed"] += 1
            continue
        worst = min(timed, key=lambda path: path["bare"])
        counts[key]["buffers"] += 1
        counts[key][bin_of(worst["offset"])] += 1
        if "/" not in worst["start"]:
            counts[key]["ports"] += 1
        needed = [path for path in timed if path["bare"] < 0]
        if not needed:
            counts[key]["not needed"] += 1
            continue
        if any(path["lead"] and path["bare"] + path["lead"] >= 0 for path in needed) and \
                all(path["bare"] + path["lead"] >= 0 for path in needed):
            counts[key]["lead only"] += 1
        if all(path["bare"] + max(0.0, path["offset"]) >= 0 for path in needed):
            counts[key]["caused"] += 1
        missing = -worst["bare"]
        shares[key][0] += min(missing, max(0.0, worst["offset"]))
        shares[key][1] += missing
    return counts, shares


def hold_table(counts, shares):
    labels = [bin_label(low, high) for low, high in OFFSET_BINS]
    rows = []
    for key in sorted(counts):
        entry = counts[key]
        share = shares[key]
        rows.append([f"({key}) {CLASS_TITLES.get(key, key)}", entry["buffers"] + entry["untimed"],
                     *[entry[label] for label in labels], entry["untimed"], entry["not needed"], entry["lead only"],
                     entry["caused"], f"{100.0 * share[0] / share[1]:.0f}%" if share[1] else "-"])
    return table(["class", "buffers", *[f"{label} ps" for label in labels], "untimed", "not needed", "lead only",
                  "caused", "offset share"], rows)


HOLD_METHOD = ("Each buffer is timed on the worst hold path through it in func or shift, whichever has the least bare "
               "slack: the path's slack less the delay of the hold buffers on it, each with the wire into it, and for "
               "a path from an input port less the lead by which the ECO counted that port's budget earlier. The "
               "offset is the capture clock's mid arrival less the launch clock's. A port launches at its budget's "
               "reference register, less the lead; an output port captures at that register; a slice at its clock "
               "pin plus the view's mean register arrival. 'not needed' counts buffers whose bare slack meets hold "
               "(no buffer on the path needed there); 'lead only' those that miss only by the ECO's lead; 'caused' "
               "those that would meet hold had the capture clock arrived with the launch clock; 'offset share' is "
               "the part of the missing hold delay, summed over the class, that the offset accounts for. "
               "'untimed' buffers lie on no timed hold path.")


def main():
    parser = argparse.ArgumentParser(description="Clock offsets between the top and the slices, and the hold buffers "
                                                 "that they cause")
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--spef", required=True, help="the top's parasitics for the top's own sessions")
    parser.add_argument("--views", required=True, help="folder of the slice's views (tlb_slice_CORNER.lib, .clock)")
    parser.add_argument("--inputs", required=True, help="flat timing's inputs.json")
    parser.add_argument("--root", required=True, help="the build folder that build/ names in the inputs")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", help="figures for a later comparison")
    parser.add_argument("--compare", help="figures of another build, from --json")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    title = "Clock offsets and hold buffers"
    sys.setrecursionlimit(20000)

    # INPUTS
    views = {corner: (os.path.join(args.views, f"tlb_slice_{corner}.lib"),
                      os.path.join(args.views, f"tlb_slice_{corner}.clock")) for corner in args.corners}
    needed = [args.odb, args.spef, args.inputs] + [path for pair in views.values() for path in pair]
    missing = [f"no file {path}" for path in needed if not os.path.isfile(path)]
    if missing:
        return write_report(args.report, title, [], missing)
    inputs = json.load(open(args.inputs))

    def resolve(path):
        return os.path.join(args.root, path[len("build/"):]) if path.startswith("build/") else path

    os.makedirs(args.out, exist_ok=True)
    lines = [f"set slice_instances {{{' '.join(inputs['slice_instances'])}}}"]
    for level, entry in inputs["levels"].items():
        lines += [f"set level_stage({level}) {entry['stage']}", f"set level_tree({level}) {int(entry['tree'])}",
                  f"set level_netlist({level}) {{{resolve(entry['netlist'])}}}"]
        lines += [f"set level_spef({level},{corner}) {{{resolve(path)}}}" for corner, path in entry["spef"].items()]
    inputs_tcl = os.path.join(args.out, "inputs.tcl")
    with open(inputs_tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    failures = [f"no file {resolve(entry[key])}" for entry in inputs["levels"].values() for key in ("netlist",)
                if not os.path.isfile(resolve(entry[key]))]
    failures += [f"no file {resolve(path)}" for entry in inputs["levels"].values() for path in entry["spef"].values()
                 if not os.path.isfile(resolve(path))]
    if failures:
        return write_report(args.report, title, [], failures)

    # SESSIONS
    flow_build = os.path.dirname(os.path.abspath(args.views))
    common = {"FLOW_BUILD": flow_build, "TOP_NETLIST": os.environ.get("TOP_NETLIST", "unused")}
    cells_prefix = os.path.join(args.out, top_cells.TOP)
    runs = [("top_cells.tcl", cells_prefix + ".log",
             {"TOP_CELLS_ODB": os.path.abspath(args.odb), "TOP_CELLS_SPEF": os.path.abspath(args.spef),
              "TOP_CELLS_OUT": os.path.abspath(cells_prefix), "FLOW_BUILD": flow_build})]
    for corner in args.corners:
        for mode in ("func", "shift"):
            runs.append(("clock_offsets.tcl", os.path.join(args.out, f"top.{corner}.{mode}.log"),
                         {"CLOCK_OFFSETS_SCOPE": "top", "CLOCK_OFFSETS_CORNER": corner, "CLOCK_OFFSETS_MODE": mode,
                          "CLOCK_OFFSETS_OUT": os.path.join(args.out, f"top.{corner}.{mode}"),
                          "CLOCK_OFFSETS_ODB": os.path.abspath(args.odb),
                          "CLOCK_OFFSETS_SPEF": os.path.abspath(args.spef),
                          "CLOCK_OFFSETS_VIEW": os.path.abspath(views[corner][0]),
                          "CLOCK_OFFSETS_SINKS": os.path.abspath(views[corner][1])}))
        runs.append(("clock_offsets.tcl", os.path.join(args.out, f"flat.{corner}.func.log"),
                     {"CLOCK_OFFSETS_SCOPE": "flat", "CLOCK_OFFSETS_CORNER": corner, "CLOCK_OFFSETS_MODE": "func",
                      "CLOCK_OFFSETS_OUT": os.path.join(args.out, f"flat.{corner}.func"),
                      "ANALYSIS_INPUTS": os.path.abspath(inputs_tcl)}))
    for script, log, env in runs:
        for suffix in (".cells", ".pins", ".clock"):
            if script == "top_cells.tcl" and os.path.exists(cells_prefix + suffix):
                os.remove(cells_prefix + suffix)
        if "CLOCK_OFFSETS_OUT" in env and os.path.exists(env["CLOCK_OFFSETS_OUT"]):
            os.remove(env["CLOCK_OFFSETS_OUT"])
        if not run_session(args.pnr, script, log, args.threads, dict(common, **env)):
            return write_report(args.report, title, [], [f"the session failed (log {log})"])

    sections = [f"Database {args.odb} with parasitics {args.spef} for the top alone, which sees the slices through "
                f"the views in {args.views}. Flat timing's inputs {args.inputs} for the flat design. Arrivals are "
                f"rising clock arrivals in ps, midway between early and late, in func; hold paths take func and "
                f"shift. Logs and dumps are in {args.out}."]
    try:
        classes = buffer_classes(cells_prefix)
    except (RuntimeError, OSError) as error:
        return write_report(args.report, title, sections, [f"hold buffer classes: {error}"])
    figures = {"corners": {}}
    for corner in args.corners:
        top = read_dump(os.path.join(args.out, f"top.{corner}.func"))
        shift = read_dump(os.path.join(args.out, f"top.{corner}.shift"))
        flat = read_dump(os.path.join(args.out, f"flat.{corner}.func"))
        failures += top["problems"] + shift["problems"] + flat["problems"]
        if failures:
            continue
        figures["corners"][corner] = corner_section(corner, top, shift, flat, views[corner], classes, sections,
                                                    failures)
    if not failures and len(figures["corners"]) > 1:
        counts, shares = tally(classes, [entry.pop("paths") for entry in figures["corners"].values()])
        sections.append(f"Hold buffers by class over the corners {', '.join(args.corners)}: each buffer at the corner "
                        f"where its bare slack is least, needed where any corner needs it, and caused by the offset "
                        f"where every corner that needs it would meet hold without the offset.")
        sections.append(hold_table(counts, shares))
        figures["hold"] = {key: dict(counts[key], share=shares[key]) for key in counts}
    for entry in figures["corners"].values():
        entry.pop("paths", None)
    if args.compare and not failures:
        compare_section(json.load(open(args.compare)), figures, sections)
    if args.json and not failures:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    return write_report(args.report, title, sections, failures)


def corner_section(corner, top, shift, flat, view, classes, sections, failures):
    figures = {}

    # SLICES
    registers, view_mean = read_clock_sinks(view[1])
    by_slice = collections.defaultdict(list)
    top_flops = []
    for pin, arrival in flat["registers"].items():
        found = SLICE_REGISTER.match(pin)
        if found:
            by_slice[found.group(1)].append(arrival - mid(**{k: flat["slices"][found.group(1)][k]
                                                             for k in ("early", "late")}))
        else:
            top_flops.append(arrival)
    rows = []
    slice_rows = {}
    for name in sorted(top["slices"]):
        pin = top["slices"][name]
        low, high = view_latency(view[0], pin["slew"])
        count, first, mean, last = stats(by_slice[name])
        flat_pin = mid(flat["slices"][name]["early"], flat["slices"][name]["late"])
        rows.append([name, f"{mid(pin['early'], pin['late']):.1f}", f"{pin['slew']:.1f}", f"{low:.1f}", f"{high:.1f}",
                     f"{mid(pin['early'], pin['late']) + high:.1f}", f"{flat_pin:.1f}", count, f"{mean:.1f}",
                     f"{first:.1f}", f"{last:.1f}", f"{last - first:.1f}"])
        slice_rows[name] = {"pin": mid(pin["early"], pin["late"]), "view_min": low, "view_max": high,
                            "flat_pin": flat_pin, "mean": mean, "min": first, "max": last}
        if count != registers:
            failures.append(f"{corner}: {name} has {count} registers in flat timing, the view's sinks {registers}")
    sections.append(f"Slices at the {corner} corner. 'top' is the clock pin's arrival in the top alone and 'slew' "
                    f"its slew there; 'view min' and 'view max' are the view's min and max clock tree path at that "
                    f"slew, which the tree builder is given; 'pin+max' adds the two. 'flat pin' is the pin's arrival "
                    f"in flat timing, and the last five columns are the slice's own registers in flat timing, "
                    f"relative to its clock pin. The view's sinks file gives {registers} registers with a mean of "
                    f"{view_mean:.2f} ps.")
    sections.append(table(["slice", "top", "slew", "view min", "view max", "pin+max", "flat pin", "registers", "mean",
                           "min", "max", "spread"], rows))

    # MEANS
    own = statistics.fmean(top["registers"].values())
    flat_own = statistics.fmean(top_flops)
    flat_mean = statistics.fmean(flat["registers"].values())
    slices_mean = statistics.fmean([value for pin, value in flat["registers"].items() if SLICE_REGISTER.match(pin)])
    pins_top = statistics.fmean(row["pin"] for row in slice_rows.values())
    pins_flat = statistics.fmean(row["flat_pin"] for row in slice_rows.values())
    rows = [
        ["top's registers, top alone (the constraints' mean)", len(top["registers"]), f"{own:.1f}"],
        ["budget reference register, top alone", 1, f"{top['reference']['mid']:.1f}"],
        ["flat estimate of the ECO (pins plus the view's mean)", len(top["registers"]) + 8 * registers,
         f"{top['sinks']['flat_estimate']:.1f}"],
        ["slice clock pins, top alone", 8, f"{pins_top:.1f}"],
        ["slice clock pins, flat", 8, f"{pins_flat:.1f}"],
        ["slices' registers, flat", len(flat["registers"]) - len(top_flops), f"{slices_mean:.1f}"],
        ["top's registers, flat", len(top_flops), f"{flat_own:.1f}"],
        ["every register, flat (flat timing's mean)", len(flat["registers"]), f"{flat_mean:.1f}"],
        ["budget reference register, flat", 1, f"{flat['reference']['mid']:.1f}"],
    ]
    sections.append(f"Mean clock arrivals at the {corner} corner in func, ps. The offset is the mean of the top's "
                    f"registers less the mean of every register, both in flat timing: {flat_own - flat_mean:.1f} ps. "
                    f"Within the flat design the top's registers stand {flat_own - slices_mean:.1f} ps behind the "
                    f"slices' registers. The top alone reads its own parasitics, the flat design sign-off's.")
    sections.append(table(["registers", "count", "mean"], rows))
    figures.update(top_mean=own, flat_mean=flat_mean, flat_top_mean=flat_own, slices_mean=slices_mean,
                   offset=flat_own - flat_mean, top_behind_slices=flat_own - slices_mean, flat_estimate=top["sinks"]["flat_estimate"],
                   reference=top["reference"]["mid"], slices=slice_rows)

    # TOP REGISTERS BY UNIT
    units = collections.defaultdict(list)
    for pin, arrival in top["registers"].items():
        units[unit(pin)].append(arrival)
    rows = []
    for name, values in sorted(units.items(), key=lambda item: statistics.fmean(item[1])):
        count, first, mean, last = stats(values)
        rows.append([name, count, f"{first:.1f}", f"{mean:.1f}", f"{last:.1f}"])
    sections.append(f"The top's own registers by RTL unit at the {corner} corner, top alone:")
    sections.append(table(["unit", "registers", "min", "mean", "max"], rows))
    ordered = sorted(top["registers"].items(), key=lambda item: item[1])
    sinks = [(f"{name}/clk + view max", row["pin"] + row["view_max"]) for name, row in slice_rows.items()]
    sinks += [(name, value) for name, value in ordered[:4] + ordered[-6:]]
    rows = [[name, f"{value:.1f}"] for name, value in sorted(sinks, key=lambda item: item[1])]
    sections.append(f"The tree builder's sinks at both ends at the {corner} corner (the slices as their pin plus the "
                    f"view's max clock tree path, and the four earliest and six latest registers):")
    sections.append(table(["sink", "arrival"], rows))

    # HOLD BUFFERS
    paths = hold_paths({"func": top, "shift": shift}, view_mean)
    counts, shares = tally(classes, [paths])
    sections.append(f"Hold buffers by class and clock offset at the {corner} corner. " + HOLD_METHOD)
    sections.append(hold_table(counts, shares))
    figures["hold"] = {key: dict(counts[key], share=shares[key]) for key in counts}
    details = collections.defaultdict(list)
    for name, key in classes.items():
        if paths.get(name):
            details[key].append((name, paths[name]))
    figures["paths"] = paths

    # OTHER REGISTERS BY UNIT PAIR
    pairs = collections.Counter()
    offsets = collections.defaultdict(list)
    for name, path in details.get("e", []):
        pair = f"{path['mode']}: {unit(path['start'])} > {unit(path['end'])}"
        pairs[pair] += 1
        offsets[pair].append(path["offset"])
    rows = [[pair, count, f"{statistics.fmean(offsets[pair]):.1f}"] for pair, count in pairs.most_common(15)]
    sections.append(f"Buffers of class (e) by the units that launch and capture their worst path at the {corner} "
                    f"corner, with the mode of that path and the mean offset (the 15 largest groups):")
    sections.append(table(["launch > capture", "buffers", "mean offset"], rows))
    figures["other_pairs"] = dict(pairs)
    figures["other_offsets"] = {pair: statistics.fmean(values) for pair, values in offsets.items()}
    return figures


def compare_section(before, after, sections):
    for corner, figures in after["corners"].items():
        if corner not in before["corners"]:
            continue
        old = before["corners"][corner]
        rows = []
        for name in ("top_mean", "reference", "flat_estimate", "flat_top_mean", "slices_mean", "flat_mean", "offset",
                     "top_behind_slices"):
            rows.append([name, f"{old[name]:.1f}", f"{figures[name]:.1f}", f"{figures[name] - old[name]:+.1f}"])
        sections.append(f"Against the build of --compare at the {corner} corner, ps:")
        sections.append(table(["figure", "before", "after", "change"], rows))
        keys = sorted(set(old["other_pairs"]) | set(figures["other_pairs"]),
                      key=lambda pair: figures["other_pairs"].get(pair, 0) - old["other_pairs"].get(pair, 0))
        rows = []
        for pair in keys[::-1][:12]:
            rows.append([pair, old["other_pairs"].get(pair, 0), figures["other_pairs"].get(pair, 0),
                         f"{old['other_offsets'].get(pair, float('nan')):.1f}",
                         f"{figures['other_offsets'].get(pair, float('nan')):.1f}"])
        sections.append(f"Buffers of class (e) by launch and capture unit, the 12 largest rises at the {corner} "
                        f"corner:")
        sections.append(table(["launch > capture", "before", "after", "offset before", "offset after"], rows))


if __name__ == "__main__":
    sys.exit(main())
