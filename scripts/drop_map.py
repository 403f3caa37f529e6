#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PIXELS_PER_UM = 1.5
MARGIN = 16
TITLE_BAND = 30
BAR_HEIGHT = 18
TEXT_SIZE = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (215, 215, 215)
SLICE = (242, 242, 242)
OUTLINE = (90, 90, 90)

# Colour scale from no drop to the top of the scale
SCALE = np.array([(30, 40, 130), (30, 130, 190), (60, 190, 120), (230, 215, 50), (240, 120, 30), (180, 20, 20)], float)

# 5 x 7 glyphs, one number a row, bit 4 leftmost
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), " ": (0,) * 7,
    "A": (14, 17, 17, 31, 17, 17, 17), "D": (30, 17, 17, 17, 17, 17, 30), "E": (31, 16, 16, 30, 16, 16, 31),
    "I": (14, 4, 4, 4, 4, 4, 14), "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "m": (0, 0, 26, 21, 21, 17, 17),
}


class MapError(Exception):
    pass


def read_rail(path, net):
    if not os.path.isfile(path):
        raise MapError(f"no file {path}")
    points = []
    names = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None:
            raise MapError(f"{path} is empty")
        if header != HEADER:
            raise MapError(f"{path} line 1: header {','.join(header)}, expected {','.join(HEADER)}")
        for row in rows:
            try:
                point = [float(field) for field in row[3:]] if len(row) == len(HEADER) and row[1] == net else []
            except ValueError:
                point = []
            if len(point) != 3 or not all(math.isfinite(value) for value in point):
                raise MapError(f"{path} line {rows.line_num}: unparsed: {','.join(row)}")
            points.append(point)
            names.append(row[0])
    if not points:
        raise MapError(f"{path} has a header but no points")
    return np.array(points), names


def read_outline(path):
    if not os.path.isfile(path):
        raise MapError(f"no file {path}")
    name = units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and name and units:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                return name, units, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
    raise MapError(f"{path}: no DESIGN, UNITS or DIEAREA ahead of the components")


def read_slices(top_def, slice_def):
    slice_name, _, slice_die = read_outline(slice_def)
    _, units, die = read_outline(top_def)
    width, height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    slices = []
    section = False
    statement = []
    with open(top_def) as source:
        for line in source:
            words = line.split()
            if not section:
                section = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if len(words) < 3 or words[2] != slice_name:
                continue
            at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if not at:
                raise MapError(f"{top_def}: {words[1]} is not placed")
            x, y, orientation = float(words[at[0] + 2]) / units, float(words[at[0] + 3]) / units, words[at[0] + 5]
            across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
            slices.append((words[1], x, y, x + across, y + up))
    if not slices:
        raise MapError(f"{top_def} places no {slice_name}")
    return die, slices


def colours(values, scale_top):
    position = np.clip(values / scale_top, 0, 1) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    share = (position - low)[..., None]
    return (SCALE[low] * (1 - share) + SCALE[low + 1] * share).astype(np.uint8)


def draw_text(image, x, y, text, colour=BLACK, size=TEXT_SIZE):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    left, top = x + column * size, y + row * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def text_width(text, size=TEXT_SIZE):
    return 6 * size * len(text) - size


def draw_box(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def draw_ring(image, x, y, radius, colour, width):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - x, rows - y)
    image[(distance >= radius - width) & (distance < radius)] = colour


def fill_gaps(values, steps):
    """Spreads each pixel's value into empty neighbours, so that the rows of cells read as an area."""
    height, width = values.shape
    for _ in range(steps):
        padded = np.pad(values, 1, constant_values=np.nan)
        around = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        values = np.where(np.isnan(values), np.fmax.reduce(around, axis=0), values)
    return values


