// ------------------------------------------------------------------
// matched_filter.sv  Laurent C0 filter at the data symbol centres
// ------------------------------------------------------------------

module matched_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               sample_valid,
  input  logic        [7:0]  sample_index,
  input  logic signed [19:0] sample_x,
  input  logic signed [19:0] sample_y,
  input  logic        [3:0]  llr_shift,
  output logic               busy,
  output logic               llr_valid,
  output logic signed [7:0]  llr,
  input  logic               llr_ready
);

  // ------------------------------------------------------------------
  // Tap products
  // ------------------------------------------------------------------

  // Sample u is tap r - 3 of symbol q and tap r + 1 of symbol q - 1,
  // with u = 4q + r counted from three samples before data symbol 0.
  logic [5:0] symbol;
  logic [1:0] position;
  logic [1:0] previous_symbol;

  assign symbol          = sample_index[7:2];
  assign position        = sample_index[1:0];
  assign previous_symbol = symbol[1:0] - 2'd1;

  logic [3:0] tap_previous;
  logic [3:0] tap_current;

  // C0 pulse for BT = 0.3 at quarter-symbol spacing: 8 11 14 15 14 11 8
  always_comb begin
    case (position)
      2'd0:    tap_previous = 4'd14;
      2'd1:    tap_previous = 4'd11;
      default: tap_previous = 4'd8;
    endcase
    case (position)
      2'd0:    tap_current = 4'd8;
      2'd1:    tap_current = 4'd11;
      2'd2:    tap_current = 4'd14;
      default: tap_current = 4'd15;
    endcase
  end

  // Even symbols use I and odd symbols Q after removing j^n
  logic signed [19:0] component_previous;
  logic signed [19:0] component_current;

  assign component_previous = previous_symbol[0] ? sample_y : sample_x;
  assign component_current  = symbol[0] ? sample_y : sample_x;

  logic signed [23:0] product_previous;
  logic signed [23:0] product_current;
  logic               negate_previous;
  logic               negate_current;
  logic               add_previous;
  logic               add_current;
  logic               hand_over;
  logic               emit;

  always_ff @(posedge clk) begin
    product_previous <= 24'(component_previous) * 24'($signed({1'b0, tap_previous}));
    product_current  <= 24'(component_current) * 24'($signed({1'b0, tap_current}));
    negate_previous  <= ~previous_symbol[1];
    negate_current   <= ~symbol[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_previous <= 1'b0;
      add_current  <= 1'b0;
      hand_over    <= 1'b0;
      emit         <= 1'b0;
    end else begin
      add_previous <= sample_valid && (symbol != 6'd0) && (position != 2'd3);
      add_current  <= sample_valid && (symbol != 6'd44);
      hand_over    <= sample_valid && (position == 2'd3);
      emit         <= sample_valid && (symbol != 6'd0) && (position == 2'd2);
    end
  end

  // ------------------------------------------------------------------
  // Symbol accumulators
  // ------------------------------------------------------------------

  logic signed [23:0] sum_previous;
  logic signed [23:0] sum_current;
  logic signed [23:0] term_previous;
  logic signed [23:0] term_current;
  logic               emit_ready;

  assign term_previous = negate_previous ? -product_previous : product_previous;
  assign term_current  = negate_current ? -product_current : product_current;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_previous <= 24'sd0;
      sum_current  <= 24'sd0;
    end else if (hand_over) begin
      sum_previous <= sum_current + term_current;
      sum_current  <= 24'sd0;
    end else begin
      if (add_previous) begin
        sum_previous <= sum_previous + term_previous;
      end
      if (add_current) begin
        sum_current <= sum_current + term_current;
      end
    end
  end

  // ------------------------------------------------------------------
  // LLR output
  // ------------------------------------------------------------------

  logic signed [7:0] llr_scaled;

  llr_scaler u_llr_scaler (
    .value (sum_previous),
    .shift (llr_shift),
    .llr   (llr_scaled)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_ready <= 1'b0;
      llr_valid  <= 1'b0;
      llr        <= 8'sd0;
    end else begin
      emit_ready <= emit;
      if (emit_ready) begin
        llr_valid <= 1'b1;
        llr       <= llr_scaled;
      end else if (llr_ready) begin
        llr_valid <= 1'b0;
      end
    end
  end

  assign busy = add_previous || add_current || hand_over || emit || emit_ready;

endmodule
