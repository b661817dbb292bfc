// ------------------------------------------------------------------
// pilot_estimator.sv  pilot phase and frequency from segment phases
// ------------------------------------------------------------------

module pilot_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [5:0]  bin,

  // Segment sums
  input  logic               accumulate,
  input  logic signed [19:0] rotated_x,
  input  logic signed [19:0] rotated_y,
  input  logic               segment_taken,
  output logic signed [19:0] segment_x,
  output logic signed [19:0] segment_y,

  // Segment phases
  input  logic               phase_write,
  input  logic        [1:0]  phase_index,
  input  logic        [17:0] phase_in,

  // Estimate
  input  logic               start,
  output logic               done,
  output logic        [17:0] measured_phase,
  output logic signed [19:0] measured_frequency,

  // Shared multiplier
  output logic               multiply_start,
  output logic signed [21:0] multiply_a,
  output logic        [21:0] multiply_b,
  input  logic               multiply_done,
  input  logic signed [19:0] multiply_product
);

  // 2^16 * 4 / 90: least-squares slope over four segments of nine symbols
  localparam logic [21:0] SLOPE_SCALE = 22'd2913;

  // ------------------------------------------------------------------
  // Segment accumulator
  // ------------------------------------------------------------------

  logic signed [20:0] sum_x;
  logic signed [20:0] sum_y;

  always_ff @(posedge clk) begin
    if (segment_taken) begin
      sum_x <= 21'sd0;
      sum_y <= 21'sd0;
    end else if (accumulate) begin
      sum_x <= sum_x + 21'(rotated_x);
      sum_y <= sum_y + 21'(rotated_y);
    end
  end

  assign segment_x = 20'(sum_x >>> 2);
  assign segment_y = 20'(sum_y >>> 2);

  logic [17:0] phases [4];

  always_ff @(posedge clk) begin
    if (phase_write) begin
      phases[phase_index] <= phase_in;
    end
  end

  // ------------------------------------------------------------------
  // Slope and centre phase
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    PAIR,
    WEIGHT,
    MULTIPLY,
    SCALE,
    CENTRE,
    INTERCEPT
  } state_t;

  state_t state;

  logic signed [17:0] step0;
  logic signed [17:0] step1;
  logic signed [17:0] step2;
  logic signed [18:0] outer_pair;
  logic signed [18:0] first_pair;
  logic signed [20:0] slope;
  logic signed [20:0] centre_sum;
  logic signed [19:0] residual;
  logic signed [24:0] intercept;
  logic        [17:0] centre_phase;
  logic        [5:0]  bin_offset;
  logic signed [19:0] bin_frequency;

  assign bin_offset    = bin - 6'd32;
  assign bin_frequency = {bin_offset[5], bin_offset, 13'd0};

  always_ff @(posedge clk) begin
    case (state)
      DIFFERENCE: begin
        step0 <= phases[1] - phases[0];
        step1 <= phases[2] - phases[1];
        step2 <= phases[3] - phases[2];
      end
      PAIR: begin
        outer_pair <= 19'(step0) + 19'(step2);
        first_pair <= 19'(step0) + 19'(step1);
      end
      WEIGHT: begin
        slope      <= 21'(outer_pair) + (21'(outer_pair) <<< 1) + (21'(step1) <<< 2);
        centre_sum <= 21'(outer_pair) + (21'(first_pair) <<< 1);
      end
      SCALE: begin
        if (multiply_done) begin
          residual <= multiply_product;
        end
      end
      CENTRE: begin
        intercept    <= 25'(residual) + (25'(residual) <<< 1) + (25'(residual) <<< 5);
        centre_phase <= phases[0] + 18'(centre_sum >>> 2);
      end
      INTERCEPT: begin
        measured_phase     <= centre_phase - 18'(intercept >>> 3);
        measured_frequency <= bin_frequency + residual;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          state <= PAIR;
        end
        PAIR: begin
          state <= WEIGHT;
        end
        WEIGHT: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          state <= SCALE;
        end
        SCALE: begin
          if (multiply_done) begin
            state <= CENTRE;
          end
        end
        CENTRE: begin
          state <= INTERCEPT;
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign multiply_start = (state == MULTIPLY);
  assign multiply_a     = 22'(slope);
  assign multiply_b     = SLOPE_SCALE;

endmodule
