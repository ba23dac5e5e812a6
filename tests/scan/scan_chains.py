#!/usr/bin/env python3
import re
import sys

CHAINS = 7
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv")
FLOPS = re.compile(r"sg13g2_s?df")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)

    drivers = {}
    flops = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3:
            continue
        if words[0] == "assign":
            target, source = statement.split("assign", 1)[1].split("=", 1)
            drivers[net_name(target)] = ("assign", "", {"A": net_name(source)})
            continue
        if not words[0].startswith("sg13g2_"):
            continue
        cell, instance = words[0], words[1]
        pins = {name: net_name(net) for name, net in PIN.findall(statement)}
        if FLOPS.match(cell):
            flops.append(instance)
        for name in OUTPUT_PINS & pins.keys():
            drivers[pins[name]] = (cell, instance, pins)
    return drivers, flops


# The clock port behind a clock pin, through buffers, inverters and clock gates
def clock_port(drivers, net):
    for depth in range(64):
        if net not in drivers:
            return net
        cell, _, pins = drivers[net]
        if cell == "assign" or BUFFERS.match(cell) or INVERTERS.match(cell):
            net = pins["A"]
        elif "GCLK" in pins:
            net = pins["CLK"]
        else:
            return f"{net} of {cell}"
    return net


# From scan_out back to scan_in through buffers, inverters and scan flops
def trace(drivers, chain):
    clock = "clk_smp" if chain == CHAINS - 1 else "clk_core"
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    last = None
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            raise ValueError(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            raise ValueError(f"chain {chain} is broken: net {net} has no driver")
        cell, instance, pins = drivers[net]
        if cell == "assign" or BUFFERS.match(cell):
            net = pins["A"]
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins["A"]
        elif "SCD" in pins and net in (pins.get("Q"), pins.get("Q_N")):
            if net == pins.get("Q_N"):
                inversions += 1
            source = clock_port(drivers, pins["CLK"])
            if source != clock:
                raise ValueError(f"chain {chain} holds {instance}, clocked from {source}")
            length += 1
            last = last or instance
            net = pins["SCD"]
        else:
            raise ValueError(f"chain {chain} is broken: net {net} is driven by {cell} {instance}")
    return length, inversions % 2, last


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} NETLIST.v")
    drivers, flops = read_netlist(sys.argv[1])

    plusargs = []
    total = 0
    try:
        for chain in range(CHAINS):
            length, inverted, last = trace(drivers, chain)
            print(f"scan chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"ends at {last}", file=sys.stderr)
            if length == 0:
                raise ValueError(f"chain {chain} holds no flop")
            plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
            total += length
    except ValueError as error:
        sys.exit(f"scan shift FAIL: {error}")

    # Full scan
    if total != len(flops):
        sys.exit(f"scan shift FAIL: {len(flops)} flops in the netlist, {total} on the chains")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
