#!/usr/bin/env python3
"""Write the outline, pins and obstructions of a block's LEF abstract, without its antenna figures."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    match = re.search(r"^MACRO (\S+)\n.*?^END \1$", text, re.S | re.M)
    if not match:
        sys.exit(f"lef_geometry: no MACRO in {args.lef}")
    # The antenna figures follow the routing inside the block, which may change under a fixed abstract.
    lines = [line.rstrip() for line in match.group(0).splitlines() if not line.strip().startswith("ANTENNA")]
    if not any(line.strip().startswith("PIN ") for line in lines):
        sys.exit(f"lef_geometry: no pins in {args.lef}")

    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/lef_geometry.py from the block's LEF abstract, antenna figures left out.\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
