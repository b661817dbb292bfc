// ------------------------------------------------------------------
// traceback.sv  survivor traceback and decoded byte output
// ------------------------------------------------------------------

module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  top,
  input  logic [2:0]  bottom_window,
  input  logic [4:0]  byte_count,
  output logic        read_select,
  output logic [7:0]  read_address,
  input  logic [63:0] survivor_data,
  output logic        tracing,
  output logic        busy,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  input  logic        byte_ready
);

  logic [9:0]   read_step;
  logic [2:0]   last_window;
  logic         at_bottom;
  logic         issuing;
  logic [1:0]   pending;
  logic [1:0]   pending_last;
  logic [5:0]   state;
  logic [127:0] bits;
  logic         draining;
  logic [3:0]   byte_index;
  logic [4:0]   bytes_left;
  logic         arrive;
  logic         load_byte;

  // ------------------------------------------------------------------
  // Survivor reads
  // ------------------------------------------------------------------

  // Both macros are read at the address of one step, so the reads do
  // not depend on the state and issue back to back
  assign read_select  = issuing;
  assign read_address = read_step[7:0];
  assign arrive       = pending[1];
  assign tracing      = issuing | (pending != 2'd0);
  assign at_bottom    = (read_step == {last_window, 7'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      pending      <= 2'd0;
      pending_last <= 2'd0;
    end else if (clear) begin
      issuing      <= 1'b0;
      pending      <= 2'd0;
      pending_last <= 2'd0;
    end else begin
      pending      <= {pending[0], issuing};
      pending_last <= {pending_last[0], issuing & at_bottom};
      if (start) begin
        issuing <= 1'b1;
      end else if (at_bottom) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_step   <= top;
      last_window <= bottom_window;
    end else if (issuing) begin
      read_step <= read_step - 10'd1;
    end
  end

  // ------------------------------------------------------------------
  // State recursion
  // ------------------------------------------------------------------

  // Bits enter at the bottom, so after the pass bits[j] holds the
  // info bit of step bottom + j, whatever the length of the pass
  always_ff @(posedge clk) begin
    if (start) begin
      state <= 6'd0;
    end else if (arrive) begin
      state <= {state[4:0], survivor_data[state]};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      bits <= {bits[126:0], state[5]};
    end
  end

  // ------------------------------------------------------------------
  // Byte output
  // ------------------------------------------------------------------

  assign load_byte = draining & (bytes_left != 5'd0) & (~byte_valid | byte_ready);
  assign busy      = tracing | draining | byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      byte_valid <= 1'b0;
    end else if (clear) begin
      draining   <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      if (pending_last[1]) begin
        draining <= 1'b1;
      end else if (bytes_left == 5'd0) begin
        draining <= 1'b0;
      end
      if (load_byte) begin
        byte_valid <= 1'b1;
      end else if (byte_ready) begin
        byte_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      byte_index <= 4'd0;
      bytes_left <= byte_count;
    end else if (load_byte) begin
      byte_index <= byte_index + 4'd1;
      bytes_left <= bytes_left - 5'd1;
    end
  end

  // The first info bit of a byte is its most significant bit
  always_ff @(posedge clk) begin
    if (load_byte) begin
      for (int k = 0; k < 8; k++) begin
        byte_data[7 - k] <= bits[8 * byte_index + k];
      end
    end
  end

endmodule
