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

// SAMPLED CONDITION
// The macro's read data changes after an edge at which it samples a read, so the rule for the
// wrapper's read data register needs the previous edge. This flop keeps it, on the bench side.
module fre_gate_sampled (
  input wire clk,
  input wire condition,
  output bit sampled
);

  always @(posedge clk) sampled <= condition;

endmodule

// GATES
// EDGE SAMPLER
// A run lasts from start to points_done, and the centre loads only at a start.
bind fre_edge fre_gate_check #(.INSTANCE("u_ray_gate")) u_ray_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .done(points_done), .busy(1'b0),
  .enable(u_ray_gate.enable), .gated_clk(u_ray_gate.gated_clk));

bind fre_edge fre_gate_check #(.INSTANCE("u_center_gate")) u_center_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .done(1'b1), .busy(1'b0),
  .enable(u_center_gate.enable), .gated_clk(u_center_gate.gated_clk));

// FIT CLUSTER
// A run lasts from start_circle or start_transform to done, and the unit is also busy while it
// offers point_ready. The run parameters load only at a start. The ALU's result register loads
// only for an executed op that writes an ALU result.
bind fre_fit fre_gate_check #(.INSTANCE("u_control_gate")) u_control_gate_check (
  .clk(clk), .rst_n(rst_n), .start(start_circle || start_transform), .done(done), .busy(point_ready),
  .enable(u_control_gate.enable), .gated_clk(u_control_gate.gated_clk));

bind fre_fit fre_gate_check #(.INSTANCE("u_setup_gate")) u_setup_gate_check (
  .clk(clk), .rst_n(rst_n), .start(start_circle || start_transform), .done(1'b1), .busy(1'b0),
  .enable(u_setup_gate.enable), .gated_clk(u_setup_gate.gated_clk));

bind fre_alu fre_gate_check #(.INSTANCE("u_result_gate")) u_result_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0),
  .busy(execute_valid && ((execute_op >= 5'd1 && execute_op <= 5'd12) || execute_op == 5'd21 || execute_op == 5'd22)),
  .enable(u_result_gate.enable), .gated_clk(u_result_gate.gated_clk));

// CORRELATOR
// A search runs from start until an abort or until the last fine pass has handed its sums over
// with the phase back in IDLE, and one edge more. The fine-only registers run from the fine
// search's search_begin to the same end.
bind fre_corr fre_gate_check #(.INSTANCE("u_search_gate"), .DRAIN(1)) u_search_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_search_gate.enable), .gated_clk(u_search_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_buffer_high_gate"), .DRAIN(1)) u_buffer_high_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_buffer_high_gate.enable), .gated_clk(u_buffer_high_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_window_low_gate"), .DRAIN(1)) u_window_low_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_window_low_gate.enable), .gated_clk(u_window_low_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_image_low_gate"), .DRAIN(1)) u_image_low_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_image_low_gate.enable), .gated_clk(u_image_low_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_buffer_low_gate"), .DRAIN(1)) u_buffer_low_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin && search_fine),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_buffer_low_gate.enable), .gated_clk(u_buffer_low_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_window_high_gate"), .DRAIN(1)) u_window_high_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin && search_fine),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_window_high_gate.enable), .gated_clk(u_window_high_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_image_high_gate"), .DRAIN(1)) u_image_high_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin && search_fine),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_image_high_gate.enable), .gated_clk(u_image_high_gate.gated_clk));

bind fre_corr fre_gate_check #(.INSTANCE("u_template_high_gate"), .DRAIN(1)) u_template_high_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin && search_fine),
  .done(search_abort || (search_fine && sums_valid && phase == IDLE)), .busy(1'b0),
  .enable(u_template_high_gate.enable), .gated_clk(u_template_high_gate.gated_clk));

