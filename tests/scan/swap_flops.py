#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)")


def statement(text, name):
    start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"no instance {name}")
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of the first two flops of a chain.")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order as the chain tracer writes it")
    parser.add_argument("chain", type=int)
    parser.add_argument("out")
    options = parser.parse_args()

    with open(options.order) as handle:
        chains = {int(fields[0]): fields[1:] for fields in (line.split() for line in handle)}
    first, second = chains[options.chain][:2]
    with open(options.netlist) as handle:
        text = handle.read()

    # The later statement is edited first, so the earlier one keeps its offsets.
    spans = sorted([statement(text, first), statement(text, second)], reverse=True)
    nets = [SCAN_INPUT.search(text, start, end).group(1) for start, end in spans]
    for (start, end), net in zip(spans, reversed(nets)):
        # An escaped name ends at white space, so a space is kept before the parenthesis.
        replacement = f".SCD({net} )" if net.startswith("\\") else f".SCD({net})"
        body = SCAN_INPUT.sub(lambda match: replacement, text[start:end], count=1)
        text = text[:start] + body + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"chain {options.chain}: swapped the scan inputs of {first} and {second}")


if __name__ == "__main__":
    main()
