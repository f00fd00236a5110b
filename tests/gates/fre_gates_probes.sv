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
// at the falling edge that follows. With LATE set, busy alone decides, and it is read at that
// falling edge, so a rule can name what the edge has just done at the unit's ports.
module fre_gate_check #(
  parameter string INSTANCE = "",
  parameter int DRAIN = 0,
  parameter bit LATE = 1'b0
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
    if (LATE)
      idle = !busy;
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

// SCHEDULES
// Bench models of the schedules that the rules below name. Each follows its unit's ports and
// updates after the edge, so a check reads the state that the edge saw. All of them restart
// in reset and scan mode, as the checks do.

// A run opens at an edge that samples start and closes at the edge that samples done. first
// marks the edge that opens it.
module fre_gate_run (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire done,
  output logic first
);

  bit open = 1'b0;

  assign first = start && !open;

  always @(posedge clk)
    if (!rst_n || !fre_tb.judging || fre_tb.scan_mode)
      open <= 1'b0;
    else if (start)
      open <= 1'b1;
    else if (done)
      open <= 1'b0;

endmodule

// Region beat i carries row i div 16 and pixels 8(i mod 16) to 8(i mod 16) + 7. Pair p sums the
// pixels of word p over rows 0 to 2 of each block of four rows and row 3 goes out with them to
// u_quarter, so the pair loads at the bank write of every beat with i mod 16 = p and
// (i div 16) mod 4 below 3. Beats are counted by their bank writes from the region's start.
module fre_gate_pairs (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire bank_write,
  output logic [15:0] busy
);

  localparam int BEATS = 2048;

  int beat = 0;

  always_comb
    for (int pair = 0; pair < 16; pair++)
      busy[pair] = bank_write && beat % 16 == pair && (beat / 16) % 4 < 3;

  always @(posedge clk)
    if (!rst_n || !fre_tb.judging || fre_tb.scan_mode || start) begin
      beat <= 0;
    end else if (bank_write) begin
      fre_tb.check(beat < BEATS, $sformatf("u_ingest: more than %0d bank writes in a region", BEATS));
      beat <= beat + 1;
    end

endmodule

// Coarse pass k of a row (k = 0 to PASSES - 1) uses min(LANES, 25 - k LANES) lanes and a fine
// pass uses five. The lanes of a pass take part from the edge that samples its first template
// request and stay in use until the next pass's first request. After the search's last pass
// they stay one edge past the first that samples its sums offered. Offered sums wait in the
// holding chain, which shifts toward lane 0 at each take, so lane l holds a sum while more than
// l are left. A start or an abort clears both.
module fre_gate_lanes #(
  parameter int LANES = 7
) (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire abort,
  input wire coarse_request,
  input wire [7:0] coarse_address,
  input wire fine_request,
  input wire [8:0] fine_address,
  input wire sums_valid,
  input wire sums_take,
  output logic [LANES-1:0] busy
);

  localparam int POSITIONS = 25;
  localparam int PASSES = (POSITIONS + LANES - 1) / LANES;
  localparam int FINE_LANES = 5;
  localparam int FINE_PASSES = 5;

  int coarse_passes = 0;
  int fine_passes = 0;
  int in_use = 0;
  int held = 0;
  bit offered = 1'b0;
  int lanes;                               // in use at this edge
  bit coarse_first;
  bit fine_first;

  function automatic int pass_lanes(int pass);
    int left = POSITIONS - pass * LANES;
    return left < LANES ? left : LANES;
  endfunction

  always_comb begin
    coarse_first = coarse_request && coarse_address[5:0] == 6'd0;
    fine_first = fine_request && fine_address[6:0] == 7'd0;
    lanes = in_use;
    if (coarse_first)
      lanes = pass_lanes(coarse_passes % PASSES);
    else if (fine_first)
      lanes = FINE_LANES;
    for (int lane = 0; lane < LANES; lane++)
      busy[lane] = lane < lanes || lane < held;
  end

  always @(posedge clk)
    if (!rst_n || !fre_tb.judging || fre_tb.scan_mode || start || abort) begin
      coarse_passes <= 0;
      fine_passes <= 0;
      in_use <= 0;
      held <= 0;
      offered <= 1'b0;
    end else begin
      coarse_passes <= coarse_passes + int'(coarse_first);
      fine_passes <= fine_passes + int'(fine_first);
      in_use <= lanes;
      offered <= sums_valid;
      if (sums_valid && !offered) begin
        held <= lanes - int'(sums_take);
        if ((fine_passes == 0 && coarse_passes == POSITIONS * PASSES) || fine_passes == FINE_PASSES)
          in_use <= 0;
      end else begin
        held <= held - int'(sums_take);
      end
    end

