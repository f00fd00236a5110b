#!/usr/bin/env python3
"""One-term changes of the clock-gate enables, in a test copy of the RTL, and their verdicts."""
import argparse
import csv
import re
import shutil
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_runs import bench_runs, report  # noqa: E402

PACKAGE = "fre_enable_change_pkg"


@dataclass
class Change:
    """A term of one enable expression, stuck at 1 or with a term ORed to it.

    The expression is the right side of `assign NET`, of `NET <=`, or the enable port of
    instance NET, as given by `kind`. `instance` is the gate's path from that scope, and
    `gates` the gate names below fre_top that the expression serves.
    """
    file: str
    kind: str
    net: str
    term: str
    added: str
    instance: str
    gates: list
    run: str
    reason: str
    site: int = 0

    def text(self):
        if self.added:
            return f"{self.term}, OR {self.added} added"
        return f"{self.term} stuck at 1"


def indexed(pattern, count):
    return [pattern.format(index) for index in range(count)]


WORKLOAD = "the workload exercises the term outside the rule's busy edges"
HELD = ("the held results of the tiled runs stall the output with the next beat offered, which the term needs; "
        "the stall runs' random res_ready offers no beat to a stalled output")
MBIST = "only the memory test run starts the engine and raises mbist_done"

CHANGES = [
    # EDGE SAMPLER
    Change("fre_edge.sv", "assign", "ray_clock_en", "start", "points_done", "u_ray_gate",
           ["u_edge.u_ray_gate"], "workload", WORKLOAD),
    Change("fre_edge.sv", "assign", "center_clock_en", "start_run", "running", "u_center_gate",
           ["u_edge.u_center_gate"], "workload", WORKLOAD),

    # FIT CLUSTER
    Change("fre_fit.sv", "assign", "control_clock_en", "point_ready", "done", "u_control_gate",
           ["u_fit.u_control_gate"], "workload", WORKLOAD),
    Change("fre_fit.sv", "assign", "setup_clock_en", "start", "running", "u_setup_gate",
           ["u_fit.u_setup_gate"], "workload", WORKLOAD),
    Change("fre_alu.sv", "assign", "result_clock_en", "writes", "", "u_result_gate",
           ["u_fit.u_alu.u_result_gate"], "workload", WORKLOAD),
    Change("fre_fit.sv", "port", "u_field_gate", "field_write[f]", "field_write[(f + 1) % 9]", "u_field_gate",
           indexed("u_fit.g_field[{}].u_field_gate", 9), "workload", WORKLOAD),
    Change("fre_fit.sv", "port", "u_measured_gate", "slot_q == 2'(s)", "", "u_measured_gate",
           indexed("u_fit.g_measured[{}].u_measured_gate", 4), "workload", WORKLOAD),
    Change("fre_regfile.sv", "port", "u_clock_gate", "hit_port1[e]", "write_enable[1]", "u_clock_gate",
           indexed("u_fit.u_regfile.g_entry_clock[{}].u_clock_gate", 32), "workload", WORKLOAD),
    Change("fre_mac.sv", "assign", "stage1_valid", "(is_multiply || is_load || is_read)", "", "u_stage1_gate",
           ["u_fit.u_mac.u_stage1_gate"], "workload", WORKLOAD),
    Change("fre_mac.sv", "assign", "accumulator_enable", "!stage2_read", "", "u_accumulator_gate",
           ["u_fit.u_mac.u_accumulator_gate"], "workload", WORKLOAD),
    Change("fre_mac.sv", "port", "u_result_gate", "read_valid", "accumulator_enable", "u_result_gate",
           ["u_fit.u_mac.u_result_gate"], "workload", WORKLOAD),
    Change("fre_divsqrt.sv", "assign", "datapath_enable", "state != HOLD", "", "u_datapath_gate",
           ["u_fit.u_divsqrt.u_datapath_gate"], "workload", WORKLOAD),

    # CORRELATOR
    Change("fre_corr.sv", "assign", "search_clock_en", "(active_lanes != 4'd0)", "sums_valid", "u_search_gate",
           ["u_corr.u_search_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "image_low_clock_en", "token[2].image_read", "sums_valid", "u_image_low_gate",
           ["u_corr.u_image_low_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "image_high_clock_en", "fine_q", "", "u_image_high_gate",
           ["u_corr.u_image_high_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "template_high_clock_en", "fine_q", "", "u_template_high_gate",
           ["u_corr.u_template_high_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "buffer_high_clock_en", "token[3].shift_pixel", "sums_valid",
           "u_buffer_high_gate", ["u_corr.u_buffer_high_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "buffer_low_clock_en", "fine_q", "", "u_buffer_low_gate",
           ["u_corr.u_buffer_low_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "window_low_clock_en", "broadcast_mac", "sums_valid", "u_window_low_gate",
           ["u_corr.u_window_low_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "assign", "window_high_clock_en", "fine_q", "", "u_window_high_gate",
           ["u_corr.u_window_high_gate"], "workload", WORKLOAD),
    Change("fre_corr.sv", "port", "u_lane", "lane_holding", "(phase != IDLE)", "u_lane.u_clock_gate",
           indexed("u_corr.g_lane[{}].u_lane.u_clock_gate", 7), "workload", WORKLOAD),

    # SCORE UNIT
    Change("fre_score.sv", "assign", "score_clock_en", "abort_q", "done", "u_score_gate",
           ["u_score.u_score_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "template_clock_en", "square_pending", "(state != IDLE)", "u_template_gate",
           ["u_score.u_template_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "peak_clock_en", "score_valid", "(state != IDLE)", "u_peak_gate",
           ["u_score.u_peak_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "result_clock_en", "template_normal", "subpixel", "u_result_gate",
           ["u_score.u_result_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "variance_clock_en", "template_normal", "subpixel", "u_variance_gate",
           ["u_score.u_variance_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "numerator_clock_en", "numerator_normal", "subpixel", "u_numerator_gate",
           ["u_score.u_numerator_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "advance_clock_en", "run", "", "u_advance_gate",
           ["u_score.u_advance_gate"], "workload", WORKLOAD),
    Change("fre_score.sv", "assign", "divider_clock_en", "run", "", "u_divider_gate",
           ["u_score.u_divider_gate"], "workload", WORKLOAD),

    # REGISTERS
    Change("fre_regs.sv", "assign", "control_clock_en", "word[4:0] == 5'd3", "", "u_control_gate",
           ["u_regs.u_control_gate"], "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "edge_min_clock_en", "word[4:0] == 5'd4", "", "u_edge_min_gate",
           ["u_regs.u_edge_min_gate"], "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "score_min_clock_en", "word[4:0] == 5'd5", "", "u_score_min_gate",
           ["u_regs.u_score_min_gate"], "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "origin_clock_en", "word[1:0] == 2'd0", "", "u_origin_gate",
           indexed("u_regs.g_slot[{}].u_origin_gate", 4), "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "nominal_x_clock_en", "word[1:0] == 2'd1", "", "u_nominal_x_gate",
           indexed("u_regs.g_slot[{}].u_nominal_x_gate", 4), "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "nominal_y_clock_en", "word[1:0] == 2'd2", "", "u_nominal_y_gate",
           indexed("u_regs.g_slot[{}].u_nominal_y_gate", 4), "workload", WORKLOAD),
    Change("fre_regs.sv", "assign", "memory_clock_en", "memory_take", "take", "u_memory_gate",
           ["u_regs.u_memory_gate"], "workload", WORKLOAD),

    # INGEST
    Change("fre_ingest.sv", "assign", "unit_clock_en", "start", "pix_valid", "u_unit_gate",
           ["u_ingest.u_unit_gate"], "workload", WORKLOAD),
    Change("fre_ingest.sv", "port", "u_gate", "write_row_phase != 2'd3", "", "u_gate",
           indexed("u_ingest.g_pair[{}].u_gate", 16), "workload", WORKLOAD),

    # RESULTS
    Change("fre_results.sv", "assign", "output_clock_en", "output_free", "", "u_output_gate",
           ["u_results.u_output_gate"], "apb,tiled,apb_release", HELD),
    Change("fre_results.sv", "assign", "spare_clock_en", "~output_free", "", "u_spare_gate",
           ["u_results.u_spare_gate"], "workload", WORKLOAD),

    # MEMORY TEST
    Change("fre_mbist.sv", "assign", "engine_clock_en", "pending", "mbist_done", "u_engine_gate",
           ["u_mbist.u_engine_gate"], "mbist", MBIST),

    # MEMORY WRAPPERS
    Change("fre_sram_512x64.sv", "nonblocking", "dout_clock_en", "ren", "", "u_dout_gate",
           ["u_bank0.u_dout_gate", "u_bank1.u_dout_gate", "u_bank2.u_dout_gate", "u_bank3.u_dout_gate",
            "u_fine_tmpl.u_dout_gate"], "workload", WORKLOAD),
    Change("fre_sram_256x32.sv", "nonblocking", "dout_clock_en", "ren", "", "u_dout_gate",
           ["u_quarter.u_dout_gate"], "workload", WORKLOAD),
    Change("fre_sram_256x16.sv", "nonblocking", "dout_clock_en", "ren", "", "u_dout_gate",
           ["u_coarse_tmpl.u_dout_gate"], "workload", WORKLOAD),
]

# The change of gate g_pair[12] is the sign-off's mutant 96 (seed 1), which the own bench missed.

PACKAGE_TEXT = f"""// Generated by tests/gates/enable_changes.py: selects one enable change of the test copy.
package {PACKAGE};

  function automatic bit selected(string scope, string below, string change);
    string name = "";
    int dots = 0;
    int first = 0;
    void'($value$plusargs("enable_change=%s", name));
    foreach (scope[index])
      if (scope[index] == "." && dots < 2) begin
        dots++;
        first = index + 1;
      end
    if ({{scope.substr(first, scope.len() - 1), ".", below}} != name)
      return 1'b0;
    $display("enable change %s: %s", name, change);
    return 1'b1;
  endfunction

endpackage
"""


def find_expression(text, change):
    """Span of the enable expression and the offset of the line that its statement starts on."""
    net = re.escape(change.net)
    if change.kind == "assign":
        matches = list(re.finditer(rf"^[ \t]*assign\s+{net}\s*=\s*(.*?);", text, re.M | re.S))
    elif change.kind == "nonblocking":
        matches = list(re.finditer(rf"\b{net}\s*<=\s*(.*?);", text, re.S))
    elif change.kind == "port":
        matches = list(re.finditer(rf"^[ \t]*\w+\s+{net}\s*\((?:(?!\);).)*?\.enable\s*\(", text, re.M | re.S))
    else:
        raise ValueError(change.kind)
    if len(matches) != 1:
        raise LookupError(f"{len(matches)} statements for {change.kind} {change.net} in {change.file}")
    if change.kind != "port" and not re.search(
            rf"\b{re.escape(change.instance)}\s*\((?:(?!\);).)*?\.enable\s*\(\s*{net}\s*\)", text, re.S):
        raise LookupError(f"{change.net} is not the enable of {change.instance} in {change.file}")
    match = matches[0]
    if change.kind == "port":
        start = match.end()
        depth = 1
        end = start
        while depth:
            if end >= len(text):
                raise LookupError(f"unbalanced enable port of {change.net} in {change.file}")
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        span = (start, end - 1)
        line = match.start()
    else:
        span = match.span(1)
        line = text.rfind("\n", 0, match.start()) + 1
        if change.kind == "nonblocking":
            line = text.rfind("\n", 0, text.rfind("always", 0, match.start())) + 1
    return span, line


def term_pattern(term):
    before = r"(?<![\w'])" if re.match(r"[\w]", term) else ""
    after = r"(?!\w)" if re.search(r"\w$", term) else ""
    return re.compile(before + re.escape(term) + after)


def apply_change(text, change):
    span, line = find_expression(text, change)
    expression = text[span[0]:span[1]]
    found = list(term_pattern(change.term).finditer(expression))
    if len(found) != 1:
        raise LookupError(f"term '{change.term}' found {len(found)} times in '{expression.strip()}' "
                          f"({change.file} {change.net})")
    select = f"enable_change_{change.site}"
    new = f"({change.term}) || ({change.added})" if change.added else "1'b1"
    changed = expression[:found[0].start()] + f"({select} ? {new} : {change.term})" + expression[found[0].end():]
    indent = re.match(r"[ \t]*", text[line:]).group(0)
    declaration = (f"{indent}bit {select};\n"
                   f"{indent}initial {select} = {PACKAGE}::selected($sformatf(\"%m\"), \"{change.instance}\", "
                   f"\"{change.text()}\");\n\n")
    text = text[:span[0]] + changed + text[span[1]:]
    return text[:line] + declaration + text[line:]


def write_copy(rtl, out):
    rtl, out = Path(rtl), Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.sv"):
        old.unlink()
    texts = {path.name: path.read_text() for path in sorted(rtl.glob("*.sv"))}
    for site, change in enumerate(CHANGES):
        change.site = site
        if change.file not in texts:
            raise LookupError(f"no {change.file} in {rtl}")
        texts[change.file] = apply_change(texts[change.file], change)
    for name, text in texts.items():
        if any(change.file == name for change in CHANGES):
            text = f"// Test copy made by tests/gates/enable_changes.py with enable changes selected at run time.\n{text}"
        (out / name).write_text(text)
    (out / f"{PACKAGE}.sv").write_text(PACKAGE_TEXT)


def change_of(gate):
    owners = [change for change in CHANGES if gate in change.gates]
    if len(owners) != 1:
        raise LookupError(f"{len(owners)} enable changes for gate {gate}")
    return owners[0]


def plan(args):
    runs = dict(bench_runs(args.design))
    for gate in args.gates:
        change = change_of(gate)
        if change.run not in runs:
            raise LookupError(f"run {change.run} of gate {gate} is not in {args.design}")
        print(gate, runs[change.run])


def read_misses(path):
    misses = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                gate, _, reason = line.partition(" ")
                misses[gate] = reason.strip()
    return misses


def verdict(gate, log):
    """Verdict and first error of one run with the change of `gate` selected."""
    if not log.exists():
        return "miss", "no log"
    lines = log.read_text(errors="replace").splitlines()
    applied = [line for line in lines if line.startswith(f"enable change {gate}: ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    first = errors[0] if errors else ""
    if len(applied) != 1:
        return "broken", f"{len(applied)} enable changes of that name in the copy"
    if not errors:
        if any(line.startswith("BENCH PASS") for line in lines):
            return "miss", "the run passed"
        return "miss", "no error and no bench verdict (crash or time-out)"
    if f" gate {gate}: " not in first:
        return "miss", first
    return "caught", first


def table(args):
    misses = read_misses(args.misses)
    checked = set(args.gates)
    problems = []
    rows = []
    for change in CHANGES:
        for gate in change.gates:
            if gate not in checked:
                rows.append([gate, change.text(), "", "", "not run", "the gate has no idle rule"])
                continue
            result, first = verdict(gate, Path(args.logs) / f"{gate}.log")
            if result == "caught" and gate in misses:
                problems.append(f"{gate} is listed as a miss but its change was caught")
            if result == "miss" and gate in misses:
                result, first = "listed miss", f"{misses[gate]} ({first})"
            elif result != "caught":
                problems.append(f"{gate}: {result}, {first}")
            rows.append([gate, change.text(), change.run, change.reason, result, first])
    for gate in args.gates:
        try:
            change_of(gate)
        except LookupError as error:
            problems.append(str(error))
    if verdict("u_none.u_none_gate", Path(args.unselected))[0] != "broken":
        problems.append(f"a run without the gate's change in the copy was not refused ({args.unselected})")
    for gate in misses:
        if gate not in checked:
            problems.append(f"listed miss {gate} is not a checked gate")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "changed term", "run", "why this run", "verdict", "first error"])
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    print(f"{len(rows)} enable changes: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
          + f", table in {args.csv}")
    for row in rows:
        if row[4] != "caught":
            print(f"  {row[4]}: {row[0]} ({row[1]}, {row[2] or 'no run'}): {row[5]}")
    return report(problems)


def selftest(args):
    """The generator must refuse a gate without a change and a term that the RTL lacks."""
    failures = []
    try:
        change_of("u_none.u_none_gate")
        failures.append("a gate without a change was accepted")
    except LookupError:
        pass
    with tempfile.TemporaryDirectory() as folder:
        rtl = Path(folder) / "rtl"
        shutil.copytree(args.rtl, rtl)
        ingest = rtl / "fre_ingest.sv"
        ingest.write_text(ingest.read_text().replace("write_row_phase != 2'd3", "write_row_phase < 2'd3"))
        try:
            write_copy(rtl, Path(folder) / "copy")
            failures.append("a change whose term is missing from the RTL was accepted")
        except LookupError as error:
            print(f"refused as expected: {error}")
    return report(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copying = commands.add_parser("copy", help="write the RTL copy with every change behind +enable_change")
    copying.add_argument("rtl")
    copying.add_argument("out")
    planning = commands.add_parser("plan", help="each gate and the plusargs of the run that shows its change")
    planning.add_argument("design")
    planning.add_argument("gates", nargs="+")
    tabling = commands.add_parser("table", help="verdict of each change from its run's log")
    tabling.add_argument("logs")
    tabling.add_argument("csv")
    tabling.add_argument("misses", help="known misses, a gate and its reason a line")
    tabling.add_argument("unselected", help="log of a run with no change selected")
    tabling.add_argument("gates", nargs="+")
    testing = commands.add_parser("selftest", help="refusals of a gate without a change and of a missing term")
    testing.add_argument("rtl")
    args = parser.parse_args()
    try:
        if args.command == "copy":
            write_copy(args.rtl, args.out)
        elif args.command == "plan":
            plan(args)
        elif args.command == "table":
            return table(args)
        else:
            return selftest(args)
    except LookupError as error:
        print(f"enable changes: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
