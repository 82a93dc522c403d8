import argparse
import json

# The released design's description: the frozen one with the files of the K5
# patch taken from the patched copies.
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--patched", nargs="+", required=True, help="patched copies, replacing rtl/ files of the same name")
parser.add_argument("--out", required=True)
args = parser.parse_args()

copies = {path.rsplit("/", 1)[-1]: path for path in args.patched}
design = json.load(open(args.design))
replaced = 0


def swap(files):
    global replaced
    result = []
    for path in files:
        name = path.rsplit("/", 1)[-1]
        if path.startswith("rtl/") and name in copies:
            result.append(copies[name])
            replaced += 1
        else:
            result.append(path)
    return result


design["files"] = swap(design["files"])
if "bench" in design:
    design["bench"]["files"] = swap(design["bench"]["files"])
if replaced < len(copies):
    raise SystemExit(f"k5 design: {len(copies)} patched files, {replaced} replaced in {args.design}")
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
