#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from power_report import cell_kind, clock_ports, clock_tree

ROW_HEIGHT = 0.27
SLICE_UTIL = (53.0, 4.0)
SYNCHRONIZER_FIRST_STAGES = ["*sync*stage1*"]
SIGNAL_LAYERS = {"tlb_slice": "M2-M6", "kindersley_tlb": "M2-M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SCAN_CHAINS = 2
SLVT_SHARE = 25.0
CHANNEL_UM = 12.0
# The top's own cells in the port strip, the spine and the channels are fed by M5 straps of each net at this
# pitch. A wider gap leaves their M1 rails to carry the current.
TOP_M5_STRAP_PITCH_UM = 5.4

# SPARE CELLS
SPARE_MIN_CELLS = {"tlb_slice": 270, "kindersley_tlb": 290}
SPARE_FLOP_SHARE = 0.1
SPARE_REACH_UM = 40.0
SPARE_KINDS = {"flop": "SDFH", "nand": "NAND2", "nor": "NOR2", "xor": "XOR2", "inv": "INV", "buf": "BUF",
               "ao": "AO21", "oa": "OA21"}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+?)(\d+)?$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


# DEF READING
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": 0, "nets": {}, "special_layers": {},
              "stripes": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design["rows"].append((int(match.group(1)), int(match.group(2))))

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    components = section("COMPONENTS")
    for entry in components.group(1).split(";") if components else []:
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "fixed": "+ FIXED" in rest,
            "halo": "+ HALO" in rest,
        }

    pins = section("PINS")
    for entry in pins.group(1).split(";") if pins else []:
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        box = None
        if place and shape:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            box = (x + x0, y + y0, x + x1, y + y1)
        rects = []
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            rects = [(layer, y + int(y0), y + int(y1)) for layer, _, y0, _, y1 in
                     re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        design["pins"][match.group(1)] = {
            "rects": rects,
            "special": "+ SPECIAL" in entry,
            "layers": set(re.findall(r"\+ LAYER (\w+)", entry)),
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "box": box,
        }

    blockages = section("BLOCKAGES")
    if blockages:
        design["blockages"] = len(re.findall(r"- PLACEMENT", blockages.group(1)))

    special = section("SPECIALNETS")
    for entry in special.group(1).split(";") if special else []:
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", entry))
            design["special_layers"].setdefault(match.group(1), set()).update(layers)
            stripes = design["stripes"].setdefault(match.group(1), [])
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))

    nets = section("NETS")
    for entry in nets.group(1).split(";") if nets else []:
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["nets"][unescape(match.group(1))] = [
                (unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
            ]
    return design


def unescape(name):
    return name.replace("\\", "")


# Class, size and signal pin directions of every macro of the LEF files.
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                masters[macro] = {"class": None, "size": None, "inputs": set(), "outputs": set()}
            elif macro and not pin and len(fields) >= 2 and fields[0] == "CLASS":
                masters[macro]["class"] = " ".join(field for field in fields[1:] if field != ";")
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                masters[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                if fields[1] in ("INPUT", "OUTPUT"):
                    masters[macro]["inputs" if fields[1] == "INPUT" else "outputs"].add(pin)
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] in (macro, pin):
                if fields[1] == macro:
                    macro = None
                pin = None
    return masters


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


# CHECKS
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, what):
        print(("ok    " if ok else "MISS  ") + what)
        if not ok:
            self.misses += 1


def check_rows(design, report, dbu):
    die_rows = (design["die"][3] - design["die"][1]) / (ROW_HEIGHT * dbu)
    report.check(abs(die_rows - round(die_rows)) < 1e-6 and round(die_rows) % 2 == 0,
                 f"die height is an even number of rows ({die_rows:g})")
    heights = sorted({y for _, y in design["rows"]})
    if not heights:
        report.check(False, "the design has placement rows")
        return None
    core_rows = (heights[-1] - heights[0]) / (ROW_HEIGHT * dbu) + 1
    report.check(abs(core_rows - round(core_rows)) < 1e-6 and round(core_rows) % 2 == 0,
                 f"core is an even number of rows ({core_rows:g})")
    return heights[0]


