#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def worst_drop(path, supply, ground):
    worst = None
    count = 0
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit(f"ir_top: FAIL, {path} has no voltage table")
        for row in rows:
            if len(row) != len(header):
                sys.exit(f"ir_top: FAIL, {path}: unparsed line {row}")
            volts = float(row[-1])
            drop = volts if ground else supply - volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        sys.exit(f"ir_top: FAIL, {path} holds no pin")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description="Judge the top's own drop analysis against the limit.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--supply", type=float, required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    limit_file = work / "limit.txt"
    if not limit_file.exists():
        sys.exit("ir_top: FAIL, no limit.txt")
    limit = float(limit_file.read_text())

    failed = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = work / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"ir_top: FAIL, {path} was not written")
        (drop, instance, x, y), count = worst_drop(path, arguments.supply, ground)
        percent = 100.0 * drop / arguments.supply
        # No drop at all means that no resistance or no power was applied.
        verdict = "PASS" if 0.01 <= percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {net}: {percent:.3f}% ({drop * 1000:.2f} mV) at {instance} ({x:.3f}, {y:.3f}), "
              f"{count} pins, limit {limit}%")
    print(f"ir_top: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
