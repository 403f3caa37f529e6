#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLICES = 8
MACRO_NAMES = ["bank0", "bank1", "bank2", "bank3", "spill"]

MACRO_LINE = re.compile(r"^SRAM MACRO \S*u_slice(\d)\S* (\d) enabled (\d+) reads (\d+) writes (\d+) unused (\d+)")
CYCLES_LINE = re.compile(r"^SRAM CYCLES probes (\d+) cycles (\d+) most_total (\d+) most_per_slice (\d+) most_slices (\d+)")


def read_run(path):
    result = {"macros": {}, "cycles": None, "bench": None, "unused_lines": [], "problems": []}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        result["problems"].append(f"no log: {error}")
        return result
    bench_lines = [line for line in lines if not line.startswith(("- ", "SRAM "))]
    result["bench"] = bench_lines[-1] if bench_lines else ""
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            slice_number, macro, enabled, reads, writes, unused = (int(value) for value in match.groups())
            result["macros"][(slice_number, macro)] = (enabled, reads, writes, unused)
        match = CYCLES_LINE.match(line)
        if match:
            result["cycles"] = tuple(int(value) for value in match.groups())
        if line.startswith("SRAM UNUSED"):
            result["unused_lines"].append(line)
    if result["bench"] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        result["problems"].append(f"the testbench did not pass (last line: {result['bench']})")
    if len(result["macros"]) != SLICES * len(MACRO_NAMES):
        result["problems"].append(f"{len(result['macros'])} of {SLICES * len(MACRO_NAMES)} macros reported")
    if result["cycles"] is None:
        result["problems"].append("no per-cycle counts")
    else:
        probes, cycles = result["cycles"][:2]
        if probes != SLICES * len(MACRO_NAMES):
            result["problems"].append(f"{probes} macro probes bound, not {SLICES * len(MACRO_NAMES)}")
        if cycles == 0:
            result["problems"].append("no cycle counted after a core reset")
    unused = sum(values[3] for values in result["macros"].values())
    if unused:
        result["problems"].append(f"{unused} enabled cycles without an access")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=2, metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--figures")
    args = parser.parse_args()

    runs = [(name, read_run(log)) for name, log in args.run]
    lines = ["SRAM enables in the testbench's workloads on the RTL",
             "An enabled cycle is an access when it writes, or when its read is taken on the next edge by the",
             "unit that asked for it (the hit stage, or the locked sequence that still holds the lock).", "",
             f"{'run':<10} {'cycles':>7} {'most a cycle':>12} {'most a slice':>12} {'most slices':>11} {'unused':>7}"]
    for name, result in runs:
        cycles = result["cycles"] or (0, 0, 0, 0, 0)
        unused = sum(values[3] for values in result["macros"].values())
        lines.append(f"{name:<10} {cycles[1]:>7} {cycles[2]:>12} {cycles[3]:>12} {cycles[4]:>11} {unused:>7}")

    for name, result in runs:
        lines += ["", f"{name}: enabled cycles per macro (reads + writes, unused in brackets)",
                  f"{'slice':<6}" + "".join(f"{macro:>20}" for macro in MACRO_NAMES)]
        for slice_number in range(SLICES):
            cells = []
            for macro in range(len(MACRO_NAMES)):
                enabled, reads, writes, unused = result["macros"].get((slice_number, macro), (0, 0, 0, 0))
                cells.append(f"{enabled} ({reads}+{writes})" + (f" [{unused}]" if unused else ""))
            lines.append(f"{slice_number:<6}" + "".join(f"{cell:>20}" for cell in cells))
        lines += result["unused_lines"][:10]

    problems = [f"{name}: {problem}" for name, result in runs for problem in result["problems"]]
    lines += [""] + [f"FAIL {problem}" for problem in problems]
    lines.append(f"SRAM ENABLES {'FAIL' if problems else 'PASS'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.figures and not problems:
        with open(args.figures, "w") as stream:
            for name, result in runs:
                stream.write(f"{name}_most_macros_per_cycle {result['cycles'][2]}\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
