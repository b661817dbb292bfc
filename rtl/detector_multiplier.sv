// ------------------------------------------------------------------
// detector_multiplier.sv  serial signed-by-unsigned shift-add multiplier
// ------------------------------------------------------------------

module detector_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [21:0] multiplicand,
  input  logic        [21:0] multiplier,
  output logic signed [43:0] product,
  output logic               done
);

  logic               running;
  logic        [4:0]  step;
  logic signed [21:0] operand;
  logic signed [22:0] upper;
  logic        [21:0] lower;
  logic signed [22:0] partial;

  assign partial = upper + (lower[0] ? 23'(operand) : 23'sd0);

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= multiplicand;
      upper   <= 23'sd0;
      lower   <= multiplier;
    end else if (running) begin
      upper <= partial >>> 1;
      lower <= {partial[0], lower[21:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 5'd0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= 5'd0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd21) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  assign product = {upper[21:0], lower};

endmodule
