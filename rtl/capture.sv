// ------------------------------------------------------------------
// capture.sv  sample receiver and ping-pong capture buffers
// ------------------------------------------------------------------

module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        fe_reset,
  input  logic        region_enable,
  input  logic        free_clock,

  input  logic [31:0] sample_data,
  input  logic        sample_toggle,

  input  logic        window_open,
  output logic        window_closed,
  output logic        window_overrun,
  output logic        window_busy,

  output logic        cap_job_valid,
  output logic        cap_job_buffer,
  output logic        cap_job_overrun,
  output logic [31:0] cap_job_window_start,
  input  logic        cap_job_ready,

  input  logic        srch_rd_en,
  input  logic        srch_rd_buffer,
  input  logic [8:0]  srch_rd_addr,
  output logic [31:0] srch_rd_data,

  input  logic        det_rd_en,
  input  logic        det_rd_buffer,
  input  logic [8:0]  det_rd_addr,
  output logic [31:0] det_rd_data,

  input  logic        det_release,
  input  logic        det_release_buffer,

  output logic        busy
);

  // ------------------------------------------------------------------
  // Sample receiver
  // ------------------------------------------------------------------

  logic        toggle_synced;
  logic        toggle_seen;
  logic        sample_strobe;
  logic [31:0] sample_register;
  logic [31:0] sample_count;
  logic        gclk_capture_sample;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sample_toggle),
    .sync_out (toggle_synced)
  );

  assign sample_strobe = toggle_synced ^ toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  // Sample registers, also write_address and window_start below
  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_capture_sample (
    .clk         (clk),
    .enable      (~rst_n | sample_strobe),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_capture_sample)
  );

  always_ff @(posedge gclk_capture_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_strobe) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // sample_data is held from its toggle until the next one, so it is
  // stable when the synchronized toggle qualifies it here.
  always_ff @(posedge gclk_capture_sample) begin
    if (sample_strobe) begin
      sample_register <= sample_data;
    end
  end

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  logic       window_active;
  logic       window_stored;
  logic       window_buffer;
  logic [8:0] window_index;
  logic [1:0] held;
  logic       last_buffer;
  logic       write_pending;
  logic [8:0] write_address;
  logic       write_last;
  logic       choose_buffer;
  logic       buffer_free;
  logic       window_cut;
  logic       sample_taken;
  logic [1:0] dropped;
  logic [1:0] available;

  // A front-end reset ends the samples of an open window, and later
  // ones belong to no window. The window is dropped at once with no
  // job, and its buffer is free again.
  assign window_cut   = window_active & fe_reset;
  assign sample_taken = window_active & sample_strobe & ~window_open & ~fe_reset;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      dropped[b] = window_cut & window_stored & (window_buffer == b[0]);
    end
  end

  assign available = ~held | dropped;

  // Prefer the buffer not used last, so that buffers alternate
  always_comb begin
    choose_buffer = ~last_buffer;
    buffer_free   = 1'b1;
    if (!available[~last_buffer]) begin
      choose_buffer = last_buffer;
      buffer_free   = available[last_buffer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_stored <= 1'b0;
      window_buffer <= 1'b0;
      window_index  <= '0;
      last_buffer   <= 1'b1;
    end else if (window_open) begin
      window_active <= 1'b1;
      window_stored <= buffer_free;
      window_buffer <= choose_buffer;
      window_index  <= '0;
      if (buffer_free) begin
        last_buffer <= choose_buffer;
      end
    end else if (window_cut) begin
      window_active <= 1'b0;
    end else if (sample_taken) begin
      window_index <= window_index + 9'd1;
      if (window_index == 9'd511) begin
        window_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_open & buffer_free & (choose_buffer == b[0])) begin
          held[b] <= 1'b1;
        end else if (dropped[b] | (det_release & (det_release_buffer == b[0]))) begin
          held[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last    <= 1'b0;
    end else begin
      write_pending <= sample_taken;
      write_last    <= sample_taken & (window_index == 9'd511);
    end
  end

  always_ff @(posedge gclk_capture_sample) begin
    if (window_active & sample_strobe) begin
      write_address <= window_index;
    end
  end

  // ------------------------------------------------------------------
  // Job and window close
  // ------------------------------------------------------------------

  logic [31:0] window_start;

  always_ff @(posedge gclk_capture_sample) begin
    if (window_active & sample_strobe & (window_index == 9'd0)) begin
      window_start <= sample_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_closed  <= 1'b0;
      window_overrun <= 1'b0;
      cap_job_valid  <= 1'b0;
    end else begin
      window_closed  <= write_last;
      window_overrun <= write_last & ~window_stored;
      if (write_last) begin
        cap_job_valid <= 1'b1;
      end else if (cap_job_ready) begin
        cap_job_valid <= 1'b0;
      end
    end
  end

  // The job reads the window registers directly: the next window opens
  // at least a retune gap later, long after the job has been taken.
  assign cap_job_buffer       = window_buffer;
  assign cap_job_overrun      = ~window_stored;
  assign cap_job_window_start = window_start;

  // ------------------------------------------------------------------
  // Buffer ports
  // ------------------------------------------------------------------

  logic [1:0]       buffer_write;
  logic [1:0]       buffer_search;
  logic [1:0]       buffer_detect;
  logic [1:0]       buffer_select;
  logic [1:0][8:0]  buffer_address;
  logic [1:0][31:0] buffer_data;
  logic [1:0]       detect_buffer_delay;
  logic             gclk_capture_buffer0;
  logic             gclk_capture_buffer1;

  // Capture writes, search reads and detector reads never meet on one
  // buffer, because each owns it in turn; writes still win.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b]  = write_pending & window_stored & (window_buffer == b[0]);
      buffer_search[b] = srch_rd_en & (srch_rd_buffer == b[0]);
      buffer_detect[b] = det_rd_en & (det_rd_buffer == b[0]);
      buffer_select[b] = buffer_write[b] | buffer_search[b] | buffer_detect[b];
      if (buffer_write[b]) begin
        buffer_address[b] = write_address;
      end else if (buffer_search[b]) begin
        buffer_address[b] = srch_rd_addr;
      end else begin
        buffer_address[b] = det_rd_addr;
      end
    end
  end

  // Macro clocks
  // A buffer's macro sees an edge only when it is selected, the only
  // edges on which it acts. Its read-data register stays on clk,
  // because it loads in the cycle after a read.
  clock_gate gate_capture_buffer0 (
    .clk         (clk),
    .enable      (buffer_select[0]),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_capture_buffer0)
  );

  clock_gate gate_capture_buffer1 (
    .clk         (clk),
    .enable      (buffer_select[1]),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_capture_buffer1)
  );

  sram_32x512 u_capture_buffer0 (
    .clk          (clk),
    .macro_clock  (gclk_capture_buffer0),
    .select       (buffer_select[0]),
    .write        (buffer_write[0]),
    .byte_enable  (4'hF),
    .address      (buffer_address[0]),
    .write_data   (sample_register),
    .read_data    (buffer_data[0]),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  sram_32x512 u_capture_buffer1 (
    .clk          (clk),
    .macro_clock  (gclk_capture_buffer1),
    .select       (buffer_select[1]),
    .write        (buffer_write[1]),
    .byte_enable  (4'hF),
    .address      (buffer_address[1]),
    .write_data   (sample_register),
    .read_data    (buffer_data[1]),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  always_ff @(posedge clk) begin
    detect_buffer_delay <= {detect_buffer_delay[0], det_rd_buffer};
  end

  // The search holds srch_rd_buffer for a whole job, so its data
  // needs no delayed select.
  assign srch_rd_data = buffer_data[srch_rd_buffer];
  assign det_rd_data  = buffer_data[detect_buffer_delay[1]];

  assign window_busy = window_active;
  assign busy        = window_active | (held != 2'b00) | cap_job_valid;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  property no_read_of_written_buffer;
    @(posedge free_clock) disable iff (!rst_n) (buffer_write & (buffer_search | buffer_detect)) == 2'b00;
  endproperty

  property no_shared_reads;
    @(posedge free_clock) disable iff (!rst_n) (buffer_search & buffer_detect) == 2'b00;
  endproperty

  property job_taken_before_next_open;
    @(posedge free_clock) disable iff (!rst_n) window_open |-> !cap_job_valid;
  endproperty

  assert property (no_read_of_written_buffer)
    else $error("capture: a buffer was read while it was written");

  assert property (no_shared_reads)
    else $error("capture: search and detector read one buffer");

  assert property (job_taken_before_next_open)
    else $error("capture: a window opened before its previous job was taken");
  /* verilator lint_on SYNCASYNCNET */

endmodule
