#!/usr/bin/env python3
"""Copy the fan-in cones of an ECO's registers out of the patched netlist, as Tcl data for the ECO stage.

Each cone runs back from a register's input pins through combinational cells to register and macro
outputs and to ports, which the routed database also has under the same names. The gates on the way
are new cells there.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)


def read_liberty(paths):
    """Output pins of each cell, and which cells hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body,
                                   re.S):
                if pin.group(4) == "output":
                    pins.add(pin.group(2))
            outputs[name] = pins
            if re.search(r"\b(ff|latch|ff_bank|clock_gating_integrated_cell|memory)\s*[\(:]", body):
                sequential.add(name)
    return outputs, sequential


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    header = text[text.index("module "):text.index(");") + 2]
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    return cells, ports, header


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers", help="lines 'changed NAME' and 'new NAME'")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="the ECO's name, which starts every new cell and net name")
    options = parser.parse_args()

    outputs, sequential = read_liberty(options.lib)
    cells, ports, _ = read_netlist(options.netlist)

    # DRIVERS
    def drivers(netlist):
        found = {}
        for name, (master, pins) in netlist.items():
            if master not in outputs:
                sys.exit(f"{master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                bit = re.match(r"(\w+)\[(\d+)\]$", pin)
                base = bit.group(1) if bit else pin
                if pin in outputs[master] or base in outputs[master]:
                    found[net] = (name, pin)
        return found

    driver = drivers(cells)

    def source(net):
        """The leaf that a net stands for, or None where a copied gate drives it."""
        bare = net.lstrip("\\")
        port = re.match(r"(\w+)(\[\d+\])?$", bare)
        if net not in driver:
            if port and port.group(1) in ports:
                return f"port:{bare}"
            sys.exit(f"net {net} has no driver")
        name, pin = driver[net]
        if cells[name][0] in sequential:
            return f"pin:{name}:{pin}"
        return None

    # CONES
    listing = [line.split() for line in open(options.registers) if line.strip()]
    registers = [(kind, name) for kind, name in listing]
    copied = {}
    order = []
    net_names = {}

    def net_ref(net):
        leaf = source(net)
        if leaf:
            return leaf
        if net not in net_names:
            net_names[net] = f"{options.prefix}_net_{len(net_names)}"
            visit(driver[net][0])
        return f"new:{net_names[net]}"

    def visit(name):
        if name in copied:
            return
        copied[name] = f"{options.prefix}_cell_{len(copied)}"
        master, pins = cells[name]
        connections = {}
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net not in net_names:
                    net_names[net] = f"{options.prefix}_net_{len(net_names)}"
                connections[pin] = f"new:{net_names[net]}"
            else:
                connections[pin] = net_ref(net)
        order.append((copied[name], master, name, connections))

    register_lines = []
    new_registers = {name for kind, name in registers if kind == "new"}
    for kind, name in registers:
        if name not in cells:
            sys.exit(f"register {name} is not in {options.netlist}")
        master, pins = cells[name]
        # A changed register keeps its clock and reset, and only its data input moves to the new cone.
        # A new one takes its reset from the same net as a register that the release has.
        connections = {"D": net_ref(pins["D"])}
        if kind == "new":
            for pin in sorted(set(pins) - set(outputs[master]) - {"D", "CLK"}):
                like = [other for other, (_, other_pins) in sorted(cells.items())
                        if other_pins.get(pin) == pins[pin] and other not in new_registers]
                if not like:
                    sys.exit(f"no register of the release shares {name}/{pin}")
                connections[pin] = f"like:{like[0]}:{pin}"
        register_lines.append((kind, name, master, connections))

    # TCL DATA
    with open(options.output, "w") as data:
        data.write(f"# generated by eco/cones.py from {options.netlist}; do not edit\n")
        data.write("set eco_gates {\n")
        for new_name, master, original, connections in order:
            pins = " ".join(f"{pin} {ref}" for pin, ref in sorted(connections.items()))
            data.write(f"    {{{new_name} {master} {tcl_word(original)} {{{pins}}}}}\n")
        data.write("}\n")
        data.write("set eco_registers {\n")
        for kind, name, master, connections in register_lines:
            pins = " ".join(f"{pin} {ref}" for pin, ref in sorted(connections.items()))
            data.write(f"    {{{kind} {tcl_word(name)} {master} {{{pins}}}}}\n")
        data.write("}\n")

    by_unit = defaultdict(int)
    for _, master, original, _ in order:
        by_unit[original.split(".")[0]] += 1
    print(f"{len(order)} gates in the cones of {len(registers)} registers: "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))


if __name__ == "__main__":
    main()
