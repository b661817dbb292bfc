// ------------------------------------------------------------------
// acs_unit.sv  add-compare-select for one trellis state
// ------------------------------------------------------------------

module acs_unit #(
  parameter logic [13:0] START_METRIC = 14'd1024
) (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [13:0] metric0,
  input  logic [13:0] metric1,
  input  logic [9:0]  branch0,
  input  logic [9:0]  branch1,
  input  logic [10:0] branch_difference,
  output logic [13:0] metric,
  output logic        decision
);

  logic [13:0] sum0;
  logic [13:0] sum1;
  logic [13:0] difference_a;
  logic [13:0] difference_b;
  logic [13:0] difference_c;
  logic [13:0] partial_sum;
  logic [12:0] partial_carry;

  // Only the sign of the difference is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // Candidate sums
  assign sum0 = metric0 + {4'd0, branch0};
  assign sum1 = metric1 + {4'd0, branch1};

  // Compare
  // The sign of sum1 - sum0 is taken as metric1 - metric0 plus the
  // precomputed branch difference, so the compare does not wait for
  // the candidate sums. One carry-save level folds the three terms,
  // and the +1 of the negation enters at the free carry position.
  assign difference_a = metric1;
  assign difference_b = ~metric0;
  assign difference_c = {{3{branch_difference[10]}}, branch_difference};

  assign partial_sum   = difference_a ^ difference_b ^ difference_c;
  assign partial_carry = (difference_a[12:0] & difference_b[12:0]) | (difference_a[12:0] & difference_c[12:0]) | (difference_b[12:0] & difference_c[12:0]);
  assign difference    = partial_sum + {partial_carry, 1'b1};
  assign decision      = difference[13];

  // Select
  always_ff @(posedge clk) begin
    if (load) begin
      metric <= START_METRIC;
    end else if (advance) begin
      metric <= decision ? sum1 : sum0;
    end
  end

endmodule
