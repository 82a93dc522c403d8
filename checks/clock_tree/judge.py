import argparse
import re
import sys
from pathlib import Path

LEVELS = ("lane", "cluster")
CORNERS = ("slow", "fast")
TARGET_ROWS = {
    "Register skew": "skew",
    "Lane arrival against the top registers": "offset",
    "Lane view against the routed lane": "view",
    "Utilization": "utilization",
}


def read_targets(path):
    text = Path(path).read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(text) if line.strip() == "Clock tree targets")
    except StopIteration:
        sys.exit(f"clock_tree: {path} has no 'Clock tree targets' section")

    # rows of the first list-table after the heading
    rows = []
    for line in text[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        cell = re.match(r"^\s*(\*\s+)?-\s+(.*)$", line)
        if cell and cell.group(1):
            rows.append([cell.group(2).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(2).strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()

    targets = {}
    for row in rows[1:]:
        if row[0] not in TARGET_ROWS:
            sys.exit(f"clock_tree: unknown target row '{row[0]}' in {path}")
        limit = re.match(r"^\D*?([0-9.]+)", row[1]) if len(row) > 1 else None
        if not limit:
            sys.exit(f"clock_tree: no limit in target row '{row[0]}' of {path}")
        targets[TARGET_ROWS[row[0]]] = float(limit.group(1))
    missing = set(TARGET_ROWS.values()) - set(targets)
    if missing:
        sys.exit(f"clock_tree: {path} gives no target for {', '.join(sorted(missing))}")
    return targets


def read_figures(folder):
    figures = {}
    for level in LEVELS:
        for corner in CORNERS:
            path = Path(folder) / f"{level}_{corner}.txt"
            if not path.exists():
                sys.exit(f"clock_tree: {path} is missing, so its session did not finish")
            values = {}
            for line in path.read_text().splitlines():
                name, value = line.split()
                values[name] = float(value)
            figures[level, corner] = values
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    targets = read_targets(args.targets)
    figures = read_figures(args.figures)
    rows = []

    def judge(name, value, limit, passed):
        rows.append((name, value, limit, passed))

    def value(level, corner, name):
        try:
            return figures[level, corner][name]
        except KeyError:
            sys.exit(f"clock_tree: {level} {corner} gives no {name}")

    for level in LEVELS:
        for corner in CORNERS:
            low = value(level, corner, "latency_min")
            high = value(level, corner, "latency_max")
            mean = value(level, corner, "latency_mean")
            count = int(value(level, corner, "registers"))
            print(f"clock_tree {level} {corner}: {count} registers, latency {low:.1f} to {high:.1f} ps, "
                  f"mean {mean:.1f} ps")
            skew = value(level, corner, "skew")
            judge(f"{level} {corner} register skew", f"{skew:.1f} ps", f"{targets['skew']:g} ps",
                  skew <= targets["skew"])

    for corner in CORNERS:
        lanes = int(value("cluster", corner, "lanes"))
        names = sorted({key.rsplit("_", 1)[0] for key in figures["cluster", corner]
                        if key.startswith("u_lane_") and key.endswith("_offset")})
        if len(names) != lanes or not lanes:
            sys.exit(f"clock_tree: cluster {corner} names {len(names)} lanes of {lanes}")
        lane_mean = value("lane", corner, "latency_mean")
        for lane in names:
            offset = value("cluster", corner, f"{lane}_offset")
            judge(f"{lane}/clk {corner} arrival and tree, from the top mean", f"{offset:+.1f} ps",
                  f"{targets['offset']:g} ps", abs(offset) <= targets["offset"])
            gap = value("cluster", corner, f"{lane}_insertion") - lane_mean
            judge(f"{lane} {corner} view insertion, from the lane mean", f"{gap:+.1f} ps",
                  f"{targets['view']:g} ps", abs(gap) <= targets["view"])

    for level in LEVELS:
        for name, label in (("utilization", "utilization of the core less macros"),
                            ("row_utilization", "utilization of the rows")):
            utilization = value(level, "slow", name)
            judge(f"{level} {label}", f"{utilization:.1f}%", f"{targets['utilization']:g}%",
                  utilization <= targets["utilization"])

    for name, shown, limit, passed in rows:
        print(f"clock_tree: {name} {shown} against {limit}: {'pass' if passed else 'FAIL'}")
    if all(row[3] for row in rows):
        print("clock_tree: PASS")
        return 0
    print(f"clock_tree: FAIL, {sum(not row[3] for row in rows)} of {len(rows)} figures miss their target")
    return 1


if __name__ == "__main__":
    sys.exit(main())
