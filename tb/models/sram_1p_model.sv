// Behavioural model of a single-port SRAM macro of the kit with a test port.
module sram_1p_model #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]        A_DIN,
  input  wire                    A_DLY,
  output wire [WIDTH-1:0]        A_DOUT,
  input  wire [WIDTH-1:0]        A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]        A_BIST_DIN,
  input  wire [WIDTH-1:0]        A_BIST_BM
);

  // PORT SELECT
  // An unknown A_BIST_EN merges the two ports bit by bit, as the kit's model does.
  wire                    clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]        mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // ARRAY
  logic [WIDTH-1:0] words [2**ADDRESS_BITS];
  logic [WIDTH-1:0] read_data;

  wire writing = enable === 1'b1 && write === 1'b1;
  wire reading = enable === 1'b1 && read === 1'b1;

  // A write with A_REN high returns the merged word on A_DOUT
  always @(posedge clock) begin
    logic [WIDTH-1:0] merged;
    merged = (words[address] & ~mask) | (data & mask);
    case ({writing, reading})
      2'b11: begin
        words[address] <= merged;
        read_data <= merged;
      end
      2'b10: words[address] <= merged;
      2'b01: read_data <= words[address];
      default: ;
    endcase
  end

  assign A_DOUT = read_data;

  // A_BIST_EN RULE
  // Judged at A_CLK rising edges, on the pins as they stand at the edge, once an edge has found
  // A_BIST_EN and both memory enables low, as a reset leaves them. The start state before that
  // is not judged. A change of A_BIST_EN between two edges must find both memory enables low at
  // both. A fall away from an edge is a reset or scan entry, and A_MEN must then stay low from
  // the end of that time step to the next edge. A_BIST_MEN is not judged after such a fall,
  // because scan mode leaves the test engine running while the macro ignores its port.
  bit armed = 1'b0;
  realtime edge_at = -1.0;
  realtime moved_at = -1.0;                // A_BIST_EN away from an edge
  realtime men_moved_at = -1.0;            // A_MEN after that
  logic test_before;
  logic men_before;
  logic bist_men_before;

  function automatic bit known(logic level);
    return level === 1'b0 || level === 1'b1;
  endfunction

  always @(A_BIST_EN)
    if (armed && $realtime != edge_at && moved_at < 0.0 && known(A_BIST_EN) && known(test_before)
        && A_BIST_EN !== test_before)
      moved_at = $realtime;

  always @(A_MEN)
    if (moved_at >= 0.0 && $realtime != moved_at && men_moved_at < 0.0)
      men_moved_at = $realtime;

  // ACCESS PINS
  // Once armed, A_ADDR, A_DIN and A_BM may change only in the time step of an A_CLK edge while
  // an access can be sampled, that is while A_MEN was high at the last edge or has been high
  // since. The first change away from an edge is judged at the next edge, so that a change of
  // A_MEN in the same time step counts in whichever order the two arrive. The wrapper holds
  // A_MEN low in scan mode.
  realtime pin_moved_at = -1.0;
  realtime men_high_at = -1.0;             // A_MEN first seen high after the last edge
  string moved_pin;
  logic men_at_move;

  function automatic void access_pin_moved(string pin);
    if (armed && $realtime != edge_at && pin_moved_at < 0.0) begin
      pin_moved_at = $realtime;
      moved_pin = pin;
      men_at_move = A_MEN;
    end
  endfunction

  always @(A_ADDR) access_pin_moved("A_ADDR");
  always @(A_DIN) access_pin_moved("A_DIN");
  always @(A_BM) access_pin_moved("A_BM");

  always @(A_MEN)
    if (A_MEN !== 1'b0 && men_high_at < 0.0)
      men_high_at = $realtime;

  always @(posedge A_CLK) begin
    // access pins, on the cycle that this edge ends
    if (pin_moved_at >= 0.0 && pin_moved_at != $realtime) begin
      if (men_before !== 1'b0)
        $error("%m: %s changed at %.3f ns, away from an A_CLK edge, with A_MEN %b at the edge at %.3f ns and %b after the change",
               moved_pin, pin_moved_at, men_before, edge_at, men_at_move);
      else if (men_high_at >= 0.0 && men_high_at <= pin_moved_at)
        $error("%m: %s changed at %.3f ns, away from an A_CLK edge, with A_MEN high from %.3f ns and %b after the change",
               moved_pin, pin_moved_at, men_high_at, men_at_move);
    end
    pin_moved_at = -1.0;
    men_high_at = -1.0;

    // a change of A_BIST_EN in this time step came with this edge
    if (moved_at == $realtime)
      moved_at = -1.0;

    if (moved_at >= 0.0) begin
      if (A_BIST_EN === 1'b1)
        $error("%m: A_BIST_EN rose at %.3f ns, away from an A_CLK edge", moved_at);
      else if (A_MEN !== 1'b0)
        $error("%m: A_BIST_EN fell at %.3f ns away from an A_CLK edge, and A_MEN is %b at the next edge at %.3f ns",
               moved_at, A_MEN, $realtime);
      else if (men_moved_at >= 0.0)
        $error("%m: A_BIST_EN fell at %.3f ns away from an A_CLK edge, and A_MEN changed at %.3f ns before the next edge",
               moved_at, men_moved_at);
    end else if (armed && known(test_before) && known(A_BIST_EN) && A_BIST_EN !== test_before
                 && {men_before, bist_men_before, A_MEN, A_BIST_MEN} !== 4'b0000) begin
      $error("%m: A_BIST_EN %b -> %b between the A_CLK edges at %.3f and %.3f ns, with A_MEN %b -> %b and A_BIST_MEN %b -> %b",
             test_before, A_BIST_EN, edge_at, $realtime, men_before, A_MEN, bist_men_before, A_BIST_MEN);
    end

    moved_at = -1.0;
    men_moved_at = -1.0;
    armed |= {A_BIST_EN, A_MEN, A_BIST_MEN} === 3'b000;
    test_before = A_BIST_EN;
    men_before = A_MEN;
    bist_men_before = A_BIST_MEN;
    edge_at = $realtime;
  end

endmodule
