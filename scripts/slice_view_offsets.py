#!/usr/bin/env python3
"""The slice's slow model against the session that wrote it: each chosen input's setup and hold checks, and each
chosen output's latest and earliest clock-to-output arcs, point by point at the index points of the model's own
tables. Offsets are the model less the session, so a positive offset on a check or a late arc, and a negative
one on an early arc, is a view more pessimistic than its session."""
import argparse
import bisect
import re
import sys

from analysis_common import table, write_report

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def templates_of(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found[name] = [[float(value) for value in values.split(",")]
                       for values in re.findall(r'index_\d\("([^"]*)"\)', body)]
    return found


def pin_body(text, pin):
    match = re.search(r'\n    pin\("%s"\)\s*\{(.*?)(?=\n    pin\(|\n  \}|\Z)' % re.escape(pin), text, re.S)
    if not match:
        raise ValueError(f"the model has no pin {pin}")
    return match.group(1)


def tables_of(body, templates, pin, kinds):
    """[(timing type, table kind, rows index, columns index, values)] of the pin's two-index tables."""
    found = []
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
        timing_type = re.search(r"timing_type : (\w+)", timing).group(1)
        sdf = "sdf_cond" in timing
        for kind, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S):
            if kind not in kinds:
                continue
            if template not in templates or len(templates[template]) != 2:
                raise ValueError(f"{pin}: table {kind} on template {template} without two indices")
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            found.append((timing_type, kind, sdf, templates[template][0], templates[template][1], rows))
    if not found:
        raise ValueError(f"{pin}: no {' or '.join(kinds)} table")
    return found


def on_index(index, value):
    return any(abs(point - value) < 1e-3 for point in index)


def interpolate(first, second, rows, x, y):
    """Bilinear interpolation, and extrapolation past the last points, as a timer reads a table."""
    def cell(index, value):
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return position, (value - index[position]) / (index[position + 1] - index[position])
    i, fx = cell(first, x)
    j, fy = cell(second, y)
    return ((1 - fx) * (1 - fy) * rows[i][j] + fx * (1 - fy) * rows[i + 1][j]
            + (1 - fx) * fy * rows[i][j + 1] + fx * fy * rows[i + 1][j + 1])


def read_lines(path, fields, parse):
    lines = []
    for line in open(path):
        words = line.split()
        if len(words) != fields:
            sys.exit(f"slice view offsets: unparsed line in {path}: {line.strip()}")
        try:
            lines.append(parse(words))
        except ValueError:
            sys.exit(f"slice view offsets: unparsed line in {path}: {line.strip()}")
    if not lines:
        sys.exit(f"slice view offsets: {path} is empty")
    return lines


