#!/usr/bin/env python3
"""Copy of a block's timing view for the top's tree builder, with its clock tree latency set to the block's mean
register arrival in place of the latest register's."""
import argparse
import re
import sys


def read_sinks(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = float(parts[1])
    for name in ("registers", "mean_arrival_ps"):
        if name not in figures:
            sys.exit(f"{path} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sinks", required=True, help="the block's register count and mean arrival")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mean = read_sinks(args.sinks)["mean_arrival_ps"]
    text = open(args.liberty).read()

    # CLOCK TREE ARCS
    # Each arc's tables move by one offset, so that the rising table's first point, at a clock edge of no slew
    # as the block's mean was measured, reads the mean. Both arcs get the latest register's shape.
    arc = re.compile(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"\);\s*\}"
                     r"\s*cell_fall\(\w+\) \{\s*values\(\"([^\"]*)\"\);\s*\}")
    arcs = list(arc.finditer(text))
    kinds = sorted(match.group(1) for match in arcs)
    if kinds != ["max", "min"]:
        sys.exit(f"{args.liberty}: expected one min and one max clock tree arc, found {kinds or 'none'}")
    latest = next(match for match in arcs if match.group(1) == "max")
    rise = [float(value) for value in latest.group(2).split(",")]
    fall = [float(value) for value in latest.group(3).split(",")]
    offset = mean - rise[0]
    if not -150.0 < offset <= 0.0:
        sys.exit(f"{args.liberty}: mean arrival {mean:.2f} ps lies {offset:.2f} ps from the latest register's "
                 f"{rise[0]:.2f} ps, outside 0 to -150 ps")

    def table(values):
        return ",".join(f"{value + offset:.2f}" for value in values)

    pieces = []
    end = 0
    for match in arcs:
        pieces.append(text[end:match.start(2)])
        pieces.append(table(rise))
        pieces.append(text[match.end(2):match.start(3)])
        pieces.append(table(fall))
        end = match.end(3)
    pieces.append(text[end:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.out}: clock tree latency {rise[0]:.2f} -> {mean:.2f} ps at no slew (offset {offset:+.2f} ps)")


if __name__ == "__main__":
    main()
