// ------------------------------------------------------------------
// conv_encoder.sv  rate 1/3 convolutional encoder into the store
// ------------------------------------------------------------------

module conv_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  telegram_length,
  output logic        done,
  output logic [10:0] coded_count,
  output logic        busy,
  output logic        port_request,
  output logic        port_write,
  output logic [9:0]  port_address,
  output logic [7:0]  port_write_data,
  input  logic        port_grant,
  input  logic [7:0]  port_read_data
);

  localparam logic [6:0] GENERATOR_0 = 7'o133;
  localparam logic [6:0] GENERATOR_1 = 7'o171;
  localparam logic [6:0] GENERATOR_2 = 7'o165;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    READ_TAKE,
    CODE,
    WRITE
  } state_t;

  state_t      state;
  logic [6:0]  length;
  logic [9:0]  last_step;
  logic        finished;
  logic [6:0]  byte_index;
  logic [9:0]  step;
  logic [1:0]  part;
  logic [10:0] coded_index;
  logic [7:0]  info;
  logic        byte_loaded;
  logic [5:0]  shift_state;
  logic        info_bit;
  logic [6:0]  encoder_register;
  logic [6:0]  generator;
  logic        coded_bit;
  logic [7:0]  packed_bits;
  logic [7:0]  packed_next;
  logic [7:0]  write_byte;
  logic        need_byte;
  logic        byte_full;
  logic        part_last;

  // ------------------------------------------------------------------
  // Coded bit
  // ------------------------------------------------------------------

  // The info byte shifts in zeros, so the tail steps see u = 0
  assign info_bit         = info[7];
  assign encoder_register = {info_bit, shift_state};

  always_comb begin
    case (part)
      2'd0:    generator = GENERATOR_0;
      2'd1:    generator = GENERATOR_1;
      default: generator = GENERATOR_2;
    endcase
  end

  assign coded_bit = ^(encoder_register & generator);

  always_comb begin
    packed_next = packed_bits;
    packed_next[coded_index[2:0]] = coded_bit;
  end

  assign need_byte = (part == 2'd0) & (step[2:0] == 3'd0) & ~byte_loaded & (byte_index != length);
  assign byte_full = (coded_index[2:0] == 3'd7) | (part_last & (step == last_step));
  assign part_last = (part == 2'd2);

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Each info byte is read once and each coded byte written once, so
  // reads and writes take turns on the single store port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      length      <= '0;
      last_step   <= '0;
      finished    <= 1'b0;
      byte_index  <= '0;
      step        <= '0;
      part        <= '0;
      coded_index <= '0;
      info        <= '0;
      byte_loaded <= 1'b0;
      shift_state <= '0;
      packed_bits <= '0;
      write_byte  <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            length      <= telegram_length;
            last_step   <= {telegram_length, 3'b101};
            finished    <= 1'b0;
            byte_index  <= '0;
            step        <= '0;
            part        <= '0;
            coded_index <= '0;
            byte_loaded <= 1'b0;
            shift_state <= '0;
            packed_bits <= '0;
            state       <= CODE;
          end
        end
        READ: begin
          if (port_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          state <= READ_TAKE;
        end
        READ_TAKE: begin
          info        <= port_read_data;
          byte_index  <= byte_index + 7'd1;
          byte_loaded <= 1'b1;
          state       <= CODE;
        end
        CODE: begin
          if (finished) begin
            done  <= 1'b1;
            state <= IDLE;
          end else if (need_byte) begin
            state <= READ;
          end else begin
            packed_bits <= packed_next;
            coded_index <= coded_index + 11'd1;
            part        <= part_last ? 2'd0 : part + 2'd1;
            if (part_last) begin
              step        <= step + 10'd1;
              shift_state <= encoder_register[6:1];
              info        <= {info[6:0], 1'b0};
              if (step[2:0] == 3'd7) begin
                byte_loaded <= 1'b0;
              end
              if (step == last_step) begin
                finished <= 1'b1;
              end
            end
            if (byte_full) begin
              write_byte <= coded_index[10:3];
              state      <= WRITE;
            end
          end
        end
        WRITE: begin
          if (port_grant) begin
            packed_bits <= '0;
            state       <= CODE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Store port
  // ------------------------------------------------------------------

  assign port_request    = (state == READ) | (state == WRITE);
  assign port_write      = (state == WRITE);
  assign port_address    = (state == WRITE) ? {2'b01, write_byte} : {3'b000, byte_index};
  assign port_write_data = packed_bits;
  assign coded_count     = coded_index;
  assign busy            = (state != IDLE) | done;

endmodule
