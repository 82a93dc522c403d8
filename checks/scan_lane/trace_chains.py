#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    sinks = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                sinks.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source, []).append(target)
    return cells, sinks, aliases


def follow(net, cells, sinks, aliases):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    flops = []
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            ends.append((current, inversions))
        for target in aliases.get(current, []):
            pending.append((target, inversions))
        for name, pin in sinks.get(current, []):
            cell, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(cell):
                flops.append((name, inversions))
            elif pin == "A" and BUFFER.match(cell) and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return flops, ends


def trace(chain, cells, sinks, aliases):
    net = f"scan_in[{chain}]"
    length = 0
    inverters = 0
    first = last = None
    while True:
        flops, ends = follow(net, cells, sinks, aliases)
        if len(flops) + len(ends) != 1:
            reached = [name for name, _ in flops] + [name for name, _ in ends]
            raise ValueError(f"chain {chain} after {length} flops (net {net}) reaches "
                             f"{len(reached)} scan inputs or outputs: {' '.join(reached[:4]) or 'none'}")
        if ends:
            port, inversions = ends[0]
            if port != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {port}")
            return length, inverters + inversions, first, last
        name, inversions = flops[0]
        inverters += inversions
        length += 1
        first = first or name
        last = name
        if length > len(cells):
            raise ValueError(f"chain {chain} loops")
        net = cells[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} drives no QN net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    try:
        cells, sinks, aliases = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"scan trace: {error}")
        return 1
    flop_count = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))
    print(f"scan trace: {arguments.netlist}: {len(cells)} cells, {flop_count} scan flops")

    rows = []
    failed = False
    for chain in range(arguments.chains):
        try:
            length, inverters, first, last = trace(chain, cells, sinks, aliases)
        except ValueError as error:
            print(f"scan trace: FAIL {error}")
            failed = True
            continue
        inverted = (length + inverters) % 2
        rows.append((chain, length, inverted))
        print(f"scan trace: chain {chain}: {length} flops, {inverters} inverters on the links, "
              f"output {'inverted' if inverted else 'true'}, {first} to {last}")

    on_chains = sum(length for _, length, _ in rows)
    if not failed and on_chains != flop_count:
        print(f"scan trace: FAIL {on_chains} flops on chains against {flop_count} scan flops in the netlist")
        failed = True
    if failed or not rows:
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(f"{len(rows)}\n")
        for chain, length, inverted in rows:
            handle.write(f"{chain} {length} {inverted}\n")
    print(f"scan trace: {len(rows)} chains, {on_chains} flops, table in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
