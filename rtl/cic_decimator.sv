// ------------------------------------------------------------------
// cic_decimator.sv  four-stage CIC decimator for I and Q
// ------------------------------------------------------------------

module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  decim,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [31:0] sample_data,
  output logic        sample_toggle
);

  localparam int STAGES   = 4;
  localparam int WIDTH    = 52;
  localparam int CHANNELS = 2;

  logic [WIDTH-1:0] integrator [CHANNELS][STAGES];
  logic [WIDTH-1:0] comb_delay [CHANNELS][STAGES];
  logic [WIDTH-1:0] comb_value [CHANNELS];
  logic [WIDTH-1:0] operand    [CHANNELS];
  logic [WIDTH-1:0] difference [CHANNELS];
  logic [WIDTH-1:0] input_word [CHANNELS];
  logic [15:0]      scaled     [CHANNELS];

  logic [9:0] input_count;
  logic [9:0] ratio_mask;
  logic       ratio_last;
  logic       comb_start;
  logic [1:0] comb_step;
  logic       comb_enable;
  logic       output_load;

  // ------------------------------------------------------------------
  // Integrators
  // ------------------------------------------------------------------

  assign input_word[0] = {{(WIDTH-12){in_i[11]}}, in_i};
  assign input_word[1] = {{(WIDTH-12){in_q[11]}}, in_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES; s++) begin
          integrator[c][s] <= '0;
        end
      end
    end else if (in_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        integrator[c][0] <= integrator[c][0] + input_word[c];
        for (int s = 1; s < STAGES; s++) begin
          integrator[c][s] <= integrator[c][s] + integrator[c][s-1];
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
  assign comb_enable = comb_start | (comb_step != 2'd0);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      operand[c]    = (comb_step == 2'd0) ? integrator[c][STAGES-1] : comb_value[c];
      difference[c] = operand[c] - comb_delay[c][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES; s++) begin
          comb_delay[c][s] <= '0;
        end
      end
    end else if (comb_enable) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < STAGES - 1; s++) begin
          comb_delay[c][s] <= comb_delay[c][s+1];
        end
        comb_delay[c][STAGES-1] <= operand[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comb_enable) begin
      for (int c = 0; c < CHANNELS; c++) begin
        comb_value[c] <= difference[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step   <= 2'd0;
      output_load <= 1'b0;
    end else begin
      output_load <= comb_enable & (comb_step == 2'd3);
      if (comb_enable) begin
        comb_step <= comb_step + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output scaling and sample handshake
  // ------------------------------------------------------------------

  // Gain is 2^(4d), so dropping 4d - 4 bits leaves 16 bits of result
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      case (decim)
        4'd2:    scaled[c] = comb_value[c][4  +: 16];
        4'd3:    scaled[c] = comb_value[c][8  +: 16];
        4'd4:    scaled[c] = comb_value[c][12 +: 16];
        4'd5:    scaled[c] = comb_value[c][16 +: 16];
        4'd6:    scaled[c] = comb_value[c][20 +: 16];
        4'd7:    scaled[c] = comb_value[c][24 +: 16];
        4'd8:    scaled[c] = comb_value[c][28 +: 16];
        4'd9:    scaled[c] = comb_value[c][32 +: 16];
        default: scaled[c] = comb_value[c][36 +: 16];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data   <= '0;
      sample_toggle <= 1'b0;
    end else if (output_load) begin
      sample_data   <= {scaled[1], scaled[0]};
      sample_toggle <= ~sample_toggle;
    end
  end

endmodule
