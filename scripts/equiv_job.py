#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", re.M)
PLACEHOLDER = re.compile(r"@(\w+)@")


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


# The slow corner views, as synthesis and placement read them
def liberty_files(design):
    if design["platform"] != "ihp-sg13g2":
        sys.exit(f"no Liberty layout known for {design['platform']}")
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [f"{root}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    files += [f"{root}/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"missing Liberty: {' '.join(missing)}")
    return files


# Ports that the functional mode's constraints hold by case analysis
def held_inputs(design):
    held = {}
    for sdc in design["flow"]["sdc"]:
        with open(sdc) as handle:
            for value, port in CASE_ANALYSIS.findall(handle.read()):
                held[port] = int(value)
    if not held:
        sys.exit(f"no port is held by case analysis in {' '.join(design['flow']['sdc'])}")
    return held


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(options):
    design = read_design(options.design)
    values = {
        "TOP": design["top"],
        "GOLDEN": options.golden,
        "CANDIDATE": options.candidate,
        "HINTS": options.hints,
        "LIBERTY": yaml_list(liberty_files(design)),
        "CLOCKS": yaml_list(clock["port"] for clock in design["clocks"]),
        "CONSTANTS": "{" + ", ".join(f"{port}: {value}" for port, value in held_inputs(design).items()) + "}",
        "THREADS": str(options.threads),
    }
    with open(options.template) as handle:
        template = handle.read()
    unknown = sorted(set(PLACEHOLDER.findall(template)) - set(values))
    if unknown:
        sys.exit(f"{options.template}: no value for {' '.join(unknown)}")
    with open(options.out, "w") as handle:
        handle.write(PLACEHOLDER.sub(lambda match: values[match.group(1)], template))


# The ports become internal wires, so whatever still reads or drives them stays connected.
def strip_ports(options):
    with open(options.source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in options.ports:
        stripped = re.sub(rf",\s*{port}\b(?!\[)", "", header, count=1)
        if stripped == header:
            stripped = re.sub(rf"\b{port}\b\s*,", "", header, count=1)
        if stripped == header:
            sys.exit(f"{options.source}: {port} is not a port")
        header = stripped
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{port}\s*;)", r"\1wire\2",
                              text[header_end:], count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{options.source}: no output declaration of {port}")
        text = header + text
        header_end = len(header)
    with open(options.target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Stage an equivalence check from design.json.")
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="print the top module")
    top.add_argument("design")

    liberty = commands.add_parser("liberty", help="print the Liberty files")
    liberty.add_argument("design")

    job = commands.add_parser("job", help="fill the job template")
    job.add_argument("--design", required=True)
    job.add_argument("--template", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--hints", required=True)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--out", required=True)

    strip = commands.add_parser("strip", help="copy a flat netlist without some output ports")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("ports", nargs="+")

    options = parser.parse_args()
    if options.command == "top":
        print(read_design(options.design)["top"])
    elif options.command == "liberty":
        print(" ".join(liberty_files(read_design(options.design))))
    elif options.command == "job":
        write_job(options)
    else:
        strip_ports(options)


if __name__ == "__main__":
    main()
