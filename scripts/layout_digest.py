#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


class DefError(Exception):
    pass


# Keywords of a component that carry no location, with the number of values that follow each
SKIPPED = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    text = []
    first = None
    for number, line in lines:
        if first is None:
            first = number
        text.extend(line.split())
        if text and text[-1] == ";":
            yield first, text[:-1]
            text = []
            first = None
        elif ";" in text:
            raise DefError(f"line {number}: text after ';'")
    if text:
        raise DefError(f"line {first}: statement without ';'")


def component(number, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"line {number}: not a component: {' '.join(tokens)}")
    name = unescape(tokens[1])
    master = tokens[2]
    location = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"line {number}: unexpected '{tokens[index]}' in {name}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            field = tokens[index:index + 5]
            if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTS:
                raise DefError(f"line {number}: bad location of {name}")
            try:
                x, y = int(field[1]), int(field[2])
            except ValueError:
                raise DefError(f"line {number}: bad location of {name}") from None
            if location is not None:
                raise DefError(f"line {number}: {name} has two locations")
            location = f"{x} {y} {field[4]}"
            index += 5
        elif keyword == "UNPLACED":
            if location is not None:
                raise DefError(f"line {number}: {name} has two locations")
            location = "unplaced"
        elif keyword == "HALO":
            if index < len(tokens) and tokens[index] == "SOFT":
                index += 1
            index += 4
        elif keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword in SKIPPED:
            index += SKIPPED[keyword]
        else:
            raise DefError(f"line {number}: unknown keyword {keyword} in {name}")
        if index > len(tokens):
            raise DefError(f"line {number}: {name} ends inside {keyword}")
    if location is None:
        location = "unplaced"
    return name, f"{name} {master} {location}"


def read_components(path):
    design = None
    declared = None
    section = []
    ended = False
    complete = False
    with open(path) as handle:
        numbered = enumerate(handle, 1)
        for number, line in numbered:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            if words[:2] == ["END", "DESIGN"]:
                complete = True
            if words[:1] == ["COMPONENTS"]:
                if declared is not None:
                    raise DefError(f"line {number}: a second COMPONENTS section")
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"line {number}: bad COMPONENTS header")
                declared = int(words[1])
                for number, line in numbered:
                    if line.split()[:2] == ["END", "COMPONENTS"]:
                        ended = True
                        break
                    if line.strip():
                        section.append((number, line))
                if not ended:
                    raise DefError("COMPONENTS section has no END")
    if declared is None:
        raise DefError("no COMPONENTS section")
    if design is None:
        raise DefError("no DESIGN statement")
    if not complete:
        raise DefError("no END DESIGN, the file is cut short")

    entries = {}
    for number, tokens in statements(section):
        name, entry = component(number, tokens)
        if name in entries:
            raise DefError(f"line {number}: {name} placed twice")
        entries[name] = entry
    if not entries:
        raise DefError("COMPONENTS section is empty")
    if len(entries) != declared:
        raise DefError(f"COMPONENTS declares {declared} instances, the section holds {len(entries)}")
    return design, [entries[name] for name in sorted(entries)]


def main():
    parser = argparse.ArgumentParser(description="Digest of a DEF's instances: name, master, location, orientation.")
    parser.add_argument("def_file")
    parser.add_argument("--list", metavar="FILE", help="also write the per-instance lines to FILE")
    args = parser.parse_args()

    try:
        design, entries = read_components(args.def_file)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"layout_digest: {args.def_file}: {error}", file=sys.stderr)
        return 1

    text = "".join(entry + "\n" for entry in entries)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(text)
    print(design, len(entries), hashlib.sha256(text.encode()).hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main())
