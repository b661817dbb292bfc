// ------------------------------------------------------------------
// interleaver.sv  incremental interleaver position pi(n)
// ------------------------------------------------------------------

module interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        setup,
  input  logic [6:0]  telegram_length,
  input  logic        restart,
  input  logic        advance,
  output logic [10:0] position,
  output logic        busy
);

  localparam logic [11:0] INTERLEAVE_STEP = 12'd2053;

  logic [10:0] coded_bits;
  logic [11:0] remainder;
  logic [11:0] remainder_less;
  logic        reducing;
  logic [10:0] step;
  logic [11:0] sum;
  logic [11:0] sum_less;
  logic        wrapping;

  // ------------------------------------------------------------------
  // Step = 2053 mod C
  // ------------------------------------------------------------------

  // C is at least 42, so the subtraction loop ends within 49 cycles
  assign remainder_less = remainder - {1'b0, coded_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_bits <= '0;
      remainder  <= '0;
      reducing   <= 1'b0;
      step       <= '0;
    end else if (setup) begin
      coded_bits <= {telegram_length, 4'b0000} + {1'b0, telegram_length, 3'b000} + 11'd18;
      remainder  <= INTERLEAVE_STEP;
      reducing   <= 1'b1;
    end else if (reducing) begin
      if (remainder_less[11]) begin
        step     <= remainder[10:0];
        reducing <= 1'b0;
      end else begin
        remainder <= remainder_less;
      end
    end
  end

  // ------------------------------------------------------------------
  // Position update, add then wrap
  // ------------------------------------------------------------------

  assign sum_less = sum - {1'b0, coded_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      sum      <= '0;
      wrapping <= 1'b0;
    end else if (restart) begin
      position <= '0;
      wrapping <= 1'b0;
    end else begin
      wrapping <= advance;
      if (advance) begin
        sum <= {1'b0, position} + {1'b0, step};
      end
      if (wrapping) begin
        position <= sum_less[11] ? sum[10:0] : sum_less[10:0];
      end
    end
  end

  assign busy = reducing | wrapping;

endmodule
