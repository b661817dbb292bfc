// ------------------------------------------------------------------
// burst_scheduler.sv  receive and transmit schedules, radio control
// ------------------------------------------------------------------

module burst_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Commands and settings
  input  logic        rx_command,
  input  logic        tx_command,
  input  logic [7:0]  command_count,
  input  logic [6:0]  command_length,
  input  logic [7:0]  command_base,
  input  logic [7:0]  command_step,
  input  logic [16:0] rx_gap,
  input  logic [16:0] tx_gap,
  input  logic [3:0]  decim,
  input  logic        fe_reset,
  output logic        rx_active,
  output logic        receiving,
  output logic        tx_active,
  output logic [6:0]  rx_length,
  output logic [7:0]  rx_base,
  output logic [7:0]  rx_step,

  // Region enables and edges
  input  logic        capture_enable,
  input  logic        detector_enable,
  input  logic        decoder_enable,
  input  logic        transmit_enable,
  input  logic        capture_ticked,
  input  logic        decoder_ticked,
  input  logic        transmit_ticked,

  // Region work
  input  logic        correlator_busy,
  input  logic        detector_busy,
  input  logic        decoder_busy,
  input  logic        transmit_busy,
  input  logic        window_busy,
  input  logic        cap_job_valid,

  // Receive path
  output logic        window_request,
  output logic        window_open,
  input  logic        window_closed,
  output logic        rx_start_request,
  output logic        rx_start,
  input  logic [7:0]  bursts_combined,
  input  logic [7:0]  reports_done,
  output logic        decode_request,
  output logic        decode_start,
  input  logic        decode_done,

  // Transmit path
  output logic        transmit_request,
  output logic        encode_start,
  input  logic        encode_done,
  output logic        burst_start,
  output logic [7:0]  burst_index,
  input  logic        burst_done,
  input  logic        burst_lost,

  // Radio control towards the front end
  output logic [7:0]  ctl_channel,
  output logic        ctl_rx_on,
  output logic        ctl_tx_on,
  output logic [3:0]  ctl_decim,
  output logic        ctl_retune,
  output logic        ctl_toggle,

  // Events
  output logic        tx_done,
  output logic        fe_abort
);

  typedef enum logic [3:0] {
    IDLE,
    RX_BEGIN,
    RX_GAP,
    RX_OPEN,
    RX_WINDOW,
    RX_DRAIN,
    RX_DECODE_START,
    RX_DECODE,
    TX_BEGIN,
    TX_ENCODE,
    TX_GAP,
    TX_BURST_START,
    TX_BURST,
    ABORT_DRAIN
  } scheduler_state_t;

  // Spacing of changes on the radio control outputs, about eight
  // clk_fe cycles, so that the front end never misses a toggle
  localparam logic [5:0] HOLDOFF = 6'd63;

  scheduler_state_t state;

  logic [7:0]  burst_total;
  logic [7:0]  burst_count;
  logic [7:0]  channel;
  logic [7:0]  channel_step;
  logic [3:0]  schedule_decim;
  logic [16:0] gap_count;
  logic        rx_on;
  logic        tx_on;
  logic        retune_pending;
  logic        republish_pending;
  logic [5:0]  holdoff;
  logic        publish;
  logic        needs_front_end;
  logic        pipeline_idle;
  logic        fe_reset_previous;
  logic        fe_reset_start;
  logic        abort;
  logic        window_seen;
  logic        encode_seen;
  logic        burst_seen;
  logic        burst_lost_seen;
  logic        decode_seen;
  logic        gap_done;
  logic        retune;
  logic        last_burst;
  logic        burst_advance;
  logic        schedule_load;
  logic        gclk_schedule;

  // ----------------------------------------------------------------
  // Events from the regions
  // ----------------------------------------------------------------

  assign window_seen  = window_closed & capture_ticked;
  assign decode_seen  = decode_done & decoder_ticked;
  assign encode_seen  = encode_done & transmit_ticked;
  assign burst_seen   = burst_done & transmit_ticked;
  assign burst_lost_seen = burst_lost & transmit_ticked;
  assign gap_done     = gap_count == 17'd0;
  assign last_burst   = burst_count + 8'd1 == burst_total;
  assign pipeline_idle = ~(cap_job_valid | window_busy | correlator_busy | detector_busy | decoder_busy | transmit_busy);

  // Only a front-end reset that starts during a schedule aborts it. A
  // schedule started while the reset is still asserted waits, because
  // its first retune is published only after the reset ends. A burst
  // that the front end lost aborts the same way, whichever of the two
  // control sees first, and the later one finds the scheduler draining.
  assign fe_reset_start = fe_reset & ~fe_reset_previous;
  assign abort          = (fe_reset_start & needs_front_end) | (state == TX_BURST && burst_lost_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_reset_previous <= 1'b1;
    end else begin
      fe_reset_previous <= fe_reset;
    end
  end

  assign needs_front_end = state inside {RX_BEGIN, RX_GAP, RX_OPEN, RX_WINDOW,
                                         TX_BEGIN, TX_ENCODE, TX_GAP, TX_BURST_START, TX_BURST};

  assign rx_active = state inside {RX_BEGIN, RX_GAP, RX_OPEN, RX_WINDOW, RX_DRAIN,
                                   RX_DECODE_START, RX_DECODE, ABORT_DRAIN};
  assign receiving = state inside {RX_BEGIN, RX_GAP, RX_OPEN, RX_WINDOW, RX_DRAIN,
                                   RX_DECODE_START, RX_DECODE};
  assign tx_active = state inside {TX_BEGIN, TX_ENCODE, TX_GAP, TX_BURST_START, TX_BURST};

  // ----------------------------------------------------------------
  // Pulses to the regions
  // ----------------------------------------------------------------

  // Each pulse waits for its region's clock, which the request turns on
  assign rx_start_request = state == RX_BEGIN;
  assign rx_start         = rx_start_request & detector_enable & decoder_enable;
  assign window_request   = state == RX_OPEN;
  assign window_open      = window_request & capture_enable;
  assign decode_request   = state == RX_DECODE_START;
  assign decode_start     = decode_request & decoder_enable;
  assign transmit_request = state == TX_BEGIN || state == TX_BURST_START;
  assign encode_start     = state == TX_BEGIN && transmit_enable;
  assign burst_start      = state == TX_BURST_START && transmit_enable;
  assign burst_index      = burst_count;

  // An encode_done that arrives while draining must not retune
  assign retune = rx_start
                | (state == RX_WINDOW && window_seen && !last_burst)
                | (state == TX_ENCODE && encode_seen)
                | (state == TX_BURST && burst_seen && !last_burst);

  // ----------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      gap_count <= 17'd0;
      tx_done   <= 1'b0;
      fe_abort  <= 1'b0;
    end else begin
      tx_done  <= 1'b0;
      fe_abort <= 1'b0;

      // The gap runs from the retune as the front end sees it
      if (!gap_done && !retune_pending) begin
        gap_count <= gap_count - 17'd1;
      end

      if (abort) begin
        state <= ABORT_DRAIN;
      end else begin
        case (state)
          IDLE: begin
            if (rx_command) begin
              state <= RX_BEGIN;
            end else if (tx_command) begin
              state <= TX_BEGIN;
            end
          end

          RX_BEGIN: begin
            if (rx_start) begin
              state     <= RX_GAP;
              gap_count <= rx_gap - 17'd1;
            end
          end

          RX_GAP: begin
            if (gap_done) begin
              state <= RX_OPEN;
            end
          end

          RX_OPEN: begin
            if (window_open) begin
              state <= RX_WINDOW;
            end
          end

          RX_WINDOW: begin
            if (window_seen) begin
              if (last_burst) begin
                state <= RX_DRAIN;
              end else begin
                state     <= RX_GAP;
                gap_count <= rx_gap - 17'd1;
              end
            end
          end

          RX_DRAIN: begin
            if (bursts_combined == burst_total && reports_done == burst_total) begin
              state <= RX_DECODE_START;
            end
          end

          RX_DECODE_START: begin
            if (decode_start) begin
              state <= RX_DECODE;
            end
          end

          RX_DECODE: begin
            if (decode_seen) begin
              state <= IDLE;
            end
          end

          TX_BEGIN: begin
            if (encode_start) begin
              state <= TX_ENCODE;
            end
          end

          TX_ENCODE: begin
            if (encode_seen) begin
              state     <= TX_GAP;
              gap_count <= tx_gap - 17'd1;
            end
          end

          TX_GAP: begin
            if (gap_done) begin
              state <= TX_BURST_START;
            end
          end

          TX_BURST_START: begin
            if (burst_start) begin
              state <= TX_BURST;
            end
          end

          TX_BURST: begin
            if (burst_seen) begin
              if (last_burst) begin
                state   <= IDLE;
                tx_done <= 1'b1;
              end else begin
                state     <= TX_GAP;
                gap_count <= tx_gap - 17'd1;
              end
            end
          end

          // Bursts already captured are searched, detected and reported
          // before the event. Capture drops an open window during the
          // front-end reset, and the event waits for that too.
          ABORT_DRAIN: begin
            if (pipeline_idle) begin
              state    <= IDLE;
              fe_abort <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // Burst count, channel and settings
  // ----------------------------------------------------------------

  assign burst_advance = (state == RX_WINDOW && window_seen) || (state == TX_BURST && burst_seen);
  assign schedule_load = rx_command | tx_command | burst_advance;

  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_schedule (
    .clk         (clk),
    .enable      (~rst_n | schedule_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_schedule)
  );

  always_ff @(posedge gclk_schedule or negedge rst_n) begin
    if (!rst_n) begin
      burst_total  <= 8'd0;
      burst_count  <= 8'd0;
      channel      <= 8'd0;
      channel_step   <= 8'd0;
      schedule_decim <= 4'd10;
      rx_length      <= 7'd0;
    end else if (rx_command || tx_command) begin
      schedule_decim <= decim;
      burst_total  <= command_count;
      burst_count  <= 8'd0;
      channel      <= command_base;
      channel_step <= command_step;
      if (rx_command) begin
        rx_length <= command_length;
      end
    end else if (burst_advance) begin
      burst_count <= burst_count + 8'd1;
      if (!last_burst) begin
        channel <= channel + channel_step;
      end
    end
  end

  // Report channels restart from the base that the builder keeps
  always_ff @(posedge gclk_schedule or negedge rst_n) begin
    if (!rst_n) begin
      rx_base <= 8'd0;
      rx_step <= 8'd0;
    end else if (rx_command) begin
      rx_base <= command_base;
      rx_step <= command_step;
    end
  end

  // ----------------------------------------------------------------
  // Radio state
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_on <= 1'b0;
      tx_on <= 1'b0;
    end else if (abort) begin
      rx_on <= 1'b0;
      tx_on <= 1'b0;
    end else begin
      if (rx_start) begin
        rx_on <= 1'b1;
      end else if (state == RX_WINDOW && window_seen && last_burst) begin
        rx_on <= 1'b0;
      end
      if (burst_start) begin
        tx_on <= 1'b1;
      end else if (state == TX_BURST && burst_seen) begin
        tx_on <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Publishing to the front end
  // ----------------------------------------------------------------

  // Changes close together are merged into one toggle, and the retune
  // request travels with the fields that the toggle qualifies. After a
  // front-end reset everything is sent again, but only a full holdoff
  // after the reset ends, because the front end ignores toggles until
  // its synchronizer has filled and would lose a retune sent earlier.
  assign publish = holdoff == 6'd0 && !fe_reset
                   && (retune_pending || republish_pending
                       || channel != ctl_channel || rx_on != ctl_rx_on
                       || tx_on != ctl_tx_on || schedule_decim != ctl_decim);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_channel       <= 8'd0;
      ctl_rx_on         <= 1'b0;
      ctl_tx_on         <= 1'b0;
      ctl_decim         <= 4'd10;
      ctl_retune        <= 1'b0;
      ctl_toggle        <= 1'b0;
      retune_pending    <= 1'b0;
      republish_pending <= 1'b0;
      holdoff           <= 6'd0;
    end else begin
      if (fe_reset) begin
        republish_pending <= 1'b1;
      end else if (publish) begin
        republish_pending <= 1'b0;
      end

      if (abort) begin
        retune_pending <= 1'b0;
      end else if (retune) begin
        retune_pending <= 1'b1;
      end else if (publish) begin
        retune_pending <= 1'b0;
      end

      if (publish) begin
        ctl_channel <= channel;
        ctl_rx_on   <= rx_on;
        ctl_tx_on   <= tx_on;
        ctl_decim   <= schedule_decim;
        ctl_retune  <= retune_pending;
        ctl_toggle  <= ~ctl_toggle;
        holdoff     <= HOLDOFF;
      end else if (fe_reset) begin
        holdoff <= HOLDOFF;
      end else if (holdoff != 6'd0) begin
        holdoff <= holdoff - 6'd1;
      end
    end
  end

endmodule
