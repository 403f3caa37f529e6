#!/usr/bin/env python3
"""Writes a Liberty library that holds only the spare cells' masters, for mapping an ECO patch onto them."""

import argparse
import glob
import gzip
import re
import sys


def read(path):
    return (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()


def cell_group(text, name):
    match = re.search(r"\n(\s*)cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        return None
    depth = 0
    for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[match.start():match.end() - 1 + brace.end()]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        sys.exit("spare_liberty: no Liberty files")
    header = None
    groups = {}
    for path in paths:
        text = read(path)
        if header is None:
            first = re.search(r"\n\s*cell\s*\(", text)
            header = text[:first.start()]
        for name in args.cell:
            if name not in groups:
                group = cell_group(text, name)
                if group:
                    groups[name] = group
    missing = [name for name in args.cell if name not in groups]
    if missing:
        sys.exit("spare_liberty: cells not found: " + " ".join(missing))
    with open(args.out, "w") as out:
        out.write(header)
        for name in args.cell:
            out.write(groups[name] + "\n")
        out.write("\n}\n")


if __name__ == "__main__":
    main()
