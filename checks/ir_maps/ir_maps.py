#!/usr/bin/env python3

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np
import klayout.db as db

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
PANEL = 360                                        # pixels on the longer side of a map
TEXT = 14                                          # pixels of a text line
GAP = 12
BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)                            # a pixel with no instance pin
RAMP = np.array([(20, 30, 120), (30, 120, 220), (60, 200, 180), (240, 220, 60), (240, 120, 30), (190, 20, 20)], float)


class MapError(Exception):
    pass


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise MapError(f"{path}: no limits.ir_drop_pct ({error})")


def read_drops(path, supply, ground):
    """Pin locations in um and their drops as a share of the supply in %."""
    if not path.is_file():
        raise MapError(f"{path}: missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not set(COLUMNS) <= {name.strip() for name in reader.fieldnames}:
            raise MapError(f"{path}: header {reader.fieldnames} lacks {', '.join(COLUMNS)}")
        for row in reader:
            row = {key.strip(): (value or "").strip() for key, value in row.items() if key}
            try:
                x, y, volts = (float(row[name]) for name in COLUMNS[1:])
            except (KeyError, ValueError, TypeError):
                raise MapError(f"{path}:{reader.line_num}: cannot read {row}")
            if not row["Instance"]:
                continue
            drop = volts if ground else supply - volts
            points.append((x, y, 100.0 * drop / supply))
    if not points:
        raise MapError(f"{path}: no instance pins")
    return np.array(points)


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        return report, float(report["figures"]["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise MapError(f"{path}: no power_mw figure ({error})")


def block_power(report, block):
    notes = " ".join(note for check in report.get("checks", {}).values() for note in check.get("notes", []))
    found = re.search(rf"each {re.escape(block)} counts with the ([0-9.eE+-]+) mW of its own run", notes)
    return float(found.group(1)) if found else None


# DRAWING
def colour(values, top):
    scaled = np.clip(values / top, 0, 1) * (len(RAMP) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(RAMP) - 2)
    part = (scaled - low)[..., None]
    return RAMP[low] * (1 - part) + RAMP[low + 1] * part


def raster(points, box, pixel):
    """Worst drop of each pixel, NaN where no pin lies."""
    x0, y0, x1, y1 = box
    width = max(1, int(np.ceil((x1 - x0) / pixel)))
    height = max(1, int(np.ceil((y1 - y0) / pixel)))
    worst = np.full((height, width), -np.inf)
    columns = np.clip(((points[:, 0] - x0) / pixel).astype(int), 0, width - 1)
    rows = np.clip(((y1 - points[:, 1]) / pixel).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), points[:, 2])
    worst[np.isinf(worst)] = np.nan
    return worst


def text_mask(words):
    region = db.TextGenerator.default_generator().text(words, 0.8 / TEXT)
    box = region.bbox()
    if box.empty():
        return np.zeros((TEXT, 1), bool)
    cover = region.rasterize(db.Point(box.left, box.bottom), db.Vector(1, 1), db.Vector(1, 1), box.width(), box.height())
    return np.array(cover)[::-1] > 0.5


def put_text(image, words, row, column):
    mask = text_mask(words)
    height = min(mask.shape[0], image.shape[0] - row)
    width = min(mask.shape[1], image.shape[1] - column)
    image[row:row + height, column:column + width][mask[:height, :width]] = 0


def write_png(path, image):
    height, width, _ = image.shape
    lines = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(lines, 9)) + chunk(b"IEND", b""))


