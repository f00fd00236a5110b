// Fit cluster register file, 32 x 32 bits with four read and two write ports.
module fre_regfile (
    input  logic            clk,
    input  logic            test_enable,
    input  logic [3:0][4:0] read_address,
    output logic [3:0][31:0] operand,
    input  logic [1:0]      write_enable,
    input  logic [1:0][4:0] write_address,
    input  logic [1:0][31:0] write_data
);

    // WRITE DECODE
    // Port 0 wins where both ports hit one entry. The sequencer never issues two writes to one
    // entry, so this only fixes the outcome.
    logic [31:0] hit_port0;
    logic [31:0] hit_port1;
    logic [31:0] entry_clk;

    for (genvar e = 0; e < 32; e++) begin : g_entry_clock
        assign hit_port0[e] = write_enable[0] && write_address[0] == 5'(e);
        assign hit_port1[e] = write_enable[1] && write_address[1] == 5'(e);

        fre_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (hit_port0[e] || hit_port1[e]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[e])
        );
    end

    // BYPASS SELECT
    logic [3:0] bypass_port0;
    logic [3:0] bypass_port1;

    for (genvar p = 0; p < 4; p++) begin : g_bypass
        assign bypass_port0[p] = write_enable[0] && write_address[0] == read_address[p];
        assign bypass_port1[p] = write_enable[1] && write_address[1] == read_address[p];
    end

    // BIT SLICES
    for (genvar b = 0; b < 32; b++) begin : g_bit
        logic [31:0] column;
        logic [3:0]  operand_d;
        logic [3:0]  operand_q;

        for (genvar e = 0; e < 32; e++) begin : g_entry
            logic entry_q;

            always_ff @(posedge entry_clk[e]) begin
                entry_q <= hit_port0[e] ? write_data[0][b] : write_data[1][b];
            end

            assign column[e] = entry_q;
        end

        for (genvar p = 0; p < 4; p++) begin : g_read
            always_comb begin
                if (bypass_port0[p]) begin
                    operand_d[p] = write_data[0][b];
                end else if (bypass_port1[p]) begin
                    operand_d[p] = write_data[1][b];
                end else begin
                    operand_d[p] = column[read_address[p]];
                end
            end

            assign operand[p][b] = operand_q[p];
        end

        always_ff @(posedge clk) begin
            operand_q <= operand_d;
        end
    end

endmodule
