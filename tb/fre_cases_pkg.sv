// Case data of tests/cases/, in the layout that model/gen_cases.py writes.
package fre_cases_pkg;

  localparam string CASES = "tests/cases/";
  localparam int RUN_SCORE_MIN = 10;
  localparam int BEATS = 2048;
  localparam int JOB_WORDS = 12;
  localparam int MAX_REGIONS = 24;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_JOBS = 64;
  localparam int TEMPLATE_WORDS = 320;     // 256 fine words, then 64 coarse coefficients
  localparam int CODE_ZERO = 4;
  localparam int CODE_UNUSED = 7;

  // REGISTERS
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h004;
  localparam logic [13:0] ADDR_STATUS = 14'h008;
  localparam logic [13:0] ADDR_JOB = 14'h00C;
  localparam logic [13:0] ADDR_EDGE_MIN = 14'h010;
  localparam logic [13:0] ADDR_SCORE_MIN = 14'h014;
  localparam logic [13:0] ADDR_ORIGIN = 14'h020;
  localparam logic [13:0] ADDR_COARSE = 14'h1000;
  localparam logic [13:0] ADDR_FINE = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4652_4531;
  localparam logic [31:0] SCORE_MIN_RESET = 32'h0000_8000;
  localparam logic [31:0] BUSY = 32'h1;     // STATUS bits
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FAILED = 32'h4;
  localparam logic [31:0] SCORE_FAILED = 32'h10;

  logic [63:0] region_words [MAX_REGIONS * BEATS];
  logic [31:0] template_words [4 * TEMPLATE_WORDS];
  logic [63:0] segment_words [MAX_SEGMENTS];
  logic [63:0] job_words [MAX_JOBS * JOB_WORDS];
  logic [15:0] score_min_words [MAX_JOBS];
  logic [3:0] score_failed_words [MAX_JOBS];

  function automatic void read_cases();
    $readmemh({CASES, "regions.hex"}, region_words);
    $readmemh({CASES, "templates.hex"}, template_words);
    $readmemh({CASES, "segments.hex"}, segment_words);
    $readmemh({CASES, "jobs.hex"}, job_words);
    $readmemh({CASES, "score_min.hex"}, score_min_words);
    $readmemh({CASES, "score_failed.hex"}, score_failed_words);
  endfunction

  // JOBS
  typedef struct {
    int index;
    int slots;
    logic [15:0] job_register;
    logic [15:0] edge_min;
    logic [15:0] score_min;
    int first_segment;
    int segments;
    logic [23:0] codes;                    // fine and coarse code of each template type
    logic [7:0] beat_errors;
    logic [3:0] score_failures;            // slots that fail on their score
  } job_t;

  // index is -1 when the run has no job at that position.
  function automatic job_t find_job(int run, int position);
    job_t job;
    job.index = -1;
    for (int index = 0; index < MAX_JOBS; index++) begin
      logic [63:0] header = job_words[index * JOB_WORDS];
      logic [63:0] layout = job_words[index * JOB_WORDS + 1];
      if (header[7:0] == 8'(run) && header[15:8] == 8'(position)) begin
        job.index = index;
        job.slots = int'(header[23:16]);
        job.job_register = header[47:32];
        job.edge_min = header[63:48];
        job.score_min = score_min_words[index];
        job.first_segment = int'(layout[15:0]);
        job.segments = int'(layout[31:16]);
        job.codes = layout[55:32];
        job.beat_errors = layout[63:56];
        job.score_failures = score_failed_words[index];
        break;
      end
    end
    return job;
  endfunction

  function automatic logic [63:0] result_data(job_t job, int beat);
    return job_words[job.index * JOB_WORDS + 6 + beat];
  endfunction

  typedef struct {
    logic [13:0] address;
    logic [31:0] data;
  } write_t;

  // The register writes that set a job up, with templates loaded and START still to come.
  function automatic void job_setup(job_t job, ref write_t writes[$]);
    writes = '{'{ADDR_JOB, 32'(job.job_register)}, '{ADDR_EDGE_MIN, 32'(job.edge_min)},
               '{ADDR_SCORE_MIN, 32'(job.score_min)}};
    for (int slot = 0; slot < 4; slot++) begin
      logic [63:0] geometry = job_words[job.index * JOB_WORDS + 2 + slot];
      logic [13:0] base = ADDR_ORIGIN + 14'(16 * slot);
      writes.push_back('{base, {4'h0, geometry[23:12], 4'h0, geometry[11:0]}});
      writes.push_back('{base + 14'h4, 32'(geometry[43:24])});
      writes.push_back('{base + 14'h8, 32'(geometry[63:44])});
    end
  endfunction

  // A template word as software writes it: fine words first, then coarse coefficients.
  function automatic logic [31:0] template_word(int code, int index);
    return code == CODE_ZERO ? 32'h0 : template_words[code * TEMPLATE_WORDS + index];
  endfunction

  // Whole regions only: {pix_first, pix_last, pix_data} of a beat. The board mark has both flags.
  function automatic bit whole_region(int segment);
    logic [63:0] word = segment_words[segment];
    return word[7:0] == 8'd0 && word[27:16] == 12'(BEATS) && !word[29] && word[41:30] == 0;
  endfunction

  function automatic logic [65:0] region_beat(int segment, int beat);
    logic [63:0] word = segment_words[segment];
    return {beat == 0, (beat == 0 && word[28]) || beat == BEATS - 1, region_words[int'(word[15:8]) * BEATS + beat]};
  endfunction

endpackage