// SCORE UNIT
// A search runs from search_begin to done or corner_valid, and the abort's own cycle is busy.
// The template sums run from search_begin to the last template value and two edges more. The
// other groups work only in the states named.
bind fre_score fre_gate_check #(.INSTANCE("u_score_gate")) u_score_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin), .done(done || corner_valid), .busy(search_abort),
  .enable(u_score_gate.enable), .gated_clk(u_score_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_template_gate"), .DRAIN(2)) u_template_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin), .done(template_valid && template_last), .busy(1'b0),
  .enable(u_template_gate.enable), .gated_clk(u_template_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_peak_gate")) u_peak_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(search_begin), .done(1'b1), .busy(state == RUN),
  .enable(u_peak_gate.enable), .gated_clk(u_peak_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_result_gate")) u_result_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(state == RUN || state == CORNER || state == FINISH),
  .enable(u_result_gate.enable), .gated_clk(u_result_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_variance_gate")) u_variance_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(state == RUN),
  .enable(u_variance_gate.enable), .gated_clk(u_variance_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_numerator_gate")) u_numerator_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(state == RUN),
  .enable(u_numerator_gate.enable), .gated_clk(u_numerator_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_advance_gate")) u_advance_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(state == RUN || state == OFFSET_X || state == DIVIDE_X || state == OFFSET_Y || state == DIVIDE_Y),
  .enable(u_advance_gate.enable), .gated_clk(u_advance_gate.gated_clk));

bind fre_score fre_gate_check #(.INSTANCE("u_divider_gate")) u_divider_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(state == RUN || state == OFFSET_X || state == DIVIDE_X || state == OFFSET_Y || state == DIVIDE_Y),
  .enable(u_divider_gate.enable), .gated_clk(u_divider_gate.gated_clk));

// REGISTERS
// A word is written only at an edge that samples a write request to its address, not yet
// acknowledged, with no job or memory test running. A template access is busy from its request
// to one edge after its acknowledge.
bind fre_regs fre_gate_check #(.INSTANCE("u_control_gate")) u_control_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h003 && !job_busy && !mbist_busy),
  .enable(u_control_gate.enable), .gated_clk(u_control_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("u_edge_min_gate")) u_edge_min_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h004 && !job_busy && !mbist_busy),
  .enable(u_edge_min_gate.enable), .gated_clk(u_edge_min_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("u_score_min_gate")) u_score_min_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h005 && !job_busy && !mbist_busy),
  .enable(u_score_min_gate.enable), .gated_clk(u_score_min_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_origin_gate")) u_slot0_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h008 && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_origin_gate.enable), .gated_clk(g_slot[0].u_origin_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_nominal_x_gate")) u_slot0_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h009 && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_nominal_x_gate.enable), .gated_clk(g_slot[0].u_nominal_x_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_nominal_y_gate")) u_slot0_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h00A && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_nominal_y_gate.enable), .gated_clk(g_slot[0].u_nominal_y_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_origin_gate")) u_slot1_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h00C && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_origin_gate.enable), .gated_clk(g_slot[1].u_origin_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_nominal_x_gate")) u_slot1_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h00D && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_nominal_x_gate.enable), .gated_clk(g_slot[1].u_nominal_x_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_nominal_y_gate")) u_slot1_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h00E && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_nominal_y_gate.enable), .gated_clk(g_slot[1].u_nominal_y_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_origin_gate")) u_slot2_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h010 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_origin_gate.enable), .gated_clk(g_slot[2].u_origin_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_nominal_x_gate")) u_slot2_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h011 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_nominal_x_gate.enable), .gated_clk(g_slot[2].u_nominal_x_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_nominal_y_gate")) u_slot2_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h012 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_nominal_y_gate.enable), .gated_clk(g_slot[2].u_nominal_y_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_origin_gate")) u_slot3_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h014 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_origin_gate.enable), .gated_clk(g_slot[3].u_origin_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_nominal_x_gate")) u_slot3_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h015 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_nominal_x_gate.enable), .gated_clk(g_slot[3].u_nominal_x_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_nominal_y_gate")) u_slot3_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(req && !ack && req_write && req_addr == 12'h016 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_nominal_y_gate.enable), .gated_clk(g_slot[3].u_nominal_y_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("u_memory_gate"), .DRAIN(1)) u_memory_gate_check (
  .clk(clk), .rst_n(rst_sync_n),
  .start(req && !ack && (req_addr[13:10] == 4'b0100 || req_addr[13:12] == 2'b10) && !job_busy && !mbist_busy),
  .done(1'b1), .busy(1'b0),
  .enable(u_memory_gate.enable), .gated_clk(u_memory_gate.gated_clk));

