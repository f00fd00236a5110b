#!/usr/bin/env python3
"""Probe ports for a metal-only ECO's taps.

A tap is an existing net of the release's netlist that the edit connects to. Each tap in the
ECO's taps.toml names the RTL signal that it must carry and a query for its candidate nets. This
script writes a copy of the release's RTL with each signal brought out to a port of the top, and
a copy of the netlist with each candidate brought out to a port of the same name, so that an
equivalence run of the two shows which candidates carry the signal.

    probes.py plan TAPS.toml NETLIST PLAN.json     the candidates of each tap
    probes.py rtl PLAN.json RTL_DIR OUT_DIR [--drop FILE]
                                                   the RTL with a port for each candidate
    probes.py netlist PLAN.json NETLIST OUT.v [--drop FILE]
                                                   the netlist with the same ports
    probes.py choose PLAN.json FAILING.txt TAPS.tcl REPORT
                                                   the proved candidates of each tap
"""
import collections
import itertools
import json
import re
import sys
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "X", "Q_N", "L_HI", "L_LO"}
SUPPLY_PINS = {"VDD", "VSS"}
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
PASS_THROUGH = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(Path(path).read_text()):
            master, name, body = match.groups()
            name = unescape(name)
            pins = {pin: unescape(net.strip()) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, pattern):
        # Only * is a wildcard, since names hold brackets
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
        names = sorted(name for name in self.cells if regex.match(name))
        if len(names) != 1:
            sys.exit(f"{pattern} matches {len(names)} cells of the netlist, not one")
        return names[0]

    def pin_net(self, cell, pin):
        master, pins = self.cells[cell]
        if pin not in pins:
            sys.exit(f"{cell} ({master}) has no connected pin {pin}")
        return pins[pin]

    def driver_cell(self, net):
        if net not in self.driver:
            sys.exit(f"net {net} has no driving cell")
        return self.driver[net][0]

    # Outputs of the inverters that NET feeds
    def inverses(self, net):
        return [pins["Y"] for cell, _ in self.loads.get(net, [])
                for master, pins in [self.cells[cell]] if INVERTER.match(master) and "Y" in pins]

    # The same value behind plain buffers and inverter pairs
    def copies(self, net):
        found = [net]
        for current in found:
            following = [pins.get("X") for cell, _ in self.loads.get(current, [])
                         for master, pins in [self.cells[cell]] if PASS_THROUGH.match(master)]
            following += [twice for once in self.inverses(current) for twice in self.inverses(once)]
            for out in following:
                if out and out not in found:
                    found.append(out)
        return found

    # Nets in the fan-in of NET, register outputs included, up to DEPTH gates back
    def cone(self, net, depth):
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                cell, _ = self.driver[current]
                master, pins = self.cells[cell]
                if REGISTER.match(master) or master.startswith("RM_"):
                    continue
                for pin, source in pins.items():
                    if pin in SUPPLY_PINS or pin in OUTPUT_PINS or source in found:
                        continue
                    found.append(source)
                    following.append(source)
            frontier = following
        return found

    # Outputs of the cells that NET feeds
    def fanout(self, net):
        nets = []
        for cell, _ in self.loads.get(net, []):
            master, pins = self.cells[cell]
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and out not in nets:
                    nets.append(out)
        return nets


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else "\\" + net + " "


# QUERIES
# A query starts at a cell's pin and may step back through drivers: "cell:pin", then ">PIN"
# for each step to the driving cell's input PIN.
def walk(netlist, path):
    start, *steps = path.split(">")
    cell, pin = start.rsplit(":", 1)
    net = netlist.pin_net(netlist.find(cell), pin)
    for step in steps:
        net = netlist.pin_net(netlist.driver_cell(net), step)
    return net


def candidates(netlist, query):
    kind = query["kind"]
    net = walk(netlist, query["at"])
    if kind == "net":
        nets = netlist.copies(net)
    elif kind == "cone":
        nets = netlist.cone(net, query["depth"])
    elif kind == "fanout":
        nets = [net]
        for _ in range(query.get("depth", 1)):
            nets += [out for item in nets for copy in netlist.copies(item) for out in netlist.fanout(copy)
                     if out not in nets]
    elif kind == "inverse":
        nets = [inverse for copy in netlist.copies(net) for inverse in netlist.inverses(copy)]
    elif kind == "inputs":
        cell = netlist.driver_cell(net)
        nets = [source for pin, source in netlist.cells[cell][1].items()
                if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS]
    else:
        sys.exit(f"query kind {kind} not understood")
    # Constants and the spare cells' own nets are no taps
    nets = [item for item in nets if not item.startswith(("1'b", "spare_"))]
    if query.get("pairs"):
        return [list(pair) for pair in itertools.combinations(nets, 2)]
    return [[item] for item in nets]


def plan(options):
    taps = tomllib.loads(Path(options.taps).read_text())["tap"]
    netlist = Netlist(options.netlist)
    entries = []
    for tap in taps:
        found = candidates(netlist, tap["query"])
        if not found:
            sys.exit(f"tap {tap['name']}: the query finds no net")
        entries.append({**tap, "candidates": found})
        print(f"{tap['name']}: {len(found)} candidates")
    Path(options.out).write_text(json.dumps(entries, indent=1) + "\n")


# PROBE PORTS
def port_name(tap, index):
    return f"probe_{tap['name']}_{index}"


# The candidate's value: one net, or the AND of two, each possibly inverted by a leading "!"
def net_term(net):
    if net.startswith("!"):
        return "~" + escape(net[1:])
    return escape(net)


def candidate_expression(nets):
    return " & ".join(net_term(net) for net in nets)


