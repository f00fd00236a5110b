// GATE REGISTRY
// Gates are named by their instance path below fre_top (u_edge.u_ray_gate). "+gate_force=NAME"
// holds that gate's enable high for the whole run.
package fre_gates_pkg;

  string checked[$];                       // gates with an idle check
  longint idle_cycles[$];
  longint busy_cycles[$];
  int errors[$];
  string gates[$];                         // every fre_clock_gate instance
  int forces_applied = 0;

  function automatic string forced_gate();
    string name = "";
    void'($value$plusargs("gate_force=%s", name));
    return name;
  endfunction

  // The scope path without the bench and fre_top levels, and without the last `drop` levels
  function automatic string design_path(string path, int drop);
    int dots[$];
    int last;
    foreach (path[index])
      if (path[index] == ".")
        dots.push_back(index);
    if (dots.size() < 2 + drop)
      return path;
    last = drop == 0 ? path.len() : dots[dots.size() - drop];
    return path.substr(dots[1] + 1, last - 1);
  endfunction

  function automatic int register_check(string gate);
    checked.push_back(gate);
    idle_cycles.push_back(0);
    busy_cycles.push_back(0);
    errors.push_back(0);
    return checked.size() - 1;
  endfunction

  function automatic int find_check(string gate);
    foreach (checked[index])
      if (checked[index] == gate)
        return index;
    return -1;
  endfunction

endpackage

// FORCED ENABLE
// The force acts on the enable pin of the named gate's wrapper, so it reaches the gating cell
// whatever drives that pin in the unit. Its check then sees the gated clock running.
module fre_gate_force ();

  string gate = fre_gates_pkg::design_path($sformatf("%m"), 1);

  initial begin
    fre_gates_pkg::gates.push_back(gate);
    if (gate == fre_gates_pkg::forced_gate()) begin
      force fre_clock_gate.enable = 1'b1;
      fre_gates_pkg::forces_applied++;
    end
  end

endmodule

bind fre_clock_gate fre_gate_force u_gate_force ();

// IDLE CHECK
// One instance is bound into the unit of each gate. The unit is busy at an edge that samples
// start or busy, from its start until the edge that samples done, and for DRAIN edges from that
// one on. Every other edge out of reset is idle, and there the enable must be low and the gated
// clock must not rise. The enable and start are sampled at the edge, the gated clock is judged
// at the falling edge that follows.
module fre_gate_check #(
  parameter string INSTANCE = "",
  parameter int DRAIN = 0
) (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire done,
  input wire busy,
  input wire enable,
  input wire gated_clk
);

  string gate = {fre_gates_pkg::design_path($sformatf("%m"), 1), ".", INSTANCE};
  int index;
  bit forced;

  initial begin
    index = fre_gates_pkg::register_check(gate);
    forced = gate == fre_gates_pkg::forced_gate();
  end

  // RUN WINDOW
  bit in_run = 1'b0;
  int drain_left = 0;
  bit judged = 1'b0;                       // the last edge is judged at the next falling edge
  bit idle = 1'b0;
  logic enable_seen = 1'b0;
  realtime edge_time = 0.0;
  longint clk_edges = 0;
  longint rises = 0;                       // of the gated clock
  longint rises_judged = 0;

  function automatic bit unit_idle();
    bit active = start || busy;
    if (start) begin
      in_run = 1'b1;
      drain_left = 0;
    end else if (in_run && done) begin
      in_run = 1'b0;
      drain_left = DRAIN;
    end else if (in_run) begin
      active = 1'b1;
    end
    if (!start && drain_left > 0) begin
      active = 1'b1;
      drain_left--;
    end
    return !active;
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    judged = 1'b0;
    if (!rst_n || !fre_tb.judging || fre_tb.scan_mode) begin
      in_run = 1'b0;
      drain_left = 0;
    end else begin
      idle = unit_idle();
      enable_seen = enable;
      edge_time = $realtime;
      judged = 1'b1;
    end
  end

  // GATED CLOCK
  always @(posedge gated_clk) rises++;

  function automatic void report(string what);
    string message = $sformatf("gate %s: %s at %0.3f ns", gate, what, edge_time);
    fre_gates_pkg::errors[index]++;
    fre_tb.fail(message);
    if (!forced)
      return;
    $display("gate %s: gated clock rose at %0d of %0d clk edges with the enable forced high", gate, rises, clk_edges);
    fre_tb.stop_bench();
  endfunction

  function automatic void judge(bit rose);
    if (forced && !rose) begin
      report("gated clock stopped with the enable forced high");
      return;
    end
    if (!idle)
      fre_gates_pkg::busy_cycles[index]++;
    else if (enable_seen !== 1'b0)
      report($sformatf("enable %b in an idle cycle", enable_seen));
    else if (rose)
      report("gated clock ran in an idle cycle with the enable low");
    else
      fre_gates_pkg::idle_cycles[index]++;
  endfunction

  always @(negedge clk) begin
    if (judged)
      judge(rises != rises_judged);
    judged = 1'b0;
    rises_judged = rises;
  end

endmodule

// VERDICT
// A forced name must match exactly one gate, and that gate must have an idle check. Each job's
// end fails a gate whose idle rule has not been met yet. The counts go out when the bench stops.
module fre_gates_verdict ();
  import fre_gates_pkg::*;

  int jobs_ended = 0;
  string gate = forced_gate();

  initial begin
    #1;
    if (gate == "") begin
    end else if (forces_applied != 1) begin
      fre_tb.fail($sformatf("+gate_force=%s: %0d clock gates of that name", gate, forces_applied));
      fre_tb.stop_bench();
    end else if (find_check(gate) < 0) begin
      fre_tb.fail($sformatf("+gate_force=%s: the gate has no idle check", gate));
      fre_tb.stop_bench();
    end else begin
      $display("gate %s: enable forced high", gate);
    end
  end

  always @(negedge fre_tb.job_active)
    if (fre_tb.judging && fre_tb.rst_n) begin
      jobs_ended++;
      foreach (checked[index])
        fre_tb.check(idle_cycles[index] > 0,
                     $sformatf("gate %s: no idle cycle checked by the end of job %0d", checked[index], jobs_ended));
    end

  int failed = 0;

  final begin
    foreach (checked[index]) begin
      $display("gate %s: %0d idle cycles checked, %0d busy, %0d errors",
               checked[index], idle_cycles[index], busy_cycles[index], errors[index]);
      if (idle_cycles[index] == 0 || errors[index] > 0)
        failed++;
    end
    foreach (gates[index])
      if (find_check(gates[index]) < 0)
        $display("clock gate without idle check: %s", gates[index]);
    if (checked.size() == 0)
      $display("GATES FAIL: no gate has an idle check");
    else if (failed > 0 || gate != "")
      $display("GATES FAIL: %0d of %0d checked gates failed%s", failed, checked.size(),
               gate != "" ? {", enable of ", gate, " forced high"} : "");
    else
      $display("GATES PASS: %0d gates", checked.size());
  end

endmodule

bind fre_top fre_gates_verdict u_gates_verdict ();

// GATES
