import re
import sys
from pathlib import Path

# Usage: compare_table.py [--any-verdict] TABLE LOG...
# Every log must hold no error of a model or a compare and report every macro compared in some
# cycles with no difference, and unless --any-verdict, end its bench with BENCH PASS. The table
# gives the bench's verdict and the cycles of each macro in each run.
MACROS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_quarter", "u_fine_tmpl", "u_coarse_tmpl"]
REPORT = re.compile(r"^MODEL COMPARE (\S+): (\d+) cycles, (\d+) differences")

arguments = sys.argv[1:]
any_verdict = arguments[:1] == ["--any-verdict"]
arguments = arguments[any_verdict:]
table, logs = Path(arguments[0]), [Path(name) for name in arguments[1:]]
failures = []
rows = []
for log in logs:
    text = log.read_text(errors="replace").splitlines()
    run = log.stem
    found = {}
    for line in text:
        if match := REPORT.match(line):
            macro = [name for name in MACROS if f".{name}." in match[1]]
            if len(macro) != 1:
                failures.append(f"{run}: compare outside the seven macros: {match[1]}")
                continue
            found.setdefault(macro[0], []).append((int(match[2]), int(match[3])))
    passed = any(line.startswith("BENCH PASS") for line in text) and not any(line.startswith("BENCH FAIL") for line in text)
    if not passed and not any_verdict:
        failures.append(f"{run}: no BENCH PASS")
    errors = [line for line in text if re.match(r"^(\[\d+\] )?(%Error|ERROR: )", line)]
    if errors:
        failures.append(f"{run}: {errors[0]}")
    cycles = []
    for macro in MACROS:
        counts = found.get(macro, [])
        if len(counts) != 1:
            failures.append(f"{run}: {len(counts)} compare reports for {macro}")
            cycles.append("-")
            continue
        compared, differences = counts[0]
        if compared == 0 or differences:
            failures.append(f"{run}: {macro} compared in {compared} cycles with {differences} differences")
        cycles.append(str(compared))
    rows.append([run, "PASS" if passed else "FAIL", *cycles])

header = ["run", "bench", *MACROS]
widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
lines = ["  ".join(cell.rjust(width) if column else cell.ljust(width) for column, (cell, width) in enumerate(zip(row, widths)))
         for row in [header, *rows]]
table.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"MODEL COMPARE FAIL {failure}")
if failures or not logs:
    sys.exit(1)
print(f"MODEL COMPARE PASS: {len(logs)} runs, {len(MACROS)} macros, no difference")
