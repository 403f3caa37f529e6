#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from scan_shift import port_lengths, read_chains

# The documented exit clocks test_clk twice with rst_n low while scan_en is still 1.
EXIT_EDGES = 2

LEFT_DATA = 0xA5A5_0001
LEFT_INDEX = 1                     # SCRATCH, byte address 0x04
ACCESS_DATA = 0x5A5A_C3C3          # the power-on write, whose command confirms the flops' polarity


def bits(name, width, value):
    return {f"{name}[{bit}]": (value >> bit) & 1 for bit in range(width)}


# CROSSING STATE
# A write to SCRATCH handed to the core side and not yet performed, with the core out of reset as far
# as the crossing can tell. Each entry is (value when test_mode falls, value at idle after power-on,
# value while reg_ack is high during the power-on write); None is not checked.
def left_access():
    state = {
        "u_reg_port_sync.req_q": (1, 0, None),
        "u_reg_port_sync.xfer_req_q": (1, 0, None),
        "u_reg_port_sync.ack_q": (0, 0, None),
        "u_reg_port_sync.xfer_ack_q": (0, 0, None),
        "u_reg_port_sync.u_req_sync.stage1": (1, 0, None),
        "u_reg_port_sync.u_req_sync.stage2": (1, 0, None),
        "u_reg_port_sync.u_ack_sync.stage1": (0, 0, None),
        "u_reg_port_sync.u_ack_sync.stage2": (0, 0, None),
        "u_reg_port_sync.write_q": (1, None, 1),
        "u_reset_control.u_core_sync.stage1": (1, 1, None),
        "u_reset_control.u_core_sync.stage2": (1, 1, None),
        "u_reset_control.core_rst_n_q": (1, 1, None),
        "u_reset_control.u_reg_core_sync.stage1": (1, 1, None),
        "u_reset_control.u_reg_core_sync.stage2": (1, 1, None),
        "u_reset_control.u_reg_sync.stage1": (1, 1, None),
        "u_reset_control.u_reg_sync.stage2": (1, 1, None),
        "u_reset_control.init_done_q": (1, 1, None),
    }
    for name, value in bits("u_reg_port_sync.index_q", 6, LEFT_INDEX).items():
        state[name] = (value, None, value)
    left = bits("u_reg_port_sync.wdata_q", 32, LEFT_DATA)
    seen = bits("u_reg_port_sync.wdata_q", 32, ACCESS_DATA)
    for name in left:
        state[name] = (left[name], None, seen[name])
    for name in bits("u_reset_control.slice_rst_n_q", 8, 0xFF):
        state[name] = (1, 1, None)
    return state


# The second pattern leaves the core side in reset instead, so that an access it lets through is
# performed after the release, on the reset register file.
CORE_RESET = ["u_reset_control.u_core_sync.stage1", "u_reset_control.u_core_sync.stage2",
              "u_reset_control.core_rst_n_q", "u_reset_control.init_done_q"] \
    + list(bits("u_reset_control.slice_rst_n_q", 8, 0))
PATTERNS = [("core out of reset", {}), ("core in reset", {name: 0 for name in CORE_RESET})]


# The core reset hold of the crossing: released, and no tick on its way. A crossing without the hold
# (release 1.3) has none of these flops, and one with only some of them is an error.
def reset_hold():
    return {
        "u_reg_port_sync.hold_q": (0, 0, None),
        "u_reg_port_sync.u_hold_sync.stage1": (0, 0, None),
        "u_reg_port_sync.u_hold_sync.stage2": (0, 0, None),
        "u_reg_port_sync.tick_q": (0, None, None),
        "u_reg_port_sync.u_tick_sync.stage1": (0, None, None),
        "u_reg_port_sync.u_tick_sync.stage2": (0, None, None),
        "u_reg_port_sync.tick_seen_q": (0, None, None),
    }


# NAMES
# Chain files escape brackets and keep the mapped cell's suffix after the register name.
def register_name(flop):
    return flop.replace("\\", "").split("$", 1)[0]


def find_flops(chains, wanted, netlist_text):
    places = {}
    for chain, flops in chains.items():
        for position, flop in enumerate(flops, start=1):
            name = register_name(flop)
            if name in wanted:
                if name in places:
                    raise SystemExit(f"{name} is in the chains twice")
                places[name] = (chain, position, flop.replace("\\", ""))
    for name, (_, _, instance) in places.items():
        if not re.search(r"\\" + re.escape(instance) + r"\s", netlist_text):
            raise SystemExit(f"the netlist has no instance {instance}")
    return places


# PATTERN
# Each flop stores the complement of its scan input, so after the last edge the flop at position p holds
# the input bit of p edges before, complemented p times. Its QN is the complement of the register value.
def scan_bit(value, position):
    return value ^ 1 ^ (position & 1)


