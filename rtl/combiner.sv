// ------------------------------------------------------------------
// combiner.sv  de-interleaving LLR combiner with erasure
// ------------------------------------------------------------------

module combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_enable,
  input  logic        rx_start,
  input  logic [6:0]  telegram_length,
  input  logic        hold,
  input  logic        burst_valid,
  input  logic        burst_erased,
  output logic        burst_ready,
  input  logic        llr_valid,
  input  logic [7:0]  llr,
  output logic        llr_ready,
  output logic        idle,
  output logic [7:0]  bursts_combined,
  output logic [7:0]  combine_word_cycles,
  output logic        busy,
  output logic        store_select,
  output logic        store_write,
  output logic [3:0]  store_byte_enable,
  output logic [8:0]  store_address,
  output logic [31:0] store_write_data,
  input  logic [31:0] store_read_data
);

  localparam int          DATA_SYMBOLS = 44;
  localparam logic [10:0] HALF_STEP    = 11'd1026;

  typedef enum logic [3:0] {
    WAIT_BURST,
    CLEAR,
    PREPARE,
    SKIP,
    WAIT_LLR,
    READ,
    LATENCY,
    MODIFY,
    WRITE
  } phase_t;

  phase_t      phase;
  logic [7:0]  length_factor;
  logic [9:0]  half_length;
  logic [8:0]  last_word;
  logic [8:0]  clear_address;
  logic [10:0] half_step;
  logic        reducing;
  logic [9:0]  half_back;
  logic [10:0] step;
  logic [10:0] step_back;
  logic [10:0] index;
  logic [10:0] next_index;
  logic [10:0] index_forward;
  logic [11:0] index_wrapped;
  logic [5:0]  position;
  logic        position_last;
  logic        index_advance;
  logic        take_burst;
  logic        take_llr;
  logic [7:0]  llr_hold;
  logic [7:0]  stored;
  logic [8:0]  total;
  logic [7:0]  write_value;
  logic [2:0]  word_cycles;
  logic [3:0]  word_cycles_max;

  // ------------------------------------------------------------------
  // Handshakes
  // ------------------------------------------------------------------

  assign burst_ready = (phase == WAIT_BURST) & ~hold & region_enable;
  assign llr_ready   = (phase == WAIT_LLR) & region_enable;
  assign take_burst  = burst_valid & burst_ready;
  assign take_llr    = llr_valid & llr_ready;
  assign idle        = (phase == WAIT_BURST);
  assign busy        = (phase != WAIT_BURST) & (phase != WAIT_LLR);

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  assign position_last = (position == 6'(DATA_SYMBOLS - 1));
  assign index_advance = (phase == SKIP) | (phase == WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= WAIT_BURST;
      bursts_combined <= 8'd0;
    end else if (rx_start) begin
      phase           <= CLEAR;
      bursts_combined <= 8'd0;
    end else begin
      case (phase)
        WAIT_BURST: begin
          if (take_burst) begin
            phase <= burst_erased ? SKIP : WAIT_LLR;
          end
        end
        CLEAR: begin
          if ((clear_address == last_word) && !reducing) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          phase <= WAIT_BURST;
        end
        SKIP: begin
          if (position_last) begin
            phase           <= WAIT_BURST;
            bursts_combined <= bursts_combined + 8'd1;
          end
        end
        WAIT_LLR: begin
          if (take_llr) begin
            phase <= READ;
          end
        end
        READ: begin
          phase <= LATENCY;
        end
        LATENCY: begin
          phase <= MODIFY;
        end
        MODIFY: begin
          phase <= WRITE;
        end
        WRITE: begin
          if (position_last) begin
            phase           <= WAIT_BURST;
            bursts_combined <= bursts_combined + 8'd1;
          end else begin
            phase <= WAIT_LLR;
          end
        end
        default: begin
          phase <= WAIT_BURST;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_burst) begin
      position <= 6'd0;
    end else if (index_advance) begin
      position <= position + 6'd1;
    end
  end

  // ------------------------------------------------------------------
  // Interleaver index
  // ------------------------------------------------------------------

  // C = 3 * (8L + 6) = 8 * (3L + 2) + 2 coded bits fill
  // ceil(C/4) = 6L + 5 words, so one register of 3L + 2 gives both
  always_ff @(posedge clk) begin
    if (rx_start) begin
      length_factor <= 8'({telegram_length, 1'b0}) + 8'(telegram_length) + 8'd2;
    end
  end

  assign half_length = {length_factor, 2'b01};
  assign last_word   = {length_factor, 1'b0};

  // 2053 mod C by repeated subtraction while the store is cleared. C is
  // even and 2053 odd, so the step and C - step are odd and only their
  // upper bits are kept.
  assign reducing  = (half_step >= {1'b0, half_length});
  assign step      = {half_step[9:0], 1'b1};
  assign step_back = {half_back, 1'b1};

  always_ff @(posedge clk) begin
    if (rx_start) begin
      half_step <= HALF_STEP;
    end else if ((phase == CLEAR) && reducing) begin
      half_step <= half_step - {1'b0, half_length};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      half_back <= half_length - half_step[9:0] - 10'd1;
    end
  end

  // Next index is index + step, or index - (C - step) once that wraps
  assign index_forward = index + step;
  assign index_wrapped = {1'b0, index} - {1'b0, step_back};
  assign next_index    = index_wrapped[11] ? index_forward : index_wrapped[10:0];

  always_ff @(posedge clk) begin
    if (rx_start) begin
      index <= 11'd0;
    end else if (index_advance) begin
      index <= next_index;
    end
  end

  // ------------------------------------------------------------------
  // Read, modify, write
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take_llr) begin
      llr_hold <= llr;
    end
  end

  assign stored = store_read_data[8 * index[1:0] +: 8];

  always_ff @(posedge clk) begin
    if (phase == MODIFY) begin
      total <= {stored[7], stored} + {llr_hold[7], llr_hold};
    end
  end

  // Saturation sits in the write cycle, so the read cycle only holds
  // the lane select and the addition
  always_comb begin
    if ($signed(total) > 9'sd127) begin
      write_value = 8'd127;
    end else if ($signed(total) < -9'sd127) begin
      write_value = 8'h81;
    end else begin
      write_value = total[7:0];
    end
  end

  always_comb begin
    store_select      = 1'b0;
    store_write       = 1'b0;
    store_byte_enable = 4'b1111;
    store_address     = index[10:2];
    store_write_data  = {4{write_value}};
    case (phase)
      CLEAR: begin
        store_select     = 1'b1;
        store_write      = 1'b1;
        store_address    = clear_address;
        store_write_data = 32'd0;
      end
      READ: begin
        store_select = 1'b1;
      end
      WRITE: begin
        store_select      = 1'b1;
        store_write       = 1'b1;
        store_byte_enable = 4'b0001 << index[1:0];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rx_start) begin
      clear_address <= 9'd0;
    end else if ((phase == CLEAR) && (clear_address != last_word)) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  // ------------------------------------------------------------------
  // Cycles per word
  // ------------------------------------------------------------------

  // Counted from the read request to the write, both cycles included
  always_ff @(posedge clk) begin
    if (phase == READ) begin
      word_cycles <= 3'd1;
    end else if ((phase == LATENCY) || (phase == MODIFY)) begin
      word_cycles <= word_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_cycles_max <= 4'd0;
    end else if (rx_start) begin
      word_cycles_max <= 4'd0;
    end else if ((phase == WRITE) && ({1'b0, word_cycles} >= word_cycles_max)) begin
      word_cycles_max <= {1'b0, word_cycles} + 4'd1;
    end
  end

  assign combine_word_cycles = {4'd0, word_cycles_max};

endmodule
