// ------------------------------------------------------------------
// branch_metric.sv  branch metrics of one trellis step
// ------------------------------------------------------------------

module branch_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [23:0] in_llr,
  output logic        in_ready,
  output logic        out_valid,
  output logic [79:0] branch,
  output logic [79:0] half_difference,
  input  logic        out_ready
);

  logic [7:0] plus     [3];
  logic [7:0] minus    [3];
  logic [7:0] value    [3];
  logic [7:0] negated  [3];
  logic       stage1_valid;
  logic       stage1_load;
  logic       stage2_load;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  assign stage2_load = stage1_valid & (~out_valid | out_ready);
  assign stage1_load = in_valid & in_ready;
  assign in_ready    = ~stage1_valid | stage2_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else if (flush) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      if (stage1_load) begin
        stage1_valid <= 1'b1;
      end else if (stage2_load) begin
        stage1_valid <= 1'b0;
      end
      if (stage2_load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: per-LLR terms
  // ------------------------------------------------------------------

  // LLRs stay within -127..127, so every term fits in eight bits
  for (genvar i = 0; i < 3; i++) begin : g_term
    logic [7:0] llr;

    assign llr = in_llr[8 * i +: 8];

    always_ff @(posedge clk) begin
      if (stage1_load) begin
        plus[i]    <= 8'd127 + llr;
        minus[i]   <= 8'd127 - llr;
        value[i]   <= llr;
        negated[i] <= 8'd0 - llr;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: metric and difference per expected pattern
  // ------------------------------------------------------------------

  // branch[e] sums 127 -/+ llr_i for expected bit e_i = 1/0, and
  // half_difference[e] = (branch[~e] - branch[e]) / 2 = sum(+/- llr_i)
  for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
    logic [9:0] metric;
    logic [9:0] difference;
    logic [7:0] metric_term     [3];
    logic [7:0] difference_term [3];

    for (genvar i = 0; i < 3; i++) begin : g_select
      assign metric_term[i]     = pattern[i] ? minus[i] : plus[i];
      assign difference_term[i] = pattern[i] ? value[i] : negated[i];
    end

    assign metric          = {2'd0, metric_term[0]} + {2'd0, metric_term[1]} + {2'd0, metric_term[2]};
    assign difference      = {{2{difference_term[0][7]}}, difference_term[0]}
                           + {{2{difference_term[1][7]}}, difference_term[1]}
                           + {{2{difference_term[2][7]}}, difference_term[2]};

    always_ff @(posedge clk) begin
      if (stage2_load) begin
        branch[pattern * 10 +: 10]          <= metric;
        half_difference[pattern * 10 +: 10] <= difference;
      end
    end
  end

endmodule
