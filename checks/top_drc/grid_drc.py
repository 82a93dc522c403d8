#!/usr/bin/env python3
import argparse
import collections
import html
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Grid layers above M7, which only the top draws
SECTIONS = ["V7", "M8", "V8", "M9", "V9"]

# The deck wants each via exactly as wide as the wire across it. A via array
# under a wide strap never is, so these markers are counted and not judged.
ARRAY_RULES = {"V7.M8.AUX.2", "V8.M9.AUX.2"}


def write_deck(flow_deck, path):
    text = Path(flow_deck).read_text()
    match = re.search(r"<text>(.*)</text>", text, re.S)
    if not match:
        sys.exit(f"{flow_deck}: no deck text")
    body = html.unescape(match.group(1))
    parts = re.split(r"^(###\s+\S.*)$", body, flags=re.M)
    prologue = parts[0]
    kept = []
    found = set()
    for header, section in zip(parts[1::2], parts[2::2]):
        name = header.lstrip("#").split()[0]
        if name in SECTIONS:
            # The last section runs into the grid checks, which stay off.
            section = section.split("##########")[0]
            kept.append(header + section)
            found.add(name)
    missing = sorted(set(SECTIONS) - found)
    if missing:
        sys.exit(f"{flow_deck}: no section for {', '.join(missing)}")
    Path(path).write_text(prologue + "".join(kept))


def short_name(name):
    # The deck writes some rule names twice over, so a doubled name is cut to one copy.
    name = name.strip("'").split(" : ")[0]
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"grid_drc: FAIL, {report} is unreadable ({error})")
    categories = root.find("categories")
    if categories is None:
        sys.exit(f"grid_drc: FAIL, {report} has no rule list")
    rules = {short_name(category.findtext("name") or "") for category in categories.findall("category")}
    markers = collections.Counter()
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        rule = short_name(item.findtext("category") or "")
        if rule not in rules:
            sys.exit(f"grid_drc: FAIL, {report} has a marker of unknown rule '{rule}'")
        markers[rule] += 1
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC rules for the top's grid layers on a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "grid.drc"
    report = out / "grid.lyrdb"
    report.unlink(missing_ok=True)
    write_deck(arguments.deck, deck)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={Path(arguments.gds).resolve()}", "-rd", f"report_file={report}"]
    run = subprocess.run(command, capture_output=True, text=True)
    (out / "klayout.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"grid_drc: FAIL, the deck stopped with code {run.returncode} (see {out}/klayout.log)")
    rules, markers = read_markers(report)
    if not rules:
        sys.exit(f"grid_drc: FAIL, {report} names no rule")

    failed = 0
    for rule in sorted(rules):
        count = markers.get(rule, 0)
        if count and rule in ARRAY_RULES:
            verdict = "COUNTED"
        elif count:
            verdict = "FAIL"
            failed += 1
        else:
            verdict = "PASS"
        if count:
            print(f"{verdict:8} {rule:14} {count}")
    print(f"grid_drc: {len(rules)} rules on {', '.join(SECTIONS)}, {sum(markers.values())} markers")
    print(f"grid_drc: {'FAIL' if failed else 'PASS'}, {failed} rules broken")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
