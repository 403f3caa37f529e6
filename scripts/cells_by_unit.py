#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
FLOP = re.compile(r"^(DFF|SDF)")
CELL = re.compile(r"_ASAP7_75t_\w+$")


def read_modules(text):
    """{module: [(master, instance)]} of a structural netlist."""
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", text, re.M | re.S):
        name = match[1].lstrip("\\")
        body = match[2]
        modules[name] = [(master.lstrip("\\"), instance.lstrip("\\")) for master, instance in INSTANCE.findall(body)
                         if master not in KEYWORDS]
    return modules


def add(count, master):
    if CELL.search(master):
        count["cells"] += 1
        count["flops"] += bool(FLOP.match(master))
        count["gates"] += master.startswith("ICG")
    else:
        count["macros"] += 1


def totals(modules, name, memo):
    """Counter of cells, flops, clock gates and macros in a module, its submodules included."""
    if name in memo:
        return memo[name]
    count = collections.Counter()
    for master, _ in modules.get(name, []):
        if master in modules:
            count += totals(modules, master, memo)
        else:
            add(count, master)
    memo[name] = count
    return count


def main():
    parser = argparse.ArgumentParser(description="Count the cells and flops of each unit in a hierarchical netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    modules = read_modules(open(arguments.netlist).read())
    if arguments.top not in modules:
        sys.exit(f"{arguments.netlist} has no module {arguments.top}")
    memo = {}
    units = collections.OrderedDict()
    own = collections.Counter()
    for master, instance in modules[arguments.top]:
        if master in modules:
            unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", master)
            entry = units.setdefault(unit, [0, collections.Counter()])
            entry[0] += 1
            entry[1] += totals(modules, master, memo)
        else:
            add(own, master)

    columns = ("cells", "flops", "gates", "macros")
    print(f"{'unit':<24} {'copies':>6} {'cells':>8} {'flops':>7} {'clock gates':>11} {'macros':>6}")
    whole = collections.Counter()
    rows = [(unit, copies, count) for unit, (copies, count) in units.items()] + [("(top level)", "", own)]
    for unit, copies, count in rows:
        whole += count
        print(f"{unit:<24} {copies:>6} " + " ".join(f"{count[key]:>{width}}" for key, width in zip(columns, (8, 7, 11, 6))))
    print(f"{'total':<24} {'':>6} " + " ".join(f"{whole[key]:>{width}}" for key, width in zip(columns, (8, 7, 11, 6))))


if __name__ == "__main__":
    main()
