#!/usr/bin/env python3
import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from analysis_common import read_figures, run_session, table, write_report
from check_floorplan import south_edge_order, west_edge_ports

TOP = "kindersley_tlb"
SLICE = "tlb_slice"
MODES = ["func", "bist", "shift"]
# On the routed pair the view read every port group within 0.9 ps of flat timing (runs/handoff_001.rst). Twice
# that still catches a view written without the derates, whose input checks read 19 to 41 ps high.
TOLERANCE_PS = 2.0


def ports_of(netlist, module):
    """[(direction, range, name)] of the module's port declarations."""
    text = open(netlist).read()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        sys.exit(f"check_views: {netlist} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+?)\s*;", body, re.M)
    if not ports:
        sys.exit(f"check_views: no ports in {module} of {netlist}")
    return [(direction, width.strip(), name) for direction, width, name in ports]


def write_shell(netlist, path):
    """A module with the top's ports around one instance of the top, for the view alone."""
    ports = ports_of(netlist, TOP)
    lines = [f"module {TOP}_shell ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_flat_inputs(handoff, path):
    """The flat design for the analysis scripts: hand-off netlists and slow parasitics of both levels."""
    top_netlist = os.path.join(handoff, TOP, f"{TOP}.v")
    instances = re.findall(rf"^\s*{SLICE}\s+\\?(\S+)\s*\(", open(top_netlist).read(), re.M)
    if not instances:
        sys.exit(f"check_views: {top_netlist} holds no {SLICE}")
    lines = [f"set slice_instances {{{' '.join(instances)}}}"]
    for level in (SLICE, TOP):
        lines += [f"set level_tree({level}) 1",
                  f"set level_netlist({level}) {{{os.path.abspath(os.path.join(handoff, level, f'{level}.v'))}}}",
                  f"set level_spef({level},slow) {{{os.path.abspath(os.path.join(handoff, level, f'{level}_slow.spef'))}}}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def late_copy(liberty, delay, path):
    """A copy of the view whose clock-to-output delays are all later by delay ps, for the bad case."""
    lines = []
    depth = 0
    timing_depth = table_depth = None
    edge = False
    for line in open(liberty):
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_depth, edge = depth, False
        elif timing_depth is not None and "timing_type : rising_edge" in line:
            edge = True
        elif edge and re.match(r"\s*cell_(rise|fall)\(", line):
            table_depth = depth
        elif table_depth is not None and ("values" in line or line.startswith(' "')):
            line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + delay:g}", line)
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, edge = None, False
        lines.append(line)
    with open(path, "w") as out:
        out.writelines(lines)


def lef_pin_failures(path):
    """Faults of the abstract's signal pins: the south edge in the crossbar's order, then the west edge's pins,
    each pin on its edge."""
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", open(path).read(), re.M | re.S):
        if name in ("VDD", "VSS"):
            continue
        box = re.search(r"RECT (\S+) (\S+) \S+ \S+ ;", body)
        pins.append((name, float(box.group(1)), float(box.group(2))) if box else (name, None, None))
    south = south_edge_order()
    west = west_edge_ports()
    failures = []
    if [name for name, _, _ in pins[:len(south)]] != south:
        failures.append(f"{path}: the first {len(south)} pins are not the south edge in the crossbar's order")
    if {name for name, _, _ in pins[len(south):]} != west or len(pins) != len(south) + len(west):
        failures.append(f"{path}: the pins after the south edge are not the {len(west)} west-edge pins")
    for name, x, y in pins:
        if x is None or (y != 0.0 if name in south else x != 0.0):
            failures.append(f"{path}: {name} is not on its edge")
    return failures, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Check the top's slow timing view against flat timing and its abstract's pin order.")
    parser.add_argument("--scope", choices=["view", "session"], default="view",
                        help="view: the top's slow view timed alone; session: the top's netlist and parasitics on the "
                        "slice's slow view, which is what the model writer reads when it writes the top's view")
    parser.add_argument("--slice-liberty", help="slice view for --scope session; default the slice's slow view in --handoff")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--liberty", help="timing view to check; default the top's slow view in --handoff")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--late-outputs", type=float, help="bad case: check a copy of the view whose clock-to-output "
                        "delays are this many ps later")
    args = parser.parse_args()
    modes = args.modes.split(",")

    liberty = args.liberty or os.path.join(args.handoff, TOP, f"{TOP}_slow.lib")
    slice_liberty = args.slice_liberty or os.path.join(args.handoff, SLICE, f"{SLICE}_slow.lib")
    if args.scope == "session":
        liberty = slice_liberty
    needed = [liberty] + [os.path.join(args.handoff, level, f"{level}{suffix}") for level in (SLICE, TOP)
                          for suffix in (".v", "_slow.spef")]
    needed += [os.path.join(args.handoff, TOP, f"{TOP}_{mode}_slow.sdc") for mode in modes]
    lef = os.path.join(args.handoff, TOP, f"{TOP}.lef")
    needed.append(lef)
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        sys.exit("check_views: missing " + ", ".join(missing))

    os.makedirs(args.out, exist_ok=True)
    if args.late_outputs:
        late = os.path.join(args.out, f"{TOP}_slow_late.lib")
        late_copy(liberty, args.late_outputs, late)
        liberty = late
    shell = os.path.join(args.out, f"{TOP}_shell.v")
    inputs = os.path.join(args.out, "inputs.tcl")
    write_shell(os.path.join(args.handoff, TOP, f"{TOP}.v"), shell)
    write_flat_inputs(args.handoff, inputs)

    # Two sessions at a time, flat and view, sharing the threads.
    jobs = {}
    for mode in modes:
        for scope in ("flat", args.scope):
            prefix = os.path.join(args.out, f"{scope}.{mode}")
            jobs[scope, mode] = (prefix, {"BUDGET_SCOPE": scope, "BUDGET_MODE": mode, "BUDGET_OUT": prefix,
                                          "ANALYSIS_INPUTS": inputs, "BUDGET_LIBERTY": os.path.abspath(liberty),
                                          "BUDGET_SLICE_LIBERTY": os.path.abspath(slice_liberty),
                                          "BUDGET_SHELL": os.path.abspath(shell),
                                          "BUDGET_SDC": os.path.abspath(os.path.join(args.handoff, TOP, f"{TOP}_{mode}_slow.sdc"))})
    threads = max(1, args.threads // 2)
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = {key: pool.submit(run_session, args.pnr, "port_budgets.tcl", prefix + ".log", threads, env)
                for key, (prefix, env) in jobs.items()}
    failures, pin_count = lef_pin_failures(lef) if args.scope == "view" else ([], 0)
    results = {}
    for key, future in done.items():
        prefix = jobs[key][0]
        try:
            if not future.result():
                raise OSError("the session failed")
            results[key] = read_figures(prefix + ".figures")
        except (OSError, ValueError) as error:
            failures.append(f"{key[0]} {key[1]}: no port slack ({error}, log {prefix}.log)")

    rows = []
    worst = 0.0
    for mode in modes:
        if ("flat", mode) not in results or (args.scope, mode) not in results:
            continue
        flat, view = results["flat", mode], results[args.scope, mode]
        keys = [key for key in flat if key.endswith("_ps")]
        if not keys or sorted(keys) != sorted(key for key in view if key.endswith("_ps")):
            failures.append(f"{mode}: the flat run and the view report different port groups")
            continue
        for key in keys:
            group, side = key[:-len("_ps")].rsplit("_", 1)
            difference = view[key] - flat[key]
            worst = max(worst, abs(difference))
            verdict = "agrees" if abs(difference) <= args.tolerance else "DIFFERS"
            if verdict != "agrees":
                failures.append(f"{mode} {group} {side}: the {args.scope} reads {view[key]:.2f} ps, flat timing "
                                f"{flat[key]:.2f} ps ({difference:+.2f} ps)")
            rows.append([mode, group, side, f"{flat[key]:.2f}", f"{view[key]:.2f}", f"{difference:+.2f}", verdict])

    if args.scope == "session":
        sections = [
            f"The top's netlist and slow parasitics on the slice's view {slice_liberty}, as the model writer reads "
            f"them, against flat timing. Each mode's worst setup and hold slack at the slow corner, from or to each "
            f"port group of the hand-off constraints of the mode. Tolerance {args.tolerance:.1f} ps; the largest "
            f"difference is {worst:.2f} ps.",
            table(["mode", "group", "side", "flat (ps)", "session (ps)", "session - flat", ""], rows)]
        if not rows and not failures:
            failures.append("no port group was compared")
        sys.exit(write_report(args.report, "Top timing session on the slice's view against flat timing", sections,
                              failures))
    sections = [
        f"Timing view: {liberty}. Each mode's worst setup and hold slack at the slow corner, from or to each port "
        f"group of the constraints. Flat timing links both levels' hand-off netlists with their slow parasitics; "
        f"the view is timed alone, in a shell of the top's ports. Both read the hand-off constraints of the mode, "
        f"whose port delays carry the routed top's clock arrival as numbers. Tolerance "
        f"{args.tolerance:.1f} ps; the largest difference is {worst:.2f} ps.",
        table(["mode", "group", "side", "flat (ps)", "view (ps)", "view - flat", ""], rows),
        f"Abstract: {lef}, {pin_count} signal pins, "
        + ("the south edge in the crossbar's order and then the west edge." if not any(lef in failure for failure in failures)
           else "see the failures below.")]
    if not rows and not failures:
        failures.append("no port group was compared")
    sys.exit(write_report(args.report, "Top timing view against flat timing", sections, failures))


if __name__ == "__main__":
    main()
