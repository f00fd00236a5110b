#!/usr/bin/env python3
"""Print the main figures of two sign-off reports side by side, as an RST list table."""
import argparse
import json
import sys

# figure, label, unit scale, format
ROWS = [
    ("synth_cells", "synthesized cells (files.synth)", 1, "{:,.0f}"),
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("cells_added", "cells added", 1, "{:.0f}"),
    ("cells_removed", "cells removed", 1, "{:.0f}"),
    ("cells_moved", "cells moved", 1, "{:.0f}"),
    ("cells_resized", "cells resized", 1, "{:.0f}"),
    ("nets_rerouted", "nets rerouted", 1, "{:.0f}"),
    ("registers", "registers", 1, "{:,.0f}"),
    ("setup_slack_func_slow_1p08V_125C_ns", "setup, func, slow (ns)", 1, "{:+.3f}"),
    ("setup_slack_func_typ_1p20V_25C_ns", "setup, func, typical (ns)", 1, "{:+.3f}"),
    ("setup_slack_func_fast_1p32V_m40C_ns", "setup, func, fast (ns)", 1, "{:+.3f}"),
    ("hold_slack_func_slow_1p08V_125C_ns", "hold, func, slow (ns)", 1, "{:+.3f}"),
    ("hold_slack_func_typ_1p20V_25C_ns", "hold, func, typical (ns)", 1, "{:+.3f}"),
    ("hold_slack_func_fast_1p32V_m40C_ns", "hold, func, fast (ns)", 1, "{:+.3f}"),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup, shift, slow (ns)", 1, "{:+.3f}"),
    ("setup_slack_shift_typ_1p20V_25C_ns", "setup, shift, typical (ns)", 1, "{:+.3f}"),
    ("setup_slack_shift_fast_1p32V_m40C_ns", "setup, shift, fast (ns)", 1, "{:+.3f}"),
    ("hold_slack_shift_slow_1p08V_125C_ns", "hold, shift, slow (ns)", 1, "{:+.3f}"),
    ("hold_slack_shift_typ_1p20V_25C_ns", "hold, shift, typical (ns)", 1, "{:+.3f}"),
    ("hold_slack_shift_fast_1p32V_m40C_ns", "hold, shift, fast (ns)", 1, "{:+.3f}"),
    ("power_mw", "power, workload, typical (mW)", 1, "{:.2f}"),
    ("ir_drop_pct", "static drop, worst rail (%)", 1, "{:.3f}"),
    ("ir_drop_mv", "static drop, worst rail (mV)", 1, "{:.2f}"),
    ("router_violations", "router violations", 1, "{:.0f}"),
    ("drc_violations", "DRC violations", 1, "{:.0f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
    ("vias", "vias", 1, "{:,.0f}"),
    ("clock_skew_ns", "clock skew (ns)", 1, "{:.3f}"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the earlier level")
    parser.add_argument("after", help="report.json of the later level")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    options = parser.parse_args()
    reports = [json.load(open(path)) for path in (options.before, options.after)]
    figures = [report["figures"] for report in reports]
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - figure\n     - {options.names[0]}\n     - {options.names[1]}")
    missing = []
    for key, label, scale, form in ROWS:
        cells = []
        for figure in figures:
            value = figure.get(key)
            cells.append("not measured" if value is None else form.format(value * scale))
        if all(cell == "not measured" for cell in cells):
            missing.append(key)
            continue
        print(f"   * - {label}\n     - {cells[0]}\n     - {cells[1]}")
    for report in reports:
        print(f"\n{report['name']}: {report['verdict']}", file=sys.stderr)
    if missing:
        print(f"no figure in either report: {' '.join(missing)}", file=sys.stderr)


if __name__ == "__main__":
    main()
