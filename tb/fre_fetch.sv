// PIN SAMPLES
package fre_fetch_pkg;
  localparam int MACROS = 5;
  localparam int FINE_TMPL = 4;

  string names[MACROS] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_fine_tmpl"};

  typedef struct packed {
    logic read;
    logic [8:0] address;
  } request_t;

  request_t requests[MACROS];
  int probes[MACROS];
endpackage

module fre_fetch_probe #(
  parameter int ADDRESS_BITS = 0
) (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire [ADDRESS_BITS-1:0] address,
  input wire bist_en
);

  int index = -1;

  initial
    foreach (fre_fetch_pkg::names[macro])
      if (fre_tb.find_text($sformatf("%m"), fre_fetch_pkg::names[macro]) >= 0) begin
        index = macro;
        fre_fetch_pkg::probes[macro]++;
      end

  always @(posedge clk)
    if (index >= 0)
      fre_fetch_pkg::requests[index] = '{read: men && ren && !wen && !bist_en, address: 9'(address)};

endmodule

bind sram_1p_model fre_fetch_probe #(.ADDRESS_BITS (ADDRESS_BITS)) u_fetch_probe (
  .clk     (A_CLK),
  .men     (A_MEN),
  .wen     (A_WEN),
  .ren     (A_REN),
  .address (A_ADDR),
  .bist_en (A_BIST_EN)
);

