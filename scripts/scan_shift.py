#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLICES = 8


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=2)
        if len(fields) != 3:
            continue
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, []).append((position, name))
    ordered = {}
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(1, len(flops) + 1)):
            raise SystemExit(f"{path}: chain {chain} has gaps or repeats in its positions")
        ordered[chain] = [name for _, name in flops]
    return ordered


# Chain lengths by scan port: the slice's own two, or the top's two followed by two for each slice.
def port_lengths(level, slice_chains, top_chains):
    slice_lengths = [len(read_chains(slice_chains).get(chain, [])) for chain in range(2)]
    if level == "tlb_slice":
        return slice_lengths
    top_lengths = [len(read_chains(top_chains).get(chain, [])) for chain in range(2)]
    return top_lengths + slice_lengths * SLICES


# PATTERNS
# Each chain gets a walking one, an alternating pattern and a pseudo-random one, each twice the longest
# chain, then zeros to push the last bits out. The one's position and the random seed differ per chain,
# so a chain that shows another chain's data fails.
def chain_pattern(chain, longest):
    span = 2 * longest
    walking = [1 if cycle == 1 + chain else 0 for cycle in range(span)]
    alternating = [(cycle + chain) % 2 for cycle in range(span)]
    state = 0xACE1 ^ (chain * 0x1F35) or 1
    random_bits = []
    for _ in range(span):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        random_bits.append(state & 1)
    return walking + alternating + random_bits + [0] * longest


def write_stimulus(args):
    lengths = port_lengths(args.level, args.slice_chains, args.top_chains)
    if min(lengths) == 0:
        raise SystemExit(f"a chain order file lists no flops for some port: lengths {lengths}")
    longest = max(lengths)
    patterns = [chain_pattern(chain, longest) for chain in range(len(lengths))]
    cycles = len(patterns[0])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as stream:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(len(lengths)))
            stream.write(f"{word:x}\n")
    with open(out / "lengths.txt", "w") as stream:
        for chain, length in enumerate(lengths):
            stream.write(f"{chain} {length}\n")
    print(cycles)


# SPARE FLOPS
# Spare flops stay out of the chains, with SI on their cluster's tie net; an ECO that takes one into use threads
# it into its chain between two flops of its clock leaf, and the shift test then runs on the new chain file.
SPARE_FLOP = re.compile(r"\bSDFH\w*\s+\\?(spare_(\d+)_flop\d+)\s*\((.*?)\);", re.S)


def spare_flops(netlists):
    tied, chained = [], []
    for path in netlists:
        for match in SPARE_FLOP.finditer(Path(path).read_text()):
            pin = re.search(r"\.SI\(\s*\\?(\S+?)\s*\)", match.group(3))
            if pin and pin.group(1) == f"spare_{match.group(2)}_low":
                tied.append(match.group(1))
            else:
                chained.append(match.group(1))
    return tied, chained


# CHECK
def bits_of(words, chain):
    value = 0
    for cycle, word in enumerate(words):
        value |= ((word >> chain) & 1) << cycle
    return value


# Shift distance and inversion at which the output repeats the input exactly, searched up to the pattern length.
def measured_length(sent, seen, cycles, limit):
    for distance in range(1, limit + 1):
        mask = (1 << (cycles - distance)) - 1
        difference = ((seen >> distance) ^ sent) & mask
        if difference == 0:
            return distance, False
        if difference == mask:
            return distance, True
    return None, None


def check(args):
    lengths = {}
    for line in Path(args.lengths).read_text().splitlines():
        chain, length = line.split()
        lengths[int(chain)] = int(length)
    sent_words = [int(line, 16) for line in Path(args.stimulus).read_text().split()]
    try:
        seen_words = [int(line, 16) for line in Path(args.record).read_text().split()]
    except ValueError as error:
        seen_words = None
        unknown = str(error)
    cycles = len(sent_words)
    lines = [f"scan shift of {', '.join(args.netlist.split())}", f"{cycles} test clock cycles at 100 MHz, {len(lengths)} chains",
             "", f"{'chain':>5} {'flops':>6} {'inverts':>7} {'errors':>7} {'measured':>8}  result"]
    failed = 0
    if seen_words is None or len(seen_words) != cycles:
        lines.append(f"the record holds {0 if seen_words is None else len(seen_words)} of {cycles} cycles"
                     + (f" ({unknown})" if seen_words is None else ""))
        failed = len(lengths)
    else:
        for chain, length in sorted(lengths.items()):
            sent = bits_of(sent_words, chain)
            seen = bits_of(seen_words, chain)
            inverts = length % 2 == 1
            mask = (1 << (cycles - length)) - 1
            difference = ((seen >> length) ^ sent) & mask
            if inverts:
                difference ^= mask
            errors = bin(difference).count("1")
            if errors:
                failed += 1
                distance, inverted = measured_length(sent, seen, cycles, 2 * max(lengths.values()))
                measured = "none" if distance is None else f"{distance}{' inv' if inverted else ''}"
                result = "FAIL"
            else:
                measured = str(length)
                result = "pass"
            lines.append(f"{chain:>5} {length:>6} {'yes' if inverts else 'no':>7} {errors:>7} {measured:>8}  {result}")
    tied, chained = spare_flops(args.netlist.split())
    lines += ["", f"spare flops: {len(tied)} outside the chains with SI on their cluster's tie net, {len(chained)} taken "
              f"into a chain" + (f" ({', '.join(chained[:3])})" if chained else ""),
              "  spare flops join no chain: a flop with its inputs tied adds nothing to the test, and the chains keep the",
              "  length and timing of the functional flops alone; an ECO that uses one threads it into its chain by metal"]
    lines += ["", f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {len(lengths) - failed} of {len(lengths)} chains shift"
              " their patterns out after exactly their length"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# BROKEN CHAIN
# Swaps the scan inputs of the flops at a third and two thirds of chain 0, which closes a loop and
# leaves a chain a third shorter than its order file says.
def break_chain(args):
    order = read_chains(args.chains)[0]
    names = [order[len(order) // 3], order[2 * len(order) // 3]]
    text = Path(args.netlist).read_text()
    spans = []
    for name in names:
        plain = name.replace("\\", "")
        pattern = re.compile(r"\s\\?" + re.escape(plain) + r"\s+\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"{args.netlist}: no instance {plain}")
        pin = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        if not pin:
            raise SystemExit(f"{args.netlist}: {plain} has no SI pin")
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    Path(args.out).write_text(text)
    print(f"swapped SI of {names[0]} ({first_net}) and {names[1]} ({second_net})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--level", required=True, choices=["tlb_slice", "kindersley_tlb"])
    stimulus.add_argument("--slice-chains", required=True)
    stimulus.add_argument("--top-chains")
    stimulus.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--lengths", required=True)
    checker.add_argument("--stimulus", required=True)
    checker.add_argument("--record", required=True)
    checker.add_argument("--report", required=True)
    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--chains", required=True)
    breaker.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "stimulus":
        write_stimulus(args)
    elif args.command == "check":
        sys.exit(check(args))
    else:
        break_chain(args)


if __name__ == "__main__":
    main()
