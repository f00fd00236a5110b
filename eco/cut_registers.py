#!/usr/bin/env python3
"""Cut registers out of a flat netlist, so that their outputs become free inputs named after them."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def port_name(register):
    name = register.lstrip("\\").strip().split("$")[0]
    return "cut_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", action="append", default=[], help="regular expression on register names")
    parser.add_argument("--names", help="file of register names to cut, one a line; each must be found")
    parser.add_argument("--inputs", help="file of port names that must exist; missing ones are added unread")
    options = parser.parse_args()

    patterns = [re.compile(pattern) for pattern in options.cut]
    names = set(open(options.names).read().split()) if options.names else set()
    text = open(options.netlist).read()
    header_end = text.index(");", text.index("module ")) + 2

    # CUT
    ports = []
    assigns = []
    found = set()
    pieces = []
    position = header_end
    for match in INSTANCE.finditer(text, header_end):
        name = match.group(2).strip().lstrip("\\")
        if name not in names and not any(pattern.search(name) for pattern in patterns):
            continue
        pins = dict(PIN.findall(match.group(3)))
        if "Q" not in pins or "CLK" not in pins:
            sys.exit(f"{name} is not a register")
        found.add(name)
        ports.append(port_name(name))
        assigns.append(f"  assign {pins['Q'].strip()} = {ports[-1]};\n")
        pieces.append(text[position:match.start()])
        position = match.end()
    pieces.append(text[position:])
    missing = names - found
    if missing:
        sys.exit("not found: " + " ".join(sorted(missing)))
    if options.cut and not any(pattern.search(name) for name in found for pattern in patterns):
        sys.exit("no register matches " + " ".join(options.cut))

    # UNREAD INPUTS
    if options.inputs:
        for port in open(options.inputs).read().split():
            if port not in ports:
                ports.append(port)

    head = text[:header_end - 2] + "".join(f", {port}" for port in ports) + ");"
    body = "".join(pieces)
    end = body.rindex("endmodule")
    declarations = "".join(f"  input {port};\n" for port in ports)
    body = "\n" + declarations + body[:end] + "".join(assigns) + body[end:]
    with open(options.output, "w") as netlist:
        netlist.write(head + body)
    with open(options.output + ".ports", "w") as listing:
        listing.write("".join(port + "\n" for port in ports))
    print(f"{options.output}: {len(assigns)} registers cut, {len(ports) - len(assigns)} unread inputs added")


if __name__ == "__main__":
    main()
