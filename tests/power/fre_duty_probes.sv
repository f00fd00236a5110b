// Duty probes bound into the units, the clock gates and the memories of the RTL.
package fre_duty_pkg;

  string names[$];
  bit levels[$];

  function automatic int register(string path);
    names.push_back(path);
    levels.push_back(1'b0);
    return names.size() - 1;
  endfunction

endpackage

// One level, sampled at every rising clk edge
module fre_duty_level (
  input wire clk,
  input wire level
);

  int index;

  initial index = fre_duty_pkg::register($sformatf("%m"));

  always @(posedge clk)
    fre_duty_pkg::levels[index] = level;

endmodule

// The levels of each clk cycle go out on the falling edge, after every probe has sampled.
module fre_duty_trace (
  input wire clk
);

  int file = 0;
  string path;
  realtime edge_time;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("duty_trace=%s", path))
      $fatal(1, "DUTY no +duty_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "DUTY cannot write %s", path);
    #0;
    foreach (fre_duty_pkg::names[index])
      $fwrite(file, "probe %0d %s\n", index, fre_duty_pkg::names[index]);
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    cycle++;
  end

  string bits;

  always @(negedge clk) begin
    bits = "";
    foreach (fre_duty_pkg::levels[index])
      bits = {bits, fre_duty_pkg::levels[index] ? "1" : "0"};
    $fwrite(file, "%0d %0.3f %s\n", cycle, edge_time, bits);
  end

  final begin
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
  end

endmodule

bind fre_top fre_duty_trace duty_trace (.clk(clk));

// UNIT WORK
bind fre_ingest fre_duty_level duty_work (.clk(clk), .level(state == REGION));
bind fre_corr fre_duty_level duty_work (.clk(clk), .level(phase == COARSE || phase == FINE));
bind fre_edge fre_duty_level duty_work (.clk(clk), .level(running));
bind fre_fit fre_duty_level duty_work (.clk(clk), .level(running));
bind fre_sequencer fre_duty_level duty_issue (.clk(clk), .level(issue));
bind fre_score fre_duty_level duty_work (
  .clk   (clk),
  .level ((state != IDLE && state != RUN)
          || (state == RUN && (setup != '0 || frame != '0 || advance || stage_valid != '0 || score_valid)))
);
bind fre_regs fre_duty_level duty_work (.clk(clk), .level(req || state != IDLE));
bind fre_ctrl fre_duty_level duty_work (.clk(clk), .level(state != IDLE));
bind fre_results fre_duty_level duty_work (.clk(clk), .level(res_valid));
bind fre_mbist fre_duty_level duty_work (.clk(clk), .level(state != IDLE));
bind fre_apb_bridge fre_duty_level duty_work (.clk(clk), .level(state != IDLE));

// CLOCK GATES
// The latch passes GATE or SCE while CLK is low, so the level before the edge decides the pulse.
bind sg13g2_slgcp_1 fre_duty_level duty_gate (.clk(CLK), .level(GATE | SCE));

// MEMORY PINS
// The macro takes its BIST port whenever A_BIST_EN is high.
bind fre_sram_512x64 fre_duty_level duty_enabled (.clk(clk), .level(~scan_mode & (bist_en ? bist_men : men)));
bind fre_sram_512x64 fre_duty_level duty_write (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_wen : men & wen)));
bind fre_sram_512x64 fre_duty_level duty_read (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_ren & ~bist_wen : men & ren & ~wen)));
bind fre_sram_256x32 fre_duty_level duty_enabled (.clk(clk), .level(~scan_mode & (bist_en ? bist_men : men)));
bind fre_sram_256x32 fre_duty_level duty_write (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_wen : men & wen)));
bind fre_sram_256x32 fre_duty_level duty_read (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_ren & ~bist_wen : men & ren & ~wen)));
bind fre_sram_256x16 fre_duty_level duty_enabled (.clk(clk), .level(~scan_mode & (bist_en ? bist_men : men)));
bind fre_sram_256x16 fre_duty_level duty_write (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_wen : men & wen)));
bind fre_sram_256x16 fre_duty_level duty_read (.clk(clk), .level(~scan_mode & (bist_en ? bist_men & bist_ren & ~bist_wen : men & ren & ~wen)));

// READ DATA TAKEN
// Each probe marks a cycle in which a requester registers or uses a read word of the memory
// named after use_.
bind fre_corr fre_duty_level duty_use_bank0 (.clk(clk), .level(token[2].image_read && fine_q && token[2].bank == 2'd0));
bind fre_corr fre_duty_level duty_use_bank1 (.clk(clk), .level(token[2].image_read && fine_q && token[2].bank == 2'd1));
bind fre_corr fre_duty_level duty_use_bank2 (.clk(clk), .level(token[2].image_read && fine_q && token[2].bank == 2'd2));
bind fre_corr fre_duty_level duty_use_bank3 (.clk(clk), .level(token[2].image_read && fine_q && token[2].bank == 2'd3));
bind fre_corr fre_duty_level duty_use_quarter (.clk(clk), .level(token[2].image_read && !fine_q));
bind fre_corr fre_duty_level duty_use_fine_tmpl (.clk(clk), .level(token[2].template_read && fine_q));
bind fre_corr fre_duty_level duty_use_coarse_tmpl (.clk(clk), .level(token[2].template_read && !fine_q));

// A tap reads the word pair of its bank and the next.
bind fre_edge fre_duty_level duty_use_bank0 (.clk(clk), .level(token_data.valid && (token_data.sample || token_data.hold_left)
                                                             && (token_data.bank == 2'd0 || token_data.bank == 2'd3)));
bind fre_edge fre_duty_level duty_use_bank1 (.clk(clk), .level(token_data.valid && (token_data.sample || token_data.hold_left)
                                                             && (token_data.bank == 2'd1 || token_data.bank == 2'd0)));
bind fre_edge fre_duty_level duty_use_bank2 (.clk(clk), .level(token_data.valid && (token_data.sample || token_data.hold_left)
                                                             && (token_data.bank == 2'd2 || token_data.bank == 2'd1)));
bind fre_edge fre_duty_level duty_use_bank3 (.clk(clk), .level(token_data.valid && (token_data.sample || token_data.hold_left)
                                                             && (token_data.bank == 2'd3 || token_data.bank == 2'd2)));

bind fre_regs fre_duty_level duty_use_fine_tmpl (.clk(clk), .level(state == MEMORY && wait_count == 2'd2 && !req_write && in_fine));
bind fre_regs fre_duty_level duty_use_coarse_tmpl (.clk(clk), .level(state == MEMORY && wait_count == 2'd2 && !req_write && !in_fine));
