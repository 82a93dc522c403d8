#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

COLUMNS = ("file", "source", "what", "made_by", "run", "note")
MANIFEST = ("file", "what", "bytes", "sha256", "commit", "made_by", "note")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return f"{head}-dirty" if changed else head


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit(f"handoff: FAIL, {path} has columns {reader.fieldnames}, not {', '.join(COLUMNS)}")
        rows = list(reader)
    names = [row["file"] for row in rows]
    if len(set(names)) != len(names):
        sys.exit(f"handoff: FAIL, {path} names a file twice")
    return rows


# SIGN-OFF RUNS
# A file taken from a run folder is handed off only if that run analysed the
# layout of this build, so every DEF or database that the run read must still
# have the digest that the run recorded.
def judge_run(folder, digests):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, KeyError, ValueError) as error:
        return None, [f"{path}: no verdict or inputs ({error})"]
    layouts = {name: recorded for name, recorded in inputs.items() if name.endswith((".def", ".odb"))}
    if not layouts:
        return verdict, [f"{path}: the run names no layout among its inputs"]
    problems = []
    for name, recorded in layouts.items():
        if not Path(name).is_file():
            problems.append(f"{folder} read {name}, which is missing")
            continue
        if name not in digests:
            digests[name] = sha256(name)
        if digests[name] != recorded:
            problems.append(f"{folder} read another {name} ({recorded[:12]}, now {digests[name][:12]})")
    return verdict, problems


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest.")
    parser.add_argument("--table", required=True, help="CSV of the files to hand off")
    parser.add_argument("--out", required=True, help="hand-off folder, empty or new")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    out = Path(arguments.out)
    if out.exists() and any(out.iterdir()):
        sys.exit(f"handoff: FAIL, {out} is not empty")
    head = commit()

    problems = []
    digests = {}
    runs = {}
    for row in rows:
        if row["run"] and row["run"] not in runs:
            runs[row["run"]] = judge_run(row["run"], digests)
            problems += runs[row["run"]][1]
        source = Path(row["source"])
        if not source.is_file():
            problems.append(f"{row['file']}: {source} is missing")
        elif source.stat().st_size == 0:
            problems.append(f"{row['file']}: {source} is empty")
    if problems:
        for problem in problems:
            print(f"handoff: FAIL {problem}")
        return 1

    # COPY AND MANIFEST
    entries = []
    for row in rows:
        target = out / row["file"]
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(row["source"], target)
        made_by = row["made_by"]
        if row["run"]:
            made_by += f", run folder {row['run']} ({runs[row['run']][0]})"
        entries.append({"file": row["file"], "what": row["what"], "bytes": target.stat().st_size,
                        "sha256": sha256(target), "commit": head, "made_by": made_by, "note": row["note"]})

    with open(out / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=MANIFEST, lineterminator="\n")
        writer.writeheader()
        writer.writerows(entries)

    total = sum(entry["bytes"] for entry in entries)
    for folder, (verdict, _) in runs.items():
        print(f"handoff: {folder}: {verdict}, read this build's layout")
    print(f"handoff: {len(entries)} files, {total / 1e6:.1f} MB, commit {head}, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
