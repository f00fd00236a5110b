#!/usr/bin/env python3
"""Find an ECO's register set: every register whose next state differs between two netlists.

The new registers are cut into free inputs of both designs. eqcheck then compares the rest register
by register. Each round cuts the registers that it found to differ, until the rest is proved equal.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CUT = HERE.parent / "eco" / "cut_registers.py"

JOB = """input_paths: [in/frozen.v, in/patched.v]
verilog_design1_top: {top}
verilog_design2_top: {top}
liberty_files: [{libraries}]
registers: paired
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
max_reported_differences: 500
budget_wall_s: 1800
threads: {threads}
report_json: report.json
log_file: eqcheck.log
"""


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--new", default="", help="regular expression for the registers that only the patch has, if any")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    options = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its working folder
    folder = Path(options.out).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in options.hold))
    (folder / "job.yaml").write_text(JOB.format(top=options.top, libraries=", ".join(options.lib),
                                                clocks=", ".join(options.clock), constants=constants,
                                                threads=options.threads))
    changed = []
    for round_number in range(1, options.rounds + 1):
        names = folder / "changed.txt"
        names.write_text("".join(name + "\n" for name in changed))
        new_cut = ["--cut", options.new] if options.new else []
        if run([sys.executable, str(CUT), options.patched, str(inputs / "patched.v"), *new_cut,
                "--names", str(names)], folder / "cut.log"):
            sys.exit((folder / "cut.log").read_text())
        if run([sys.executable, str(CUT), options.frozen, str(inputs / "frozen.v"), "--names", str(names),
                "--inputs", str(inputs / "patched.v.ports")], folder / "cut.log"):
            sys.exit((folder / "cut.log").read_text())

        report = folder / "report.json"
        report.unlink(missing_ok=True)
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=open(folder / "eqcheck.out", "w"),
                              stderr=subprocess.STDOUT).returncode
        if not report.exists():
            sys.exit(f"round {round_number}: eqcheck exit {code} and no report")
        result = json.loads(report.read_text())
        print(f"round {round_number}: {len(changed)} registers cut, {result['verdict']} (exit {code})")
        if code == 0:
            break
        failing = [point["golden"] for point in result["diagnosis"]["failing"]]
        if code not in (1, 2) or result["diagnosis"]["undecided"] or not failing:
            sys.exit(f"round {round_number}: no list of differing points; see {folder}/eqcheck.out")
        for point in failing:
            register, _, pin = point.rpartition(":")
            if pin != "data" or not register:
                sys.exit(f"round {round_number}: {point} differs, which is not a register's next state")
            if register in changed:
                sys.exit(f"round {round_number}: {register} differs again after it was cut")
            changed.append(register)
    else:
        sys.exit(f"no proof after {options.rounds} rounds")

    registers = re.findall(r"^  sg13g2_\S+ \\?(\S+)\s*\(", Path(options.patched).read_text(), re.M)
    new = [name for name in registers if options.new and re.search(options.new, name)]
    with open(folder / "registers.txt", "w") as listing:
        listing.writelines(f"changed {register}\n" for register in sorted(changed))
        listing.writelines(f"new {register}\n" for register in new)
    print(f"{len(changed)} changed registers and {len(new)} new ones; the rest proved equal")


if __name__ == "__main__":
    main()
