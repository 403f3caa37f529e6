#!/usr/bin/env python3
"""Spares that an ECO took by kind, those left, and the farthest flop or logic cell from a cluster that still
holds an unused spare of each kind."""

import argparse
import json
import re
import sys

KINDS = ("flop", "nand", "nor", "xor", "inv", "buf", "ao", "oa")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="unused spares at the ECO's start")
    parser.add_argument("--places", required=True, help="instance centres at the ECO's start")
    parser.add_argument("--record", required=True, help="the mapping's record of the spares it took")
    args = parser.parse_args()

    unused = {}
    for line in open(args.spares):
        words = line.split()
        if len(words) != 4:
            sys.exit("eco_spares_report: unparsed line: " + line.strip())
        unused[words[0].replace("\\", "")] = (float(words[2]), float(words[3]))
    record = json.load(open(args.record))
    taken = {entry["spare"] for entry in record["spares"]} | {entry["spare"] for entry in record["flops"]}
    missing = taken - set(unused)
    if missing:
        sys.exit("eco_spares_report: taken spares that were not unused: " + " ".join(sorted(missing)))

    # CLUSTERS
    members = {}
    targets = []
    for line in open(args.places):
        words = line.split()
        name, master, x, y = words[0].replace("\\", ""), words[1], float(words[2]), float(words[3])
        match = re.match(r"spare_(\d+)_([a-z]+)\d+$", name)
        if match:
            members.setdefault(int(match.group(1)), []).append((name, match.group(2), x, y))
            continue
        if name.startswith("spare_") or not master.endswith(("_L", "_SL", "_R")):
            continue
        if re.match(r"(ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)", master):
            continue
        if re.match(r"(BUF|HB|INV|CKINV)", master) and not re.match(r"(_\d+_|[ug]_\S+)$", name):
            continue
        targets.append((x, y))
    if not members or not targets:
        sys.exit("eco_spares_report: no spare clusters or no cells found")

    rows = []
    for kind in KINDS:
        before = sum(1 for cells in members.values() for cell in cells if cell[1] == kind and cell[0] in unused)
        used = sum(1 for cells in members.values() for cell in cells if cell[1] == kind and cell[0] in taken)
        centres = []
        for cells in members.values():
            if any(cell[1] == kind and cell[0] in unused and cell[0] not in taken for cell in cells):
                centres.append((sum(c[2] for c in cells) / len(cells), sum(c[3] for c in cells) / len(cells)))
        farthest = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in targets) if centres else float("inf")
        rows.append((kind, before, used, before - used, farthest))
    print("%s: %d flops and logic cells, %d clusters" % (args.level, len(targets), len(members)))
    print("%-6s %7s %6s %6s %28s" % ("kind", "unused", "taken", "left", "farthest cell from one (um)"))
    for kind, before, used, left, farthest in rows:
        print("%-6s %7d %6d %6d %28.1f" % (kind, before, used, left, farthest))


if __name__ == "__main__":
    main()