def check_chains(design, report, patterns):
    by_net = design["nets"]
    net_of = {}
    for net, pins in by_net.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH") and not SPARE_NAME.match(name)}
    spare_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("SDFH") and SPARE_NAME.match(name)}
    plain_flops = [name for name, component in design["components"].items()
                   if re.match(r"DFF[HL]Q", component["master"])]
    report.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")

    chained = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            loads, ports = chain_loads(design, net_of, net, scan_flops)
            if f"scan_out[{chain}]" in ports:
                ends = True
            if len(loads) != 1 or loads[0] in chained or loads[0] in order:
                break
            order.append(loads[0])
            net = net_of.get((loads[0], "QN"))
        report.check(bool(order) and ends, f"chain {chain} runs from scan_in[{chain}] through {len(order)} flops to scan_out[{chain}]")
        if order:
            last = order[-1]
            report.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns),
                         f"chain {chain} does not end on a synchronizer's first stage ({last})")
        chained.update(order)
    report.check(scan_flops and chained == scan_flops,
                 f"all {len(scan_flops)} scan flops but the spares are in the chains ({len(chained)} chained)")
    report.check(not chained & spare_flops, f"the {len(spare_flops)} spare flops stay out of the chains "
                 f"({len(chained & spare_flops)} chained)")


# Scan inputs and ports that a net reaches, through the buffers and inverters that repair put on it.
def chain_loads(design, net_of, net, scan_flops):
    loads, ports, seen, todo = [], set(), set(), [net]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                ports.add(pin)
            elif pin == "SI" and owner in scan_flops:
                loads.append(owner)
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", design["components"].get(owner, {}).get("master", "")):
                output = net_of.get((owner, "Y"))
                if output is not None:
                    todo.append(output)
    return loads, ports


def check_layers(design, figures, report, level):
    report.check(figures.get("signal_layers") == SIGNAL_LAYERS[level],
                 f"signal layers {figures.get('signal_layers')} (expected {SIGNAL_LAYERS[level]})")
    top = int(SIGNAL_LAYERS[level].split("-M")[1])
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(int(layer[1:]) > top for layer in pin["layers"] if layer.startswith("M"))]
    report.check(not high_pins, f"no signal pin above M{top} ({len(high_pins)})")
    signal_special = [net for net, layers in design["special_layers"].items()
                      if net not in ("VDD", "VSS") and layers & SUPPLY_ONLY_LAYERS]
    report.check(not signal_special, f"M8 and M9 carry supply only ({' '.join(signal_special) or 'no other net'})")


def check_slice(design, figures, report):
    dbu = design["dbu"]
    utilization = float(figures.get("util_pct", "nan"))
    report.check(abs(utilization - SLICE_UTIL[0]) <= SLICE_UTIL[1],
                 f"utilization {utilization:.1f}% is within {SLICE_UTIL[1]:g} points of {SLICE_UTIL[0]:g}%")
    core_bottom = check_rows(design, report, dbu)

    banks = sorted((name for name, c in design["components"].items() if c["master"] == "fakeram_256x128"),
                   key=natural_key)
    spills = [name for name, c in design["components"].items() if c["master"] == "fakeram7_64x256"]
    report.check(len(banks) == 4 and len(spills) == 1, f"four banks and one spill array ({len(banks)}, {len(spills)})")
    orients = [design["components"][name]["orient"] for name in banks + spills]
    report.check(orients == ["FN", "N", "FN", "N", "N"],
                 f"bank pairs face their channels, spill array R0 ({' '.join(str(o) for o in orients)})")
    for name in banks + spills:
        component = design["components"][name]
        report.check(component["halo"], f"{name} has a halo")
        report.check(component["place"] is not None and component["place"][1] == core_bottom,
                     f"{name} stands on the south edge of the core")
    report.check(design["blockages"] > 0, f"placement keep-outs present ({design['blockages']})")

    # An MX copy must offer the top the same supply straps as an R0 copy.
    straps = {(net, layer, y0, y1) for net in ("VDD", "VSS") for layer, y0, y1 in design["pins"].get(net, {}).get("rects", [])}
    bottom, top = design["die"][1], design["die"][3]
    mirrored = {(net, layer, bottom + top - y1, bottom + top - y0) for net, layer, y0, y1 in straps}
    report.check(straps and straps == mirrored,
                 f"the {len(straps)} supply pin straps are symmetric about the horizontal centre line")

    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    off_north = [name for name, pin in signal_pins.items() if pin["box"] is None or pin["box"][3] != top]
    report.check(signal_pins and not off_north, f"all {len(signal_pins)} signal pins on the north edge ({len(off_north)} off)")
    clock = signal_pins.get("clk")
    middle = (design["die"][0] + design["die"][2]) / 2
    report.check(clock is not None and clock["place"] is not None and abs(clock["place"][0] - middle) <= 0.01 * middle,
                 "clock pin at the middle of the north edge")


