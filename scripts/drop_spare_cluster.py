#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import SPARE_NAME, cell_kinds, read_def, read_lef


# The cluster to drop is the nearest one of the cell that is farthest from every other cluster, so that the
# copy leaves that cell without spares in reach.
def choose_cluster(design, masters, level):
    centres = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match and component["place"]:
            centres.setdefault(int(match.group(1)), []).append(component["place"])
    if len(centres) < 2:
        raise SystemExit(f"{len(centres)} spare clusters, too few to drop one")
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in centres.items()}
    chosen, farthest = None, -1.0
    for name, kind in cell_kinds(design, masters, level).items():
        place = design["components"][name]["place"]
        if kind not in ("flops", "logic") or place is None:
            continue
        distances = sorted((abs(place[0] - x) + abs(place[1] - y), cluster) for cluster, (x, y) in centres.items())
        if distances[1][0] > farthest:
            farthest, chosen = distances[1][0], distances[0][1]
    return chosen, farthest / design["dbu"]


def drop(text, cluster):
    prefix = f"spare_{cluster}_"
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, tail = rest.split("\nEND COMPONENTS", 1)
    kept = [line for line in components.split("\n") if not re.match(rf"^\s*- {prefix}\w+ ", line)]
    dropped = len(components.split("\n")) - len(kept)
    count = int(kept[0].split()[0]) - dropped
    components = "\n".join([f"{count} ;"] + kept[1:])

    tail, nets = re.subn(rf"^\s*- {prefix}low\b[^;]*;\n", "", tail, flags=re.M)
    tail = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", tail, flags=re.M)
    tail = re.sub(rf" \( {prefix}\w+ \w+ \)", "", tail)
    return f"{head}\nCOMPONENTS {components}\nEND COMPONENTS{tail}", dropped


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed DEF without one spare cluster.")
    parser.add_argument("level", choices=["tlb_slice", "kindersley_tlb"])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    cluster, distance = choose_cluster(design, read_lef(args.lef), args.level)
    text, dropped = drop(open(args.def_file).read(), cluster)
    if not dropped:
        raise SystemExit(f"no cells of spare cluster {cluster} in {args.def_file}")
    open(args.out, "w").write(text)
    print(f"dropped the {dropped} cells of spare cluster {cluster}; its farthest cell is {distance:.1f} um from the "
          f"next cluster's centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