// INGEST
// A region runs from start to region_done, framing_error or mark_error, and the unit is also
// busy while a bank or quarter write is out.
bind fre_ingest fre_gate_check #(.INSTANCE("u_unit_gate")) u_unit_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .done(region_done || framing_error || mark_error),
  .busy(bank_wen || quarter_men),
  .enable(u_unit_gate.enable), .gated_clk(u_unit_gate.gated_clk));

// RESULTS
// The output beat loads when it is free and the spare or an input beat comes, and the spare
// takes an input beat that arrives while the output is stalled.
bind fre_results fre_gate_check #(.INSTANCE("u_output_gate")) u_output_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy((!res_valid || res_ready) && (beat_valid || !beat_ready)),
  .enable(u_output_gate.enable), .gated_clk(u_output_gate.gated_clk));

bind fre_results fre_gate_check #(.INSTANCE("u_spare_gate")) u_spare_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0),
  .busy(res_valid && !res_ready && beat_valid && beat_ready),
  .enable(u_spare_gate.enable), .gated_clk(u_spare_gate.gated_clk));

// MEMORY TEST
// A test runs from the edge that samples the synchronised mbist_start high to the edge that
// samples mbist_done, which the request clears.
bind fre_mbist fre_gate_check #(.INSTANCE("u_engine_gate")) u_engine_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start_sync), .done(mbist_done), .busy(1'b0),
  .enable(u_engine_gate.enable), .gated_clk(u_engine_gate.gated_clk));

// MEMORY WRAPPERS
// The read data register loads at the edge after the macro sampled a read or a write-through
// on the port that A_BIST_EN selects. The wrappers have no reset.
bind fre_sram_512x64 fre_gate_sampled u_read_sampled (
  .clk(clk),
  .condition(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN && u_macro.A_BIST_REN : u_macro.A_MEN && u_macro.A_REN),
  .sampled());

bind fre_sram_512x64 fre_gate_check #(.INSTANCE("u_dout_gate")) u_dout_gate_check (
  .clk(clk), .rst_n(1'b1), .start(1'b0), .done(1'b0), .busy(u_read_sampled.sampled),
  .enable(u_dout_gate.enable), .gated_clk(u_dout_gate.gated_clk));

bind fre_sram_256x32 fre_gate_sampled u_read_sampled (
  .clk(clk),
  .condition(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN && u_macro.A_BIST_REN : u_macro.A_MEN && u_macro.A_REN),
  .sampled());

bind fre_sram_256x32 fre_gate_check #(.INSTANCE("u_dout_gate")) u_dout_gate_check (
  .clk(clk), .rst_n(1'b1), .start(1'b0), .done(1'b0), .busy(u_read_sampled.sampled),
  .enable(u_dout_gate.enable), .gated_clk(u_dout_gate.gated_clk));

bind fre_sram_256x16 fre_gate_sampled u_read_sampled (
  .clk(clk),
  .condition(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN && u_macro.A_BIST_REN : u_macro.A_MEN && u_macro.A_REN),
  .sampled());

bind fre_sram_256x16 fre_gate_check #(.INSTANCE("u_dout_gate")) u_dout_gate_check (
  .clk(clk), .rst_n(1'b1), .start(1'b0), .done(1'b0), .busy(u_read_sampled.sampled),
  .enable(u_dout_gate.enable), .gated_clk(u_dout_gate.gated_clk));
