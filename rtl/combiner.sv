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
  localparam logic [11:0] STEP         = 12'd2053;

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
  logic [10:0] coded_length;
  logic [8:0]  last_word;
  logic [8:0]  clear_address;
  logic [11:0] step_remainder;
  logic        reducing;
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

  // C = 3 * (8L + 6) coded bits in ceil(C/4) = 6L + 5 words
  always_ff @(posedge clk) begin
    if (rx_start) begin
      coded_length <= 11'({telegram_length, 4'd0}) + 11'({telegram_length, 3'd0}) + 11'd18;
      last_word    <= 9'({telegram_length, 2'd0}) + 9'({telegram_length, 1'd0}) + 9'd4;
    end
  end

  // 2053 mod C by repeated subtraction while the store is cleared
  assign reducing = (step_remainder >= {1'b0, coded_length});

  always_ff @(posedge clk) begin
    if (rx_start) begin
      step_remainder <= STEP;
    end else if ((phase == CLEAR) && reducing) begin
      step_remainder <= step_remainder - {1'b0, coded_length};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      step_back <= coded_length - step_remainder[10:0];
    end
  end

  // Next index is index + step, or index - (C - step) once that wraps
  assign index_forward = index + step_remainder[10:0];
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
      combine_word_cycles <= 8'd0;
    end else if (rx_start) begin
      combine_word_cycles <= 8'd0;
    end else if ((phase == WRITE) && ({5'd0, word_cycles} >= combine_word_cycles)) begin
      combine_word_cycles <= {5'd0, word_cycles} + 8'd1;
    end
  end

endmodule