def check_top(design, figures, report):
    dbu = design["dbu"]
    core_bottom = check_rows(design, report, dbu)
    for key in ("slice_rows", "spine_rows"):
        value = int(figures.get(key, "1"))
        report.check(value % 2 == 0, f"{key.replace('_', ' ')} even ({value})")

    slices = {name: c for name, c in design["components"].items() if c["master"] == "tlb_slice"}
    report.check(sorted(slices) == [f"u_slice{index}" for index in range(8)], f"eight slices ({len(slices)})")
    for index in range(8):
        component = slices.get(f"u_slice{index}")
        if component is None:
            continue
        expected = "N" if index < 4 else "FS"
        report.check(component["orient"] == expected, f"u_slice{index} is {component['orient']} (expected {expected})")
        report.check(component["halo"], f"u_slice{index} has a halo")
        rows = (component["place"][1] - core_bottom) / (ROW_HEIGHT * dbu)
        report.check(abs(rows - round(rows)) < 1e-6 and round(rows) % 2 == 0,
                     f"u_slice{index} starts an even number of rows above the core edge ({rows:g})")
    if len(slices) == 8:
        report.check(max(slices[f"u_slice{i}"]["place"][1] for i in range(4))
                     < min(slices[f"u_slice{i}"]["place"][1] for i in range(4, 8)), "u_slice0 to 3 form the south row")
        width = float(figures.get("slice_width_um", "nan")) * dbu
        for row in (range(4), range(4, 8)):
            xs = [slices[f"u_slice{i}"]["place"][0] for i in row]
            widest = max(b - a for a, b in zip(xs, xs[1:])) - width
            report.check(widest <= CHANNEL_UM * dbu,
                         f"channels between u_slice{row[0]} to u_slice{row[-1]} at most {CHANNEL_UM:g} um ({widest / dbu:.3f})")

    south = sorted((pin["box"][0], name) for name, pin in design["pins"].items()
                   if not pin["special"] and pin["box"] and pin["box"][1] == design["die"][1])
    west = {name for name, pin in design["pins"].items()
            if not pin["special"] and pin["box"] and pin["box"][0] == design["die"][0]}
    expected_south = south_edge_order()
    report.check([name for _, name in south] == expected_south,
                 f"south edge holds the {len(expected_south)} wide-port pins in the crossbar's order ({len(south)} there)")
    check_top_straps(design, figures, report)
    expected_west = west_edge_ports()
    report.check(west == expected_west, f"west edge holds the {len(expected_west)} register and test pins ({len(west)} there)")


def check_top_straps(design, figures, report):
    """In every band of upright M5 straps clear of the slices (strip, spine, margin), each supply net's straps
    stand at most one strap pitch apart."""
    dbu = design["dbu"]
    height = int(figures.get("slice_rows", "0")) * ROW_HEIGHT * dbu
    slice_spans = [(c["place"][1], c["place"][1] + height) for c in design["components"].values()
                   if c["master"] == "tlb_slice" and c["place"]]
    limit = TOP_M5_STRAP_PITCH_UM * dbu + 1
    for net in ("VDD", "VSS"):
        straps = [(x0, min(y0, y1), max(y0, y1)) for layer, width, x0, y0, x1, y1 in design["stripes"].get(net, [])
                  if layer == "M5" and x0 == x1 and width > 0]
        bands = {(low, high) for _, low, high in straps
                 if not any(low < top and high > bottom for bottom, top in slice_spans)}
        widest = 0
        for low, high in bands:
            # A band is fed by every strap that spans it, the channels' full-height straps too.
            xs = sorted({x for x, bottom, top in straps if bottom <= low and top >= high})
            widest = max([widest] + [b - a for a, b in zip(xs, xs[1:])])
        report.check(bands and widest <= limit,
                     f"{net} M5 straps clear of the slices at most {TOP_M5_STRAP_PITCH_UM:g} um apart "
                     f"({len(bands)} bands, widest gap {widest / dbu:.2f} um)")


