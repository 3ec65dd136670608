#!/usr/bin/env python3
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    return text.strip().lstrip("\\") if text else None


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name.lstrip("\\"), pin, connections)
    return drivers


# walk back from scan_out[c] through buffers and scan flops to scan_in[c]
def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    while True:
        if net == f"scan_in[{chain}]":
            return flops[::-1], inverted, None
        if net.startswith("scan_in["):
            return flops, inverted, f"reaches {net} after {len(flops)} flops"
        if re.fullmatch(r"[0-9]*'b[01]", net):
            return flops, inverted, f"{flops[-1] if flops else 'scan_out'} is tied to {net} after {len(flops)} flops"
        if net not in drivers:
            return flops, inverted, f"net {net} has no driver after {len(flops)} flops"
        cell, name, pin, connections = drivers[net]
        if "SCD" in connections:
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = connections["SCD"]
        elif PASS_CELL.match(cell):
            inverted ^= "inv" in cell
            net = connections["A"]
        else:
            return flops, inverted, f"{net} is driven by {cell} {name} after {len(flops)} flops"
        if net is None:
            return flops, inverted, f"{name} has an open input after {len(flops)} flops"


def main():
    netlist, plusargs = sys.argv[1:3]
    drivers = read_netlist(netlist)
    broken = 0
    arguments = []
    for chain in range(CHAINS):
        flops, inverted, fault = trace(drivers, chain)
        length = len(flops)
        if fault:
            print(f"chain {chain:2d}: broken, {fault} from scan_out")
            broken += 1
            length = 0
        else:
            print(f"chain {chain:2d}: {length} flops{', inverted' if inverted else ''}")
        arguments.append(f"+length{chain}={length} +inverted{chain}={int(inverted)}")
    with open(plusargs, "w") as out:
        out.write("\n".join(arguments) + "\n")
    if broken:
        print(f"scan-check: {broken} of {CHAINS} chains cannot be traced in {netlist}")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
