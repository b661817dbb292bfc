// ------------------------------------------------------------------
// viterbi_llr_reader.sv  LLR store reader, three LLRs per step
// ------------------------------------------------------------------

module viterbi_llr_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  output logic        read_select,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        out_valid,
  output logic [23:0] out_llr,
  input  logic        out_ready
);

  logic [31:0] word [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  pending;
  logic [2:0]  occupancy;
  logic [1:0]  offset;
  logic        arrive;
  logic        step;
  logic        pop;
  logic [63:0] window;

  // ------------------------------------------------------------------
  // Read requests
  // ------------------------------------------------------------------

  // Four words of room cover the two reads in flight and the two
  // words that a step can span
  assign occupancy   = count + {2'd0, pending[0]} + {2'd0, pending[1]};
  assign read_select = enable & (occupancy != 3'd4);
  assign arrive      = pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 2'd0;
      read_address <= 9'd0;
    end else if (start) begin
      pending      <= 2'd0;
      read_address <= 9'd0;
    end else begin
      pending <= {pending[0], read_select};
      if (read_select) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------

  // Step t takes coded bits 3t .. 3t+2, starting at byte offset 3t mod 4
  // of the head word; it frees the head word unless the offset is 0.
  assign out_valid = (offset[1] ? (count >= 3'd2) : (count != 3'd0));
  assign step      = out_valid & out_ready;
  assign pop       = step & (offset != 2'd0);

  always_ff @(posedge clk) begin
    if (arrive) begin
      word[tail] <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      count  <= 3'd0;
      offset <= 2'd0;
    end else if (start) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      count  <= 3'd0;
      offset <= 2'd0;
    end else begin
      if (arrive) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, arrive} - {2'd0, pop};
      if (step) begin
        offset <= offset + 2'd3;
      end
    end
  end

  // ------------------------------------------------------------------
  // LLR extraction
  // ------------------------------------------------------------------

  assign window = {word[head + 2'd1], word[head]};

  for (genvar i = 0; i < 3; i++) begin : g_llr
    logic [2:0] position;

    assign position               = {1'b0, offset} + 3'(i);
    assign out_llr[8 * i +: 8]    = window[8 * position +: 8];
  end

endmodule
