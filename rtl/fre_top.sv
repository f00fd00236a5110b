// Fiducial registration engine with its memories, APB registers and memory test.
module fre_top #(
    parameter int LANES = 7
) (
    // PIXEL STREAM
    input  logic [63:0] pix_data,
    input  logic        pix_first,
    input  logic        pix_last,
    input  logic        pix_valid,
    output logic        pix_ready,

    // RESULT STREAM
    output logic [63:0] res_data,
    output logic        res_first,
    output logic        res_last,
    output logic        res_error,
    output logic        res_valid,
    input  logic        res_ready,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [13:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // CORE CLOCK AND RESET
    input  logic        clk,
    input  logic        rst_n,

    // MEMORY TEST
    input  logic        mbist_start,
    output logic        mbist_done,
    output logic [6:0]  mbist_fail,

    // SCAN
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,       // stitched by the layout flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // The layout flow connects the chains to these ports
    assign scan_out = '0;

    // RESETS
    // The memory test resets asynchronously; the rest of the core enters reset at clk edges, the
    // north-edge ports one edge before the registers behind them.
    logic mbist_rst_n;
    logic port_clear_n;
    logic rst_sync_n;
    logic clear_n;
    logic apb_rst_n;

    fre_core_reset u_core_reset (
        .clk          (clk),
        .rst_n_in     (rst_n),
        .scan_mode    (scan_mode),
        .mbist_rst_n  (mbist_rst_n),
        .port_clear_n (port_clear_n),
        .rst_n_out    (rst_sync_n),
        .clear_n      (clear_n)
    );

    fre_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // APB BRIDGE AND REGISTERS
    logic             req;
    logic             req_write;
    logic [13:2]      req_addr;
    logic [31:0]      req_wdata;
    logic [31:0]      ack_rdata;
    logic             ack_error;
    logic             ack;
    logic             irq;
    logic             regs_idle;
    logic             job_start;
    logic             job_busy;
    logic             job_done;
    logic             job_failed;
    logic             score_fail_set;
    logic             mbist_busy;
    logic [1:0]       slots_minus_one;
    logic [3:0][1:0]  template_type;
    logic [15:0]      edge_min;
    logic [15:0]      score_min;
    logic [3:0][11:0] origin_x;
    logic [3:0][11:0] origin_y;
    logic [3:0][19:0] nominal_x;
    logic [3:0][19:0] nominal_y;

    logic             regs_fine_men;
    logic             regs_fine_wen;
    logic             regs_fine_ren;
    logic [8:0]       regs_fine_addr;
    logic [63:0]      regs_fine_din;
    logic [63:0]      regs_fine_bm;
    logic             regs_coarse_men;
    logic             regs_coarse_wen;
    logic             regs_coarse_ren;
    logic [7:0]       regs_coarse_addr;
    logic [15:0]      regs_coarse_din;

    fre_apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .apb_rst_n   (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq),
        .clk         (clk),
        .rst_sync_n  (rst_sync_n),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error),
        .ack         (ack),
        .irq         (irq)
    );

    logic [63:0] fine_dout;
    logic [15:0] coarse_dout;

    fre_regs u_regs (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (scan_en),
        .req             (req),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_rdata       (ack_rdata),
        .ack_error       (ack_error),
        .ack             (ack),
        .idle            (regs_idle),
        .job_busy        (job_busy),
        .job_done        (job_done),
        .job_failed      (job_failed),
        .score_fail_set  (score_fail_set),
        .mbist_busy      (mbist_busy),
        .start           (job_start),
        .irq             (irq),
        .slots_minus_one (slots_minus_one),
        .template_type   (template_type),
        .edge_min        (edge_min),
        .score_min       (score_min),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .nominal_x       (nominal_x),
        .nominal_y       (nominal_y),
        .fine_men        (regs_fine_men),
        .fine_wen        (regs_fine_wen),
        .fine_ren        (regs_fine_ren),
        .fine_addr       (regs_fine_addr),
        .fine_din        (regs_fine_din),
        .fine_bm         (regs_fine_bm),
        .fine_dout       (fine_dout),
        .coarse_men      (regs_coarse_men),
        .coarse_wen      (regs_coarse_wen),
        .coarse_ren      (regs_coarse_ren),
        .coarse_addr     (regs_coarse_addr),
        .coarse_din      (regs_coarse_din),
        .coarse_dout     (coarse_dout)
    );

    // JOB CONTROL
    logic        ingest_start;
    logic        hunt_board;
    logic        region_done;
    logic        framing_error;
    logic        mark_error;
    logic        search_start;
    logic [1:0]  search_type;
    logic        search_done;
    logic        search_failed;
    logic [16:0] peak_score;
    logic [15:0] ray_center_x;
    logic [15:0] ray_center_y;
    logic        edge_start;
    logic        circle_start;
    logic [1:0]  slot;
    logic        transform_start;
    logic [2:0]  slots;
    logic [3:0]  slot_failed;
    logic        fit_done;
    logic        fit_ok;
    logic [15:0] fit_center_x;
    logic [15:0] fit_center_y;
    logic [15:0] fit_radius;
    logic [21:0] coef_a;
    logic [21:0] coef_b;
    logic [21:0] coef_c;
    logic [21:0] coef_d;
    logic [19:0] trans_x;
    logic [19:0] trans_y;
    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic        beat_error;
    logic        beat_first;
    logic        beat_last;

    fre_ctrl u_ctrl (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .start             (job_start),
        .slots_minus_one   (slots_minus_one),
        .template_type     (template_type),
        .score_min         (score_min),
        .busy              (job_busy),
        .job_done          (job_done),
        .job_failed        (job_failed),
        .score_fail_set    (score_fail_set),
        .ingest_start      (ingest_start),
        .hunt_board        (hunt_board),
        .region_done       (region_done),
        .framing_error     (framing_error),
        .mark_error        (mark_error),
        .search_start      (search_start),
        .search_type       (search_type),
        .search_done       (search_done),
        .search_failed     (search_failed),
        .peak_score        (peak_score),
        .edge_start        (edge_start),
        .circle_start      (circle_start),
        .slot              (slot),
        .transform_start   (transform_start),
        .slots             (slots),
        .slot_failed       (slot_failed),
        .fit_done          (fit_done),
        .fit_ok            (fit_ok),
        .fit_center_x      (fit_center_x),
        .fit_center_y      (fit_center_y),
        .fit_radius        (fit_radius),
        .coef_a            (coef_a),
        .coef_b            (coef_b),
        .coef_c            (coef_c),
        .coef_d            (coef_d),
        .trans_x           (trans_x),
        .trans_y           (trans_y),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_error        (beat_error),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .result_last_taken (res_valid & res_ready & res_last)
    );

    // INGEST
    logic [3:0]  ingest_bank_men;
    logic        ingest_bank_wen;
    logic        ingest_bank_ren;
    logic [8:0]  ingest_bank_addr;
    logic [63:0] ingest_bank_din;
    logic        ingest_quarter_men;
    logic        ingest_quarter_wen;
    logic [7:0]  ingest_quarter_addr;
    logic [31:0] ingest_quarter_din;

    // first_beat only marks the start of a region for the testbench's cycle count
    /* verilator lint_off PINCONNECTEMPTY */
    fre_ingest u_ingest (
        .clk           (clk),
        .port_clear_n  (port_clear_n),
        .clear_n       (clear_n),
        .scan_en       (scan_en),
        .start         (ingest_start),
        .hunt_board    (hunt_board),
        .mbist_busy    (mbist_busy),
        .region_done   (region_done),
        .framing_error (framing_error),
        .mark_error    (mark_error),
        .first_beat    (),
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (pix_data),
        .pix_first     (pix_first),
        .pix_last      (pix_last),
        .bank_men      (ingest_bank_men),
        .bank_wen      (ingest_bank_wen),
        .bank_ren      (ingest_bank_ren),
        .bank_addr     (ingest_bank_addr),
        .bank_din      (ingest_bank_din),
        .quarter_men   (ingest_quarter_men),
        .quarter_wen   (ingest_quarter_wen),
        .quarter_addr  (ingest_quarter_addr),
        .quarter_din   (ingest_quarter_din)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SEARCH
    logic [3:0][63:0]   bank_dout;
    logic [31:0]        quarter_dout;
    logic               corr_quarter_men;
    logic               corr_quarter_ren;
    logic [7:0]         corr_quarter_addr;
    logic               corr_coarse_men;
    logic               corr_coarse_ren;
    logic [7:0]         corr_coarse_addr;
    logic               corr_fine_men;
    logic               corr_fine_ren;
    logic [8:0]         corr_fine_addr;
    logic [3:0]         corr_bank_men;
    logic               corr_bank_ren;
    logic [8:0]         corr_bank_addr;
    logic               search_begin;
    logic               search_fine;
    logic               template_valid;
    logic               template_last;
    logic signed [15:0] template_value;
    logic               sums_valid;
    logic signed [29:0] sum_ti;
    logic [17:0]        sum_i;
    logic [25:0]        sum_ii;
    logic               sums_take;
    logic               search_abort;
    logic               corner_valid;
    logic [6:0]         corner_x;
    logic [6:0]         corner_y;

    fre_corr #(
        .LANES (LANES)
    ) u_corr (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (scan_en),
        .start            (search_start),
        .template_type    (search_type),
        .quarter_men      (corr_quarter_men),
        .quarter_ren      (corr_quarter_ren),
        .quarter_addr     (corr_quarter_addr),
        .quarter_dout     (quarter_dout),
        .coarse_tmpl_men  (corr_coarse_men),
        .coarse_tmpl_ren  (corr_coarse_ren),
        .coarse_tmpl_addr (corr_coarse_addr),
        .coarse_tmpl_dout (coarse_dout),
        .fine_tmpl_men    (corr_fine_men),
        .fine_tmpl_ren    (corr_fine_ren),
        .fine_tmpl_addr   (corr_fine_addr),
        .fine_tmpl_dout   (fine_dout),
        .bank_men         (corr_bank_men),
        .bank_ren         (corr_bank_ren),
        .bank_addr        (corr_bank_addr),
        .bank_dout        (bank_dout),
        .search_begin     (search_begin),
        .search_fine      (search_fine),
        .template_valid   (template_valid),
        .template_last    (template_last),
        .template_value   (template_value),
        .sums_valid       (sums_valid),
        .sum_ti           (sum_ti),
        .sum_i            (sum_i),
        .sum_ii           (sum_ii),
        .sums_take        (sums_take),
        .search_abort     (search_abort),
        .corner_valid     (corner_valid),
        .corner_x         (corner_x),
        .corner_y         (corner_y)
    );

    fre_score #(
        .LANES (LANES)
    ) u_score (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (scan_en),
        .search_begin   (search_begin),
        .search_fine    (search_fine),
        .template_valid (template_valid),
        .template_last  (template_last),
        .template_value (template_value),
        .sums_valid     (sums_valid),
        .sum_ti         (sum_ti),
        .sum_i          (sum_i),
        .sum_ii         (sum_ii),
        .sums_take      (sums_take),
        .search_abort   (search_abort),
        .corner_valid   (corner_valid),
        .corner_x       (corner_x),
        .corner_y       (corner_y),
        .done           (search_done),
        .failed         (search_failed),
        .peak_score     (peak_score),
        .ray_center_x   (ray_center_x),
        .ray_center_y   (ray_center_y)
    );

    // EDGE SAMPLER
    logic [3:0]      edge_bank_men;
    logic [3:0]      edge_bank_ren;
    logic [3:0][8:0] edge_bank_addr;
    logic            points_done;
    logic            point_valid;
    logic            point_ready;
    logic [9:0]      point_u;
    logic [9:0]      point_v;

    // The next slot waits for its result beat, so the early bank release is not used
    /* verilator lint_off PINCONNECTEMPTY */
    fre_edge u_edge (
        .clk         (clk),
        .rst_sync_n  (rst_sync_n),
        .scan_en     (scan_en),
        .start       (edge_start),
        .center_x    (ray_center_x),
        .center_y    (ray_center_y),
        .edge_min    (edge_min),
        .points_done (points_done),
        .banks_free  (),
        .bank_men    (edge_bank_men),
        .bank_ren    (edge_bank_ren),
        .bank_addr   (edge_bank_addr),
        .bank_dout   (bank_dout),
        .point_valid (point_valid),
        .point_ready (point_ready),
        .point_u     (point_u),
        .point_v     (point_v)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // FIT
    fre_fit u_fit (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .test_enable     (scan_en),
        .start_circle    (circle_start),
        .slot            (slot),
        .center_x        (ray_center_x),
        .center_y        (ray_center_y),
        .point_valid     (point_valid),
        .point_ready     (point_ready),
        .point_u         (point_u),
        .point_v         (point_v),
        .points_done     (points_done),
        .start_transform (transform_start),
        .slots           (slots),
        .slot_failed     (slot_failed),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .nominal_x       (nominal_x),
        .nominal_y       (nominal_y),
        .done            (fit_done),
        .ok              (fit_ok),
        .center_x_out    (fit_center_x),
        .center_y_out    (fit_center_y),
        .radius          (fit_radius),
        .coef_a          (coef_a),
        .coef_b          (coef_b),
        .coef_c          (coef_c),
        .coef_d          (coef_d),
        .trans_x         (trans_x),
        .trans_y         (trans_y)
    );

    // RESULTS
    fre_results u_results (
        .clk        (clk),
        .clear_n    (port_clear_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .beat_error (beat_error),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_error  (res_error),
        .res_first  (res_first),
        .res_last   (res_last)
    );

    // MEMORY TEST
    logic        bist_en;
    logic        bist_men_512;
    logic        bist_men_256;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_data;
    logic [3:0][63:0] bank_bist_dout;
    logic [31:0] quarter_bist_dout;
    logic [63:0] fine_bist_dout;
    logic [15:0] coarse_bist_dout;

    fre_mbist u_mbist (
        .clk          (clk),
        .rst_sync_n   (mbist_rst_n),
        .scan_en      (scan_en),
        .mbist_start  (mbist_start),
        .engine_idle  (!job_busy && regs_idle),
        .mbist_busy   (mbist_busy),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .bist_en      (bist_en),
        .bist_men_512 (bist_men_512),
        .bist_men_256 (bist_men_256),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bank0_dout   (bank_bist_dout[0]),
        .bank1_dout   (bank_bist_dout[1]),
        .bank2_dout   (bank_bist_dout[2]),
        .bank3_dout   (bank_bist_dout[3]),
        .quarter_dout (quarter_bist_dout),
        .fine_dout    (fine_bist_dout),
        .coarse_dout  (coarse_bist_dout)
    );

    // MEMORIES
    // Each memory ORs its requesters, which hold zeros while they are not accessing it.
    fre_sram_512x64 u_bank0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (ingest_bank_men[0] | corr_bank_men[0] | edge_bank_men[0]),
        .wen       (ingest_bank_wen),
        .ren       (ingest_bank_ren | corr_bank_ren | edge_bank_ren[0]),
        .addr      (ingest_bank_addr | corr_bank_addr | edge_bank_addr[0]),
        .din       (ingest_bank_din),
        .bm        ('1),
        .dout      (bank_dout[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (bank_bist_dout[0])
    );

    fre_sram_512x64 u_bank1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (ingest_bank_men[1] | corr_bank_men[1] | edge_bank_men[1]),
        .wen       (ingest_bank_wen),
        .ren       (ingest_bank_ren | corr_bank_ren | edge_bank_ren[1]),
        .addr      (ingest_bank_addr | corr_bank_addr | edge_bank_addr[1]),
        .din       (ingest_bank_din),
        .bm        ('1),
        .dout      (bank_dout[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (bank_bist_dout[1])
    );

    fre_sram_512x64 u_bank2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (ingest_bank_men[2] | corr_bank_men[2] | edge_bank_men[2]),
        .wen       (ingest_bank_wen),
        .ren       (ingest_bank_ren | corr_bank_ren | edge_bank_ren[2]),
        .addr      (ingest_bank_addr | corr_bank_addr | edge_bank_addr[2]),
        .din       (ingest_bank_din),
        .bm        ('1),
        .dout      (bank_dout[2]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (bank_bist_dout[2])
    );

    fre_sram_512x64 u_bank3 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (ingest_bank_men[3] | corr_bank_men[3] | edge_bank_men[3]),
        .wen       (ingest_bank_wen),
        .ren       (ingest_bank_ren | corr_bank_ren | edge_bank_ren[3]),
        .addr      (ingest_bank_addr | corr_bank_addr | edge_bank_addr[3]),
        .din       (ingest_bank_din),
        .bm        ('1),
        .dout      (bank_dout[3]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (bank_bist_dout[3])
    );

    fre_sram_256x32 u_quarter (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (ingest_quarter_men | corr_quarter_men),
        .wen       (ingest_quarter_wen),
        .ren       (corr_quarter_ren),
        .addr      (ingest_quarter_addr | corr_quarter_addr),
        .din       (ingest_quarter_din),
        .bm        ('1),
        .dout      (quarter_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (quarter_bist_dout)
    );

    fre_sram_512x64 u_fine_tmpl (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (regs_fine_men | corr_fine_men),
        .wen       (regs_fine_wen),
        .ren       (regs_fine_ren | corr_fine_ren),
        .addr      (regs_fine_addr | corr_fine_addr),
        .din       (regs_fine_din),
        .bm        (regs_fine_bm),
        .dout      (fine_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (fine_bist_dout)
    );

    fre_sram_256x16 u_coarse_tmpl (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .men       (regs_coarse_men | corr_coarse_men),
        .wen       (regs_coarse_wen),
        .ren       (regs_coarse_ren | corr_coarse_ren),
        .addr      (regs_coarse_addr | corr_coarse_addr),
        .din       (regs_coarse_din),
        .bm        ('1),
        .dout      (coarse_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  ({16{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (coarse_bist_dout)
    );

endmodule
