#!/usr/bin/env python3
"""Routing layers and cut layers whose shapes differ between two DEFs of one layout, and the nets rerouted."""

import argparse
import re
import sys


def read_routing(path):
    """Layer -> set of (net, shape) for the regular and special wiring of a DEF."""
    shapes = {}
    nets = {}
    section = None
    current = None
    layer = None
    text = open(path).read()
    if "END DESIGN" not in text:
        sys.exit("eco_masks: %s is cut short" % path)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] == "END" and len(words) > 1:
            if words[1] in ("NETS", "SPECIALNETS"):
                section = None
            words = words[2:]
        if words and words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        if not words or section is None or words[0] != "-":
            continue
        current = words[1]
        own = nets.setdefault(current, set())
        index = 2
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[index + 1]
                index += 2
                point = None
                # Special wiring carries a width after the layer.
                if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    layer = "%s/%s" % (layer, words[index])
                    index += 1
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                if x == "*":
                    x = point[0]
                if y == "*":
                    y = point[1]
                extension = words[index + 3] if words[index + 3] != ")" else None
                if point is not None:
                    shape = (layer.split("/")[0], "wire", point, (x, y))
                    own.add(shape)
                    shapes.setdefault(shape[0], set()).add((current, shape))
                point = (x, y)
                index += 4 if extension is None else 5
                continue
            if layer is not None and point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", word) \
                    and word not in ("+", "USE", "SHAPE", "STRIPE", "RECT", "MASK", "VIRTUAL", "STYLE"):
                shape = (word, "via", point)
                own.add(shape)
                shapes.setdefault("via " + word, set()).add((current, shape))
            index += 1
    return shapes, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, before_nets = read_routing(args.before)
    after, after_nets = read_routing(args.after)
    if not before or not after:
        sys.exit("eco_masks: no routing found")
    changed = []
    for layer in sorted(set(before) | set(after)):
        removed = len(before.get(layer, set()) - after.get(layer, set()))
        added = len(after.get(layer, set()) - before.get(layer, set()))
        if removed or added:
            changed.append(layer)
        print("%-24s %9d shapes before, %6d removed, %6d added" % (layer, len(before.get(layer, ())), removed, added))
    rerouted = [net for net in set(before_nets) | set(after_nets) if before_nets.get(net) != after_nets.get(net)]
    print("layers changed: %s" % (" ".join(changed) if changed else "none"))
    print("nets with changed wiring: %d" % len(rerouted))


if __name__ == "__main__":
    main()