def shifted_copy(text, pins, shift):
    """The model with every setup check of the pins asking shift ps more."""
    def shift_values(match):
        rows = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", match.group(2))
        return match.group(1) + rows + match.group(3)

    def shift_timing(match):
        timing = match.group(0)
        if "timing_type : setup_rising" not in timing:
            return timing
        return re.sub(r"(_constraint\(\w+\)\s*\{\s*values\()(.*?)(\);)", shift_values, timing, flags=re.S)

    for pin in pins:
        match = re.search(r'\n    pin\("%s"\)\s*\{.*?(?=\n    pin\(|\n  \}|\Z)' % re.escape(pin), text, re.S)
        if not match:
            sys.exit(f"slice view offsets: the model has no pin {pin}")
        body = re.sub(r"timing\(\)\s*\{.*?\n      \}", shift_timing, match.group(0), flags=re.S)
        if body == match.group(0):
            sys.exit(f"slice view offsets: {pin} has no setup check to shift")
        text = text[:match.start()] + body + text[match.end():]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--checks")
    parser.add_argument("--arrivals")
    parser.add_argument("--report")
    parser.add_argument("--points", help="every compared point, one a line")
    parser.add_argument("--tolerance", type=float, help="largest offset in ps at an index point of a check or an arc")
    parser.add_argument("--shift-setup", type=float, help="bad case: write a copy of the model to --write-model whose "
                        "setup checks at --shift-pins ask this many ps more, and stop")
    parser.add_argument("--shift-pins", default="")
    parser.add_argument("--write-model")
    args = parser.parse_args()
    if args.shift_setup is not None:
        if not args.write_model or not args.shift_pins.split():
            parser.error("--shift-setup needs --shift-pins and --write-model")
        with open(args.write_model, "w") as out:
            out.write(shifted_copy(open(args.model).read(), args.shift_pins.split(), args.shift_setup))
        return
    missing = [option for option in ("checks", "arrivals", "report", "points", "tolerance")
               if getattr(args, option) is None]
    if missing:
        parser.error("needs " + ", ".join("--" + option for option in missing))

    checks = read_lines(args.checks, 6, lambda w: (w[0], w[1], w[2], float(w[3]), float(w[4]), float(w[5])))
    arrivals = read_lines(args.arrivals, 5, lambda w: (w[0], w[1], float(w[2]), float(w[3]), float(w[4])))
    for name, side, edge, *_ in checks:
        if side not in ("setup", "hold") or edge not in ("rise", "fall"):
            sys.exit(f"slice view offsets: unknown check {side} {edge} of {name} in {args.checks}")
    text = open(args.model).read()
    templates = templates_of(text)

    failures, points = [], []
    summary = {}
    probes = []
    models = {}
    for name, side, edge, clock_slew, data_slew, session in checks:
        if name not in models:
            try:
                models[name] = tables_of(pin_body(text, name), templates, name, ("rise_constraint", "fall_constraint"))
            except ValueError as error:
                failures.append(str(error))
                models[name] = []
        found = [entry for entry in models[name]
                 if CHECKS.get(entry[0]) == side and entry[1] == f"{edge}_constraint"]
        if len(found) != 1:
            if models[name]:
                failures.append(f"{name}: {len(found)} {side} tables for a {edge} at the pin")
                models[name] = []
            continue
        _, _, _, first, second, rows = found[0]
        model = interpolate(first, second, rows, clock_slew, data_slew)
        offset = model - session
        index = on_index(first, clock_slew) and on_index(second, data_slew)
        points.append(f"{name} {side} {edge} {clock_slew:g} {data_slew:g} {session:.2f} {model:.2f} {offset:+.2f}"
                      f" {'index' if index else 'probe'}")
        if not index:
            probes.append([name, side, edge, f"{clock_slew:g}", f"{data_slew:g}", f"{session:.2f}", f"{model:.2f}",
                           f"{offset:+.2f}"])
            continue
        key = (name, side, edge)
        entry = summary.setdefault(key, {"count": 0, "low": None, "high": None, "origin": None})
        entry["count"] += 1
        if entry["low"] is None or offset < entry["low"][0]:
            entry["low"] = (offset, clock_slew, data_slew)
        if entry["high"] is None or offset > entry["high"][0]:
            entry["high"] = (offset, clock_slew, data_slew)
        if clock_slew == first[0] and data_slew == second[0]:
            entry["origin"] = offset

    def at(extreme):
        return f"{extreme[0]:+.2f} ({extreme[1]:g}, {extreme[2]:g})"

    check_rows = []
    for (name, side, edge), entry in summary.items():
        check_rows.append([name, side, edge, entry["count"], f"{entry['origin']:+.2f}", at(entry["low"]),
                           at(entry["high"])])
        worst = max(entry["low"], entry["high"], key=lambda extreme: abs(extreme[0]))
        if abs(worst[0]) > args.tolerance:
            failures.append(f"{name} {side} {edge}: the model is {worst[0]:+.2f} ps from its session at clock slew "
                            f"{worst[1]:g} ps, data slew {worst[2]:g} ps")

    # Latest arc: the largest of the pin's clock-to-output tables at the point; earliest: the smallest.
    session_arrivals = {}
    for name, side, clock_slew, load, arrival in arrivals:
        session_arrivals[name, side, clock_slew, load] = arrival
    arc_summary = {}
    for name in sorted({name for name, *_ in arrivals}):
        try:
            body = pin_body(text, name)
            arcs = tables_of(body, templates, name, ("cell_rise", "cell_fall"))
            capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", body).group(1))
        except (ValueError, AttributeError) as error:
            failures.append(str(error) if isinstance(error, ValueError) else f"{name}: no capacitance")
            continue
        for (_, side, clock_slew, load), session in sorted(session_arrivals.items()):
            if _ != name:
                continue
            readings = [interpolate(first, second, rows, clock_slew, load) for _, _, _, first, second, rows in arcs]
            model = max(readings) if side == "max" else min(readings)
            offset = model - session
            points.append(f"{name} {'late' if side == 'max' else 'early'} - {clock_slew:g} {load:g} {session:.2f} "
                          f"{model:.2f} {offset:+.2f} index")
            entry = arc_summary.setdefault((name, side), {"count": 0, "low": None, "high": None, "capacitance": capacitance})
            entry["count"] += 1
            if entry["low"] is None or offset < entry["low"][0]:
                entry["low"] = (offset, clock_slew, load)
            if entry["high"] is None or offset > entry["high"][0]:
                entry["high"] = (offset, clock_slew, load)
    arc_rows = []
    for (name, side), entry in sorted(arc_summary.items()):
        arc_rows.append([name, "late" if side == "max" else "early", entry["count"], f"{entry['capacitance']:.2f}",
                         at(entry["low"]), at(entry["high"])])
        worst = max(entry["low"], entry["high"], key=lambda extreme: abs(extreme[0]))
        if abs(worst[0]) > args.tolerance:
            failures.append(f"{name} {'late' if side == 'max' else 'early'} arc: the model is {worst[0]:+.2f} ps from "
                            f"its session at clock slew {worst[1]:g} ps, load {worst[2]:g} fF")

    if not check_rows and not arc_rows:
        failures.append("no point was compared")
    with open(args.points, "w") as out:
        out.write("pin check edge clock_slew data_slew_or_load session model offset point\n")
        out.write("\n".join(points) + "\n")
    sections = [
        f"Model {args.model} against the session that wrote it ({args.checks}, {args.arrivals}). Offsets are the "
        "model less the session in ps. A positive offset on a setup or hold check or on a late arc, or a negative "
        "one on an early arc, is a view more pessimistic than its session. Checks keep the views' derates, arcs "
        f"are taken underated. Tolerance {args.tolerance:.2f} ps at every index point.",
        "Checks at the index points (clock slew, data slew in ps):",
        table(["input", "check", "data edge", "points", "at (0, 0)", "lowest offset", "highest offset"], check_rows),
        "Clock-to-output arcs at the index points (clock slew in ps, load index in fF):",
        table(["output", "arc", "points", "pin (fF)", "lowest offset", "highest offset"], arc_rows)]
    if probes:
        sections += ["Probes between the index points, read through the table's interpolation (not held to the "
                     "tolerance):",
                     table(["input", "check", "data edge", "clock slew", "data slew", "session", "model", "offset"],
                           probes)]
    sys.exit(write_report(args.report, "Slice model writer's checks and arcs against its own session", sections,
                          failures))


if __name__ == "__main__":
    main()