def draw(rows, workloads, path):
    """One row of maps a level and rail, one column a workload, with a common scale in each row."""
    panels = []
    for title, maps in rows:
        top = max(np.nanmax(grid) for grid, _ in maps.values())
        top = top if top > 0 else 1.0
        panels.append((title, maps, top))
    column_width = max(grid.shape[1] for _, maps, _ in panels for grid, _ in maps.values())
    bar = 16
    width = GAP + len(workloads) * (column_width + GAP) + bar + 8 * TEXT
    height = GAP + sum(2 * TEXT + max(grid.shape[0] for grid, _ in maps.values()) + GAP for _, maps, _ in panels)
    image = np.full((height, width, 3), BACKGROUND, float)

    row = GAP
    for title, maps, top in panels:
        tallest = max(grid.shape[0] for grid, _ in maps.values())
        for index, workload in enumerate(workloads):
            grid, worst = maps[workload]
            column = GAP + index * (column_width + GAP)
            put_text(image, f"{title} {workload}: worst {worst:.3f}%", row, column)
            picture = np.where(np.isnan(grid)[..., None], np.array(EMPTY, float), colour(np.nan_to_num(grid), top))
            image[row + 2 * TEXT:row + 2 * TEXT + grid.shape[0], column:column + grid.shape[1]] = picture

        # scale bar
        column = GAP + len(workloads) * (column_width + GAP)
        steps = np.linspace(top, 0, tallest)[:, None].repeat(bar, 1)
        image[row + 2 * TEXT:row + 2 * TEXT + tallest, column:column + bar] = colour(steps, top)
        put_text(image, f"{top:.3f}%", row + 2 * TEXT, column + bar + 4)
        put_text(image, "0%", row + 2 * TEXT + tallest - TEXT, column + bar + 4)
        row += 2 * TEXT + tallest + GAP
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", nargs=4, action="append", required=True, metavar=("LEVEL", "LIMITS", "WORKLOAD", "FOLDER"),
                        help="a power and IR run of one level and workload")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner in V")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("LEVEL", "BLOCK_LEVEL", "MASTER"),
                        help="the block that LEVEL counts with the power of BLOCK_LEVEL's run of the same workload")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    levels = list(dict.fromkeys(level for level, _, _, _ in arguments.map))
    workloads = list(dict.fromkeys(workload for _, _, workload, _ in arguments.map))
    runs = {(level, workload): (Path(limits), Path(folder)) for level, limits, workload, folder in arguments.map}
    failures = []
    rows = []
    powers = {}
    reports = {}

    for level in levels:
        for workload in workloads:
            if (level, workload) not in runs:
                failures.append(f"{level}: no run of workload {workload}")
                continue
            try:
                reports[level, workload], powers[level, workload] = read_report(runs[level, workload][1])
            except MapError as error:
                failures.append(str(error))
                continue
            print(f"ir maps: {level} {workload}: {powers[level, workload]:.2f} mW")

    # SAME LAYOUT
    # Maps of one level are compared only if every run read the same layout.
    for level in levels:
        layouts = {}
        for workload in workloads:
            if (level, workload) in reports:
                inputs = reports[level, workload].get("inputs", {})
                layouts[workload] = {path: digest for path, digest in inputs.items() if path.endswith((".def", ".odb"))}
        if len(layouts) < 2:
            continue
        shared = set.intersection(*(set(found) for found in layouts.values()))
        differ = [path for path in shared if len({found[path] for found in layouts.values()}) > 1]
        if not shared or differ:
            failures.append(f"{level}: the runs did not read the same layout ({', '.join(differ) or 'no layout file in common'})")
        else:
            print(f"ir maps: {level}: all runs read the same {', '.join(sorted(shared))}")

    # BLOCK POWER AT THE TOP
    for level, block_level, master in arguments.block:
        for workload in workloads:
            if (level, workload) not in reports or (block_level, workload) not in powers:
                continue
            counted = block_power(reports[level, workload], master)
            own = powers[block_level, workload]
            print(f"ir maps: {level} {workload}: each {master} counts {counted} mW, its {workload} run gave {own:.4g} mW")
            if counted is None or abs(counted - own) > 0.001 * own + 0.005:
                failures.append(f"{level} {workload}: {master} counts {counted} mW, not the {own:.4g} mW of its {workload} run")

    # DROPS
    for level in levels:
        for net in arguments.nets:
            maps = {}
            for workload in workloads:
                if (level, workload) not in runs:
                    continue
                limits, folder = runs[level, workload]
                try:
                    limit = read_limit(limits)
                    points = read_drops(folder / "ir" / f"{net}.voltage.csv", arguments.supply, net in arguments.ground)
                except MapError as error:
                    failures.append(str(error))
                    continue
                worst = float(points[:, 2].max())
                at = points[points[:, 2].argmax()]
                verdict = "pass" if worst <= limit else "FAIL"
                print(f"ir maps: {level} {net} {workload}: worst drop {worst:.3f}% ({worst * arguments.supply * 10:.2f} mV) "
                      f"at ({at[0]:.1f}, {at[1]:.1f}) um against {limit}%, {verdict}")
                if worst > limit:
                    failures.append(f"{level} {net} {workload}: drop {worst:.3f}% exceeds {limit}%")
                maps[workload] = points
            if len(maps) != len(workloads):
                continue
            everything = np.vstack(list(maps.values()))
            box = (everything[:, 0].min(), everything[:, 1].min(), everything[:, 0].max(), everything[:, 1].max())
            pixel = max(box[2] - box[0], box[3] - box[1]) / PANEL
            rows.append((f"{level} {net}", {workload: (raster(points, box, pixel), float(points[:, 2].max()))
                                            for workload, points in maps.items()}))

    if rows and len(rows) == len(levels) * len(arguments.nets):
        draw(rows, workloads, Path(arguments.png))
        print(f"ir maps: {len(rows)} rows of {len(workloads)} maps in {arguments.png}")
    for failure in failures:
        print(f"ir maps: FAIL {failure}")
    if failures or not rows:
        return 1
    print("ir maps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
