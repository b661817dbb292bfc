// ------------------------------------------------------------------
// packet_parser.sv  ingress packet decoding and command dispatch
// ------------------------------------------------------------------

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_enable,

  // Ingress FIFO
  input  logic        ingress_valid,
  input  logic [31:0] ingress_data,
  input  logic        ingress_last,
  output logic        ingress_ready,

  // Control registers
  output logic        register_write,
  output logic [2:0]  register_address,
  output logic [16:0] register_data,

  // Configuration bus to the regions
  input  logic        correlator_enable,
  input  logic        detector_enable,
  output logic        cfg_request_correlator,
  output logic        cfg_request_detector,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [23:0] cfg_wdata,

  // Telegram store
  input  logic        transmit_enable,
  output logic        store_request,
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [7:0]  store_data,
  output logic [6:0]  telegram_length,

  // CONFIG_READ answer
  output logic        read_pending,
  output logic [4:0]  read_count,
  input  logic [3:0]  read_index,
  output logic [7:0]  read_register,
  input  logic        read_done,

  // Commands
  input  logic        rx_active,
  input  logic        tx_active,
  output logic        rx_command,
  output logic        tx_command,
  output logic [7:0]  command_count,
  output logic [6:0]  command_length,
  output logic [7:0]  command_base,
  output logic [7:0]  command_step,

  // Events
  output logic        bad_packet,
  output logic        upload_rejected,
  output logic        start_rejected
);

  localparam logic [7:0] TYPE_CONFIG_WRITE = 8'h01;
  localparam logic [7:0] TYPE_CONFIG_READ  = 8'h02;
  localparam logic [7:0] TYPE_UPLOAD       = 8'h03;
  localparam logic [7:0] TYPE_RX_START     = 8'h04;
  localparam logic [7:0] TYPE_TX_START     = 8'h05;
  localparam int         READ_DEPTH        = 16;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG_WRITE,
    CONFIG_READ,
    ANSWER,
    UPLOAD,
    START_RX,
    START_TX,
    DISCARD
  } parser_state_t;

  parser_state_t state;
  parser_state_t state_next;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_control;
  logic        word_correlator;
  logic        word_detector;
  logic        word_consume;
  logic        word_live;
  logic        word_load;
  logic        gclk_parser_word;

  logic        class_control;
  logic        class_correlator;
  logic        class_detector;
  logic [7:0]  in_address;
  logic [23:0] in_value;

  logic [7:0]  word_type;
  logic [7:0]  word_arg;
  logic        packet_bad;
  logic        packet_bad_next;

  logic [7:0]  read_buffer [READ_DEPTH];
  logic        read_store;
  logic        gclk_read_buffer;

  logic [6:0]  upload_length;
  logic [6:0]  upload_last_address;
  logic [4:0]  upload_words;
  logic [4:0]  upload_word;
  logic [1:0]  upload_lane;
  logic        upload_in_range;
  logic        upload_word_done;
  logic        upload_begin;
  logic        upload_end;
  logic        upload_load;
  logic        gclk_upload;

  logic        header_length_bad;
  logic        telegram_valid;
  logic        start_bad;
  logic        start_busy;

  // ----------------------------------------------------------------
  // Register address check
  // ----------------------------------------------------------------

  // Checked as the word leaves the FIFO to keep the write path short
  assign in_address = ingress_data[31:24];
  assign in_value   = ingress_data[23:0];

  always_comb begin
    class_control    = 1'b0;
    class_correlator = 1'b0;
    class_detector   = 1'b0;
    case (in_address)
      8'h01:   class_control    = in_value >= 24'd2 && in_value <= 24'd10;
      8'h02:   class_control    = in_value[23:17] == 7'd0 && in_value[16:0] >= 17'd64;
      8'h03:   class_control    = in_value[23:17] == 7'd0 && in_value[16:0] >= 17'd64;
      8'h04:   class_control    = in_value[23:4] == 20'd0;
      8'h05:   class_control    = in_value[23:4] == 20'd0;
      8'h10:   class_correlator = in_value[23:6] == 18'd0;
      8'h11:   class_correlator = in_value >= 24'd1 && in_value <= 24'd64;
      8'h12:   class_correlator = in_value[23:8] == 16'd0;
      8'h20:   class_detector   = in_value[23:8] == 16'd0;
      8'h21:   class_detector   = in_value[23:4] == 20'd0;
      8'h22:   class_detector   = in_value[23:3] == 21'd0;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------
  // Word register
  // ----------------------------------------------------------------

  assign ingress_ready = ~word_valid & ~flush;
  assign word_load     = ingress_valid & ingress_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_consume) begin
      word_valid <= 1'b0;
    end
  end

  // Header words load here too, so the gate follows the FIFO handshake
  clock_gate gate_parser_word (
    .clk         (clk),
    .enable      (word_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_parser_word)
  );

  always_ff @(posedge gclk_parser_word) begin
    if (word_load) begin
      word_data       <= ingress_data;
      word_last       <= ingress_last;
      word_control    <= class_control;
      word_correlator <= class_correlator;
      word_detector   <= class_detector;
    end
  end

  assign word_live    = word_valid & ~flush;
  assign word_type    = word_data[31:24];
  assign word_arg     = word_data[23:16];
  assign command_count  = word_data[31:24];
  assign command_length = word_data[22:16];
  assign command_base   = word_data[15:8];
  assign command_step   = word_data[7:0];

  // ----------------------------------------------------------------
  // Configuration writes
  // ----------------------------------------------------------------

  assign register_address = word_data[26:24];
  assign register_data    = word_data[16:0];
  assign register_write   = state == CONFIG_WRITE && word_live && word_control;

  assign cfg_addr               = word_data[31:24];
  assign cfg_wdata              = word_data[23:0];
  assign cfg_request_correlator = state == CONFIG_WRITE && word_live && word_correlator;
  assign cfg_request_detector   = state == CONFIG_WRITE && word_live && word_detector;
  assign cfg_write              = (cfg_request_correlator && correlator_enable)
                                | (cfg_request_detector && detector_enable);

  // ----------------------------------------------------------------
  // Telegram upload
  // ----------------------------------------------------------------

  assign upload_in_range  = upload_word < upload_words;
  assign store_address    = {upload_word, upload_lane};
  assign store_data       = word_data[8*upload_lane +: 8];
  assign store_request    = state == UPLOAD && word_live && upload_in_range;
  assign store_write      = store_request && transmit_enable;
  assign upload_word_done = store_write && (upload_lane == 2'd3 || store_address == upload_last_address);
  assign upload_begin     = state == HEADER && word_live && word_type == TYPE_UPLOAD
                            && !header_length_bad && !tx_active && !word_last;
  assign upload_end       = upload_word_done && word_last && upload_word == upload_words - 5'd1;

  assign header_length_bad = word_arg == 8'd0 || word_arg > 8'd84;

  // upload_word_done and upload_end both need store_write
  assign upload_load = upload_begin | store_write;

  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_upload (
    .clk         (clk),
    .enable      (~rst_n | upload_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_upload)
  );

  always_ff @(posedge gclk_upload or negedge rst_n) begin
    if (!rst_n) begin
      upload_length       <= 7'd0;
      upload_last_address <= 7'd0;
      upload_words        <= 5'd0;
      upload_word         <= 5'd0;
      upload_lane         <= 2'd0;
    end else if (upload_begin) begin
      upload_length       <= word_arg[6:0];
      upload_last_address <= word_arg[6:0] - 7'd1;
      upload_words        <= 5'((word_arg + 8'd3) >> 2);
      upload_word         <= 5'd0;
      upload_lane         <= 2'd0;
    end else if (upload_word_done) begin
      upload_word <= upload_word + 5'd1;
      upload_lane <= 2'd0;
    end else if (store_write) begin
      upload_lane <= upload_lane + 2'd1;
    end
  end

  // The stored telegram counts only once its upload ended whole
  always_ff @(posedge gclk_upload or negedge rst_n) begin
    if (!rst_n) begin
      telegram_valid  <= 1'b0;
      telegram_length <= 7'd0;
    end else if (upload_begin) begin
      telegram_valid <= 1'b0;
    end else if (upload_end) begin
      telegram_valid  <= 1'b1;
      telegram_length <= upload_length;
    end
  end

  // ----------------------------------------------------------------
  // CONFIG_READ buffer
  // ----------------------------------------------------------------

  assign read_store = state == CONFIG_READ && word_live && read_count < 5'(READ_DEPTH);

  clock_gate gate_read_buffer (
    .clk         (clk),
    .enable      (read_store),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_read_buffer)
  );

  always_ff @(posedge gclk_read_buffer) begin
    if (read_store) begin
      read_buffer[read_count[3:0]] <= word_data[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 5'd0;
    end else if (state == HEADER) begin
      read_count <= 5'd0;
    end else if (read_store) begin
      read_count <= read_count + 5'd1;
    end
  end

  assign read_register = read_buffer[read_index];
  assign read_pending  = state == ANSWER;

  // ----------------------------------------------------------------
  // Start commands
  // ----------------------------------------------------------------

  assign start_busy = rx_active | tx_active;

  always_comb begin
    start_bad = word_data[31:24] == 8'd0 || !word_last;
    if (state == START_RX) begin
      start_bad = start_bad || word_data[23:16] == 8'd0 || word_data[23:16] > 8'd84;
    end
  end

  assign rx_command = state == START_RX && word_live && !start_bad && !start_busy;
  assign tx_command = state == START_TX && word_live && !start_bad && !start_busy && telegram_valid;

  // ----------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------

  always_comb begin
    state_next      = state;
    word_consume    = 1'b0;
    packet_bad_next = packet_bad;
    bad_packet      = 1'b0;
    upload_rejected = 1'b0;
    start_rejected  = 1'b0;

    case (state)
      HEADER: begin
        packet_bad_next = 1'b0;
        if (word_live) begin
          word_consume = 1'b1;
          case (word_type)
            TYPE_CONFIG_WRITE: begin
              state_next = word_last ? HEADER : CONFIG_WRITE;
            end
            TYPE_CONFIG_READ: begin
              state_next = word_last ? ANSWER : CONFIG_READ;
            end
            TYPE_UPLOAD: begin
              // A header alone writes nothing, so the old telegram stays
              if (header_length_bad || word_last) begin
                bad_packet = 1'b1;
                state_next = word_last ? HEADER : DISCARD;
              end else if (tx_active) begin
                upload_rejected = 1'b1;
                state_next      = DISCARD;
              end else begin
                state_next = UPLOAD;
              end
            end
            TYPE_RX_START: begin
              bad_packet = word_last;
              state_next = word_last ? HEADER : START_RX;
            end
            TYPE_TX_START: begin
              bad_packet = word_last;
              state_next = word_last ? HEADER : START_TX;
            end
            default: begin
              bad_packet = 1'b1;
              state_next = word_last ? HEADER : DISCARD;
            end
          endcase
        end
      end

      CONFIG_WRITE: begin
        if (word_live) begin
          word_consume = register_write | cfg_write | !(word_control | word_correlator | word_detector);
          if (!(word_control | word_correlator | word_detector)) begin
            packet_bad_next = 1'b1;
          end
          if (word_consume && word_last) begin
            bad_packet = packet_bad_next;
            state_next = HEADER;
          end
        end
      end

      CONFIG_READ: begin
        if (word_live) begin
          word_consume = 1'b1;
          if (!read_store) begin
            packet_bad_next = 1'b1;
          end
          if (word_last) begin
            bad_packet = packet_bad_next;
            state_next = packet_bad_next ? HEADER : ANSWER;
          end
        end
      end

      ANSWER: begin
        if (read_done) begin
          state_next = HEADER;
        end
      end

      UPLOAD: begin
        if (word_live) begin
          if (!upload_in_range) begin
            word_consume = 1'b1;
            bad_packet   = 1'b1;
            state_next   = word_last ? HEADER : DISCARD;
          end else if (upload_word_done) begin
            word_consume = 1'b1;
            if (word_last) begin
              bad_packet = !upload_end;
              state_next = HEADER;
            end
          end
        end
      end

      START_RX, START_TX: begin
        if (word_live) begin
          word_consume   = 1'b1;
          bad_packet     = start_bad;
          start_rejected = !start_bad && !rx_command && !tx_command;
          state_next     = word_last ? HEADER : DISCARD;
        end
      end

      DISCARD: begin
        if (word_live) begin
          word_consume = 1'b1;
          state_next   = word_last ? HEADER : DISCARD;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HEADER;
      packet_bad <= 1'b0;
    end else if (flush) begin
      state      <= HEADER;
      packet_bad <= 1'b0;
    end else begin
      state      <= state_next;
      packet_bad <= packet_bad_next;
    end
  end

endmodule