# The opening of the port list, after any parameter list
def module_header(text, module):
    return re.search(rf"^module\s+{module}\b\s*(?:#\((?:[^()]|\([^()]*\))*\)\s*)?\(\s*\n", text, re.M)


def add_module_ports(text, module, ports):
    header = module_header(text, module)
    if not header:
        sys.exit(f"no ANSI header of module {module}")
    declarations = "".join(f"    output logic {port},\n" for port, _ in ports)
    text = text[:header.end()] + declarations + text[header.end():]
    body = "".join(f"    assign {port} = {expression};\n" for port, expression in ports)
    end = text.rindex("endmodule")
    return text[:end] + "    // PROBES\n" + body + "\n" + text[end:]


def write_rtl(options):
    entries = json.loads(Path(options.plan).read_text())
    source = Path(options.rtl)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    files = {path.name: path.read_text() for path in sorted(source.glob("*.sv"))}
    by_module = collections.defaultdict(list)
    top_ports = []
    connections = collections.defaultdict(list)
    dropped = set(Path(options.drop).read_text().split()) if options.drop else set()
    for tap in entries:
        inner = f"probe_{tap['name']}"
        by_module[tap["module"]].append((inner, f"({tap['rtl']})"))
        connections[tap["instance"]].append(f".{inner} ({inner}_w)")
        for index in range(len(tap["candidates"])):
            if port_name(tap, index) not in dropped:
                top_ports.append((port_name(tap, index), f"{inner}_w"))
    for name, text in files.items():
        for module, ports in by_module.items():
            if re.search(rf"^module\s+{module}\b", text, re.M):
                text = add_module_ports(text, module, ports)
        files[name] = text
    top_name = options.top
    top_file = next(name for name, text in files.items() if re.search(rf"^module\s+{top_name}\b", text, re.M))
    text = files[top_file]
    for instance, items in connections.items():
        match = re.search(rf"\b{instance}\s*\(\s*\n", text)
        if not match:
            sys.exit(f"no instance {instance} in {top_name}")
        text = text[:match.end()] + "".join(f"        {item},\n" for item in items) + text[match.end():]
    wires = "".join(f"    logic probe_{tap['name']}_w;\n" for tap in entries)
    header = module_header(text, top_name)
    declarations = "".join(f"    output logic {port},\n" for port, _ in top_ports)
    text = text[:header.end()] + declarations + text[header.end():]
    ports_end = text.index("\n);", header.end()) + 3
    text = text[:ports_end] + "\n\n    // PROBES\n" + wires + text[ports_end:]
    body = "".join(f"    assign {port} = {wire};\n" for port, wire in top_ports)
    end = text.rindex("endmodule")
    text = text[:end] + "    // PROBES\n" + body + "\n" + text[end:]
    files[top_file] = text
    for name, text in files.items():
        (out / name).write_text(text)


def write_netlist(options):
    entries = json.loads(Path(options.plan).read_text())
    text = Path(options.netlist).read_text()
    dropped = set(Path(options.drop).read_text().split()) if options.drop else set()
    ports = []
    for tap in entries:
        for index, nets in enumerate(tap["candidates"]):
            if port_name(tap, index) not in dropped:
                ports.append((port_name(tap, index), candidate_expression(nets)))
    header = re.search(rf"^module\s+{options.top}\s*\(", text, re.M)
    if not header:
        sys.exit(f"no module {options.top} in {options.netlist}")
    text = text[:header.end()] + "".join(f"{port},\n    " for port, _ in ports) + text[header.end():]
    first_declaration = re.search(r"^\s*(input|output)\b", text[header.end():], re.M)
    at = header.end() + first_declaration.start()
    text = text[:at] + "".join(f" output {port};\n" for port, _ in ports) + text[at:]
    end = text.index("endmodule", at)
    text = text[:end] + "".join(f" assign {port} = {expression};\n" for port, expression in ports) + text[end:]
    Path(options.out).write_text(text)


# PROVED CANDIDATES
# A candidate stands if the equivalence run did not list its port as differing or undecided.
# The edit takes, of the standing candidates of a tap, the one that suits it best.
def choose(options):
    entries = json.loads(Path(options.plan).read_text())
    failing = set(Path(options.failing).read_text().split())
    lines = ["# Generated by eco/probes.py from the tap proof; do not edit"]
    report = []
    missing = []
    for tap in entries:
        standing = [nets for index, nets in enumerate(tap["candidates"]) if port_name(tap, index) not in failing]
        report.append(f"tap {tap['name']}: {len(tap['candidates'])} candidates, {len(standing)} proved equal to "
                      f"{tap['module']}: {tap['rtl']}")
        if not standing:
            missing.append(tap["name"])
            continue
        for nets in standing:
            report.append(f"  proved {' & '.join(nets)}")
        proved = " ".join("{" + " ".join(nets) + "}" for nets in standing)
        lines.append(f"set tap({tap['name']}) {{{proved}}}")
    Path(options.taps_tcl).write_text("\n".join(lines) + "\n")
    Path(options.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if missing:
        sys.exit(f"no candidate carries the signal of tap {', '.join(missing)}")


def main():
    import argparse
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    arguments = {
        "plan": ["taps", "netlist", "out"],
        "rtl": ["plan", "rtl", "out"],
        "netlist": ["plan", "netlist", "out"],
        "choose": ["plan", "failing", "taps_tcl", "report"],
    }
    for name, positional in arguments.items():
        command = commands.add_parser(name)
        for argument in positional:
            command.add_argument(argument)
        if name in ("rtl", "netlist"):
            command.add_argument("--top", default="fre_top")
            command.add_argument("--drop", help="file of ports left out, as found to differ")
    options = parser.parse_args()
    {"plan": plan, "rtl": write_rtl, "netlist": write_netlist, "choose": choose}[options.command](options)


if __name__ == "__main__":
    main()
