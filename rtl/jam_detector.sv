// ------------------------------------------------------------------
// jam_detector.sv  data against pilot magnitude test
// ------------------------------------------------------------------

module jam_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        accumulate,
  input  logic        pilot_region,
  input  logic [31:0] sample_word,
  input  logic        start,
  input  logic [7:0]  threshold,
  output logic        jammed,
  output logic        done
);

  // ------------------------------------------------------------------
  // Magnitude sums
  // ------------------------------------------------------------------

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic        [15:0] absolute_i;
  logic        [15:0] absolute_q;
  logic               absolute_valid;
  logic               absolute_pilot;
  logic        [16:0] magnitude;
  logic               magnitude_valid;
  logic               magnitude_pilot;
  logic        [21:0] pilot_sum;
  logic        [21:0] data_sum;

  assign sample_i = sample_word[15:0];
  assign sample_q = sample_word[31:16];

  // |-32768| fits the unsigned 16-bit result
  always_ff @(posedge clk) begin
    absolute_i      <= sample_i[15] ? 16'(-sample_i) : 16'(sample_i);
    absolute_q      <= sample_q[15] ? 16'(-sample_q) : 16'(sample_q);
    absolute_pilot  <= pilot_region;
    magnitude       <= {1'b0, absolute_i} + {1'b0, absolute_q};
    magnitude_pilot <= absolute_pilot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid  <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid  <= accumulate;
      magnitude_valid <= absolute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pilot_sum <= 22'd0;
      data_sum  <= 22'd0;
    end else if (magnitude_valid) begin
      if (magnitude_pilot) begin
        pilot_sum <= pilot_sum + 22'(magnitude);
      end else begin
        data_sum <= data_sum + 22'(magnitude);
      end
    end
  end

  // ------------------------------------------------------------------
  // Verdict: 144 * data > 11 * threshold * pilot
  // ------------------------------------------------------------------

  logic [2:0]  start_delay;
  logic        scaling;
  logic        comparing;
  logic [3:0]  step;
  logic [11:0] threshold_scaled;
  logic [33:0] pilot_shifted;
  logic [33:0] pilot_weighted;
  logic [29:0] data_weighted;

  // Scale the threshold by 11 first so that every wide sum has two inputs
  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      threshold_scaled <= {threshold, 3'b000} + {3'b000, threshold, 1'b0};
      data_weighted    <= {1'b0, data_sum, 7'b0000000} + {4'b0000, data_sum, 4'b0000};
    end else if (scaling) begin
      threshold_scaled <= threshold_scaled + {4'b0000, threshold};
      pilot_shifted    <= {12'd0, pilot_sum};
      pilot_weighted   <= 34'd0;
    end else if (comparing) begin
      if (threshold_scaled[0]) begin
        pilot_weighted <= pilot_weighted + pilot_shifted;
      end
      pilot_shifted    <= pilot_shifted << 1;
      threshold_scaled <= threshold_scaled >> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
      scaling     <= 1'b0;
      comparing   <= 1'b0;
      step        <= 4'd0;
      jammed      <= 1'b0;
      done        <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start};
      scaling     <= start_delay[2];
      done        <= 1'b0;
      if (clear) begin
        jammed <= 1'b0;
      end
      if (scaling) begin
        comparing <= 1'b1;
        step      <= 4'd0;
      end else if (comparing) begin
        step <= step + 4'd1;
        if (step == 4'd12) begin
          comparing <= 1'b0;
          done      <= 1'b1;
          jammed    <= (threshold != 8'd0) && ({4'b0000, data_weighted} > pilot_weighted);
        end
      end
    end
  end

endmodule