endmodule

// tests/gates/fit_writes.hex gives for each microprogram address what its op does in the fit
// cluster (tests/gates/gen_fit_writes.py). The sequencer issues the op held from address pc - 1
// at an edge. The op executes at the next edge, where the ALU result, the MAC's first stage, a
// divide or square root and an OUT field load, and the MAC's accumulator or read result load
// one edge later. A run starts at the edge that fetches an entry point, and every field clears
// there. The edge after a DONE of a circle stores the measured position of the slot that the
// run started with. Each op that writes the register file adds one write to its entry, and
// every rise of the entry's gated clock uses one, so the entry is busy while a write is owed.
// The edge that samples done must find none owed.
module fre_gate_fit (
  input wire clk,
  input wire rst_n,
  input wire issue,
  input wire [8:0] issue_next,             // address after the op that issues
  input wire point_take,
  input wire fetch,
  input wire [8:0] fetch_address,
  input wire [1:0] slot,
  input wire done,
  input wire [1:0] write_enable,
  input wire [1:0][4:0] write_address,
  input wire [31:0] entry_clocks,
  output logic run_start,
  output logic alu_result,
  output logic mac_stage,
  output logic accumulate,
  output logic mac_result,
  output logic divide,
  output logic [8:0] fields,
  output logic [3:0] measured,
  output logic [31:0] entries
);

  localparam string WORDS = "tests/gates/fit_writes.hex";
  localparam int ALU_WRITE = 5;
  localparam int POINT_WRITE = 6;
  localparam int MAC_WRITE = 7;
  localparam int DIVIDER_WRITE = 8;
  localparam int MAC_STAGE = 9;
  localparam int ACCUMULATE = 10;
  localparam int OUTPUT_FIELD = 11;
  localparam int FINISH_DONE = 16;
  localparam int ENTRY = 17;
  localparam int CIRCLE_ENTRY = 18;

  logic [19:0] program_words [512];
  logic [19:0] issued;
  logic [19:0] executing = '0;
  logic [19:0] retiring = '0;
  bit point_executing = 1'b0;
  bit circle_run = 1'b0;
  int run_slot = 0;
  string scope = fre_gates_pkg::design_path($sformatf("%m"), 1);

  initial begin
    $readmemh(WORDS, program_words);
    fre_tb.check(program_words[0][ENTRY] === 1'b1, {WORDS, " not read"});
  end

  function automatic bit writes(logic [19:0] word, bit point);
    return word[ALU_WRITE] || word[MAC_WRITE] || word[DIVIDER_WRITE] || (word[POINT_WRITE] && point);
  endfunction

  assign issued = issue ? program_words[issue_next - 9'd1] : '0;
  assign run_start = fetch && program_words[fetch_address][ENTRY];
  assign alu_result = executing[ALU_WRITE] || (executing[POINT_WRITE] && point_executing);
  assign mac_stage = executing[MAC_STAGE];
  assign accumulate = retiring[ACCUMULATE];
  assign mac_result = retiring[MAC_WRITE];
  assign divide = executing[DIVIDER_WRITE];

  always_comb begin
    for (int field = 0; field < 9; field++)
      fields[field] = run_start || (executing[OUTPUT_FIELD] && executing[15:12] == 4'(field));
    for (int s = 0; s < 4; s++)
      measured[s] = executing[FINISH_DONE] && circle_run && run_slot == s;
  end

  always @(posedge clk)
    if (!rst_n || !fre_tb.judging || fre_tb.scan_mode) begin
      executing <= '0;
      retiring <= '0;
      point_executing <= 1'b0;
    end else begin
      executing <= issued;
      retiring <= executing;
      point_executing <= point_take;
      if (run_start) begin
        circle_run <= program_words[fetch_address][CIRCLE_ENTRY];
        run_slot <= int'(slot);
      end
    end

  // WRITES OWED
  // A run's end must find every write of its ops landed through the entry's own gate, and each
  // rise of the gated clock that lands an owed write must come from the op's own port. The port
  // is judged at the next edge, from what both ports wrote at the edge of the rise.
  function automatic bit port_of(logic [19:0] word);
    return !word[MAC_WRITE];
  endfunction

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    longint owed = 0;
    longint used = 0;
    longint used_seen = 0;
    bit port = 1'b0;                       // of the write owed
    bit owing_seen = 1'b0;
    bit port_seen = 1'b0;
    bit [1:0] writers_seen = '0;
    bit [1:0] writers;
    string gate = $sformatf("%s.u_regfile.g_entry_clock[%0d].u_clock_gate", scope, entry);

    function automatic void report(string what);
      automatic int index = fre_gates_pkg::find_check(gate);
      if (index >= 0)
        fre_gates_pkg::errors[index]++;
      fre_tb.fail($sformatf("gate %s: %s", gate, what));
    endfunction

    assign entries[entry] = owed > used;
    assign writers = {write_enable[1] && write_address[1] == 5'(entry), write_enable[0] && write_address[0] == 5'(entry)};

    always @(posedge entry_clocks[entry])
      used <= used + 1;

    always @(posedge clk)
      if (!rst_n || !fre_tb.judging || fre_tb.scan_mode) begin
        owed <= used;
        used_seen <= used;
        owing_seen <= 1'b0;
      end else begin
        if (used != used_seen && owing_seen && (!writers_seen[port_seen] || (port_seen && writers_seen[0])))
          report($sformatf("gated clock rose with write ports %b on the entry, the fit program's op writes through port %0d",
                           writers_seen, port_seen));
        used_seen <= used;
        owing_seen <= owed > used;
        port_seen <= port;
        writers_seen <= writers;
        if (done && owed != used) begin
          report($sformatf("writes of the fit program not landed at done: %0d", owed - used));
          owed <= used;
        end else if (writes(issued, point_take) && issued[4:0] == 5'(entry)) begin
          owed <= owed + 1;
          port <= port_of(issued);
        end
      end
  end

endmodule

// An APB write is performed by the core once, at the first edge that samples its request
// after the crossing. The address and direction are taken from the APB pins while PSEL is up in
// the setup phase, and they stand for the request that follows.
module fre_gate_apb_write (
  input wire clk,
  input wire request,
  output logic arrives,
  output logic [11:0] word
);

  bit write = 1'b0;
  bit request_seen = 1'b0;

  always @(posedge clk) begin
    if (fre_tb.apb_psel && !fre_tb.apb_penable) begin
      word <= fre_tb.apb_paddr[13:2];
      write <= fre_tb.apb_pwrite;
    end
    request_seen <= request;
  end

  assign arrives = request && !request_seen && write;

endmodule

// GATES
// EDGE SAMPLER
// A run lasts from start to points_done. The centre is taken once a run, at the edge that opens
// it, and holds for every ray after that.
bind fre_edge fre_gate_run u_gate_ray_run (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .done(points_done), .first());

bind fre_edge fre_gate_check #(.INSTANCE("u_ray_gate")) u_ray_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .done(points_done), .busy(1'b0),
  .enable(u_ray_gate.enable), .gated_clk(u_ray_gate.gated_clk));

bind fre_edge fre_gate_check #(.INSTANCE("u_center_gate")) u_center_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_ray_run.first),
  .enable(u_center_gate.enable), .gated_clk(u_center_gate.gated_clk));

// FIT CLUSTER
// A run lasts from start_circle or start_transform to done, and the unit is also busy while it
// offers point_ready. Every other gate of the cluster follows the fit program as the sequencer
// issues it. The divider runs from the edge that executes a divide or square root to the edge
// at which it first offers the result, and it holds that result idle.
bind fre_fit fre_gate_fit u_gate_fit (
  .clk(clk), .rst_n(rst_n), .issue(u_sequencer.issue), .issue_next(u_sequencer.pc_q),
  .point_take(point_take), .fetch(u_sequencer.load), .fetch_address(u_sequencer.fetch_address),
  .slot(slot), .done(done), .write_enable(write_enable), .write_address(write_address),
  .entry_clocks(u_regfile.entry_clk),
  .run_start(), .alu_result(), .mac_stage(), .accumulate(), .mac_result(), .divide(), .fields(),
  .measured(), .entries());

bind fre_fit fre_gate_check #(.INSTANCE("u_control_gate")) u_control_gate_check (
  .clk(clk), .rst_n(rst_n), .start(start_circle || start_transform), .done(done), .busy(point_ready),
  .enable(u_control_gate.enable), .gated_clk(u_control_gate.gated_clk));

bind fre_fit fre_gate_check #(.INSTANCE("u_setup_gate")) u_setup_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.run_start),
  .enable(u_setup_gate.enable), .gated_clk(u_setup_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_alu.u_result_gate")) u_alu_result_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.alu_result),
  .enable(u_alu.u_result_gate.enable), .gated_clk(u_alu.u_result_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_mac.u_stage1_gate")) u_mac_stage1_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.mac_stage),
  .enable(u_mac.u_stage1_gate.enable), .gated_clk(u_mac.u_stage1_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_mac.u_accumulator_gate")) u_mac_accumulator_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.accumulate),
  .enable(u_mac.u_accumulator_gate.enable), .gated_clk(u_mac.u_accumulator_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_mac.u_result_gate")) u_mac_result_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.mac_result),
  .enable(u_mac.u_result_gate.enable), .gated_clk(u_mac.u_result_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_divsqrt.u_datapath_gate")) u_divsqrt_datapath_gate_check (
  .clk(clk), .rst_n(rst_n), .start(u_gate_fit.divide), .done(divider_valid), .busy(1'b0),
  .enable(u_divsqrt.u_datapath_gate.enable), .gated_clk(u_divsqrt.u_datapath_gate.gated_clk));

bind fre_fit fre_gate_check #(.INSTANCE("g_field[0].u_field_gate")) u_field0_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[0]),
  .enable(g_field[0].u_field_gate.enable), .gated_clk(g_field[0].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[1].u_field_gate")) u_field1_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[1]),
  .enable(g_field[1].u_field_gate.enable), .gated_clk(g_field[1].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[2].u_field_gate")) u_field2_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[2]),
  .enable(g_field[2].u_field_gate.enable), .gated_clk(g_field[2].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[3].u_field_gate")) u_field3_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[3]),
  .enable(g_field[3].u_field_gate.enable), .gated_clk(g_field[3].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[4].u_field_gate")) u_field4_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[4]),
  .enable(g_field[4].u_field_gate.enable), .gated_clk(g_field[4].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[5].u_field_gate")) u_field5_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[5]),
  .enable(g_field[5].u_field_gate.enable), .gated_clk(g_field[5].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[6].u_field_gate")) u_field6_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[6]),
  .enable(g_field[6].u_field_gate.enable), .gated_clk(g_field[6].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[7].u_field_gate")) u_field7_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[7]),
  .enable(g_field[7].u_field_gate.enable), .gated_clk(g_field[7].u_field_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_field[8].u_field_gate")) u_field8_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.fields[8]),
  .enable(g_field[8].u_field_gate.enable), .gated_clk(g_field[8].u_field_gate.gated_clk));

bind fre_fit fre_gate_check #(.INSTANCE("g_measured[0].u_measured_gate")) u_measured0_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.measured[0]),
  .enable(g_measured[0].u_measured_gate.enable), .gated_clk(g_measured[0].u_measured_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_measured[1].u_measured_gate")) u_measured1_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.measured[1]),
  .enable(g_measured[1].u_measured_gate.enable), .gated_clk(g_measured[1].u_measured_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_measured[2].u_measured_gate")) u_measured2_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.measured[2]),
  .enable(g_measured[2].u_measured_gate.enable), .gated_clk(g_measured[2].u_measured_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("g_measured[3].u_measured_gate")) u_measured3_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.measured[3]),
  .enable(g_measured[3].u_measured_gate.enable), .gated_clk(g_measured[3].u_measured_gate.gated_clk));

bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[0].u_clock_gate")) u_entry0_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[0]),
  .enable(u_regfile.g_entry_clock[0].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[0].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[1].u_clock_gate")) u_entry1_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[1]),
  .enable(u_regfile.g_entry_clock[1].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[1].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[2].u_clock_gate")) u_entry2_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[2]),
  .enable(u_regfile.g_entry_clock[2].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[2].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[3].u_clock_gate")) u_entry3_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[3]),
  .enable(u_regfile.g_entry_clock[3].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[3].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[4].u_clock_gate")) u_entry4_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[4]),
  .enable(u_regfile.g_entry_clock[4].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[4].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[5].u_clock_gate")) u_entry5_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[5]),
  .enable(u_regfile.g_entry_clock[5].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[5].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[6].u_clock_gate")) u_entry6_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[6]),
  .enable(u_regfile.g_entry_clock[6].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[6].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[7].u_clock_gate")) u_entry7_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[7]),
  .enable(u_regfile.g_entry_clock[7].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[7].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[8].u_clock_gate")) u_entry8_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[8]),
  .enable(u_regfile.g_entry_clock[8].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[8].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[9].u_clock_gate")) u_entry9_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[9]),
  .enable(u_regfile.g_entry_clock[9].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[9].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[10].u_clock_gate")) u_entry10_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[10]),
  .enable(u_regfile.g_entry_clock[10].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[10].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[11].u_clock_gate")) u_entry11_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[11]),
  .enable(u_regfile.g_entry_clock[11].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[11].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[12].u_clock_gate")) u_entry12_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[12]),
  .enable(u_regfile.g_entry_clock[12].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[12].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[13].u_clock_gate")) u_entry13_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[13]),
  .enable(u_regfile.g_entry_clock[13].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[13].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[14].u_clock_gate")) u_entry14_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[14]),
  .enable(u_regfile.g_entry_clock[14].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[14].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[15].u_clock_gate")) u_entry15_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[15]),
  .enable(u_regfile.g_entry_clock[15].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[15].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[16].u_clock_gate")) u_entry16_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[16]),
  .enable(u_regfile.g_entry_clock[16].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[16].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[17].u_clock_gate")) u_entry17_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[17]),
  .enable(u_regfile.g_entry_clock[17].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[17].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[18].u_clock_gate")) u_entry18_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[18]),
  .enable(u_regfile.g_entry_clock[18].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[18].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[19].u_clock_gate")) u_entry19_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[19]),
  .enable(u_regfile.g_entry_clock[19].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[19].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[20].u_clock_gate")) u_entry20_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[20]),
  .enable(u_regfile.g_entry_clock[20].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[20].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[21].u_clock_gate")) u_entry21_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[21]),
  .enable(u_regfile.g_entry_clock[21].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[21].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[22].u_clock_gate")) u_entry22_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[22]),
  .enable(u_regfile.g_entry_clock[22].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[22].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[23].u_clock_gate")) u_entry23_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[23]),
  .enable(u_regfile.g_entry_clock[23].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[23].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[24].u_clock_gate")) u_entry24_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[24]),
  .enable(u_regfile.g_entry_clock[24].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[24].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[25].u_clock_gate")) u_entry25_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[25]),
  .enable(u_regfile.g_entry_clock[25].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[25].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[26].u_clock_gate")) u_entry26_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[26]),
  .enable(u_regfile.g_entry_clock[26].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[26].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[27].u_clock_gate")) u_entry27_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[27]),
  .enable(u_regfile.g_entry_clock[27].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[27].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[28].u_clock_gate")) u_entry28_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[28]),
  .enable(u_regfile.g_entry_clock[28].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[28].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[29].u_clock_gate")) u_entry29_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[29]),
  .enable(u_regfile.g_entry_clock[29].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[29].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[30].u_clock_gate")) u_entry30_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[30]),
  .enable(u_regfile.g_entry_clock[30].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[30].u_clock_gate.gated_clk));
bind fre_fit fre_gate_check #(.INSTANCE("u_regfile.g_entry_clock[31].u_clock_gate")) u_entry31_gate_check (
  .clk(clk), .rst_n(rst_n), .start(1'b0), .done(1'b0), .busy(u_gate_fit.entries[31]),
  .enable(u_regfile.g_entry_clock[31].u_clock_gate.enable), .gated_clk(u_regfile.g_entry_clock[31].u_clock_gate.gated_clk));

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

// The lanes follow the passes' template requests and the holding chain's hand-offs and takes.
bind fre_corr fre_gate_lanes #(.LANES(LANES)) u_gate_lanes (
  .clk(clk), .rst_n(rst_sync_n), .start(start), .abort(search_abort),
  .coarse_request(coarse_tmpl_men && coarse_tmpl_ren), .coarse_address(coarse_tmpl_addr),
  .fine_request(fine_tmpl_men && fine_tmpl_ren), .fine_address(fine_tmpl_addr),
  .sums_valid(sums_valid), .sums_take(sums_take), .busy());

bind fre_corr fre_gate_check #(.INSTANCE("g_lane[0].u_lane.u_clock_gate")) u_lane0_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[0]),
  .enable(g_lane[0].u_lane.u_clock_gate.enable), .gated_clk(g_lane[0].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[1].u_lane.u_clock_gate")) u_lane1_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[1]),
  .enable(g_lane[1].u_lane.u_clock_gate.enable), .gated_clk(g_lane[1].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[2].u_lane.u_clock_gate")) u_lane2_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[2]),
  .enable(g_lane[2].u_lane.u_clock_gate.enable), .gated_clk(g_lane[2].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[3].u_lane.u_clock_gate")) u_lane3_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[3]),
  .enable(g_lane[3].u_lane.u_clock_gate.enable), .gated_clk(g_lane[3].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[4].u_lane.u_clock_gate")) u_lane4_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[4]),
  .enable(g_lane[4].u_lane.u_clock_gate.enable), .gated_clk(g_lane[4].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[5].u_lane.u_clock_gate")) u_lane5_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[5]),
  .enable(g_lane[5].u_lane.u_clock_gate.enable), .gated_clk(g_lane[5].u_lane.u_clock_gate.gated_clk));
bind fre_corr fre_gate_check #(.INSTANCE("g_lane[6].u_lane.u_clock_gate")) u_lane6_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_lanes.busy[6]),
  .enable(g_lane[6].u_lane.u_clock_gate.enable), .gated_clk(g_lane[6].u_lane.u_clock_gate.gated_clk));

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
// A configuration word is written at the edge where an APB write to its address reaches the
// core, unless a job or memory test runs. A template access is busy from its request to one
// edge after its acknowledge.
bind fre_regs fre_gate_apb_write u_gate_apb_write (.clk(clk), .request(req), .arrives(), .word());

bind fre_regs fre_gate_check #(.INSTANCE("u_control_gate")) u_control_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h003 && !job_busy && !mbist_busy),
  .enable(u_control_gate.enable), .gated_clk(u_control_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("u_edge_min_gate")) u_edge_min_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h004 && !job_busy && !mbist_busy),
  .enable(u_edge_min_gate.enable), .gated_clk(u_edge_min_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("u_score_min_gate")) u_score_min_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h005 && !job_busy && !mbist_busy),
  .enable(u_score_min_gate.enable), .gated_clk(u_score_min_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_origin_gate")) u_slot0_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h008 && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_origin_gate.enable), .gated_clk(g_slot[0].u_origin_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_nominal_x_gate")) u_slot0_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h009 && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_nominal_x_gate.enable), .gated_clk(g_slot[0].u_nominal_x_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[0].u_nominal_y_gate")) u_slot0_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h00A && !job_busy && !mbist_busy),
  .enable(g_slot[0].u_nominal_y_gate.enable), .gated_clk(g_slot[0].u_nominal_y_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_origin_gate")) u_slot1_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h00C && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_origin_gate.enable), .gated_clk(g_slot[1].u_origin_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_nominal_x_gate")) u_slot1_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h00D && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_nominal_x_gate.enable), .gated_clk(g_slot[1].u_nominal_x_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[1].u_nominal_y_gate")) u_slot1_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h00E && !job_busy && !mbist_busy),
  .enable(g_slot[1].u_nominal_y_gate.enable), .gated_clk(g_slot[1].u_nominal_y_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_origin_gate")) u_slot2_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h010 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_origin_gate.enable), .gated_clk(g_slot[2].u_origin_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_nominal_x_gate")) u_slot2_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h011 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_nominal_x_gate.enable), .gated_clk(g_slot[2].u_nominal_x_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[2].u_nominal_y_gate")) u_slot2_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h012 && !job_busy && !mbist_busy),
  .enable(g_slot[2].u_nominal_y_gate.enable), .gated_clk(g_slot[2].u_nominal_y_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_origin_gate")) u_slot3_origin_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h014 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_origin_gate.enable), .gated_clk(g_slot[3].u_origin_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_nominal_x_gate")) u_slot3_nominal_x_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h015 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_nominal_x_gate.enable), .gated_clk(g_slot[3].u_nominal_x_gate.gated_clk));
bind fre_regs fre_gate_check #(.INSTANCE("g_slot[3].u_nominal_y_gate")) u_slot3_nominal_y_gate_check (
  .clk(clk), .rst_n(rst_sync_n), .start(1'b0), .done(1'b0), .busy(u_gate_apb_write.arrives && u_gate_apb_write.word == 12'h016 && !job_busy && !mbist_busy),
  .enable(g_slot[3].u_nominal_y_gate.enable), .gated_clk(g_slot[3].u_nominal_y_gate.gated_clk));

bind fre_regs fre_gate_check #(.INSTANCE("u_memory_gate"), .DRAIN(1)) u_memory_gate_check (
  .clk(clk), .rst_n(rst_sync_n),
  .start(req && !ack && (req_addr[13:10] == 4'b0100 || req_addr[13:12] == 2'b10) && !job_busy && !mbist_busy),
  .done(1'b1), .busy(1'b0),
  .enable(u_memory_gate.enable), .gated_clk(u_memory_gate.gated_clk));

// INGEST
// A region runs from start to region_done, framing_error or mark_error, and the unit is also
// busy while a bank or quarter write is out. Each quarter accumulator pair follows the
// region's beats. The unit clears at clk edges while clear_n is low, with its clock enabled for
// that, so those edges are skipped as reset edges.
bind fre_ingest fre_gate_check #(.INSTANCE("u_unit_gate")) u_unit_gate_check (
  .clk(clk), .rst_n(clear_n), .start(start), .done(region_done || framing_error || mark_error),
  .busy(bank_wen || quarter_men),
  .enable(u_unit_gate.enable), .gated_clk(u_unit_gate.gated_clk));

bind fre_ingest fre_gate_pairs u_gate_pairs (
  .clk(clk), .rst_n(clear_n), .start(start), .bank_write(bank_wen), .busy());

bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[0].u_gate")) u_pair0_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[0]),
  .enable(g_pair[0].u_gate.enable), .gated_clk(g_pair[0].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[1].u_gate")) u_pair1_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[1]),
  .enable(g_pair[1].u_gate.enable), .gated_clk(g_pair[1].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[2].u_gate")) u_pair2_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[2]),
  .enable(g_pair[2].u_gate.enable), .gated_clk(g_pair[2].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[3].u_gate")) u_pair3_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[3]),
  .enable(g_pair[3].u_gate.enable), .gated_clk(g_pair[3].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[4].u_gate")) u_pair4_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[4]),
  .enable(g_pair[4].u_gate.enable), .gated_clk(g_pair[4].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[5].u_gate")) u_pair5_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[5]),
  .enable(g_pair[5].u_gate.enable), .gated_clk(g_pair[5].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[6].u_gate")) u_pair6_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[6]),
  .enable(g_pair[6].u_gate.enable), .gated_clk(g_pair[6].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[7].u_gate")) u_pair7_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[7]),
  .enable(g_pair[7].u_gate.enable), .gated_clk(g_pair[7].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[8].u_gate")) u_pair8_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[8]),
  .enable(g_pair[8].u_gate.enable), .gated_clk(g_pair[8].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[9].u_gate")) u_pair9_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[9]),
  .enable(g_pair[9].u_gate.enable), .gated_clk(g_pair[9].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[10].u_gate")) u_pair10_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[10]),
  .enable(g_pair[10].u_gate.enable), .gated_clk(g_pair[10].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[11].u_gate")) u_pair11_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[11]),
  .enable(g_pair[11].u_gate.enable), .gated_clk(g_pair[11].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[12].u_gate")) u_pair12_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[12]),
  .enable(g_pair[12].u_gate.enable), .gated_clk(g_pair[12].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[13].u_gate")) u_pair13_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[13]),
  .enable(g_pair[13].u_gate.enable), .gated_clk(g_pair[13].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[14].u_gate")) u_pair14_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[14]),
  .enable(g_pair[14].u_gate.enable), .gated_clk(g_pair[14].u_gate.gated_clk));
bind fre_ingest fre_gate_check #(.INSTANCE("g_pair[15].u_gate")) u_pair15_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_gate_pairs.busy[15]),
  .enable(g_pair[15].u_gate.enable), .gated_clk(g_pair[15].u_gate.gated_clk));

// RESULTS
// The output beat loads at every edge after which a new beat stands at res_*, which is one with
// res_valid high where the edge found the output free. The spare loads at every edge that
// accepts an input beat and leaves beat_ready low after it. The unit's clear_n is the top's
// port_clear_n, one clk edge ahead of the core reset, and its edges are the reset edges skipped.
bind fre_results fre_gate_sampled u_output_free (.clk(clk), .condition(!res_valid || res_ready), .sampled());

bind fre_results fre_gate_sampled u_beat_taken (.clk(clk), .condition(beat_valid && beat_ready), .sampled());

bind fre_results fre_gate_check #(.INSTANCE("u_output_gate"), .LATE(1'b1)) u_output_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_output_free.sampled && res_valid),
  .enable(u_output_gate.enable), .gated_clk(u_output_gate.gated_clk));

bind fre_results fre_gate_check #(.INSTANCE("u_spare_gate"), .LATE(1'b1)) u_spare_gate_check (
  .clk(clk), .rst_n(clear_n), .start(1'b0), .done(1'b0), .busy(u_beat_taken.sampled && !beat_ready),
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
