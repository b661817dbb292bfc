// ------------------------------------------------------------------
// cic_decimator.sv  four-stage CIC decimator for I and Q
// ------------------------------------------------------------------

module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [3:0]  decim,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [31:0] sample_data,
  output logic        sample_toggle
);

  localparam int STAGES   = 4;
  localparam int HALF     = 26;
  localparam int CHANNELS = 2;

  logic [HALF-1:0] integrator_low  [CHANNELS][STAGES];
  logic [HALF-1:0] integrator_high [CHANNELS][STAGES];
  logic            carry           [CHANNELS][STAGES];
  logic [HALF:0]   low_sum         [CHANNELS][STAGES];
  logic [HALF-1:0] low_input       [CHANNELS][STAGES];
  logic [HALF-1:0] high_input      [CHANNELS][STAGES];
  logic [HALF-1:0] input_word      [CHANNELS];
  logic            input_sign      [CHANNELS];
  logic            high_enable;

  logic [HALF-1:0] ring_low        [CHANNELS][STAGES];
  logic [HALF-1:0] ring_high       [CHANNELS][STAGES];
  logic [HALF-1:0] value_low       [CHANNELS];
  logic [HALF-1:0] value_high      [CHANNELS];
  logic [HALF-1:0] operand_low     [CHANNELS];
  logic [HALF-1:0] operand_high    [CHANNELS];
  logic [HALF:0]   low_difference  [CHANNELS];
  logic [HALF-1:0] high_difference [CHANNELS];
  logic            borrow          [CHANNELS];
  logic [51:0]     comb_result     [CHANNELS];
  logic [15:0]     scaled          [CHANNELS];

  logic [9:0] input_count;
  logic [9:0] ratio_mask;
  logic       ratio_last;
  logic       comb_start;
  logic [1:0] low_step;
  logic       low_active;
  logic [1:0] high_step;
  logic       high_active;
  logic       output_load;
  logic       gclk_comb_low;
  logic       gclk_comb_high;
  logic       gclk_cic_output;

  // ------------------------------------------------------------------
  // Integrators
  // ------------------------------------------------------------------

  // Each 52-bit integrator is split into two 26-bit halves. The upper
  // half is added one cycle after the lower, with its registered
  // carry, so the upper halves of all four stages run one cycle late.
  assign input_word[0] = {{(HALF-12){in_i[11]}}, in_i};
  assign input_word[1] = {{(HALF-12){in_q[11]}}, in_q};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      low_input[c][0]  = input_word[c];
      high_input[c][0] = {HALF{input_sign[c]}};
      for (int s = 1; s < STAGES; s++) begin
        low_input[c][s]  = integrator_low[c][s-1];
        high_input[c][s] = integrator_high[c][s-1];
      end
      for (int s = 0; s < STAGES; s++) begin
        low_sum[c][s] = {1'b0, integrator_low[c][s]} + {1'b0, low_input[c][s]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        input_sign[c] <= 1'b0;
        for (int s = 0; s < STAGES; s++) begin
          integrator_low[c][s] <= '0;
          carry[c][s]          <= 1'b0;
        end
      end
    end else if (in_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        input_sign[c] <= input_word[c][HALF-1];
        for (int s = 0; s < STAGES; s++) begin
          integrator_low[c][s] <= low_sum[c][s][HALF-1:0];
          carry[c][s]          <= low_sum[c][s][HALF];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_enable <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES; s++) begin
          integrator_high[c][s] <= '0;
        end
      end
    end else begin
      high_enable <= in_valid;
      if (high_enable) begin
        for (int c = 0; c < CHANNELS; c++) begin
          for (int s = 0; s < STAGES; s++) begin
            integrator_high[c][s] <= integrator_high[c][s] + high_input[c][s] + HALF'(carry[c][s]);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Decimation count
  // ------------------------------------------------------------------

  // The count runs over all valid inputs since reset, so an output
  // follows every input whose count has its low d bits all ones.
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      ratio_mask[k] = (k < 32'(decim));
    end
  end

  assign ratio_last = &(input_count | ~ratio_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      comb_start  <= 1'b0;
    end else begin
      comb_start <= in_valid & ratio_last;
      if (in_valid) begin
        input_count <= input_count + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Combs, one stage per cycle
  // ------------------------------------------------------------------

  // Step 0 takes the last integrator and steps 1 to 3 the previous
  // difference. The delays form a ring that turns once per output.
  // Upper halves follow the lower halves a cycle later with the
  // borrow, in step with the integrators, so one output takes five
  // cycles and the next may start in the fifth.
  assign low_active = comb_start | (low_step != 2'd0);

  // Each gate of this file also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_comb_low (
    .clk         (clk),
    .enable      (~rst_n | low_active),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_comb_low)
  );

  clock_gate gate_comb_high (
    .clk         (clk),
    .enable      (~rst_n | high_active),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_comb_high)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      operand_low[c]     = (low_step == 2'd0) ? integrator_low[c][STAGES-1] : value_low[c];
      operand_high[c]    = (high_step == 2'd0) ? integrator_high[c][STAGES-1] : value_high[c];
      low_difference[c]  = {1'b0, operand_low[c]} - {1'b0, ring_low[c][0]};
      high_difference[c] = operand_high[c] - ring_high[c][0] - HALF'(borrow[c]);
      comb_result[c]     = {high_difference[c], value_low[c]};
    end
  end

  always_ff @(posedge gclk_comb_low or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES; s++) begin
          ring_low[c][s] <= '0;
        end
      end
    end else if (low_active) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES - 1; s++) begin
          ring_low[c][s] <= ring_low[c][s+1];
        end
        ring_low[c][STAGES-1] <= operand_low[c];
      end
    end
  end

  always_ff @(posedge gclk_comb_high or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES; s++) begin
          ring_high[c][s] <= '0;
        end
      end
    end else if (high_active) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES - 1; s++) begin
          ring_high[c][s] <= ring_high[c][s+1];
        end
        ring_high[c][STAGES-1] <= operand_high[c];
      end
    end
  end

  always_ff @(posedge gclk_comb_low) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (low_active) begin
        value_low[c] <= low_difference[c][HALF-1:0];
        borrow[c]    <= low_difference[c][HALF];
      end
    end
  end

  always_ff @(posedge gclk_comb_high) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (high_active) begin
        value_high[c] <= high_difference[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_step    <= 2'd0;
      high_step   <= 2'd0;
      high_active <= 1'b0;
    end else begin
      high_active <= low_active;
      high_step   <= low_step;
      if (low_active) begin
        low_step <= low_step + 2'd1;
      end
    end
  end

  assign output_load = high_active & (high_step == 2'd3);

  // ------------------------------------------------------------------
  // Output scaling and sample handshake
  // ------------------------------------------------------------------

  // Gain is 2^(4d), so dropping 4d - 4 bits leaves 16 bits of result
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      case (decim)
        4'd2:    scaled[c] = comb_result[c][4  +: 16];
        4'd3:    scaled[c] = comb_result[c][8  +: 16];
        4'd4:    scaled[c] = comb_result[c][12 +: 16];
        4'd5:    scaled[c] = comb_result[c][16 +: 16];
        4'd6:    scaled[c] = comb_result[c][20 +: 16];
        4'd7:    scaled[c] = comb_result[c][24 +: 16];
        4'd8:    scaled[c] = comb_result[c][28 +: 16];
        4'd9:    scaled[c] = comb_result[c][32 +: 16];
        default: scaled[c] = comb_result[c][36 +: 16];
      endcase
    end
  end

  clock_gate gate_cic_output (
    .clk         (clk),
    .enable      (~rst_n | output_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_cic_output)
  );

  always_ff @(posedge gclk_cic_output or negedge rst_n) begin
    if (!rst_n) begin
      sample_data   <= '0;
      sample_toggle <= 1'b0;
    end else if (output_load) begin
      sample_data   <= {scaled[1], scaled[0]};
      sample_toggle <= ~sample_toggle;
    end
  end

endmodule
