// Fit cluster: circle fit per slot and the board transform.
module fre_fit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    // circle
    input  logic             start_circle,
    input  logic [1:0]       slot,
    input  logic [15:0]      center_x,
    input  logic [15:0]      center_y,
    input  logic             point_valid,
    output logic             point_ready,
    input  logic [9:0]       point_u,
    input  logic [9:0]       point_v,
    input  logic             points_done,
    // transform
    input  logic             start_transform,
    input  logic [2:0]       slots,
    input  logic [3:0]       slot_failed,
    input  logic [3:0][11:0] origin_x,
    input  logic [3:0][11:0] origin_y,
    input  logic [3:0][19:0] nominal_x,
    input  logic [3:0][19:0] nominal_y,
    // results
    output logic             done,
    output logic             ok,
    output logic [15:0]      center_x_out,
    output logic [15:0]      center_y_out,
    output logic [15:0]      radius,
    output logic [21:0]      coef_a,
    output logic [21:0]      coef_b,
    output logic [21:0]      coef_c,
    output logic [21:0]      coef_d,
    output logic [19:0]      trans_x,
    output logic [19:0]      trans_y
);

    localparam logic [4:0] OP_PT  = 5'd22;
    localparam logic [4:0] OP_OUT = 5'd28;

    localparam logic [4:0] SOURCE_POINT_V  = 5'd0;
    localparam logic [4:0] SOURCE_CENTER_X = 5'd1;
    localparam logic [4:0] SOURCE_CENTER_Y = 5'd2;
    localparam logic [4:0] SOURCE_SLOTS    = 5'd3;
    localparam logic [4:0] SOURCE_ANY_FAIL = 5'd4;
    localparam logic [4:0] SOURCE_MEAS_X   = 5'd8;
    localparam logic [4:0] SOURCE_MEAS_Y   = 5'd12;
    localparam logic [4:0] SOURCE_NOM_X    = 5'd16;
    localparam logic [4:0] SOURCE_NOM_Y    = 5'd20;

    logic            running;
    logic            start;
    logic [3:0][4:0] read_address;
    logic [3:0][31:0] operand;
    logic [1:0]      write_enable;
    logic [1:0][4:0] write_address;
    logic [1:0][31:0] write_data;
    logic            execute_valid;
    logic [4:0]      execute_op;
    logic [4:0]      execute_rd;
    logic [15:0]     execute_imm;
    logic            less;
    logic            equal;
    logic            point_take;
    logic            divider_busy;
    logic [3:0][20:0] measured_x;
    logic [3:0][20:0] measured_y;

    assign start = !running && (start_circle || start_transform);

    // CLOCK GATES
    // The sequencer and the point buffer hold while no run is open. Every register write has
    // landed before DONE or FAIL issues, and point_ready covers a point taken in the cycle after
    // a run ends.
    logic control_clock_en;
    logic control_clk;
    logic setup_clock_en;
    logic setup_clk;

    assign control_clock_en = running || start_circle || start_transform || point_ready;
    assign setup_clock_en   = start;

    fre_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_clock_en),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    fre_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (setup_clock_en),
        .test_enable (test_enable),
        .gated_clk   (setup_clk)
    );

    // RUN PARAMETERS
    logic        circle_mode;
    logic [1:0]  slot_q;
    logic [15:0] center_x_q;
    logic [15:0] center_y_q;
    logic [2:0]  slots_q;
    logic        any_fail_q;
    logic [3:0]  slot_mask;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            slot_mask[s] = 3'(s) < slots;
        end
    end

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            circle_mode <= 1'b0;
        end else begin
            circle_mode <= start_circle;
        end
    end

    always_ff @(posedge setup_clk) begin
        if (start_circle) begin
            slot_q     <= slot;
            center_x_q <= center_x;
            center_y_q <= center_y;
        end else begin
            slots_q    <= slots;
            any_fail_q <= (slot_failed & slot_mask) != '0;
        end
    end

    // POINT BUFFER
    // One entry decouples the edge sampler from the loop and keeps point_ready a flop output.
    logic       buffer_valid;
    logic [9:0] buffer_u;
    logic [9:0] buffer_v;
    logic [9:0] current_u;
    logic [9:0] current_v;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_ready <= 1'b0;
        end else begin
            point_ready <= running && circle_mode && (buffer_valid ? point_take : !(point_valid && point_ready));
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else if (point_valid && point_ready) begin
            buffer_valid <= 1'b1;
        end else if (point_take) begin
            buffer_valid <= 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (point_valid && point_ready) begin
            buffer_u <= point_u;
            buffer_v <= point_v;
        end
        if (point_take) begin
            current_u <= buffer_u;
            current_v <= buffer_v;
        end
    end

    // EXTERNAL SOURCES
    logic [31:0] external_value;
    logic [1:0]  source_slot;

    assign source_slot = execute_imm[1:0];

    always_comb begin
        case (execute_imm[4:0]) inside
            SOURCE_POINT_V:                       external_value = 32'(signed'(current_v));
            SOURCE_CENTER_X:                      external_value = 32'(center_x_q);
            SOURCE_CENTER_Y:                      external_value = 32'(center_y_q);
            SOURCE_SLOTS:                         external_value = 32'(slots_q);
            SOURCE_ANY_FAIL:                      external_value = 32'(any_fail_q);
            [SOURCE_MEAS_X : SOURCE_MEAS_X + 3]:  external_value = 32'(measured_x[source_slot]);
            [SOURCE_MEAS_Y : SOURCE_MEAS_Y + 3]:  external_value = 32'(measured_y[source_slot]);
            [SOURCE_NOM_X : SOURCE_NOM_X + 3]:    external_value = 32'(nominal_x[source_slot]);
            [SOURCE_NOM_Y : SOURCE_NOM_Y + 3]:    external_value = 32'(nominal_y[source_slot]);
            default:                              external_value = 32'd0;
        endcase
        if (execute_op == OP_PT) begin
            external_value = 32'(signed'(current_u));
        end
    end

    // SEQUENCER AND UNITS
    fre_sequencer u_sequencer (
        .clk             (clk),
        .control_clk     (control_clk),
        .rst_n           (rst_n),
        .start_circle    (start_circle),
        .start_transform (start_transform),
        .running         (running),
        .done            (done),
        .ok              (ok),
        .read_address    (read_address),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .execute_valid   (execute_valid),
        .execute_op      (execute_op),
        .execute_rd      (execute_rd),
        .execute_imm     (execute_imm),
        .less            (less),
        .equal           (equal),
        .divider_busy    (divider_busy),
        .point_available (buffer_valid),
        .points_done     (points_done),
        .point_take      (point_take)
    );

    fre_regfile u_regfile (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_address  (read_address),
        .operand       (operand),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    logic [63:0] accumulator;
    logic        mac_valid;
    logic [4:0]  mac_address;
    logic [31:0] mac_data;

    fre_mac u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_shift  (execute_imm[5:0]),
        .operand_a      (operand[0]),
        .operand_b      (operand[1]),
        .accumulator    (accumulator),
        .result_valid   (mac_valid),
        .result_address (mac_address),
        .result_data    (mac_data)
    );

    logic        alu_valid;
    logic [4:0]  alu_address;
    logic [31:0] alu_data;

    fre_alu u_alu (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_imm    (execute_imm),
        .operand_a      (operand[2]),
        .operand_b      (operand[3]),
        .external_value (external_value),
        .less           (less),
        .equal          (equal),
        .result_valid   (alu_valid),
        .result_address (alu_address),
        .result_data    (alu_data)
    );

    logic        divider_valid;
    logic [4:0]  divider_address;
    logic [31:0] divider_data;

    fre_divsqrt u_divsqrt (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_imm    (execute_imm),
        .operand_a      (operand[2]),
        .operand_b      (operand[3]),
        .accumulator    (accumulator),
        .busy           (divider_busy),
        .result_valid   (divider_valid),
        .result_address (divider_address),
        .result_data    (divider_data),
        .result_taken   (divider_valid && !alu_valid)
    );

    // WRITE PORTS
    // The ALU owns write port 1 whenever it has a result. A divider result waits in its own
    // register until the port is free, and the scoreboard holds its readers meanwhile.
    assign write_enable[0]  = mac_valid;
    assign write_address[0] = mac_address;
    assign write_data[0]    = mac_data;
    assign write_enable[1]  = alu_valid || divider_valid;
    assign write_address[1] = alu_valid ? alu_address : divider_address;
    assign write_data[1]    = alu_valid ? alu_data : divider_data;

    // OUTPUT FIELDS
    // Fields clear at each start, so a failed run leaves zeros.
    logic [8:0]       field_write;
    logic [8:0]       field_clk;
    logic [8:0][21:0] field;

    for (genvar f = 0; f < 9; f++) begin : g_field
        assign field_write[f] = execute_valid && execute_op == OP_OUT && execute_imm[3:0] == 4'(f);

        fre_clock_gate u_field_gate (
            .clk         (clk),
            .enable      (start || field_write[f]),
            .test_enable (test_enable),
            .gated_clk   (field_clk[f])
        );

        logic [21:0] field_q;

        always_ff @(posedge field_clk[f]) begin
            field_q <= start ? 22'd0 : operand[2][21:0];
        end

        assign field[f] = field_q;
    end

    assign center_x_out = field[0][15:0];
    assign center_y_out = field[1][15:0];
    assign radius       = field[2][15:0];
    assign coef_a       = field[3];
    assign coef_b       = field[4];
    assign trans_x      = field[5][19:0];
    assign coef_c       = field[6];
    assign coef_d       = field[7];
    assign trans_y      = field[8][19:0];

    // MEASURED POSITIONS
    // origin * 256 + centre, stored when the slot's circle succeeds
    logic [3:0] measured_clk;

    for (genvar s = 0; s < 4; s++) begin : g_measured
        fre_clock_gate u_measured_gate (
            .clk         (clk),
            .enable      (done && ok && circle_mode && slot_q == 2'(s)),
            .test_enable (test_enable),
            .gated_clk   (measured_clk[s])
        );

        logic [20:0] position_x_q;
        logic [20:0] position_y_q;

        always_ff @(posedge measured_clk[s]) begin
            position_x_q <= {13'(origin_x[s]) + 13'(center_x_out[15:8]), center_x_out[7:0]};
            position_y_q <= {13'(origin_y[s]) + 13'(center_y_out[15:8]), center_y_out[7:0]};
        end

        assign measured_x[s] = position_x_q;
        assign measured_y[s] = position_y_q;
    end

endmodule
