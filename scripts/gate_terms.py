#!/usr/bin/env python3
"""Root gate edges of each slice in a power window, and the busy terms that held each one open."""
import argparse
import collections
import re
import sys

SLICES = 8
SLICE_TERMS = [
    "lane_valid", "fill_valid", "inv_valid", "bist_start", "lane_valid_q", "queue_busy", "issue_valid",
    "result_valid", "response_waiting", "lock_owner", "lock_request", "fill_busy", "walker_busy", "miss_busy",
    "bist_busy", "credit_return", "fill_credit", "inv_done", "parity_error", "fill_drop", "err_inject_used",
]
RESET_TERMS = ["rst_n", "reset", "reset_stage", "init_done"]
TOP_TERMS = ["wake", "reset_hold", "mbist_mode"]


def fail(message):
    print(f"gate_terms: {message}", file=sys.stderr)
    sys.exit(1)


def read_window(log):
    for line in open(log):
        match = re.match(r"POWER WINDOW (\S+) start_ns (\S+) end_ns (\S+) cycles (\d+)", line)
        if match:
            return match[1], float(match[2]), float(match[3]), int(match[4])
    fail(f"{log} has no POWER WINDOW line")


def read_dump(path, dut, slice_terms, start_ps, end_ps):
    """Values of the wanted signals in the cycle before each rising core clock edge inside the window."""
    wanted = {}
    scope = []
    timescale_ps = None
    dump = open(path)
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$timescale":
            text = " ".join(fields[1:]) if len(fields) > 1 else next(dump).strip()
            match = re.match(r"(\d+)\s*(ps|ns)", text)
            if not match:
                fail(f"unparsed timescale '{text}' in {path}")
            timescale_ps = int(match[1]) * (1000 if match[2] == "ns" else 1)
        elif fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            where = ".".join(scope)
            name = fields[4]
            for index in range(SLICES):
                if where == f"{dut}.u_slice{index}" and name in slice_terms + RESET_TERMS + ["busy"]:
                    wanted.setdefault(fields[3], []).append((index, name))
            if where == f"{dut}.u_slice_clock_control" and name in TOP_TERMS + ["enable", "clk"]:
                wanted.setdefault(fields[3], []).append((-1, name))
        elif fields[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        fail(f"{path} has no timescale")
    found = {key for keys in wanted.values() for key in keys}
    needed = [(index, name) for index in range(SLICES) for name in slice_terms + RESET_TERMS + ["busy"]]
    needed += [(-1, name) for name in TOP_TERMS + ["enable", "clk"]]
    missing = [key for key in needed if key not in found]
    if missing:
        fail(f"{path} lacks {len(missing)} signals, for example {missing[0]}")
    clock = next(code for code, keys in wanted.items() if (-1, "clk") in keys)

    values = {}
    samples = []
    now = 0
    clock_value = "0"
    for line in dump:
        head = line[0]
        if head == "#":
            now = int(line[1:]) * timescale_ps
            continue
        if head in "01xz":
            value, code = head, line[1:].strip()
        elif head == "b":
            value, code = line[1:].split()
        else:
            continue
        if code == clock:
            if value == "1" and clock_value == "0" and start_ps < now <= end_ps:
                samples.append(dict(values))
            clock_value = value
        if code in wanted:
            values[code] = value
    names = {key: code for code, keys in wanted.items() for key in keys}
    return samples, names


def high(sample, names, index, name):
    value = sample.get(names[(index, name)])
    if value is None or set(value) - {"0", "1"}:
        fail(f"signal {name} of slice {index} is unknown inside the window")
    return "1" in value


def top_bit(sample, names, name, index):
    value = sample.get(names[(-1, name)])
    if value is None or set(value) - {"0", "1"}:
        fail(f"{name} is unknown inside the window")
    value = value.zfill(SLICES)
    return value[SLICES - 1 - index] == "1"


def analyse(samples, names, slice_terms):
    """Open edges, lookups and term sets of each slice."""
    result = []
    for index in range(SLICES):
        opened = 0
        lookups = 0
        sets = collections.Counter()
        terms = collections.Counter()
        for edge in range(2, len(samples)):
            before = samples[edge]
            earlier = samples[edge - 1]
            if high(before, names, index, "lane_valid_q"):
                lookups += 1
            if not top_bit(before, names, "enable", index):
                continue
            opened += 1
            held = []
            if high(before, names, -1, "mbist_mode"):
                held.append("mbist_mode")
            held += [name for name in ("wake", "reset_hold") if top_bit(before, names, name, index)]
            if high(before, names, index, "busy"):
                reset_held = (not high(earlier, names, index, "rst_n") or high(earlier, names, index, "reset")
                              or earlier.get(names[(index, "reset_stage")], "11")[-1] == "0"
                              or not high(earlier, names, index, "init_done"))
                if reset_held:
                    held.append("reset")
                held += [name for name in slice_terms if high(earlier, names, index, name)]
            if not held:
                held = ["none"]
            for name in held:
                terms[name] += 1
            sets[" + ".join(held)] += 1
        result.append((opened, lookups, sets, terms))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="the power run's log with its POWER WINDOW line")
    parser.add_argument("--dut", default="power_window.bench.dut")
    parser.add_argument("--response-term", default="response_waiting",
                        help="name of the busy term for the response buffer (rsp_valid before the change)")
    parser.add_argument("--max-open", type=float, help="fail when the mean open share exceeds this percentage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    slice_terms = [args.response_term if name == "response_waiting" else name for name in SLICE_TERMS]
    run, start_ns, end_ns, cycles = read_window(args.window)
    samples, names = read_dump(args.vcd, args.dut, slice_terms, start_ns * 1000, end_ns * 1000)
    if len(samples) != cycles:
        fail(f"the dump holds {len(samples)} edges of the {cycles}-edge window")
    result = analyse(samples, names, slice_terms)
    counted = len(samples) - 2

    lines = [f"root gate edges, run {run}, {counted} edges from {start_ns:.3f} ns", ""]
    lines.append(f"{'slice':<6} {'open':>6} {'share':>7} {'lookups':>8} {'edges a lookup':>15}")
    total_open = 0
    total_lookups = 0
    all_sets = collections.Counter()
    all_terms = collections.Counter()
    for index, (opened, lookups, sets, terms) in enumerate(result):
        per_lookup = f"{opened / lookups:.2f}" if lookups else "-"
        lines.append(f"{index:<6} {opened:>6} {100 * opened / counted:>6.1f}% {lookups:>8} {per_lookup:>15}")
        total_open += opened
        total_lookups += lookups
        all_sets.update(sets)
        all_terms.update(terms)
    share = 100 * total_open / SLICES / counted
    lines.append(f"{'mean':<6} {total_open / SLICES:>6.1f} {share:>6.1f}% {total_lookups:>8} "
                 f"{(total_open / total_lookups if total_lookups else 0):>15.2f}")
    lines += ["", "open edges by the terms that held them (all slices)", ""]
    for held, count in all_sets.most_common():
        lines.append(f"{count:>7}  {held}")
    lines += ["", "open edges on which each term was high (all slices)", ""]
    for name, count in all_terms.most_common():
        lines.append(f"{count:>7}  {name}")
    verdict = "PASS"
    if args.max_open is not None and share > args.max_open:
        verdict = "FAIL"
        lines += ["", f"mean open share {share:.1f}% exceeds {args.max_open:.1f}%"]
    lines += ["", f"{verdict} gate terms {run}: mean open share {share:.1f}%"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
