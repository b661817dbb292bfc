// ------------------------------------------------------------------
// llr_scaler.sv  shift and saturate a filter output to an LLR
// ------------------------------------------------------------------

module llr_scaler (
  input  logic signed [23:0] value,
  input  logic        [3:0]  shift,
  output logic signed [7:0]  llr
);

  logic signed [23:0] shifted;

  assign shifted = value >>> shift;

  always_comb begin
    if (shifted > 24'sd127) begin
      llr = 8'sd127;
    end else if (shifted < -24'sd127) begin
      llr = -8'sd127;
    end else begin
      llr = shifted[7:0];
    end
  end

endmodule
