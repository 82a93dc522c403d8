import re
import sys

# The gate at the D pin of the spn_credit flop is replaced by its complement.
# The flop drives a lane output directly, so the checker meets the difference
# within a few frames of reset.
FLOP = "u_lane_in.spn_credit"
COMPLEMENTS = {
    "NOR2x1": "OR2x2", "NOR2x1p5": "OR2x2", "NOR2x2": "OR2x2",
    "OR2x2": "NOR2x1", "OR2x4": "NOR2x2",
    "NAND2x1": "AND2x2", "NAND2x1p5": "AND2x2", "NAND2x2": "AND2x2",
    "AND2x2": "NAND2x1", "AND2x4": "NAND2x2",
    "INVx1": "BUFx2", "INVx2": "BUFx2", "BUFx2": "INVx1", "BUFx3": "INVx2",
}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = re.split(r"(?<=;)\n", text)

    flop = next((cell for cell in cells if FLOP in cell and "SDFH" in cell), None)
    if flop is None:
        sys.exit(f"no scan flop {FLOP} in {source}")
    data_net = re.search(r"\.D\(([^)]+)\)", flop).group(1)

    for index, cell in enumerate(cells):
        if f".Y({data_net})" not in cell:
            continue
        match = re.match(r"(\s*)(\w+?)_ASAP7_75t_(\w+)(\s)", cell)
        if match is None or match.group(2) not in COMPLEMENTS:
            sys.exit(f"driver of {data_net} has no complement: {cell.strip()[:80]}")
        kind = match.group(2)
        cells[index] = cell.replace(f"{kind}_ASAP7_75t_", f"{COMPLEMENTS[kind]}_ASAP7_75t_", 1)
        print(f"{FLOP}: {kind} driving {data_net} is now {COMPLEMENTS[kind]}")
        open(target, "w").write("\n".join(cells))
        return
    sys.exit(f"no gate drives {data_net}")


main()
