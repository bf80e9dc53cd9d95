#!/usr/bin/env python3
import re
import sys

CHAINS = 12
BALANCE = 0.05

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    drivers = {}
    flops = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low, port = declaration
        bits = range(int(low), int(high) + 1) if high else [None]
        for bit in bits:
            net = port if bit is None else f"{port}[{bit}]"
            drivers[net] = ("input", port, {})
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(pins))
        name = name.lstrip("\\")
        if cell.startswith("SDF"):
            flops.add(name)
        for output in ("Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"):
            if output in pins:
                drivers[pins[output]] = (cell, name, pins)
    return drivers, flops


def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    members = []
    inversions = 0
    while True:
        source = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if source:
            return int(source.group(1)), members[::-1], inversions, None
        if net not in drivers:
            return None, members[::-1], inversions, f"net {net} has no driver"
        cell, name, pins = drivers[net]
        if cell == "input":
            return None, members[::-1], inversions, f"{net} is an input port, not a chain link"
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("DLL") or cell.startswith("DHL"):
            net = pins["D"]
        elif cell.startswith("SDF"):
            if name in members:
                return None, members[::-1], inversions, f"loop at {name}"
            members.append(name)
            inversions += 1
            net = pins["SI"]
        else:
            return None, members[::-1], inversions, f"{net} is driven by {cell} {name}, not by a chain link"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py NETLIST OUTPUT.svh")
    netlist, output = sys.argv[1:]
    drivers, flops = read_netlist(netlist)
    if not flops:
        sys.exit(f"no scan flops in {netlist}")

    # CHAINS
    lengths = []
    inverts = []
    seen = {}
    errors = []
    for chain in range(CHAINS):
        source, members, inversions, error = trace(drivers, chain)
        if error:
            errors.append(f"chain {chain}: {error}")
        elif source != chain:
            errors.append(f"chain {chain}: scan_out[{chain}] is fed from scan_in[{source}]")
        for flop in members:
            if flop in seen:
                errors.append(f"chain {chain}: {flop} is also on chain {seen[flop]}")
            seen[flop] = chain
        lengths.append(len(members))
        inverts.append(inversions % 2)
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        print(f"CHAIN {chain:2d} {len(members):5d} flops, {'inverting' if inversions % 2 else 'non-inverting'}, {first} to {last}")

    # COVERAGE AND BALANCE
    missing = flops - set(seen)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else 1.0
    print(f"SCAN {len(seen)} of {len(flops)} scan flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)} ({100 * spread:.1f}% apart, target {100 * BALANCE:.0f}%)")
    if spread > BALANCE:
        errors.append(f"chain lengths are {100 * spread:.1f}% apart")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)

    with open(output, "w") as header:
        header.write(f"// Written by checks/scan_shift.py from {netlist}\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")


if __name__ == "__main__":
    main()
