// ------------------------------------------------------------------
// interleaver.sv  incremental interleaver position pi(n)
// ------------------------------------------------------------------

module interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        setup,
  input  logic [10:0] coded_bits,
  input  logic        restart,
  input  logic        advance,
  output logic [10:0] position,
  output logic        busy
);

  localparam logic [11:0] INTERLEAVE_STEP = 12'd2053;

  typedef enum logic [1:0] {
    IDLE,
    LOW,
    HIGH
  } state_t;

  typedef enum logic [1:0] {
    REDUCE,
    ADD,
    WRAP
  } operation_t;

  state_t      state;
  operation_t  operation;
  logic [11:0] minus_length;
  logic [11:0] operand_a;
  logic [11:0] operand_b;
  logic        subtract;
  logic [10:0] step;
  logic [5:0]  low_result;
  logic        low_carry;
  logic [6:0]  low_sum;
  logic [6:0]  high_sum;
  logic [11:0] result;

  // ------------------------------------------------------------------
  // Half-word adder
  // ------------------------------------------------------------------

  // Every 12-bit sum is formed over two cycles, six bits at a time,
  // to keep each stage short. A position is needed only once per
  // symbol, so the extra cycles cost nothing. A subtraction adds the
  // complement with a carry in, and a carry out of the upper half
  // then means the difference is not negative.
  assign low_sum  = {1'b0, operand_a[5:0]} + {1'b0, operand_b[5:0]} + {6'd0, subtract};
  assign high_sum = {1'b0, operand_a[11:6]} + {1'b0, operand_b[11:6]} + {6'd0, low_carry};
  assign result   = {high_sum[5:0], low_result};

  // The lower half is registered every cycle, so both halves have
  // their own adder and the upper one never waits behind a select.
  always_ff @(posedge clk) begin
    low_result <= low_sum[5:0];
    low_carry  <= low_sum[6];
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // After each encoding the step 2053 mod C is found by repeated
  // subtraction, within 49 rounds for the shortest C of 42. Each
  // advance then adds the step and subtracts C where the sum reaches it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      operation    <= REDUCE;
      minus_length <= '0;
      operand_a    <= '0;
      operand_b    <= '0;
      subtract     <= 1'b0;
      step         <= '0;
      position     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            minus_length <= ~{1'b0, coded_bits};
            operand_a    <= INTERLEAVE_STEP;
            operand_b    <= ~{1'b0, coded_bits};
            subtract     <= 1'b1;
            operation    <= REDUCE;
            position     <= '0;
            state        <= LOW;
          end else if (restart) begin
            position <= '0;
          end else if (advance) begin
            operand_a <= {1'b0, position};
            operand_b <= {1'b0, step};
            subtract  <= 1'b0;
            operation <= ADD;
            state     <= LOW;
          end
        end
        LOW: begin
          state <= HIGH;
        end
        HIGH: begin
          case (operation)
            REDUCE: begin
              if (high_sum[6]) begin
                operand_a <= result;
                state     <= LOW;
              end else begin
                step  <= operand_a[10:0];
                state <= IDLE;
              end
            end
            ADD: begin
              operand_a <= result;
              operand_b <= minus_length;
              subtract  <= 1'b1;
              operation <= WRAP;
              state     <= LOW;
            end
            default: begin
              position <= high_sum[6] ? result[10:0] : operand_a[10:0];
              state    <= IDLE;
            end
          endcase
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

endmodule
