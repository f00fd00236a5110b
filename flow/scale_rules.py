#!/usr/bin/env python3

import argparse
import re

# Rows of the capacitance tables hold distance, coupling, fringe and resistance. The resistance
# tables (RESOVER) and every other line are copied as they are.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("out")
    parser.add_argument("scale", type=float)
    args = parser.parse_args()

    scaled = 0
    resistance = False
    with open(args.rules) as source, open(args.out, "w") as out:
        for line in source:
            header = re.match(r"Metal \d+ (\w+)", line)
            if header:
                resistance = header.group(1) == "RESOVER"
            fields = line.split()
            if not resistance and len(fields) == 4 and all(re.match(r"^[-+\d.e]+$", field) for field in fields):
                distance, coupling, fringe, ohms = fields
                line = f"{distance} {float(coupling) * args.scale:g} {float(fringe) * args.scale:g} {ohms}\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        raise SystemExit(f"scale rules: no capacitance row in {args.rules}")
    print(f"scale rules: {scaled} capacitance rows times {args.scale} in {args.out}")


if __name__ == "__main__":
    main()
