#!/usr/bin/env python3
import argparse
import os
import re
import sys

SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
SIGNOFF_SDC_LIBRARY = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
SOURCE_OTHER = re.compile(r"^\s*source\s")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$")
LEFT_OVER = ("at_mean_arrival", "mean_clock_arrival", "{*}$", "info script")


def read_arrivals(path):
    """{clock: (pin, early, late)} in ps."""
    arrivals = {}
    for line in open(path):
        clock, pin, early, late = line.split()
        arrivals[clock] = (pin, float(early), float(late))
    if not arrivals:
        sys.exit(f"handoff_sdc: {path} names no clock")
    return arrivals


def inline(path, seen=()):
    """The file's lines, with each file that it sources from its own folder copied in at that line."""
    if path in seen:
        sys.exit(f"handoff_sdc: {path} sources itself")
    lines = []
    for line in open(path).read().splitlines():
        match = SOURCE_BESIDE.match(line)
        if match:
            lines += inline(os.path.join(os.path.dirname(path), match.group(1)), seen + (path,))
        else:
            lines.append(line)
    return lines


def port_delay(match, references, arrivals, used):
    indent, direction, variable, side, budget, rest = match.groups()
    if variable not in references:
        sys.exit(f"handoff_sdc: ${variable} is not set from at_mean_arrival before it is used")
    clock = references[variable]
    if clock not in arrivals:
        sys.exit(f"handoff_sdc: no arrival of {clock} at this corner")
    used.add(clock)
    _, early, late = arrivals[clock]
    # The timer counts a -max delay from the reference register's late clock arrival and a -min delay from
    # its early one, for outputs as for inputs.
    arrival = late if side == "max" else early
    delay = float(budget) + arrival if direction == "input" else float(budget) - arrival
    return f"{indent}set_{direction}_delay -clock {clock} -{side} {delay:.3f} {rest}"


def main():
    parser = argparse.ArgumentParser(description="Write a level's constraints of one mode and corner as one self-contained file.")
    parser.add_argument("--sdc", required=True, help="the level's constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="clock, register pin, early and late arrival (ps)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    references = {}
    used = set()
    lines = [f"# Written by scripts/handoff_sdc.py from {args.sdc} for the {args.corner} corner of the routed block.", ""]
    library_at = None
    for line in inline(args.sdc):
        reference = REFERENCE.match(line)
        delay = PORT_DELAY.match(line)
        if reference:
            references[reference.group(1)] = reference.group(2)
        elif delay:
            lines.append(port_delay(delay, references, arrivals, used))
        elif SIGNOFF_SDC_LIBRARY.match(line):
            if library_at is None:
                library_at = len(lines)
        elif SOURCE_OTHER.match(line):
            sys.exit(f"handoff_sdc: {args.sdc} sources a file that the hand-off cannot copy in: {line.strip()}")
        elif any(word in line for word in LEFT_OVER):
            sys.exit(f"handoff_sdc: cannot write this line of {args.sdc} without the sign-off SDC library: {line.strip()}")
        else:
            lines.append(line)
    if library_at is None or not used:
        sys.exit(f"handoff_sdc: {args.sdc} has no port budget that counts from the clock arrival")

    # The sign-off SDC library was sourced here. Its clock propagation stays as a plain command and its arrivals
    # become numbers.
    notes = ["# CLOCK TREES", "set_propagated_clock [all_clocks]", "",
             "# CLOCK ARRIVAL",
             "# Port budgets count from the mean clock arrival at the registers, taken at the register nearest that",
             f"# mean. The port delays below are the budgets with that register's arrival at the {args.corner} corner",
             "# added for inputs and taken off for outputs, the late arrival for -max and the early one for -min."]
    for clock in sorted(used):
        pin, early, late = arrivals[clock]
        notes.append(f"# {clock} at {pin}: early {early:.3f} ps, late {late:.3f} ps")
    lines[library_at:library_at] = notes
    text = "\n".join(lines).rstrip() + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as out:
        out.write(text)
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
