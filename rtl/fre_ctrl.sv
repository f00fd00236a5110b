// Job sequencer that runs each slot through the units and assembles the result beats.
module fre_ctrl (
    input  logic            clk,
    input  logic            rst_sync_n,

    // REGISTERS
    input  logic            start,
    input  logic [1:0]      slots_minus_one,
    input  logic [3:0][1:0] template_type,
    input  logic [15:0]     score_min,
    output logic            busy,
    output logic            job_done,          // pulse with job_failed
    output logic            job_failed,
    output logic            score_fail_set,    // a fiducial failed its score test

    // INGEST
    output logic            ingest_start,
    output logic            hunt_board,
    input  logic            region_done,
    input  logic            framing_error,
    input  logic            mark_error,

    // SEARCH
    output logic            search_start,
    output logic [1:0]      search_type,
    input  logic            search_done,
    input  logic            search_failed,
    input  logic [16:0]     peak_score,

    // EDGE SAMPLER AND FIT
    output logic            edge_start,
    output logic            circle_start,
    output logic [1:0]      slot,
    output logic            transform_start,
    output logic [2:0]      slots,
    output logic [3:0]      slot_failed,
    input  logic            fit_done,
    input  logic            fit_ok,
    input  logic [15:0]     fit_center_x,
    input  logic [15:0]     fit_center_y,
    input  logic [15:0]     fit_radius,
    input  logic [21:0]     coef_a,
    input  logic [21:0]     coef_b,
    input  logic [21:0]     coef_c,
    input  logic [21:0]     coef_d,
    input  logic [19:0]     trans_x,
    input  logic [19:0]     trans_y,

    // RESULT BEATS
    output logic            beat_valid,
    input  logic            beat_ready,
    output logic [63:0]     beat_data,
    output logic            beat_error,
    output logic            beat_first,
    output logic            beat_last,
    input  logic            result_last_taken  // sink accepted the job's last beat
);

    typedef enum logic [3:0] {
        IDLE,
        INGEST,
        SEARCH,
        CIRCLE,
        FIDUCIAL_BEAT,
        TRANSFORM,
        TRANSFORM_BEAT0,
        TRANSFORM_BEAT1,
        DRAIN
    } state_t;

    state_t      state;
    logic        abandon;          // board mark at a later slot

    logic        last_slot;
    logic        beat_taken;
    logic        transform_open;
    logic [15:0] score_field;
    logic        score_low;

    assign last_slot      = (slot == slots_minus_one);
    assign beat_taken     = beat_valid && beat_ready;
    assign transform_open = (slot_failed == '0) && (slots_minus_one != '0);
    assign slots          = {1'b0, slots_minus_one} + 3'd1;
    assign search_type    = template_type[slot];
    assign hunt_board     = (slot == 2'd0);
    assign edge_start     = circle_start;

    // +1.0 (32768) has no Q1.15 code and is sent as 0x7FFF
    assign score_field = (!peak_score[16] && peak_score[15]) ? 16'h7FFF : peak_score[15:0];

    // The test takes the score as the beat carries it, before a failure clears the beat
    assign score_low = $signed(score_field) < $signed(score_min);

    // A flat template fails the search with a peak of 0, which is no score failure
    assign score_fail_set = (state == SEARCH) && search_done && score_low && !search_failed;

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            state           <= IDLE;
            busy            <= 1'b0;
            abandon         <= 1'b0;
            slot            <= '0;
            slot_failed     <= '0;
            ingest_start    <= 1'b0;
            search_start    <= 1'b0;
            circle_start    <= 1'b0;
            transform_start <= 1'b0;
            beat_valid      <= 1'b0;
            beat_error      <= 1'b0;
            beat_first      <= 1'b0;
            beat_last       <= 1'b0;
            job_done        <= 1'b0;
            job_failed      <= 1'b0;
        end else begin
            ingest_start    <= 1'b0;
            search_start    <= 1'b0;
            circle_start    <= 1'b0;
            transform_start <= 1'b0;
            job_done        <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        busy         <= 1'b1;
                        abandon      <= 1'b0;
                        slot         <= '0;
                        slot_failed  <= '0;
                        job_failed   <= 1'b0;
                        ingest_start <= 1'b1;
                        state        <= INGEST;
                    end
                end

                INGEST: begin
                    if (region_done) begin
                        search_start <= 1'b1;
                        state        <= SEARCH;
                    end else if (framing_error || mark_error) begin
                        abandon           <= mark_error;
                        slot_failed[slot] <= 1'b1;
                        beat_valid        <= 1'b1;
                        beat_error        <= 1'b1;
                        beat_first        <= hunt_board;
                        state             <= FIDUCIAL_BEAT;
                    end
                end

                SEARCH: begin
                    if (search_done && (search_failed || score_low)) begin
                        slot_failed[slot] <= 1'b1;
                        beat_valid        <= 1'b1;
                        beat_error        <= 1'b1;
                        beat_first        <= hunt_board;
                        state             <= FIDUCIAL_BEAT;
                    end else if (search_done) begin
                        circle_start <= 1'b1;
                        state        <= CIRCLE;
                    end
                end

                CIRCLE: begin
                    if (fit_done) begin
                        slot_failed[slot] <= !fit_ok;
                        beat_valid        <= 1'b1;
                        beat_error        <= !fit_ok;
                        beat_first        <= hunt_board;
                        state             <= FIDUCIAL_BEAT;
                    end
                end

                // After a board mark at a later slot the remaining slots fail without ingest
                FIDUCIAL_BEAT: begin
                    if (beat_taken) begin
                        beat_valid <= 1'b0;
                        beat_first <= 1'b0;
                        if (last_slot) begin
                            transform_start <= 1'b1;
                            state           <= TRANSFORM;
                        end else if (abandon) begin
                            slot                     <= slot + 2'd1;
                            slot_failed[slot + 2'd1] <= 1'b1;
                            beat_valid               <= 1'b1;
                            beat_error               <= 1'b1;
                        end else begin
                            slot         <= slot + 2'd1;
                            ingest_start <= 1'b1;
                            state        <= INGEST;
                        end
                    end
                end

                // The fit also fails a job with a failed slot or a single slot
                TRANSFORM: begin
                    if (fit_done) begin
                        beat_valid <= 1'b1;
                        beat_error <= !(fit_ok && transform_open);
                        job_failed <= !(fit_ok && transform_open);
                        state      <= TRANSFORM_BEAT0;
                    end
                end

                TRANSFORM_BEAT0: begin
                    if (beat_taken) begin
                        beat_last <= 1'b1;
                        state     <= TRANSFORM_BEAT1;
                    end
                end

                TRANSFORM_BEAT1: begin
                    if (beat_taken) begin
                        beat_valid <= 1'b0;
                        beat_error <= 1'b0;
                        beat_last  <= 1'b0;
                        state      <= DRAIN;
                    end
                end

                // DONE waits for the sink to take the last beat out of the result slice
                default: begin
                    if (result_last_taken) begin
                        busy     <= 1'b0;
                        job_done <= 1'b1;
                        state    <= IDLE;
                    end
                end
            endcase
        end
    end

    // BEAT DATA
    // The score unit and the fit hold their results until their next start, which comes only after
    // the beat is taken, so the beat is assembled from their outputs without a copy.
    always_comb begin
        case (state)
            TRANSFORM_BEAT0: beat_data = {trans_x, coef_b, coef_a};
            TRANSFORM_BEAT1: beat_data = {trans_y, coef_d, coef_c};
            default:         beat_data = {score_field, fit_radius, fit_center_y, fit_center_x};
        endcase
        if (beat_error) begin
            beat_data = '0;
        end
    end

endmodule
