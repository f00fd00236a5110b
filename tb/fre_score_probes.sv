// UNIT STARTS
// Bound by module name into the RTL, so this runs on the RTL alone. Each probe reports the
// start request that it sees at a rising edge of the unit's clock.
module fre_score_start_probe #(
  parameter int UNIT = 0
) (
  input wire clk,
  input wire start
);

  initial fre_score_tb.register_unit(UNIT);

  always @(posedge clk)
    if (start)
      fre_score_tb.unit_started(UNIT);

endmodule

module fre_score_point_probe (
  input wire clk,
  input wire point_valid,
  input wire point_ready
);

  always @(posedge clk)
    if (point_valid && point_ready)
      fre_score_tb.point_taken();

endmodule

bind fre_edge fre_score_start_probe #(.UNIT (0)) u_score_probe (
  .clk   (clk),
  .start (start)
);

bind fre_fit fre_score_start_probe #(.UNIT (1)) u_score_probe (
  .clk   (clk),
  .start (start_circle)
);

bind fre_fit fre_score_point_probe u_score_points (
  .clk         (clk),
  .point_valid (point_valid),
  .point_ready (point_ready)
);
