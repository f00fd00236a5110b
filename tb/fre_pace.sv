// LANE COUNT
// The mutant flow flattens fre_corr away, so this bind finds nothing there and LANES is taken as
// 7, to which the bench's own lane clock-gate probes hold the design.
package fre_pace_pkg;
  int design_lanes = 0;
endpackage

module fre_pace_lanes #(
  parameter int LANES = 0
) ();

  initial fre_pace_pkg::design_lanes = LANES;

endmodule

bind fre_corr fre_pace_lanes #(.LANES (LANES)) u_pace_lanes ();

// COARSE PASS SPACING
// Every coarse pass reads u_quarter 64 times from its cycle 1, so the runs of reads start
// exactly as far apart as the passes. Cycles are counted on the bench clock, which keeps
// running when a macro clock does not.
module fre_pace_probe (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_en
);

  localparam int POSITIONS = 25;
  localparam int PASS_CYCLES = 72;
  localparam int PASS_READS = 64;
  localparam int ASSUMED_LANES = 7;

  bit quarter;
  int lanes = 0;
  int search_passes = 0;                   // passes in a whole search

  initial quarter = fre_tb.find_text($sformatf("%m"), "u_quarter") >= 0;

  // RUNS AND SEARCHES
  bit reading = 1'b0;
  int run_reads = 0;
  longint run_start = 0;
  longint pass_start = 0;                  // start of the last whole pass
  bit searching = 1'b0;
  int passes = 0;                          // whole passes so far in this search
  int resets_seen = 0;

  longint pairs_checked = 0;
  int whole_searches = 0;
  int stopped_searches = 0;
  int jobs_ended = 0;

  function automatic void read_lanes();
    if (lanes != 0)
      return;
    lanes = fre_pace_pkg::design_lanes != 0 ? fre_pace_pkg::design_lanes : ASSUMED_LANES;
    search_passes = POSITIONS * ((POSITIONS + lanes - 1) / lanes);
    fre_tb.check(lanes == ASSUMED_LANES,
                 $sformatf("fre_corr has %0d lanes, and the coarse pass spacing is set for %0d", lanes, ASSUMED_LANES));
  endfunction

  function automatic void run_begins(longint cycle);
    run_start = cycle;
    if (!searching) begin
      read_lanes();
      searching = 1'b1;
      passes = 0;
      return;
    end
    fre_tb.check(run_start - pass_start == PASS_CYCLES,
                 $sformatf("coarse pass %0d of a search started %0d cycles after the one before, expected %0d",
                           passes, run_start - pass_start, PASS_CYCLES));
    pairs_checked++;
  endfunction

  // A short run is a search stopped for a flat template. A long one would hide a pass start.
  function automatic void run_ends();
    if (run_reads < PASS_READS) begin
      searching = 1'b0;
      stopped_searches++;
    end else if (run_reads > PASS_READS) begin
      fre_tb.fail($sformatf("run of %0d u_quarter reads in coarse pass %0d hides the start of a pass", run_reads, passes));
      searching = 1'b0;
    end else begin
      passes++;
      pass_start = run_start;
      if (passes == search_passes) begin
        searching = 1'b0;
        whole_searches++;
      end
    end
  endfunction

  function automatic void sample(bit read);
    if (!fre_tb.rst_n || fre_tb.scan_mode || resets_seen != fre_tb.core_resets) begin
      resets_seen = fre_tb.core_resets;
      searching = 1'b0;
      reading = 1'b0;
      run_reads = 0;
      return;
    end
    if (read && !reading)
      run_begins(fre_tb.cycle);
    if (read) begin
      run_reads++;
    end else if (reading) begin
      run_ends();
      run_reads = 0;
    end
    reading = read;
  endfunction

  always @(posedge clk)
    if (quarter)
      sample(men && ren && !wen && !bist_en);

  // JOB ENDS
  // The bench prints its verdict in the cycle that it ends, so the counts go out at the end of
  // every job instead, and the last of them covers the run. Jobs cut by a reset or by scan mode
  // are left out.
  always @(negedge fre_tb.job_active)
    if (quarter && fre_tb.judging && fre_tb.rst_n) begin
      jobs_ended++;
      if (searching) begin
        fre_tb.fail($sformatf("coarse search still open at the end of a job, after %0d passes", passes));
        searching = 1'b0;
      end
      fre_tb.check(whole_searches == fre_tb.coarse_searches_checked,
                   $sformatf("%0d whole coarse searches timed, but the bench saw %0d", whole_searches, fre_tb.coarse_searches_checked));
      if (fre_tb.test_name == "workload")
        fre_tb.check(pairs_checked > 0, "no pair of coarse passes timed in the workload");
      $display("coarse pass starts %0d cycles apart: %0d pairs checked in %0d whole and %0d stopped searches, after job %0d",
               PASS_CYCLES, pairs_checked, whole_searches, stopped_searches, jobs_ended);
    end

endmodule

bind sram_1p_model fre_pace_probe u_pace_probe (
  .clk     (A_CLK),
  .men     (A_MEN),
  .wen     (A_WEN),
  .ren     (A_REN),
  .bist_en (A_BIST_EN)
);
