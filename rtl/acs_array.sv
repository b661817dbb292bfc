// ------------------------------------------------------------------
// acs_array.sv  64-state add-compare-select array
// ------------------------------------------------------------------

module acs_array (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [79:0] branch,
  input  logic [79:0] half_difference,
  output logic [63:0] decisions
);

  localparam logic [6:0] GENERATOR0 = 7'o133;
  localparam logic [6:0] GENERATOR1 = 7'o171;
  localparam logic [6:0] GENERATOR2 = 7'o165;

  // Expected bits of the branch from predecessor {state[4:0], 0}
  function automatic logic [2:0] pattern_of(input int state);
    logic [6:0] register;
    register = 7'(state << 1);
    return {^(register & GENERATOR2), ^(register & GENERATOR1), ^(register & GENERATOR0)};
  endfunction

  logic [13:0] metric [64];
  logic [63:0] decision;

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  // Every generator has its first and last tap set, so the branch
  // from predecessor 1 always expects the complement pattern.
  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam logic [2:0]  PATTERN0 = pattern_of(state);
    localparam logic [2:0]  PATTERN1 = ~PATTERN0;
    localparam logic [13:0] START    = (state == 0) ? 14'd0 : 14'd1024;

    acs_unit #(
      .START_METRIC (START)
    ) u_unit (
      .clk               (clk),
      .load              (load),
      .advance           (advance),
      .metric0           (metric[(state % 32) * 2]),
      .metric1           (metric[(state % 32) * 2 + 1]),
      .branch0           (branch[PATTERN0 * 10 +: 10]),
      .branch1           (branch[PATTERN1 * 10 +: 10]),
      .branch_difference ({half_difference[PATTERN0 * 10 +: 10], 1'b0}),
      .metric            (metric[state]),
      .decision          (decision[state])
    );
  end

  // ------------------------------------------------------------------
  // Decision register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (advance) begin
      decisions <= decision;
    end
  end

endmodule
