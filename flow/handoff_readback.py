#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
LANES = 8
failures = []


def fail(message):
    failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# MANIFEST
def check_manifest(folder):
    path = folder / "MANIFEST.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path}: {error}")
        return
    listed = set()
    for row in rows:
        target = folder / row["file"]
        listed.add(target)
        if not target.is_file():
            fail(f"{row['file']}: listed but missing")
        elif target.stat().st_size != int(row["bytes"]) or sha256(target) != row["sha256"]:
            fail(f"{row['file']}: size or digest differs from the manifest")
    extra = [str(path.relative_to(folder)) for path in folder.rglob("*")
             if path.is_file() and path not in listed and path.name != "MANIFEST.csv"]
    for name in extra:
        fail(f"{name}: in the folder but not in the manifest")
    commits = {row["commit"] for row in rows}
    estimates = sum(1 for row in rows if row["note"].startswith("Estimate"))
    print(f"readback: MANIFEST.csv: {len(rows)} files, {sum(int(row['bytes']) for row in rows) / 1e6:.1f} MB, "
          f"{estimates} marked as estimates, commit {', '.join(sorted(commits))}")


# LIBERTY HEADERS
def check_liberty(folder, level, corner):
    path = folder / f"{level}_{corner}.lib"
    header = path.read_text()[:4000]
    name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", header, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", header)
    if not (name and voltage and temperature):
        fail(f"{path.name}: no library name, nom_voltage or nom_temperature in its header")
        return
    print(f"readback: {path.name}: library {name.group(1)}, {float(voltage.group(1)):.2f} V, "
          f"{float(temperature.group(1)):.0f} C")
    want_voltage, want_temperature = CORNERS[corner]
    if name.group(1) != f"{level}_{corner}":
        fail(f"{path.name}: library {name.group(1)}, not {level}_{corner}")
    if abs(float(voltage.group(1)) - want_voltage) > 1e-3 or abs(float(temperature.group(1)) - want_temperature) > 1e-3:
        fail(f"{path.name}: {voltage.group(1)} V and {temperature.group(1)} C, not the {corner} corner")


# LAYOUTS
def lef_size(path, macro):
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", path.read_text(), re.S)
    return (float(found.group(1)), float(found.group(2))) if found else None


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def child_names(layout, cell):
    return sorted(layout.cell(index).name for index in cell.each_child_cell())


def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path.name}: {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    used = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not top.bbox_per_layer(index).empty()]
    print(f"readback: {path.name}: top cell {top.name}, bounding box ({box.left:.3f}, {box.bottom:.3f}) to "
          f"({box.right:.3f}, {box.top:.3f}) um, {len(used)} layers drawn, {layout.cells()} cells")
    return layout, top


def check_gds(folder, level):
    layout, top = read_gds(folder / f"{level}.gds")
    size = lef_size(folder / f"{level}.lef", level)
    box = top.dbbox()
    if top.name != level:
        fail(f"{level}.gds: top cell {top.name}")
    if size is None or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        fail(f"{level}.gds: {box.width():.3f} x {box.height():.3f} um against the LEF's {size}")
    return layout, top


def check_lanes_in_top(folder, lane_layout, lane_top):
    layout, top = check_gds(folder, "stc_cluster")
    lane = layout.cell("stc_lane")
    if lane is None:
        fail("stc_cluster.gds: no stc_lane cell")
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "stc_lane")
    same_box = lane.dbbox() == lane_top.dbbox()
    same_shapes = own_shapes(layout, lane) == own_shapes(lane_layout, lane_top)
    same_children = child_names(layout, lane) == child_names(lane_layout, lane_top)
    print(f"readback: stc_cluster.gds: {placed} stc_lane instances; the lane cell has the lane GDS's "
          f"bounding box {'yes' if same_box else 'no'}, own shapes {'yes' if same_shapes else 'no'}, "
          f"child cells {'yes' if same_children else 'no'}")
    if placed != LANES:
        fail(f"stc_cluster.gds: {placed} stc_lane instances, not {LANES}")
    if not (same_box and same_shapes and same_children):
        fail("stc_cluster.gds: its stc_lane cell differs from stc_lane.gds")


# NETLISTS
def check_netlist(folder, level):
    path = folder / f"{level}.v"
    modules = []
    masters = Counter()
    for line in open(path):
        found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
        if found:
            modules.append(found.group(1))
            continue
        found = re.match(r"\s*([A-Za-z_\\][^\s(]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[found.group(1)] += 1
    print(f"readback: {path.name}: {len(modules)} module ({', '.join(modules)}), "
          f"{sum(masters.values())} instances of {len(masters)} cell types")
    if modules != [level]:
        fail(f"{path.name}: modules {modules}, not {level} alone")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views.")
    parser.add_argument("--handoff", required=True)
    folder = Path(parser.parse_args().handoff)

    check_manifest(folder)
    for level in ("stc_lane", "stc_cluster"):
        for corner in CORNERS:
            check_liberty(folder, level, corner)
    lane_layout, lane_top = check_gds(folder, "stc_lane")
    check_lanes_in_top(folder, lane_layout, lane_top)
    check_netlist(folder, "stc_lane")
    masters = check_netlist(folder, "stc_cluster")
    if masters["stc_lane"] != LANES:
        fail(f"stc_cluster.v: {masters['stc_lane']} stc_lane instances, not {LANES}")

    for failure in failures:
        print(f"readback: FAIL {failure}")
    if failures:
        return 1
    print("readback: manifest, Liberty headers, GDS and netlists PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