// FINE-PASS BANK READS
// A read shows at the macro one cycle after its request, so a pass's first bank read, which
// is requested in cycle 1, marks its cycle 2. Offsets below count from that read and are
// reported as request cycles.
module fre_fetch_check ();
  import fre_fetch_pkg::*;

  localparam int PASSES = 5;
  localparam int ROWS = 32;                // template rows, one region row each
  localparam int ROW_CYCLES = 32;
  localparam int GROUPS = 10;              // of four pixels, from the corner's group on
  localparam int LAST_WORD = 15;           // of a region row
  localparam int LAST_CORNER = 92;
  localparam int PASS_CYCLES = 1040;
  localparam int LAST_OFFSET = PASS_CYCLES - 2;
  localparam int TEMPLATE_LEAD = 15;       // first bank read to first template read of a pass

  typedef enum {FETCH_IDLE, FETCH_ARMED, FETCH_PASS, FETCH_BETWEEN, FETCH_STOPPED} fetch_t;

  fetch_t state = FETCH_IDLE;
  int resets_seen = 0;
  int coarse_seen = 0;
  bit probes_checked = 1'b0;

  int pass = 0;
  longint pass_start = 0;
  int corner_row = 0;                      // region row of the fine corner
  int first_word = 0;
  int corner_group = -1;                   // corner column div 4, once known

  longint reads_checked = 0;
  int passes_checked = 0;
  int searches_begun = 0;
  int whole_searches = 0;
  int stopped_searches = 0;
  int jobs_ended = 0;

  function automatic bit expected_read(int offset, output int bank, output int address);
    int row = offset / ROW_CYCLES;
    int step = offset % ROW_CYCLES;
    int region_row = corner_row + pass + row;
    int word;
    if (row >= ROWS)
      return 1'b0;
    if (step == 0)
      word = first_word;
    else if ((corner_group + step) % 2 == 0)
      word = (corner_group + step) / 2;
    else
      return 1'b0;
    if (step > 0 && (word > (corner_group + GROUPS - 1) / 2 || word > LAST_WORD))
      return 1'b0;
    bank = region_row % 4;
    address = (region_row / 4) * 16 + word;
    return 1'b1;
  endfunction

  function automatic string read_text(int bank, int address);
    return $sformatf("u_bank%0d address %0d", bank, address);
  endfunction

  function automatic void begin_search(int bank, int address);
    corner_row = 4 * (address / 16) + bank;
    first_word = address % 16;
    corner_group = -1;
    pass = 0;
    fre_tb.check(corner_row <= LAST_CORNER && first_word <= LAST_CORNER / 8,
                 $sformatf("first fine-pass read %s puts the corner outside the region", read_text(bank, address)));
  endfunction

  function automatic void end_pass();
    passes_checked++;
    if (pass == PASSES - 1) begin
      whole_searches++;
      state = FETCH_IDLE;
    end else begin
      state = FETCH_BETWEEN;
    end
  endfunction

  // The corner's column is not at the pins. Its word is the first one read, and the next word
  // one cycle later, or none, gives its group's parity. An abort drops every later request of
  // the pass, so the first missing one ends the search and nothing may follow it in that pass.
  function automatic void judge_pass(int offset, int reads, int bank, int address, bit template_first);
    int expected_bank;
    int expected_address;
    bit expected;
    if (corner_group < 0 && offset == 1) begin
      corner_group = 2 * first_word + 1;
      void'(expected_read(offset, expected_bank, expected_address));
      if (reads == 0 || bank != expected_bank || address != expected_address)
        corner_group = 2 * first_word;
    end
    expected = expected_read(offset, expected_bank, expected_address);

    if (reads > 0 && expected && bank == expected_bank && address == expected_address) begin
      reads_checked++;
    end else if (reads > 0) begin
      fre_tb.fail($sformatf("%s requested in cycle %0d of fine pass %0d, expected %s", read_text(bank, address), offset + 1, pass,
                            expected ? read_text(expected_bank, expected_address) : "no bank read"));
    end else if (expected) begin
      state = FETCH_STOPPED;
      return;
    end

    if (offset == TEMPLATE_LEAD) begin
      if (!template_first) begin
        state = FETCH_STOPPED;
        return;
      end
      if (pass == 0)
        searches_begun++;
    end else if (template_first) begin
      fre_tb.fail($sformatf("first fine template word of pass %0d requested in cycle %0d, expected %0d", pass, offset + 1, TEMPLATE_LEAD + 1));
    end

    if (offset == LAST_OFFSET)
      end_pass();
  endfunction

  function automatic void judge();
    int reads = 0;
    int bank = 0;
    int address = 0;
    int offset = int'(fre_tb.cycle - pass_start);
    request_t template_request = requests[FINE_TMPL];
    bit template_first = template_request.read && template_request.address[6:0] == 7'd0;

    if (!probes_checked) begin
      foreach (probes[macro])
        fre_tb.check(probes[macro] == 1, $sformatf("%0d fine-pass read probes found at %s", probes[macro], names[macro]));
      probes_checked = 1'b1;
    end

    if (!fre_tb.rst_n || fre_tb.scan_mode || fre_tb.scan_sampled || resets_seen != fre_tb.core_resets) begin
      resets_seen = fre_tb.core_resets;
      coarse_seen = fre_tb.coarse_searches_checked;
      state = FETCH_IDLE;
      return;
    end

    // a fine search follows every whole coarse search
    if (coarse_seen != fre_tb.coarse_searches_checked) begin
      coarse_seen = fre_tb.coarse_searches_checked;
      if (state == FETCH_BETWEEN || state == FETCH_STOPPED)
        stopped_searches++;
      else if (state == FETCH_PASS)
        fre_tb.fail($sformatf("fine pass %0d still open when the next coarse search ended", pass));
      state = FETCH_ARMED;
    end

    for (int macro = 0; macro < 4; macro++)
      if (requests[macro].read) begin
        reads++;
        bank = macro;
        address = int'(requests[macro].address);
      end
    if (reads > 1 && state != FETCH_IDLE)
      fre_tb.fail($sformatf("%0d banks read in one cycle of a fine search", reads));

    case (state)
      FETCH_ARMED:
        if (reads > 0) begin
          begin_search(bank, address);
          pass_start = fre_tb.cycle;
          state = FETCH_PASS;
          judge_pass(0, reads, bank, address, template_first);
        end

      FETCH_PASS:
        judge_pass(offset, reads, bank, address, template_first);

      FETCH_BETWEEN:
        if (reads > 0) begin
          fre_tb.check(offset >= PASS_CYCLES,
                       $sformatf("fine pass %0d began %0d cycles after the one before, at least %0d expected", pass + 1, offset, PASS_CYCLES));
          pass++;
          pass_start = fre_tb.cycle;
          state = FETCH_PASS;
          judge_pass(0, reads, bank, address, template_first);
        end else if (template_first) begin
          fre_tb.fail($sformatf("first fine template word requested between fine passes %0d and %0d", pass, pass + 1));
        end

      FETCH_STOPPED:
        if (offset > LAST_OFFSET) begin
          stopped_searches++;
          state = FETCH_IDLE;
        end else if (reads > 0 || template_request.read) begin
          fre_tb.fail($sformatf("%s requested in cycle %0d of fine pass %0d, after the search stopped",
                                reads > 0 ? read_text(bank, address) : "fine template word", offset + 1, pass));
        end

      default: ;
    endcase
  endfunction

  always @(negedge fre_tb.clk)
    if (fre_tb.pins_probed)
      judge();

  // JOB ENDS
  always @(negedge fre_tb.job_active)
    if (fre_tb.pins_probed && fre_tb.judging && fre_tb.rst_n) begin
      jobs_ended++;
      if (state == FETCH_BETWEEN || state == FETCH_STOPPED) begin
        stopped_searches++;
        state = FETCH_IDLE;
      end else if (state == FETCH_PASS) begin
        fre_tb.fail($sformatf("fine pass %0d still open at the end of a job", pass));
        state = FETCH_IDLE;
      end
      fre_tb.check(searches_begun == fre_tb.fine_searches_checked,
                   $sformatf("%0d fine searches begun at the banks, but the bench saw %0d", searches_begun, fre_tb.fine_searches_checked));
      fre_tb.check(whole_searches + stopped_searches == searches_begun,
                   $sformatf("%0d whole and %0d stopped fine searches of %0d begun", whole_searches, stopped_searches, searches_begun));
      if (fre_tb.test_name == "workload")
        fre_tb.check(reads_checked > 0 && whole_searches > 0, "no fine-pass bank read checked in the workload");
      $display("fine-pass bank reads: %0d checked in %0d passes, %0d whole and %0d stopped searches, after job %0d",
               reads_checked, passes_checked, whole_searches, stopped_searches, jobs_ended);
    end

endmodule

bind fre_tb fre_fetch_check u_fetch_check ();
