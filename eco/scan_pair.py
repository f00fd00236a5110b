#!/usr/bin/env python3
"""Pick two neighbouring flops of a scan chain for the ECO's scan self-test, at least one of them the ECO's."""
import argparse
import sys

SCAN_FLOP = "sg13g2_sdfrbpq"


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order", help="chain order as the chain tracer writes it")
    parser.add_argument("report", help="the edit stage's report")
    parser.add_argument("out")
    options = parser.parse_args()

    # FLOPS OF THE ECO
    flops = set()
    for line in open(options.report):
        fields = line.split()
        if fields[0] == "added_cell" and fields[2].startswith(SCAN_FLOP):
            flops.add(plain(fields[1]))
        elif fields[0] == "mapped_cell" and fields[3].startswith(SCAN_FLOP):
            flops.add(plain(fields[2]))
    if not flops:
        sys.exit(f"{options.report} names no new or mapped flop")

    # NEIGHBOURS
    chains = [(fields[0], fields[1:]) for fields in (line.split() for line in open(options.order)) if fields]
    single = None
    for chain, names in chains:
        for index in range(1, len(names)):
            first, second = plain(names[index - 1]), plain(names[index])
            if first in flops and second in flops:
                pair = (chain, names[index - 1], names[index])
                break
            if second in flops and single is None:
                single = (chain, names[index - 1], names[index])
        else:
            continue
        break
    else:
        pair = single
    if pair is None:
        sys.exit(f"no flop of {options.report} follows another flop on a chain of {options.order}")
    with open(options.out, "w") as listing:
        listing.write(" ".join(pair) + "\n")
    print(f"chain {pair[0]}: {pair[1]} and {pair[2]}")


if __name__ == "__main__":
    main()
