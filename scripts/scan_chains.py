#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            self.parse(statement.strip())
        self.sinks = {}
        self.drivers = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in ("X", "Y", "GCLK", "Q"):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def parse(self, statement):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.union(assign.group(1).strip(), assign.group(2).strip())
            return
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("module", "wire", "input", "output"):
            cell, name, body = instance.groups()
            self.cells[name] = cell
            self.pins[name] = {pin: net for pin, net in PIN.findall(body)}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def output(self, name, pin):
        return self.pins[name].get(pin)

    # Scan flops reached from a net through buffers and inverters, each with its inversion
    def scan_sinks(self, net):
        found, seen, stack = [], set(), [(net, 0)]
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((name, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.output(name, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.output(name, "Y"), inverted ^ 1))
        return found, seen

    # Port at the root of a clock net, through buffers, inverters and clock gates
    def clock_root(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return None
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[name]["A"]
            elif CLOCK_GATE.match(cell):
                net = self.pins[name]["CLK"]
            else:
                return None
        return None


def trace(netlist, index):
    scan_in = netlist.find(f"scan_in[{index}]")
    scan_out = netlist.find(f"scan_out[{index}]")
    chain, visited, net, inverted = [], set(), scan_in, 0
    while True:
        flops, reached = netlist.scan_sinks(net)
        ends = scan_out in reached
        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:3])
            raise ValueError(f"chain {index}: {len(flops)} scan inputs on one net ({names})")
        if flops and ends:
            raise ValueError(f"chain {index}: scan_out[{index}] taps the chain before {flops[0][0]}")
        if not flops:
            if not ends:
                raise ValueError(f"chain {index}: broken after {chain[-1] if chain else 'scan_in'}")
            return chain, inverted
        name, step = flops[0]
        if name in visited:
            raise ValueError(f"chain {index}: loops back to {name}")
        visited.add(name)
        chain.append(name)
        inverted ^= step
        net = netlist.output(name, "Q")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--args", help="plusargs file for the shift simulation")
    parser.add_argument("--order", help="every chain's flops in shift order")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    if count == 0 or not flops:
        sys.exit(f"{options.netlist}: no scan ports or no scan flops")

    # CHAINS
    errors, chains = [], []
    for index in range(count):
        try:
            chain, inverted = trace(netlist, index)
        except ValueError as error:
            errors.append(str(error))
            continue
        clocks = {netlist.clock_root(netlist.pins[name]["CLK"]) for name in chain}
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {index}: clocked by {sorted(map(str, clocks))}")
            continue
        chains.append((index, chain, inverted, clocks.pop()))

    # COVERAGE
    placed = [name for _, chain, _, _ in chains for name in chain]
    if len(placed) != len(set(placed)):
        errors.append("a scan flop lies on two chains")
    missing = sorted(flops - set(placed))
    if missing and len(chains) == count:
        errors.append(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")

    print(f"{'chain':<6} {'clock':<6} {'flops':>6} {'inverted':>8}")
    for index, chain, inverted, clock in chains:
        print(f"{index:<6} {clock:<6} {len(chain):>6} {inverted:>8}")
    print(f"{len(placed)} of {len(flops)} scan flops on {len(chains)} of {count} chains")
    if errors:
        sys.exit("\n".join(errors))

    # OUTPUTS
    if options.args:
        with open(options.args, "w") as handle:
            handle.write(f"+chains={count}\n")
            for index, chain, inverted, clock in chains:
                handle.write(f"+length_{index}={len(chain)} +inverted_{index}={inverted} +clock_{index}={clock}\n")
    if options.order:
        with open(options.order, "w") as handle:
            for index, chain, _, _ in chains:
                handle.write(f"{index} " + " ".join(chain) + "\n")


if __name__ == "__main__":
    main()
