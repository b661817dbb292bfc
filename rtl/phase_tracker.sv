// ------------------------------------------------------------------
// phase_tracker.sv  burst-to-burst phase and frequency tracking
// ------------------------------------------------------------------

module phase_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic        [2:0]  gain,

  // Burst estimate
  input  logic               start,
  input  logic        [17:0] measured_phase,
  input  logic signed [19:0] measured_frequency,
  input  logic        [21:0] pilot_time,
  output logic               done,
  output logic        [17:0] phase,
  output logic signed [19:0] frequency,
  output logic        [21:0] start_angle,

  // Keep the burst as the new reference
  input  logic               commit,

  // Shared multiplier
  output logic               multiply_start,
  output logic signed [21:0] multiply_a,
  output logic        [21:0] multiply_b,
  input  logic               multiply_done,
  input  logic        [21:0] multiply_product
);

  // Offset of the first filtered sample from the pilot start
  localparam logic [21:0] DATA_START = 22'd141;

  // ------------------------------------------------------------------
  // Tracker state
  // ------------------------------------------------------------------

  logic               track_valid;
  logic        [17:0] track_phase;
  logic signed [19:0] track_frequency;
  logic        [21:0] track_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid     <= 1'b0;
      track_phase     <= 18'd0;
      track_frequency <= 20'sd0;
      track_time      <= 22'd0;
    end else if (clear) begin
      track_valid <= 1'b0;
    end else if (commit) begin
      track_valid     <= 1'b1;
      track_phase     <= phase;
      track_frequency <= frequency;
      track_time      <= pilot_time;
    end
  end

  // ------------------------------------------------------------------
  // Prediction and update
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    INTERVAL,
    PREDICT_START,
    PREDICT,
    ERROR,
    UPDATE,
    ANGLE_START,
    ANGLE,
    FINISH
  } state_t;

  state_t state;

  logic        [21:0] interval;
  logic        [17:0] predicted;
  logic signed [17:0] phase_error;
  logic signed [20:0] frequency_error;
  logic               inside_gate;

  // A phase error beyond 1/16 turn restarts from the measured phase
  assign inside_gate = (phase_error[17:14] == 4'b0000) || (phase_error[17:14] == 4'b1111);

  always_ff @(posedge clk) begin
    case (state)
      INTERVAL: begin
        interval  <= pilot_time - track_time;
        phase     <= measured_phase;
        frequency <= measured_frequency;
      end
      PREDICT: begin
        if (multiply_done) begin
          predicted <= track_phase + multiply_product[21:4];
        end
      end
      ERROR: begin
        phase_error     <= measured_phase - predicted;
        frequency_error <= 21'(measured_frequency) - 21'(track_frequency);
      end
      UPDATE: begin
        if (inside_gate) begin
          phase <= predicted + 18'(phase_error >>> gain);
        end
        frequency <= track_frequency + 20'(frequency_error >>> gain);
      end
      ANGLE: begin
        if (multiply_done) begin
          start_angle <= {phase, 4'd0} + multiply_product[21:0];
        end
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
            state <= INTERVAL;
          end
        end
        INTERVAL: begin
          state <= track_valid ? PREDICT_START : ANGLE_START;
        end
        PREDICT_START: begin
          state <= PREDICT;
        end
        PREDICT: begin
          if (multiply_done) begin
            state <= ERROR;
          end
        end
        ERROR: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= ANGLE_START;
        end
        ANGLE_START: begin
          state <= ANGLE;
        end
        ANGLE: begin
          if (multiply_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Multiplier operands
  // ------------------------------------------------------------------

  assign multiply_start = (state == PREDICT_START) || (state == ANGLE_START);
  assign multiply_a     = (state == PREDICT_START) ? 22'(track_frequency) : 22'(frequency);
  assign multiply_b     = (state == PREDICT_START) ? interval : DATA_START;

endmodule
