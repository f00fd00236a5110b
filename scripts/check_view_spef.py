#!/usr/bin/env python3
"""Hold each corner's SPEF to the view netlist net for net."""
import argparse
import re
import sys
from collections import Counter

IDENTIFIER = r"(\\\S+ |[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_nets(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module \S+ \((.*?)\);\n(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(2)
    nets = set()
    connections = Counter()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?" + IDENTIFIER + r"\s*;", re.M)
    for kind, _, high, low, name in declaration.findall(body):
        name = plain(name)
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        nets.update(bits)
        if kind != "wire":
            connections.update(bits)
    for name in re.findall(r"\.\w+\((" + r"\\\S+ |[^()\s]+" + r")\s*\)", body):
        connections[plain(name)] += 1
    for left, right in re.findall(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", body, re.M):
        connections[plain(left)] += 1
        connections[plain(right)] += 1
    return nets, connections


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key.replace("\\", "")))
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="+")
    options = parser.parse_args()
    failures = []
    try:
        nets, connections = netlist_nets(options.netlist)
        loaded = {net for net in nets if connections[net] >= 2}
        for path in options.spef:
            annotated = spef_nets(path)
            unknown = sorted(annotated - nets)
            missing = sorted(loaded - annotated)
            print(f"{path}: {len(annotated)} nets, {len(loaded)} connected nets in the netlist")
            if unknown:
                failures.append(f"{path}: {len(unknown)} nets not in the netlist, first {unknown[:3]}")
            if missing:
                failures.append(f"{path}: {len(missing)} connected nets without parasitics, first {missing[:3]}")
    except (OSError, ValueError) as error:
        failures.append(str(error))
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print("SPEF check failed")
        return 1
    print("SPEF check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