# SPARE CELLS
def check_spares(design, masters, report, level):
    dbu = design["dbu"]
    components = design["components"]
    net_of = {(owner, pin): net for net, pins in design["nets"].items() for owner, pin in pins}
    clusters = {}
    ties = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        if kind == "tie" and match.group(3) is None:
            ties[cluster] = name
        else:
            clusters.setdefault(cluster, []).append((kind, name))

    # COUNT AND KINDS
    cells = sum(len(members) for members in clusters.values())
    flops = sum(kind == "flop" for members in clusters.values() for kind, _ in members)
    report.check(cells >= SPARE_MIN_CELLS[level],
                 f"{cells} spare cells in {len(clusters)} clusters (at least {SPARE_MIN_CELLS[level]})")
    report.check(cells and flops >= SPARE_FLOP_SHARE * cells,
                 f"{flops} spare scan flops (at least {100 * SPARE_FLOP_SHARE:.0f}% of the spares)")
    wrong = [name for members in clusters.values() for kind, name in members
             if kind not in SPARE_KINDS or not components[name]["master"].startswith(SPARE_KINDS[kind])]
    report.check(not wrong, f"every spare's master matches its kind ({len(wrong)} do not{', ' + wrong[0] if wrong else ''})")
    short = [cluster for cluster, members in clusters.items() if {kind for kind, _ in members} != set(SPARE_KINDS)]
    report.check(not short, f"every cluster holds each of {' '.join(SPARE_KINDS)} ({len(short)} do not)")
    loose = [name for members in clusters.values() for _, name in members if not components[name]["fixed"]]
    loose += [name for name in ties.values() if not components[name]["fixed"]]
    report.check(not loose, f"every spare and tie cell is fixed ({len(loose)} not)")

    # TIES AND CLOCKS
    drivers = {}
    for (owner, pin), net in net_of.items():
        if owner != "PIN" and pin in masters.get(components.get(owner, {}).get("master"), {}).get("outputs", ()):
            drivers[net] = (owner, pin)
    untied = []
    unclocked = []
    for cluster, members in clusters.items():
        tie = ties.get(cluster)
        low = net_of.get((tie, "L")) if tie else None
        for kind, name in members:
            master = masters.get(components[name]["master"])
            if master is None:
                untied.append(f"{name} (no LEF)")
                continue
            for pin in sorted(master["inputs"]):
                if kind == "flop" and pin == "CLK":
                    if not gated_clock(design, drivers, net_of, net_of.get((name, pin))):
                        unclocked.append(name)
                elif low is None or net_of.get((name, pin)) != low or low != f"spare_{cluster}_low":
                    untied.append(f"{name}/{pin}")
    report.check(clusters and len(ties) == len(clusters) and not untied,
                 f"every spare input is on its cluster's tie net spare_N_low ({len(ties)} tie cells, "
                 f"{len(untied)} inputs off{', ' + untied[0] if untied else ''})")
    report.check(not unclocked, f"every spare flop is clocked by a clock gate ({len(unclocked)} not"
                 f"{', ' + unclocked[0] if unclocked else ''})")

    # REACH
    centres = {}
    unsized = set()
    for name, component in components.items():
        master = masters.get(component["master"])
        if master and master["size"] and component["place"]:
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres[name] = (component["place"][0] + width * dbu / 2, component["place"][1] + height * dbu / 2)
        elif "_ASAP7_" in component["master"]:
            unsized.add(name)
    kinds = cell_kinds(design, masters, level)
    targets = [name for name, kind in kinds.items() if kind in ("flops", "logic")]
    report.check(targets and not unsized & set(targets),
                 f"{len(targets)} flops and logic cells to cover, each placed and sized ({len(unsized & set(targets))} not)")
    groups = []
    for cluster, members in clusters.items():
        by_kind = {}
        for kind, name in members:
            if name in centres:
                by_kind.setdefault(kind, []).append(centres[name])
        if set(by_kind) == set(SPARE_KINDS):
            points = [point for points in by_kind.values() for point in points]
            box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
            groups.append((box, list(by_kind.values())))
    reach = SPARE_REACH_UM * dbu
    worst, worst_name, missed = 0.0, "", 0
    for name in targets:
        if name not in centres:
            continue
        x, y = centres[name]
        best = float("inf")
        ordered = sorted((max(0, box[0] - x, x - box[2]) + max(0, box[1] - y, y - box[3]), index)
                         for index, (box, _) in enumerate(groups))
        for near, index in ordered:
            if near >= best:
                break
            distance = max(min(abs(x - px) + abs(y - py) for px, py in points) for points in groups[index][1])
            best = min(best, distance)
        if best > worst:
            worst, worst_name = best, name
        missed += best > reach
    report.check(groups and not missed,
                 f"every flop and logic cell has each spare kind of one cluster within {SPARE_REACH_UM:g} um "
                 f"({missed} farther; farthest {worst / dbu:.1f} um, {worst_name})")


