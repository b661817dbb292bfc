// ------------------------------------------------------------------
// async_fifo.sv  Gray-pointer FIFO between two asynchronous clocks
// ------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WORD_GATES = 1'b0
) (
  // Write side
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  storage_clk,
  // Used only by the word gates
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full_next,
  output logic [DEPTH_LOG2:0]   write_free,

  // Read side
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_enable,
  input  logic                  read_release,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      storage [DEPTH];

  logic [DEPTH_LOG2:0]   write_binary;
  logic [DEPTH_LOG2:0]   write_binary_next;
  logic [DEPTH_LOG2:0]   write_gray;
  logic [DEPTH_LOG2:0]   write_gray_next;
  logic                  write_full;
  logic                  write_accept;
  logic [DEPTH_LOG2:0]   release_gray_at_write;
  logic [DEPTH_LOG2:0]   release_binary_at_write;
  logic [DEPTH_LOG2:0]   release_binary_seen;
  logic [DEPTH_LOG2:0]   write_free_next;

  logic [DEPTH_LOG2:0]   read_binary;
  logic [DEPTH_LOG2:0]   read_binary_next;
  logic [DEPTH_LOG2:0]   read_gray_next;
  logic [DEPTH_LOG2:0]   write_gray_at_read;
  logic                  read_empty_next;
  logic                  read_accept;
  logic [DEPTH_LOG2:0]   release_binary;
  logic [DEPTH_LOG2:0]   release_binary_next;
  logic [DEPTH_LOG2:0]   release_gray;

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  // The storage may run on a gated copy of the write clock; the
  // writer must only write while that copy is running.
  if (WORD_GATES) begin : word_gates
    for (genvar word = 0; word < DEPTH; word++) begin : word_slot
      logic             word_load;
      logic             gclk_ingress_word;
      logic [WIDTH-1:0] word_data;

      assign word_load = write_accept & (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word));

      clock_gate gate_ingress_word (
        .clk         (storage_clk),
        .enable      (word_load),
        .scan_enable (scan_enable),
        .gated_clk   (gclk_ingress_word)
      );

      always_ff @(posedge gclk_ingress_word) begin
        if (word_load) begin
          word_data <= write_data;
        end
      end

      assign storage[word] = word_data;
    end
  end else begin : shared_clock
    always_ff @(posedge storage_clk) begin
      if (write_accept) begin
        storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
      end
    end
  end

  // The reader must register this word before any logic. The word is
  // stable from the write pointer's arrival until its slot is released.
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // ----------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------

  assign write_accept      = write_enable & ~write_full;
  assign write_binary_next = write_binary + {{DEPTH_LOG2{1'b0}}, write_accept};
  assign write_gray_next   = (write_binary_next >> 1) ^ write_binary_next;
  assign write_full_next   = write_gray_next == {~release_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1],
                                                 release_gray_at_write[DEPTH_LOG2-2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_full   <= write_full_next;
    end
  end

  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (release_gray),
    .sync_out (release_gray_at_write)
  );

  // Free space, never more than the true free space
  always_comb begin
    release_binary_at_write[DEPTH_LOG2] = release_gray_at_write[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      release_binary_at_write[i] = release_binary_at_write[i+1] ^ release_gray_at_write[i];
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      release_binary_seen <= '0;
    end else begin
      release_binary_seen <= release_binary_at_write;
    end
  end

  // Registered after the write of the same cycle, so that a packet can
  // be sized in the cycle after its predecessor's last word
  assign write_free_next = (DEPTH_LOG2+1)'(DEPTH) - (write_binary_next - release_binary_seen);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_free <= (DEPTH_LOG2+1)'(DEPTH);
    end else begin
      write_free <= write_free_next;
    end
  end

  // ----------------------------------------------------------------
  // Read pointer
  // ----------------------------------------------------------------

  assign read_accept      = read_enable & ~read_empty;
  assign read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, read_accept};
  assign read_gray_next   = (read_binary_next >> 1) ^ read_binary_next;
  assign read_empty_next  = read_gray_next == write_gray_at_read;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_empty  <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_empty  <= read_empty_next;
    end
  end

  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  // ----------------------------------------------------------------
  // Release pointer
  // ----------------------------------------------------------------

  // A word stays in its slot until the reader has passed it on, so the
  // writer sees the reader's holding register as part of the depth.
  assign release_binary_next = release_binary + {{DEPTH_LOG2{1'b0}}, read_release};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      release_binary <= '0;
      release_gray   <= '0;
    end else begin
      release_binary <= release_binary_next;
      release_gray   <= (release_binary_next >> 1) ^ release_binary_next;
    end
  end

endmodule