def draw_panel(image, origin, title, points, drops, die, slices, scale_top):
    left, top_edge = origin
    draw_text(image, left, top_edge + 6, title)
    map_top = top_edge + TITLE_BAND
    height, width = (round((die[3] - die[1]) * PIXELS_PER_UM), round((die[2] - die[0]) * PIXELS_PER_UM))

    def pixel(x, y):
        column = np.clip(((x - die[0]) * PIXELS_PER_UM).astype(int), 0, width - 1)
        row = np.clip(((die[3] - y) * PIXELS_PER_UM).astype(int), 0, height - 1)
        return column, row

    # Cells of the top
    inside = np.zeros(len(drops), bool)
    for _, x0, y0, x1, y1 in slices:
        inside |= (points[:, 0] > x0) & (points[:, 0] < x1) & (points[:, 1] > y0) & (points[:, 1] < y1)
    values = np.full((height, width), np.nan)
    columns, rows = pixel(points[~inside, 0], points[~inside, 1])
    np.fmax.at(values, (rows, columns), drops[~inside])
    values = fill_gaps(values, 2)
    panel = np.where(np.isnan(values)[..., None], np.array(EMPTY, np.uint8), colours(np.nan_to_num(values), scale_top))
    image[map_top:map_top + height, left:left + width] = panel

    # Slices, each of which the drop analysis of the top sees at one point
    for _, x0, y0, x1, y1 in slices:
        (c0, c1), (r1, r0) = pixel(np.array([x0, x1]), np.array([y0, y1]))
        image[map_top + r0:map_top + r1 + 1, left + c0:left + c1 + 1] = SLICE
        draw_box(image, left + c0, map_top + r0, left + c1, map_top + r1, OUTLINE)
    columns, rows = pixel(points[inside, 0], points[inside, 1])
    for column, row, drop in zip(columns, rows, drops[inside]):
        image[map_top + row - 6:map_top + row + 7, left + column - 6:left + column + 7] = BLACK
        image[map_top + row - 5:map_top + row + 6, left + column - 5:left + column + 6] = colours(np.array(drop), scale_top)
    draw_box(image, left - 1, map_top - 1, left + width, map_top + height, BLACK)

    # Worst point
    worst = int(np.argmax(drops))
    (column,), (row,) = pixel(points[worst:worst + 1, 0], points[worst:worst + 1, 1])
    draw_ring(image, left + column, map_top + row, 16, BLACK, 3)
    draw_ring(image, left + column, map_top + row, 13, WHITE, 2)
    label = f"WORST {drops[worst]:.2f} mV AT ({points[worst, 0]:.1f}, {points[worst, 1]:.1f})"
    draw_text(image, left + width - text_width(label), top_edge + 6, label)
    return map_top + height, worst


def draw_scale(image, left, top, width, scale_top, step):
    bar = colours(np.linspace(0, scale_top, width), scale_top)
    image[top:top + BAR_HEIGHT, left:left + width] = bar[None, :, :]
    draw_box(image, left - 1, top - 1, left + width, top + BAR_HEIGHT, BLACK)
    ticks = round(scale_top / step)
    for tick in range(ticks + 1):
        x = left + round(tick * (width - 1) / ticks)
        image[top + BAR_HEIGHT:top + BAR_HEIGHT + 6, x] = BLACK
        figure = f"{tick * step:g}"
        draw_text(image, min(max(x - text_width(figure) // 2, 0), image.shape[1] - text_width(figure)),
                  top + BAR_HEIGHT + 10, figure)
    draw_text(image, left + width - text_width("mV"), top + BAR_HEIGHT + 30, "mV")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Picture of the top's static drop from sign-off's voltage files")
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the top's drop analysis")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the same run")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--slice-def", required=True, help="the slice's final DEF, for its outline")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at the corner of the analysis (V)")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    try:
        die, slices = read_slices(arguments.top_def, arguments.slice_def)
        vdd_points, vdd_names = read_rail(arguments.vdd, "VDD")
        vss_points, vss_names = read_rail(arguments.vss, "VSS")
    except MapError as error:
        print(f"drop map failed: {error}", file=sys.stderr)
        return 1
    rails = [("VDD DROP, mV", vdd_points, vdd_names, (arguments.supply - vdd_points[:, 2]) * 1000),
             ("VSS RISE, mV", vss_points, vss_names, vss_points[:, 2] * 1000)]

    # A scale of 1, 2 or 5 steps from 0 to above the worst of both rails
    most = max(drops.max() for *_, drops in rails)
    step = next(step for step in (scale * 10.0 ** power for power in range(-3, 4) for scale in (1, 2, 5))
                if most / step <= 8)
    scale_top = step * max(1, math.ceil(most / step - 1e-9))

    width = round((die[2] - die[0]) * PIXELS_PER_UM)
    height = round((die[3] - die[1]) * PIXELS_PER_UM)
    image = np.full((MARGIN + 2 * (TITLE_BAND + height + MARGIN) + BAR_HEIGHT + 52, width + 2 * MARGIN, 3), 255, np.uint8)
    top = 4
    for title, points, names, drops in rails:
        bottom, worst = draw_panel(image, (MARGIN, top), title, points, drops, die, slices, scale_top)
        print(f"{title.split(',')[0]}: worst {drops[worst]:.2f} mV at {names[worst]} ({points[worst, 0]:.3f}, "
              f"{points[worst, 1]:.3f}), {len(drops)} points, median {np.median(drops):.2f} mV")
        top = bottom + MARGIN
    draw_scale(image, MARGIN, top + 4, width, scale_top, step)
    write_png(arguments.png, image)
    print(f"{len(slices)} slices, scale 0 to {scale_top:g} mV, picture {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