# Whether a clock net comes from a clock gate's output, through buffers and inverters.
def gated_clock(design, drivers, net_of, net):
    for _ in range(100):
        if net not in drivers:
            return False
        owner, pin = drivers[net]
        master = design["components"][owner]["master"]
        if master.startswith("ICG") and pin == "GCLK":
            return True
        if not PASS_THROUGH.match(master):
            return False
        net = net_of.get((owner, "A"))
    return False


# Power report's kind of every standard cell of the DEF.
def cell_kinds(design, masters, level):
    cells = {name: (component["master"], {}) for name, component in design["components"].items()}
    port_nets = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_nets[pin] = net
            elif owner in cells:
                cells[owner][1].setdefault(pin, []).append(net)
    tree, _ = clock_tree(cells, {port_nets[port] for port in clock_ports(level) if port in port_nets})
    signal = {name for name, master in masters.items() if master["class"] == "CORE"}
    return {name: cell_kind(name, master, tree) for name, (master, _) in cells.items()
            if "_ASAP7_75t_" in master and master in signal}


# PORT ORDER
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def south_edge_order():
    order = []
    for port in range(4):
        order += [f"lk{port}_req_valid", f"lk{port}_req_ready"] + bus(f"lk{port}_req_data", 72)
        order += [f"lk{port}_rsp_valid", f"lk{port}_rsp_ready"] + bus(f"lk{port}_rsp_data", 56)
    order += ["miss_valid", "miss_ready"] + bus("miss_data", 64)
    order += ["fill_valid", "fill_ready"] + bus("fill_data", 96)
    order += ["inv_valid", "inv_ready"] + bus("inv_data", 64) + ["inv_done"]
    return order


def west_edge_ports():
    ports = ["clk", "rst_n", "reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_ack",
             "test_clk", "test_mode", "scan_en", "mbist_mode"]
    ports += bus("reg_addr", 8) + bus("reg_wdata", 32) + bus("reg_rdata", 32) + bus("scan_in", 18) + bus("scan_out", 18)
    return set(ports)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level's DEF and figures against the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(SIGNAL_LAYERS))
    parser.add_argument("def_file")
    parser.add_argument("figures")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters = read_lef(args.lef)
    figures = read_figures(args.figures)
    report = Report()
    if args.level == "tlb_slice":
        check_slice(design, figures, report)
    else:
        check_top(design, figures, report)
    check_chains(design, report, SYNCHRONIZER_FIRST_STAGES)
    check_layers(design, figures, report, args.level)
    check_spares(design, masters, report, args.level)
    slvt = float(figures.get("slvt_pct", "nan"))
    report.check(slvt <= SLVT_SHARE, f"SLVT cells {slvt:.1f}% of the cells (at most {SLVT_SHARE:g}%)")
    print(f"{args.level}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
