"""Turn a VCD of the input pins into a trace of clk cycles, and compare two traces.

A trace line is written for every time at which a pin changes: the clk cycle (rising clk edges
so far), the time and each pin that changed, with its new value. Two traces are equal when
every line is.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def read_vcd(path):
    names = {}
    scope = []
    changes = []
    time = 0
    in_header = True
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names[words[3]] = words[4]
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            token = words[0]
            if token.startswith("#"):
                time = int(token[1:])
            elif token.startswith("$"):
                continue
            elif token[0] in "bBrR":
                changes.append((time, names[words[1]], token[1:].lower()))
            elif token[0] in "01xXzZ":
                changes.append((time, names[token[1:]], token[0].lower()))
            else:
                raise SystemExit(f"{path}: unparsed line {line.strip()!r}")
    if in_header:
        raise SystemExit(f"{path}: no end of the definitions")
    if not names:
        raise SystemExit(f"{path}: no signal")
    return names, changes


def trace_lines(changes, clock):
    cycle = 0
    clock_level = "x"
    lines = []
    index = 0
    while index < len(changes):
        time = changes[index][0]
        step = {}
        while index < len(changes) and changes[index][0] == time:
            step[changes[index][1]] = changes[index][2]
            index += 1
        if clock in step:
            if clock_level == "0" and step[clock] == "1":
                cycle += 1
            clock_level = step[clock]
        pins = " ".join(f"{name}={value}" for name, value in sorted(step.items()))
        lines.append(f"{cycle} {time} {pins}")
    return lines, cycle


def write(args):
    names, changes = read_vcd(args.vcd)
    if args.clock not in names.values():
        raise SystemExit(f"{args.vcd}: no pin {args.clock}")
    lines, cycles = trace_lines(changes, args.clock)
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    digest = hashlib.sha256(text.encode()).hexdigest()
    print(f"{args.out}: {len(set(names.values()))} pins, {len(changes)} changes, {cycles} clk cycles, sha256 {digest}")


def compare(args):
    base = Path(args.base).read_text().splitlines()
    new = Path(args.new).read_text().splitlines()
    if not base or not new:
        raise SystemExit("an empty trace")
    for number, (old_line, new_line) in enumerate(zip(base, new)):
        if old_line != new_line:
            print(f"TRACE DIFFERS at line {number + 1}: clk cycle {old_line.split()[0]} in {args.base}")
            print(f"  {args.base}: {old_line[:200]}")
            print(f"  {args.new}: {new_line[:200]}")
            sys.exit(1)
    if len(base) != len(new):
        print(f"TRACE DIFFERS in length: {len(base)} lines in {args.base}, {len(new)} in {args.new}")
        sys.exit(1)
    print(f"TRACE EQUAL: {len(base)} lines, {base[-1].split()[0]} clk cycles, last change at {base[-1].split()[1]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write_command = commands.add_parser("write")
    write_command.add_argument("vcd")
    write_command.add_argument("--clock", default="clk")
    write_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("base")
    compare_command.add_argument("new")
    args = parser.parse_args()
    write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    main()
