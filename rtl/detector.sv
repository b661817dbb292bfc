// ------------------------------------------------------------------
// detector.sv  burst detection, tracking and soft bits
// ------------------------------------------------------------------

module detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        region_enable,
  input  logic        free_clock,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        rx_start,

  // Job from the correlator bank
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_buffer,
  input  logic        job_found,
  input  logic        job_overrun,
  input  logic [6:0]  job_offset,
  input  logic [5:0]  job_bin,
  // Only the low 22 bits reach the tracker interval
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] job_window_start,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] job_cand0,
  input  logic [31:0] job_cand1,
  input  logic [31:0] job_cand2,
  input  logic [31:0] job_cand3,
  input  logic [17:0] job_search_cycles,

  // Capture buffer
  output logic        det_rd_en,
  output logic        det_rd_buffer,
  output logic [8:0]  det_rd_addr,
  input  logic [31:0] det_rd_data,
  output logic        det_release,
  output logic        det_release_buffer,

  // Decoder
  output logic        burst_valid,
  output logic        burst_erased,
  input  logic        burst_ready,
  output logic        llr_valid,
  output logic [7:0]  llr,
  input  logic        llr_ready,

  // Report
  output logic        result_valid,
  output logic        result_found,
  output logic        result_jammed,
  output logic        result_erased,
  output logic        result_overrun,
  output logic [15:0] result_phase,
  output logic [15:0] result_frequency,
  output logic [31:0] result_cand0,
  output logic [31:0] result_cand1,
  output logic [31:0] result_cand2,
  output logic [31:0] result_cand3,
  output logic [17:0] result_search_cycles,
  input  logic        result_ready,

  // Registers
  output logic [7:0]  jam_threshold,
  output logic [3:0]  llr_shift,
  output logic [2:0]  track_gain,
  output logic        busy
);

  localparam logic [63:0] PILOT_BITS    = {36'hE4B1D287A, 28'd0};
  localparam logic [6:0]  LAST_SAMPLE   = 7'd79;
  localparam logic [6:0]  PILOT_SYMBOLS = 7'd36;
  localparam logic [8:0]  DATA_START    = 9'd141;
  localparam logic [7:0]  LAST_FILTERED = 8'd178;

  // ------------------------------------------------------------------
  // Registers 0x20 to 0x22
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jam_threshold <= 8'd32;
      llr_shift     <= 4'd13;
      track_gain    <= 3'd1;
    end else if (cfg_write) begin
      case (cfg_addr)
        8'h20:   jam_threshold <= cfg_wdata[7:0];
        8'h21:   llr_shift     <= cfg_wdata[3:0];
        8'h22:   track_gain    <= cfg_wdata[2:0];
        default: begin
        end
      endcase
    end
  end

  logic job_accept;
  logic gclk_detector_job;

  assign job_accept = job_valid && job_ready;

  // Job fields, also the result fields and job values below
  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_detector_job (
    .clk         (clk),
    .enable      (~rst_n | job_accept),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_detector_job)
  );

  // A burst keeps the register values that it started with
  logic [7:0] held_jam_threshold;
  logic [3:0] held_llr_shift;
  logic [2:0] held_track_gain;

  always_ff @(posedge gclk_detector_job) begin
    if (job_accept) begin
      held_jam_threshold <= jam_threshold;
      held_llr_shift     <= llr_shift;
      held_track_gain    <= track_gain;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  typedef enum logic [4:0] {
    START,
    IDLE,
    EARLY_RELEASE,
    FIRST_REQUEST,
    FIRST_WAIT,
    FIRST_LATCH,
    FIRST_USE,
    FIRST_ROTATE,
    SEGMENT_VECTOR,
    SEGMENT_WAIT,
    FIRST_NEXT,
    ESTIMATE,
    TRACK,
    VERDICT,
    BEAT,
    SECOND_REQUEST,
    SECOND_WAIT,
    SECOND_LATCH,
    SECOND_ROTATE_START,
    SECOND_ROTATE,
    SECOND_FILTER,
    DRAIN,
    RESULT,
    RELEASE
  } state_t;

  state_t state;

  logic               skip;
  logic               job_held;
  logic        [6:0]  offset;
  logic        [5:0]  bin;
  logic        [21:0] pilot_time;
  logic        [8:0]  read_address;
  logic        [6:0]  sample_count;
  logic        [7:0]  filter_index;
  logic        [3:0]  segment_count;
  logic        [1:0]  segment_index;
  logic        [15:0] pilot_angle;
  logic        [21:0] data_angle;
  logic        [31:0] sample_word;
  logic               jam_finished;

  logic               cordic_done;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic        [17:0] cordic_angle;
  logic               estimate_done;
  logic               track_done;
  // verilator lint_off UNUSEDSIGNAL
  logic        [17:0] track_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [19:0] track_frequency;
  logic        [21:0] start_angle;
  logic               jam_done;
  logic               jammed;
  logic               filter_busy;
  logic               emit_next;

  assign job_ready  = region_enable && (state == IDLE);
  assign emit_next  = (filter_index[1:0] == 2'd2) && (filter_index[7:2] != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= START;
      skip          <= 1'b0;
      job_held      <= 1'b0;
      jam_finished  <= 1'b0;
      sample_count  <= 7'd0;
      filter_index  <= 8'd0;
      segment_count <= 4'd0;
      segment_index <= 2'd0;
    end else begin
      if (jam_done) begin
        jam_finished <= 1'b1;
      end
      case (state)
        // Hold off jobs for the first cycle after reset so that no
        // transfer is taken while the logic behind the port is in reset
        START: begin
          state <= IDLE;
        end
        IDLE: begin
          if (job_accept) begin
            skip          <= job_overrun || !job_found;
            job_held      <= !job_overrun;
            jam_finished  <= 1'b0;
            sample_count  <= 7'd0;
            segment_count <= 4'd0;
            segment_index <= 2'd0;
            state         <= (job_overrun || !job_found) ? EARLY_RELEASE : FIRST_REQUEST;
          end
        end
        EARLY_RELEASE: begin
          state <= BEAT;
        end

        // First pass: pilot estimate and magnitudes
        FIRST_REQUEST: begin
          state <= FIRST_WAIT;
        end
        FIRST_WAIT: begin
          state <= FIRST_LATCH;
        end
        FIRST_LATCH: begin
          state <= FIRST_USE;
        end
        FIRST_USE: begin
          state <= (sample_count < PILOT_SYMBOLS) ? FIRST_ROTATE : FIRST_NEXT;
        end
        FIRST_ROTATE: begin
          if (cordic_done) begin
            state <= (segment_count == 4'd8) ? SEGMENT_VECTOR : FIRST_NEXT;
          end
        end
        SEGMENT_VECTOR: begin
          state <= SEGMENT_WAIT;
        end
        SEGMENT_WAIT: begin
          if (cordic_done) begin
            state <= FIRST_NEXT;
          end
        end
        FIRST_NEXT: begin
          sample_count <= sample_count + 7'd1;
          if (sample_count < PILOT_SYMBOLS) begin
            if (segment_count == 4'd8) begin
              segment_count <= 4'd0;
              segment_index <= segment_index + 2'd1;
            end else begin
              segment_count <= segment_count + 4'd1;
            end
          end
          state <= (sample_count == LAST_SAMPLE) ? ESTIMATE : FIRST_REQUEST;
        end

        // Estimate, tracker and jam verdict
        ESTIMATE: begin
          if (estimate_done) begin
            state <= TRACK;
          end
        end
        TRACK: begin
          if (track_done) begin
            state <= VERDICT;
          end
        end
        VERDICT: begin
          if (jam_finished) begin
            state <= BEAT;
          end
        end
        BEAT: begin
          if (burst_ready) begin
            filter_index <= 8'd0;
            state        <= (skip || jammed) ? RESULT : SECOND_REQUEST;
          end
        end

        // Second pass: derotation and matched filter
        SECOND_REQUEST: begin
          state <= SECOND_WAIT;
        end
        SECOND_WAIT: begin
          state <= SECOND_LATCH;
        end
        SECOND_LATCH: begin
          state <= SECOND_ROTATE_START;
        end
        SECOND_ROTATE_START: begin
          state <= SECOND_ROTATE;
        end
        SECOND_ROTATE: begin
          if (cordic_done) begin
            state <= SECOND_FILTER;
          end
        end
        SECOND_FILTER: begin
          if (!(emit_next && llr_valid)) begin
            filter_index <= filter_index + 8'd1;
            state        <= (filter_index == LAST_FILTERED) ? DRAIN : SECOND_REQUEST;
          end
        end
        DRAIN: begin
          if (!filter_busy && !llr_valid) begin
            state <= RESULT;
          end
        end

        // Report and release
        RESULT: begin
          if (result_ready) begin
            state <= (skip || !job_held) ? IDLE : RELEASE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Job fields
  // ------------------------------------------------------------------

  always_ff @(posedge gclk_detector_job or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_buffer        <= 1'b0;
      result_found         <= 1'b0;
      result_overrun       <= 1'b0;
      result_cand0         <= 32'd0;
      result_cand1         <= 32'd0;
      result_cand2         <= 32'd0;
      result_cand3         <= 32'd0;
      result_search_cycles <= 18'd0;
    end else if (job_accept) begin
      det_rd_buffer        <= job_buffer;
      result_found         <= job_found && !job_overrun;
      result_overrun       <= job_overrun;
      result_cand0         <= job_cand0;
      result_cand1         <= job_cand1;
      result_cand2         <= job_cand2;
      result_cand3         <= job_cand3;
      result_search_cycles <= job_search_cycles;
    end
  end

  always_ff @(posedge gclk_detector_job) begin
    if (job_accept) begin
      offset     <= job_offset;
      bin        <= job_bin;
      pilot_time <= job_window_start[21:0] + {13'd0, job_offset, 1'b0};
    end
  end

  // ------------------------------------------------------------------
  // Buffer reads
  // ------------------------------------------------------------------

  logic [15:0] pilot_step;
  logic [5:0]  bin_offset;
  logic        pilot_bit;

  assign bin_offset = bin - 6'd32;
  assign pilot_step = {bin_offset[5], bin_offset, 9'd0} + 16'h4000;
  assign pilot_bit  = PILOT_BITS[~sample_count[5:0]];

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        read_address <= {1'b0, job_offset, 1'b0};
        pilot_angle  <= 16'd0;
      end
      FIRST_LATCH: begin
        sample_word <= det_rd_data;
      end
      FIRST_NEXT: begin
        read_address <= read_address + 9'd4;
        pilot_angle  <= pilot_angle + pilot_step;
      end
      BEAT: begin
        read_address <= {1'b0, offset, 1'b0} + DATA_START;
        data_angle   <= start_angle;
      end
      SECOND_LATCH: begin
        sample_word <= det_rd_data;
      end
      SECOND_ROTATE_START: begin
        data_angle <= data_angle + 22'(track_frequency);
      end
      SECOND_FILTER: begin
        if (!(emit_next && llr_valid)) begin
          read_address <= read_address + 9'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign det_rd_en   = (state == FIRST_REQUEST) || (state == SECOND_REQUEST);
  assign det_rd_addr = read_address;

  assign det_release        = (state == RELEASE) || ((state == EARLY_RELEASE) && job_held);
  assign det_release_buffer = det_rd_buffer;

  // ------------------------------------------------------------------
  // CORDIC
  // ------------------------------------------------------------------

  logic               cordic_start;
  logic               cordic_vectoring;
  logic signed [19:0] cordic_x_in;
  logic signed [19:0] cordic_y_in;
  logic        [17:0] cordic_angle_in;
  logic signed [19:0] segment_x;
  logic signed [19:0] segment_y;
  logic        [15:0] pilot_reference;

  // The pilot sign and j^p are folded into the pilot derotation angle
  assign pilot_reference  = pilot_angle ^ {pilot_bit, 15'd0};
  assign cordic_start     = ((state == FIRST_USE) && (sample_count < PILOT_SYMBOLS)) ||
                            (state == SEGMENT_VECTOR) || (state == SECOND_ROTATE_START);
  assign cordic_vectoring = (state == SEGMENT_VECTOR);
  assign cordic_x_in      = cordic_vectoring ? segment_x : 20'($signed(sample_word[15:0]));
  assign cordic_y_in      = cordic_vectoring ? segment_y : 20'($signed(sample_word[31:16]));
  assign cordic_angle_in  = (state == FIRST_USE) ? -{pilot_reference, 2'b00} : -data_angle[21:4];

  cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vectoring (cordic_vectoring),
    .x_in      (cordic_x_in),
    .y_in      (cordic_y_in),
    .angle_in  (cordic_angle_in),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .angle_out (cordic_angle),
    .done      (cordic_done)
  );

  // ------------------------------------------------------------------
  // Pilot estimate and tracker
  // ------------------------------------------------------------------

  logic               estimate_multiply_start;
  logic signed [21:0] estimate_multiply_a;
  logic        [21:0] estimate_multiply_b;
  logic               track_multiply_start;
  logic signed [21:0] track_multiply_a;
  logic        [21:0] track_multiply_b;
  logic               multiply_done;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [43:0] multiply_product;
  // verilator lint_on UNUSEDSIGNAL
  logic        [17:0] measured_phase;
  logic signed [19:0] measured_frequency;
  logic               last_sample;

  assign last_sample = (state == FIRST_NEXT) && (sample_count == LAST_SAMPLE);

  pilot_estimator u_pilot_estimator (
    .clk                (clk),
    .rst_n              (rst_n),
    .bin                (bin),
    .accumulate         ((state == FIRST_ROTATE) && cordic_done),
    .rotated_x          (cordic_x),
    .rotated_y          (cordic_y),
    .segment_taken      (job_accept || (state == SEGMENT_VECTOR)),
    .segment_x          (segment_x),
    .segment_y          (segment_y),
    .phase_write        ((state == SEGMENT_WAIT) && cordic_done),
    .phase_index        (segment_index),
    .phase_in           (cordic_angle),
    .start              (last_sample),
    .done               (estimate_done),
    .measured_phase     (measured_phase),
    .measured_frequency (measured_frequency),
    .multiply_start     (estimate_multiply_start),
    .multiply_a         (estimate_multiply_a),
    .multiply_b         (estimate_multiply_b),
    .multiply_done      (multiply_done),
    .multiply_product   (multiply_product[35:16])
  );

  phase_tracker u_phase_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (rx_start),
    .gain               (held_track_gain),
    .start              ((state == ESTIMATE) && estimate_done),
    .measured_phase     (measured_phase),
    .measured_frequency (measured_frequency),
    .pilot_time         (pilot_time),
    .done               (track_done),
    .phase              (track_phase),
    .frequency          (track_frequency),
    .start_angle        (start_angle),
    .commit             ((state == BEAT) && burst_ready && !skip && !jammed),
    .multiply_start     (track_multiply_start),
    .multiply_a         (track_multiply_a),
    .multiply_b         (track_multiply_b),
    .multiply_done      (multiply_done),
    .multiply_product   (multiply_product[21:0])
  );

  detector_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (estimate_multiply_start || track_multiply_start),
    .multiplicand ((state == TRACK) ? track_multiply_a : estimate_multiply_a),
    .multiplier   ((state == TRACK) ? track_multiply_b : estimate_multiply_b),
    .product      (multiply_product),
    .done         (multiply_done)
  );

  // ------------------------------------------------------------------
  // Jam test
  // ------------------------------------------------------------------

  jam_detector u_jam_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (job_accept),
    .accumulate   (state == FIRST_USE),
    .pilot_region (sample_count < PILOT_SYMBOLS),
    .sample_word  (sample_word),
    .start        (last_sample),
    .threshold    (held_jam_threshold),
    .jammed       (jammed),
    .done         (jam_done)
  );

  // ------------------------------------------------------------------
  // Matched filter and LLRs
  // ------------------------------------------------------------------

  logic signed [7:0] llr_value;

  matched_filter u_matched_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (state == BEAT),
    .sample_valid ((state == SECOND_FILTER) && !(emit_next && llr_valid)),
    .sample_index (filter_index),
    .sample_x     (cordic_x),
    .sample_y     (cordic_y),
    .llr_shift    (held_llr_shift),
    .busy         (filter_busy),
    .llr_valid    (llr_valid),
    .llr          (llr_value),
    .llr_ready    (llr_ready)
  );

  assign llr = llr_value;

  // ------------------------------------------------------------------
  // Burst beat and result
  // ------------------------------------------------------------------

  assign burst_valid      = (state == BEAT);
  assign burst_erased     = skip || jammed;
  assign result_valid     = (state == RESULT);
  assign result_jammed    = jammed;
  assign result_erased    = skip || jammed;
  assign result_phase     = result_found ? track_phase[17:2] : 16'd0;
  assign result_frequency = result_found ? track_frequency[19:4] : 16'd0;

  assign busy = (state != IDLE) && (state != START);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  property read_needs_clock;
    @(posedge free_clock) det_rd_en |-> region_enable;
  endproperty

  assert property (read_needs_clock)
    else $error("detector reads the capture buffer while its region clock is off");

endmodule
