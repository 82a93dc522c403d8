#!/usr/bin/env python3

import argparse
import re
import sys

FLAVOURS = ("SL", "L", "R")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_cells(def_path):
    counts = dict.fromkeys(FLAVOURS, 0)
    physical = 0
    other = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                return counts, physical, other
            if not in_components or not text.startswith("- "):
                continue
            master = text.split()[2]
            if master.startswith(PHYSICAL):
                physical += 1
                continue
            match = CELL.search(master)
            if match:
                counts[match.group(1)] += 1
            else:
                other[master] = other.get(master, 0) + 1
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        counts, physical, other = count_cells(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"slvt {arguments.level}: cannot count: {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt {arguments.level}: no standard cells in {arguments.def_path}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"slvt {arguments.level}: {arguments.def_path}")
    print(f"slvt {arguments.level}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
          f"{total} cells counted")
    print(f"slvt {arguments.level}: left out {physical} taps, fillers and decaps, and "
          + (", ".join(f"{count} {master}" for master, count in sorted(other.items())) or "no other instances"))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt {arguments.level}: SLVT share {share:.1f}% against at most {arguments.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
