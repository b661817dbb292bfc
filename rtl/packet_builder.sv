// ------------------------------------------------------------------
// packet_builder.sv  egress packets, room rules and drop counting
// ------------------------------------------------------------------

module packet_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_enable,

  // Region enables
  input  logic        decoder_enable,
  input  logic        detector_enable,

  // Egress FIFO
  input  logic [6:0]  egress_free,
  output logic        egress_request,
  output logic        egress_write,
  output logic [31:0] egress_data,
  output logic        egress_last,

  // CONFIG_READ answer
  input  logic        read_pending,
  input  logic [4:0]  read_count,
  output logic [3:0]  read_index,
  input  logic [7:0]  read_register,
  input  logic [23:0] read_value,
  output logic        read_done,

  // Running reception
  input  logic        rx_start,
  input  logic [6:0]  rx_length,
  input  logic [7:0]  rx_base,
  input  logic [7:0]  rx_step,
  input  logic [7:0]  bursts_combined,
  input  logic [7:0]  combine_word_cycles,
  output logic [7:0]  reports_done,

  // Detector results
  input  logic        result_valid,
  input  logic        result_found,
  input  logic        result_jammed,
  input  logic        result_erased,
  input  logic        result_overrun,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_frequency,
  input  logic [31:0] result_cand0,
  input  logic [31:0] result_cand1,
  input  logic [31:0] result_cand2,
  input  logic [31:0] result_cand3,
  input  logic [17:0] result_search_cycles,
  output logic        result_ready,

  // Decoded bytes
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,

  // Events, code n at bit n-1
  input  logic [4:0]  event_set,

  // Interrupt status: telegram, event, report
  output logic [3:0]  irq_set
);

  localparam logic [7:0] TYPE_CONFIG_DATA  = 8'h82;
  localparam logic [7:0] TYPE_BURST_REPORT = 8'h83;
  localparam logic [7:0] TYPE_TELEGRAM     = 8'h84;
  localparam logic [7:0] TYPE_EVENT        = 8'h85;

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    REPORT,
    REPORT_DROP,
    TELEGRAM,
    TELEGRAM_DROP
  } builder_state_t;

  builder_state_t state;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_free;

  logic [4:0]  word_index;
  logic [7:0]  sequence_number;
  logic [15:0] dropped;
  logic [7:0]  report_channel;
  logic [7:0]  bursts_received;
  logic [7:0]  bursts_erased;
  logic [4:0]  event_pending;
  logic [4:0]  event_lowest;
  logic [7:0]  event_code;

  logic [6:0]  byte_count;
  logic [1:0]  byte_lane;
  logic [23:0] byte_pack;
  logic [31:0] byte_word;
  logic        byte_take;
  logic        byte_final;

  logic [5:0]  telegram_words;
  logic [6:0]  report_words;
  logic [5:0]  config_words;
  logic        telegram_owed;
  logic [6:0]  telegram_room;
  logic        select;
  logic        pick_config;
  logic        pick_telegram;
  logic        pick_report;
  logic        pick_event;
  logic        fits;
  logic        accept;

  logic        report_pop;
  logic        packet_drop;
  logic        packet_lost;
  logic [31:0] report_word;

  logic        word_pick;
  logic        word_fill;
  logic        word_byte;
  logic        builder_word_load;
  logic        telegram_bytes_load;
  logic        burst_counters_load;
  logic        gclk_builder_word;
  logic        gclk_telegram_bytes;
  logic        gclk_burst_counters;

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  // Words reach the FIFO storage only on an edge of the decoder clock
  assign egress_write   = out_valid & decoder_enable;
  assign egress_data    = out_data;
  assign egress_last    = out_last;
  assign out_free       = ~out_valid | decoder_enable;
  assign egress_request = state != IDLE || out_valid;

  // ----------------------------------------------------------------
  // Packet choice and room
  // ----------------------------------------------------------------

  assign telegram_words = 6'd2 + 6'((rx_length + 7'd3) >> 2);
  assign report_words   = 7'd8 + 7'(telegram_words);
  assign config_words   = 6'd1 + 6'(read_count);
  assign telegram_room  = telegram_owed ? 7'(telegram_words) : 7'd0;

  assign select        = state == IDLE && !out_valid;
  assign pick_config   = select && read_pending;
  assign pick_telegram = select && !read_pending && byte_valid;
  assign pick_report   = select && !read_pending && !byte_valid
                         && result_valid && bursts_combined > reports_done;
  assign pick_event    = select && !read_pending && !byte_valid
                         && !(result_valid && bursts_combined > reports_done) && event_pending != 5'd0;

  always_comb begin
    fits = 1'b1;
    if (read_pending) begin
      fits = egress_free >= 7'(config_words) + telegram_room;
    end else if (byte_valid) begin
      fits = egress_free >= 7'(telegram_words);
    end else if (result_valid && bursts_combined > reports_done) begin
      fits = egress_free >= report_words;
    end else begin
      fits = egress_free > telegram_room;
    end
  end

  // The running reception's telegram keeps its room from the start of
  // the reception until the telegram is picked, or until the reception
  // ends in a front-end abort, which sends no telegram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      telegram_owed <= 1'b0;
    end else if (rx_start) begin
      telegram_owed <= 1'b1;
    end else if (pick_telegram || event_set[4]) begin
      telegram_owed <= 1'b0;
    end
  end

  // Whatever is ready while the host side is in reset is dropped, so
  // that the receive path never waits for the host
  assign accept      = fits & ~flush;
  assign packet_drop = (pick_config | pick_telegram | pick_report | pick_event) & ~accept;
  assign packet_lost = packet_drop | (state == TELEGRAM && flush);

  assign event_lowest = event_pending & (~event_pending + 5'd1);

  always_comb begin
    case (event_lowest)
      5'b00001: event_code = 8'h01;
      5'b00010: event_code = 8'h02;
      5'b00100: event_code = 8'h03;
      5'b01000: event_code = 8'h04;
      default:  event_code = 8'h05;
    endcase
  end

  // ----------------------------------------------------------------
  // Burst report words
  // ----------------------------------------------------------------

  always_comb begin
    case (word_index[2:0])
      3'd1:    report_word = {result_found, result_jammed, result_erased, result_overrun, 4'd0,
                              report_channel, dropped};
      3'd2:    report_word = result_cand0;
      3'd3:    report_word = result_cand1;
      3'd4:    report_word = result_cand2;
      3'd5:    report_word = result_cand3;
      3'd6:    report_word = {result_phase, result_frequency};
      default: report_word = {result_search_cycles, 6'd0, combine_word_cycles};
    endcase
  end

  assign report_pop   = (state == REPORT && word_index == 5'd7 && out_free && detector_enable && !flush)
                      | (state == REPORT_DROP && detector_enable);
  assign result_ready = report_pop;

  // ----------------------------------------------------------------
  // Telegram bytes
  // ----------------------------------------------------------------

  // The status word goes out before the first byte is taken
  assign byte_take  = (state == TELEGRAM && word_index == 5'd2 && out_free && decoder_enable && !flush)
                    | (state == TELEGRAM_DROP && decoder_enable);
  assign byte_ready = byte_take;
  assign byte_final = byte_count == rx_length - 7'd1;
  assign byte_word  = {byte_lane == 2'd3 ? byte_data : 8'd0,
                       byte_lane == 2'd2 ? byte_data : byte_pack[23:16],
                       byte_lane == 2'd1 ? byte_data : byte_pack[15:8],
                       byte_lane == 2'd0 ? byte_data : byte_pack[7:0]};

  // Each gate of this file also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  assign telegram_bytes_load = pick_telegram | (byte_take & byte_valid);

  clock_gate gate_telegram_bytes (
    .clk         (clk),
    .enable      (~rst_n | telegram_bytes_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_telegram_bytes)
  );

  always_ff @(posedge gclk_telegram_bytes or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 7'd0;
      byte_lane  <= 2'd0;
      byte_pack  <= 24'd0;
    end else if (pick_telegram) begin
      byte_count <= 7'd0;
      byte_lane  <= 2'd0;
      byte_pack  <= 24'd0;
    end else if (byte_take && byte_valid) begin
      byte_count <= byte_count + 7'd1;
      byte_lane  <= byte_lane + 2'd1;
      if (byte_lane == 2'd3 || byte_final) begin
        byte_pack <= 24'd0;
      end else begin
        byte_pack <= byte_word[23:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Packet state and words
  // ----------------------------------------------------------------

  assign read_index   = 4'(word_index - 5'd1);
  assign read_done    = (state == CONFIG && out_free && word_index == read_count)
                      | (pick_config && (!accept || read_count == 5'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      out_valid  <= 1'b0;
      word_index <= 5'd0;
    end else begin
      if (egress_write || flush) begin
        out_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          word_index <= 5'd1;
          if (pick_config && accept) begin
            out_valid <= 1'b1;
            state     <= read_count == 5'd0 ? IDLE : CONFIG;
          end else if (pick_telegram) begin
            out_valid <= accept;
            state     <= accept ? TELEGRAM : TELEGRAM_DROP;
          end else if (pick_report) begin
            out_valid <= accept;
            state     <= accept ? REPORT : REPORT_DROP;
          end else if (pick_event && accept) begin
            out_valid <= 1'b1;
          end
        end

        // A packet cut by a host reset is abandoned; its report is
        // picked again and dropped
        CONFIG: begin
          if (flush) begin
            state <= IDLE;
          end else if (out_free) begin
            out_valid  <= 1'b1;
            word_index <= word_index + 5'd1;
            if (word_index == read_count) begin
              state <= IDLE;
            end
          end
        end

        REPORT: begin
          if (flush) begin
            state <= IDLE;
          end else if (out_free && (word_index != 5'd7 || detector_enable)) begin
            out_valid  <= 1'b1;
            word_index <= word_index + 5'd1;
            if (word_index == 5'd7) begin
              state <= IDLE;
            end
          end
        end

        REPORT_DROP: begin
          if (report_pop) begin
            state <= IDLE;
          end
        end

        // Telegram bytes cannot be asked for again, so after a cut the
        // rest is taken and dropped
        TELEGRAM: begin
          if (flush) begin
            state <= TELEGRAM_DROP;
          end else if (word_index == 5'd1) begin
            if (out_free) begin
              out_valid  <= 1'b1;
              word_index <= 5'd2;
            end
          end else if (byte_take && byte_valid) begin
            if (byte_lane == 2'd3 || byte_final) begin
              out_valid <= 1'b1;
            end
            if (byte_final) begin
              state <= IDLE;
            end
          end
        end

        TELEGRAM_DROP: begin
          if (byte_take && byte_valid && byte_final) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Output word
  // A dropped pick still loads the header word, as out_valid loads 0.
  // TELEGRAM_DROP also takes bytes, but the word holds there.
  assign word_pick = pick_telegram | pick_report | (accept & (pick_config | pick_event));
  assign word_fill = !flush && out_free
                     && (state == CONFIG
                         || (state == REPORT && (word_index != 5'd7 || detector_enable))
                         || (state == TELEGRAM && word_index == 5'd1));
  assign word_byte = state == TELEGRAM && byte_take && byte_valid && (byte_lane == 2'd3 || byte_final);

  assign builder_word_load = word_pick | word_fill | word_byte;

  clock_gate gate_builder_word (
    .clk         (clk),
    .enable      (~rst_n | builder_word_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_builder_word)
  );

  always_ff @(posedge gclk_builder_word or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
      out_last <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pick_config && accept) begin
            out_data <= {TYPE_CONFIG_DATA, 8'd0, sequence_number, 3'd0, read_count};
            out_last <= read_count == 5'd0;
          end else if (pick_telegram) begin
            out_data <= {TYPE_TELEGRAM, 1'b0, rx_length, sequence_number, 2'd0, telegram_words - 6'd1};
            out_last <= 1'b0;
          end else if (pick_report) begin
            out_data <= {TYPE_BURST_REPORT, reports_done, sequence_number, 8'd7};
            out_last <= 1'b0;
          end else if (pick_event && accept) begin
            out_data <= {TYPE_EVENT, event_code, sequence_number, 8'd0};
            out_last <= 1'b1;
          end
        end

        CONFIG: begin
          if (!flush && out_free) begin
            out_data <= {read_register, read_value};
            out_last <= word_index == read_count;
          end
        end

        REPORT: begin
          if (!flush && out_free && (word_index != 5'd7 || detector_enable)) begin
            out_data <= report_word;
            out_last <= word_index == 5'd7;
          end
        end

        TELEGRAM: begin
          if (!flush && word_index == 5'd1) begin
            if (out_free) begin
              out_data <= {bursts_received, bursts_erased, 16'd0};
              out_last <= 1'b0;
            end
          end else if (!flush && byte_take && byte_valid) begin
            if (byte_lane == 2'd3 || byte_final) begin
              out_data <= byte_word;
              out_last <= byte_final;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Sequence, drops, interrupts
  // ----------------------------------------------------------------

  always_ff @(posedge gclk_builder_word or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
    end else if (accept && (pick_config | pick_telegram | pick_report | pick_event)) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // The count goes out in a report's first payload word and restarts there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (packet_lost) begin
      if (dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end else if (state == REPORT && word_index == 5'd1 && out_free && !flush) begin
      dropped <= 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 5'd0;
    end else begin
      event_pending <= (event_pending & ~(pick_event ? event_lowest : 5'd0)) | event_set;
    end
  end

  always_comb begin
    irq_set    = 4'b0000;
    irq_set[0] = state == TELEGRAM && byte_take && byte_valid && byte_final;
    irq_set[1] = pick_event && accept;
    irq_set[2] = state == REPORT && report_pop;
    irq_set[3] = packet_lost;
  end

  // ----------------------------------------------------------------
  // Reception counters
  // ----------------------------------------------------------------

  assign burst_counters_load = rx_start | report_pop;

  clock_gate gate_burst_counters (
    .clk         (clk),
    .enable      (~rst_n | burst_counters_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_burst_counters)
  );

  always_ff @(posedge gclk_burst_counters or negedge rst_n) begin
    if (!rst_n) begin
      reports_done    <= 8'd0;
      report_channel  <= 8'd0;
      bursts_received <= 8'd0;
      bursts_erased   <= 8'd0;
    end else if (rx_start) begin
      reports_done    <= 8'd0;
      report_channel  <= rx_base;
      bursts_received <= 8'd0;
      bursts_erased   <= 8'd0;
    end else if (report_pop) begin
      reports_done   <= reports_done + 8'd1;
      report_channel <= report_channel + rx_step;
      if (result_erased) begin
        bursts_erased <= bursts_erased + 8'd1;
      end else begin
        bursts_received <= bursts_received + 8'd1;
      end
    end
  end

endmodule
