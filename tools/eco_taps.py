#!/usr/bin/env python3
"""Prove a metal-only ECO's taps: which candidate nets of the release's netlist carry their RTL signals.

eco/probes.py brings every candidate out to a port of the routed netlist, and the signal that it
must carry to the same port of the release's RTL. eqcheck compares the two. A run that finds a
difference stops looking near it, so each round drops the candidates that it found to differ and
runs again, until a round proves every remaining port equal (exit 0). A tap whose candidates all
differ, an undecided point that no later round settles, or any other end fails the step.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROBES = HERE.parent / "eco" / "probes.py"
EQUIV_JOB = HERE.parent / "scripts" / "equiv_job.py"


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


def step(command, log, cwd=None):
    if run(command, log, cwd):
        sys.exit(Path(log).read_text()[-3000:] + f"\nfailed: {' '.join(map(str, command))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True, help="the ECO's taps.toml")
    parser.add_argument("--netlist", required=True, help="the release's routed netlist, scan outputs taken off")
    parser.add_argument("--query-netlist", required=True, help="the release's routed netlist as written")
    parser.add_argument("--rtl", required=True, help="folder of the release's RTL")
    parser.add_argument("--design", required=True)
    parser.add_argument("--stages", required=True, help="the release's synthesis stages, as hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its working folder
    folder = Path(options.out).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    plan = folder / "plan.json"
    step([sys.executable, PROBES, "plan", options.taps, options.query_netlist, plan], folder / "plan.log")
    print((folder / "plan.log").read_text(), end="")
    entries = json.loads(plan.read_text())

    libraries = subprocess.run([sys.executable, EQUIV_JOB, "liberty", options.design], check=True,
                               capture_output=True, text=True).stdout.split()
    top = subprocess.run([sys.executable, EQUIV_JOB, "top", options.design], check=True, capture_output=True,
                         text=True).stdout.strip()
    shutil.copytree(options.stages, inputs / "stages")
    step([sys.executable, EQUIV_JOB, "job", "--design", options.design, "--template", HERE / "equiv_job.yaml",
          "--golden", "in/ref.v", "--candidate", "in/routed.v", "--hints", "in/stages",
          "--threads", str(options.threads), "--out", folder / "job.yaml"], folder / "job.log")
    job = (folder / "job.yaml").read_text()
    (folder / "job.yaml").write_text(job.replace("report_json:", "max_reported_differences: 500\nreport_json:"))

    dropped = set()
    undecided_before = None
    for round_number in range(1, options.rounds + 1):
        (folder / "failing.txt").write_text("".join(f"{name}\n" for name in sorted(dropped)))
        shutil.rmtree(folder / "rtl", ignore_errors=True)
        step([sys.executable, PROBES, "rtl", plan, options.rtl, folder / "rtl", "--drop", folder / "failing.txt"],
             folder / "probe_rtl.log")
        rtl_files = sorted(str(path) for path in (folder / "rtl").glob("*.sv"))
        step(["gatesyn", "ref", "--top", top, "--threads", str(options.threads),
              *[arg for library in libraries for arg in ("--lib", library)], "--remove-port", "scan_out",
              "--findings", folder / "ref.findings", "-o", inputs / "ref.v", *rtl_files], folder / "ref.log")
        step([sys.executable, PROBES, "netlist", plan, options.netlist, inputs / "routed.v", "--drop",
              folder / "failing.txt"], folder / "probe_netlist.log")
        report = folder / "report.json"
        report.unlink(missing_ok=True)
        code = run(["eqcheck", "--config", "job.yaml"], folder / f"eqcheck_{round_number}.out", cwd=folder)
        if not report.exists():
            sys.exit(f"round {round_number}: eqcheck exit {code} and no report")
        result = json.loads(report.read_text())
        shutil.copy(report, folder / f"report_{round_number}.json")
        # Without a diagnosis the report still names the first point that differs.
        diagnosis = result.get("diagnosis", {})
        failing = [point["golden"] for point in diagnosis.get("failing", [])]
        undecided = diagnosis.get("undecided", 0)
        first = re.search(r"differ at (\S+) in frame", result.get("why", ""))
        if code == 1 and not failing and first:
            failing = [first.group(1)]
        print(f"round {round_number}: {len(dropped)} candidates dropped before, {result['verdict']} (exit {code}), "
              f"{len(failing)} differ, {undecided} undecided")
        if code == 0:
            break
        if code not in (1, 2):
            sys.exit(f"round {round_number}: eqcheck exit {code}; see {folder}/eqcheck_{round_number}.out")
        outside = [name for name in failing if not name.startswith("probe_")]
        if outside:
            sys.exit(f"round {round_number}: points other than probes differ: {' '.join(outside[:10])}")
        if not failing:
            if undecided == undecided_before:
                sys.exit(f"round {round_number}: {undecided} points stay undecided")
            undecided_before = undecided
        dropped.update(failing)
        # A tap with every candidate dropped cannot pass in a later round, so the proof ends here.
        lost = [tap["name"] for tap in entries
                if all(f"probe_{tap['name']}_{index}" in dropped for index in range(len(tap["candidates"])))]
        if lost:
            (folder / "failing.txt").write_text("".join(f"{name}\n" for name in sorted(dropped)))
            sys.exit(f"round {round_number}: no candidate carries the signal of tap {', '.join(lost)}")
    else:
        sys.exit(f"no proof after {options.rounds} rounds")

    (folder / "failing.txt").write_text("".join(f"{name}\n" for name in sorted(dropped)))
    step([sys.executable, PROBES, "choose", plan, folder / "failing.txt", folder / "taps.tcl", folder / "taps.rpt"],
         folder / "choose.log")
    print((folder / "choose.log").read_text(), end="")
    print(f"taps proved in {round_number} rounds: {folder / 'taps.tcl'}")


if __name__ == "__main__":
    main()
