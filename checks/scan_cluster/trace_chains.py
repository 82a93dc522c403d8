#!/usr/bin/env python3

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = {}
        self.sinks = {}
        self.aliases = {}
        for master, instance, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    # A bus pin is written as a concatenation, most significant bit first.
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    if any(":" in bit for bit in bits):
                        raise ValueError(f"{name}: {instance}.{pin} joins a part select")
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                self.sinks.setdefault(net, []).append((instance, pin))
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(source, []).append(target)

    def flops(self):
        return {name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)}

    def next_stops(self, net, blocks):
        """Scan inputs, block chain inputs and scan outputs reached from net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for target in self.aliases.get(current, []):
                pending.append((target, inversions))
            for name, pin in self.sinks.get(current, []):
                master, pins = self.cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    stops.append(("flop", name, inversions))
                elif pin.startswith("scan_in[") and master in blocks:
                    stops.append(("block", (name, pin), inversions))
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return stops


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return {name: Module(name, body) for name, body in MODULE.findall(text)}


def trace(module, chain, block_chains):
    """Length, inversions and the block chains passed on the way from scan_in[chain] to scan_out[chain]."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    flops = []
    passed = []
    while True:
        stops = module.next_stops(net, block_chains)
        if len(stops) != 1:
            reached = [str(stop[1]) for stop in stops]
            raise ValueError(f"{module.name} chain {chain} after {length} flops (net {net}) reaches "
                             f"{len(reached)} scan inputs or outputs: {' '.join(reached[:4]) or 'none'}")
        kind, place, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            if place != f"scan_out[{chain}]":
                raise ValueError(f"{module.name} chain {chain} ends on {place}")
            return length, inversions, flops, passed
        if kind == "flop":
            flops.append(place)
            length += 1
            if length > len(module.cells):
                raise ValueError(f"{module.name} chain {chain} loops")
            net = module.cells[place][1].get("QN")
            if net is None:
                raise ValueError(f"{module.name} chain {chain}: {place} drives no QN net")
            # The flop drives QN, the complement of what it stores.
            inversions += 1
            continue
        instance, pin = place
        master, pins = module.cells[instance]
        index = int(pin[len("scan_in["):-1])
        if index not in block_chains[master]:
            raise ValueError(f"{module.name} chain {chain} enters {instance}.{pin}, which starts no chain")
        block_length, block_inversions = block_chains[master][index]
        length += block_length
        inversions += block_inversions
        passed.append((instance, index))
        net = pins.get(f"scan_out[{index}]")
        if net is None:
            raise ValueError(f"{module.name} chain {chain}: {instance}.scan_out[{index}] is open")


def trace_all(module, count, block_chains):
    rows = {}
    failures = []
    for chain in range(count):
        try:
            rows[chain] = trace(module, chain, block_chains)
        except ValueError as error:
            failures.append(str(error))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--block", required=True, help="netlist of the hardened block under the top")
    parser.add_argument("--block-chains", type=int, required=True)
    parser.add_argument("--instances", type=int, required=True, help="copies of the block at the top")
    parser.add_argument("--top-chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--block-out", required=True, help="chain table of the block")
    arguments = parser.parse_args()

    try:
        block_modules = read_modules(arguments.block)
        top_modules = read_modules(arguments.top)
    except (OSError, ValueError) as error:
        print(f"scan trace: FAIL {error}")
        return 1
    if len(block_modules) != 1 or len(top_modules) != 1:
        print(f"scan trace: FAIL expected one module a netlist, found {sorted(block_modules)} and {sorted(top_modules)}")
        return 1
    block = next(iter(block_modules.values()))
    top = next(iter(top_modules.values()))
    failed = False

    # BLOCK CHAINS
    rows, failures = trace_all(block, arguments.block_chains, {})
    for failure in failures:
        print(f"scan trace: FAIL {failure}")
    on_chains = sum(row[0] for row in rows.values())
    block_flops = len(block.flops())
    print(f"scan trace: {block.name}: {len(block.cells)} cells, {block_flops} scan flops, "
          f"{len(rows)} chains of {sorted({row[0] for row in rows.values()})} flops")
    if failures or on_chains != block_flops:
        print(f"scan trace: FAIL {block.name}: {on_chains} flops on chains against {block_flops} scan flops")
        return 1
    block_chains = {block.name: {chain: (row[0], row[1]) for chain, row in rows.items()}}
    with open(arguments.block_out, "w") as handle:
        handle.write(f"{len(rows)}\n")
        for chain, (length, inversions, _, _) in sorted(rows.items()):
            handle.write(f"{chain} {length} {inversions % 2}\n")

    # TOP CHAINS
    instances = sorted(name for name, (master, _) in top.cells.items() if master == block.name)
    if len(instances) != arguments.instances:
        print(f"scan trace: FAIL {top.name} holds {len(instances)} copies of {block.name}, not {arguments.instances}")
        return 1
    count = arguments.instances * arguments.block_chains + arguments.top_chains
    rows, failures = trace_all(top, count, block_chains)
    for failure in failures:
        print(f"scan trace: FAIL {failure}")
        failed = True

    passed = {}
    top_on_chains = 0
    for chain, (length, inversions, flops, blocks_passed) in sorted(rows.items()):
        top_on_chains += len(flops)
        for instance, index in blocks_passed:
            passed.setdefault((instance, index), []).append(chain)
        # Lane i, chain j must come out at scan port i*C + j, and the top's own
        # chains at the ports after them.
        if chain < arguments.instances * arguments.block_chains:
            expected = [(f"u_lane_{chain // arguments.block_chains}", chain % arguments.block_chains)]
            if blocks_passed != expected or flops:
                print(f"scan trace: FAIL chain {chain} passes {blocks_passed} and {len(flops)} top flops, "
                      f"expected {expected} alone")
                failed = True
        elif blocks_passed:
            print(f"scan trace: FAIL top chain {chain} passes {blocks_passed}")
            failed = True
    for instance in instances:
        for index in range(arguments.block_chains):
            if len(passed.get((instance, index), [])) != 1:
                print(f"scan trace: FAIL {instance} chain {index} lies on top chains {passed.get((instance, index), [])}")
                failed = True
    top_flops = len(top.flops())
    if not failures and top_on_chains != top_flops:
        print(f"scan trace: FAIL {top_on_chains} top flops on chains against {top_flops} scan flops in {top.name}")
        failed = True
    if failed or len(rows) != count:
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(f"{count}\n")
        for chain, (length, inversions, flops, blocks_passed) in sorted(rows.items()):
            handle.write(f"{chain} {length} {inversions % 2}\n")
    for chain, (length, inversions, flops, blocks_passed) in sorted(rows.items()):
        through = " ".join(f"{instance}[{index}]" for instance, index in blocks_passed) or f"{len(flops)} top flops"
        print(f"scan trace: chain {chain}: {length} flops, output {'inverted' if inversions % 2 else 'true'}, through {through}")
    total = sum(row[0] for row in rows.values())
    print(f"scan trace: {count} chains, {total} flops ({top_flops} top, "
          f"{arguments.instances} x {block_flops} in {block.name}), table in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