def write_pattern(args):
    top = read_chains(args.top_chains)
    slice_chains = read_chains(args.slice_chains)
    lengths = port_lengths("kindersley_tlb", args.slice_chains, args.top_chains)
    if min(lengths) == 0:
        raise SystemExit(f"a chain order file lists no flops for some port: lengths {lengths}")
    netlist_text = Path(args.netlist).read_text()

    state = left_access()
    hold = reset_hold()
    places = find_flops(top, set(state) | set(hold), netlist_text)
    missing = sorted(set(state) - set(places))
    if missing:
        raise SystemExit(f"no chained flop in {args.top_chains} for {', '.join(missing[:8])}"
                         + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    held = sorted(set(hold) & set(places))
    if held and len(held) != len(hold):
        raise SystemExit(f"the crossing has only part of its core reset hold: {', '.join(held)} without "
                         f"{', '.join(sorted(set(hold) - set(held)))}")
    if held:
        state.update(hold)

    generator = random.Random(args.seed)
    cycles = max(lengths) + EXIT_EDGES
    exit_values = [{name: changes.get(name, entry[0]) for name, entry in state.items()} for _, changes in PATTERNS]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as stream:
        for wanted in exit_values:
            columns = []
            for port in range(len(lengths)):
                flops = top[port] if port < 2 else slice_chains[(port - 2) % 2]
                column = [generator.getrandbits(1) for _ in range(cycles)]
                for position, flop in enumerate(flops, start=1):
                    name = register_name(flop)
                    value = wanted[name] if port < 2 and name in wanted else generator.getrandbits(1)
                    column[cycles - position] = scan_bit(value, position)
                columns.append(column)
            for cycle in range(cycles):
                stream.write(f"{sum(column[cycle] << port for port, column in enumerate(columns)):x}\n")
    write_probes(out / "probes.svh", state, exit_values, places)
    with open(out / "flops.txt", "w") as stream:
        stream.write(f"{len(PATTERNS)} patterns of {cycles} test_clk edges, {EXIT_EDGES} of them in the exit, "
                     f"seed {args.seed}\n")
        stream.write("core reset hold: " + ("present\n" if held else "none in this netlist\n"))
        stream.write("chain position register " + " ".join(f"'{title}'" for title, _ in PATTERNS) + "\n")
        for name in sorted(state, key=lambda name: places[name][:2]):
            chain, position, _ = places[name]
            stream.write(f"{chain} {position:5d} {name} " + " ".join(str(wanted[name]) for wanted in exit_values) + "\n")
    print(cycles)


# PROBES
# The bench reads each listed flop's QN by name, as the register value after the exit and at the two
# points of the power-on phase where the value is known. The file is rewritten only when it changes,
# since the bench is compiled around it.
def write_probes(path, state, exit_values, places):
    names = sorted(state, key=lambda name: places[name][:2])
    count = len(names)

    def vector(values, mask=False):
        word = 0
        for index, name in enumerate(names):
            if values[name] is not None and (mask or values[name]):
                word |= 1 << index
        return f"{count}'h{word:x}"

    def column(index):
        return {name: entry[index] for name, entry in state.items()}

    lines = [f"localparam int PROBES = {count};",
             f"localparam int PATTERNS = {len(PATTERNS)};",
             f"localparam logic [31:0] ACCESS_DATA = 32'h{ACCESS_DATA:08x};",
             f"localparam logic [31:0] LEFT_DATA = 32'h{LEFT_DATA:08x};",
             "localparam logic [PROBES-1:0] EXIT_VALUE [PATTERNS] = '{"
             + ", ".join(vector(wanted) for wanted in exit_values) + "};",
             "localparam string PATTERN_NAME [PATTERNS] = '{"
             + ", ".join(f'"{title}"' for title, _ in PATTERNS) + "};",
             f"localparam logic [PROBES-1:0] IDLE_MASK = {vector(column(1), True)};",
             f"localparam logic [PROBES-1:0] IDLE_VALUE = {vector(column(1))};",
             f"localparam logic [PROBES-1:0] ACCESS_MASK = {vector(column(2), True)};",
             f"localparam logic [PROBES-1:0] ACCESS_VALUE = {vector(column(2))};",
             "string probe_name [PROBES];",
             "logic [PROBES-1:0] probe_value;",
             ""]
    for index, name in enumerate(names):
        lines.append(f"assign probe_value[{index}] = ~dut.\\{places[name][2]} .QN;")
    lines.append("initial begin")
    for index, name in enumerate(names):
        lines.append(f"  probe_name[{index}] = \"{name}\";")
    lines.append("end")
    text = "\n".join(lines) + "\n"
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.top_chains, args.slice_chains, args.netlist):
        if not Path(path).is_file():
            raise SystemExit(f"no file {path}")
    write_pattern(args)


if __name__ == "__main__":
    sys.exit(main())
