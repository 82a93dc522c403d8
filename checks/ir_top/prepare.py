#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the powers and bump sources for the top's own drop analysis.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the top's power run")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane run for the same workload")
    parser.add_argument("--lane-cell", default="stc_lane")
    parser.add_argument("--sources", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lane = json.loads(Path(arguments.lane_report).read_text())
    lane_mw = lane.get("figures", {}).get("power_mw")
    if not lane_mw:
        sys.exit(f"{arguments.lane_report}: no power_mw figure")

    powers = []
    lanes = 0
    with open(arguments.instances) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"{arguments.instances}: no instance, cell and total_w columns")
        for row in rows:
            if row["cell"] == arguments.lane_cell:
                powers.append((row["instance"], lane_mw / 1000.0))
                lanes += 1
            elif float(row["total_w"]) > 0.0:
                powers.append((row["instance"], float(row["total_w"])))
    if lanes == 0:
        sys.exit(f"{arguments.instances}: no instance of {arguments.lane_cell}")
    with open(out / "powers.txt", "w") as table:
        for instance, watts in powers:
            table.write(f"{{{instance}}} {watts:.6e}\n")

    sources = tomllib.loads(Path(arguments.sources).read_text()).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"{arguments.sources}: no [power] sources")
    with open(out / "sources.txt", "w") as table:
        for net, points in sources.items():
            for layer, x, y in points:
                table.write(f"{net} {layer} {x} {y}\n")

    limits = tomllib.loads(Path(arguments.limits).read_text())
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        sys.exit(f"{arguments.limits}: no ir_drop_pct")
    (out / "limit.txt").write_text(f"{limit}\n")
    total = sum(watts for _, watts in powers)
    print(f"ir_top: {len(powers)} instances, {lanes} lanes at {lane_mw:.2f} mW, {total * 1000:.1f} mW in all; "
          + ", ".join(f"{len(points)} {net} sources" for net, points in sources.items()))


if __name__ == "__main__":
    main()
