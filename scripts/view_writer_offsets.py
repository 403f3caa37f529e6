#!/usr/bin/env python3
"""The top's slow model against the session that wrote it: for each chosen output, the latest (earliest) arc of
the model at each point of its load table against the session's latest (earliest) arrival at the same external
load. The model's load index counts the pin's own capacitance, so the point at index c stands for an external
load of c less that capacitance."""
import argparse
import re
import sys

from analysis_common import table, write_report


def templates_of(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found[name] = {key: [float(value) for value in values.split(",")]
                       for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
    return found


def interpolate(points, load):
    """Linear interpolation in [(load, value)], sorted by load, within its range."""
    if not points[0][0] <= load <= points[-1][0]:
        raise ValueError(f"load {load:.2f} fF lies outside the loads {points[0][0]:.2f} to {points[-1][0]:.2f}")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_arcs(text, templates, port):
    """[(index loads, values at the smallest clock slew)] for every clock-to-output table of the pin."""
    match = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(port), text, re.S)
    if not match:
        raise ValueError(f"the model has no pin {port}")
    body = match.group(1)
    capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", body).group(1))
    arcs = []
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
        if "rising_edge" not in timing and "falling_edge" not in timing:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table_match = re.search(kind + r"\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S)
            if not table_match:
                raise ValueError(f"{port}: an arc without {kind}")
            loads = templates[table_match.group(1)]["2"]
            first_row = [float(value) for value in re.findall(r'"([^"]*)"', table_match.group(2))[0].split(",")]
            arcs.append((loads, first_row))
    if not arcs:
        raise ValueError(f"{port}: no clock-to-output arc")
    return capacitance, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    session = {}
    for line in open(args.arrivals):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("max", "min"):
            sys.exit(f"view offsets: unparsed line in {args.arrivals}: {line.strip()}")
        session.setdefault((fields[0], fields[2]), []).append((float(fields[1]), float(fields[3])))
    if not session:
        sys.exit(f"view offsets: {args.arrivals} holds no arrival")
    text = open(args.model).read()
    templates = templates_of(text)

    rows, failures = [], []
    for port in sorted({port for port, _ in session}):
        try:
            capacitance, arcs = model_arcs(text, templates, port)
        except ValueError as error:
            failures.append(str(error))
            continue
        late_points = sorted(session[port, "max"])
        early_points = sorted(session[port, "min"])
        loads = sorted({load for loads, _ in arcs for load in loads})
        for index_load in loads:
            external = index_load - capacitance
            if not late_points[0][0] <= external <= late_points[-1][0]:
                continue
            if not all(loads_of[0] <= index_load <= loads_of[-1] for loads_of, _ in arcs):
                continue
            # Each table read at the point as a timer reads it, by linear interpolation between its own loads.
            readings = [interpolate(list(zip(loads_of, values)), index_load) for loads_of, values in arcs]
            late, early = max(readings), min(readings)
            session_late = interpolate(late_points, external)
            session_early = interpolate(early_points, external)
            rows.append([port, f"{index_load:.2f}", f"{external:.2f}", f"{session_late:.2f}", f"{late:.2f}",
                         f"{late - session_late:+.2f}", f"{session_early:.2f}", f"{early:.2f}",
                         f"{early - session_early:+.2f}"])
    if not rows:
        failures.append("no table point lay within the session's loads")
    sections = [
        f"Model {args.model} against the arrivals of the session that wrote it ({args.arrivals}), derates 1, "
        "clock slew at the table's first point. The latest arc of each load point is the largest of the pin's "
        "clock-to-output tables there, the earliest the smallest; the session's arrival is interpolated at the "
        "point's external load.",
        table(["output", "index (fF)", "external (fF)", "session late", "model late", "late offset",
               "session early", "model early", "early offset"], rows)]
    sys.exit(write_report(args.report, "Model writer's arcs against its own session", sections, failures))


if __name__ == "__main__":
    main()
