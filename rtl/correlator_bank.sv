// ------------------------------------------------------------------
// correlator_bank.sv  pilot search over frequency bins and offsets
// ------------------------------------------------------------------

module correlator_bank #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_enable,
  input  logic        free_clock,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // the registers here are at most 8 bits wide
  input  logic [23:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cap_job_valid,
  input  logic        cap_job_buffer,
  input  logic        cap_job_overrun,
  input  logic [31:0] cap_job_window_start,
  output logic        cap_job_ready,

  output logic        srch_rd_en,
  output logic        srch_rd_buffer,
  output logic [8:0]  srch_rd_addr,
  input  logic [31:0] srch_rd_data,

  output logic        job_valid,
  output logic        job_buffer,
  output logic        job_found,
  output logic        job_overrun,
  output logic [6:0]  job_offset,
  output logic [5:0]  job_bin,
  output logic [31:0] job_window_start,
  output logic [31:0] job_cand0,
  output logic [31:0] job_cand1,
  output logic [31:0] job_cand2,
  output logic [31:0] job_cand3,
  output logic [17:0] job_search_cycles,
  input  logic        job_ready,

  output logic [5:0]  search_first,
  output logic [6:0]  search_count,
  output logic [7:0]  detect_threshold,

  output logic        busy
);

  // ------------------------------------------------------------------
  // Registers 0x10 to 0x12
  // ------------------------------------------------------------------

  logic [6:0] written_count;

  assign written_count = cfg_wdata[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_first     <= 6'd0;
      search_count     <= 7'd64;
      detect_threshold <= 8'd12;
    end else if (cfg_write) begin
      unique case (cfg_addr)
        8'h10: search_first <= cfg_wdata[5:0];
        8'h11: begin
          if (written_count == 7'd0) begin
            search_count <= 7'd1;
          end else if (written_count > 7'd64) begin
            search_count <= 7'd64;
          end else begin
            search_count <= written_count;
          end
        end
        8'h12: detect_threshold <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Job queue in burst order
  // ------------------------------------------------------------------

  // Only two buffers exist, so at most two stored jobs wait here.
  // Overrun jobs carry no data and are kept as counts: the ones due
  // before each stored job, and those after the last stored job.
  logic [1:0]        queue_valid;
  logic [1:0]        queue_buffer;
  logic [1:0][31:0]  queue_window_start;
  logic [1:0][7:0]   queue_overruns;
  logic [1:0][17:0]  queue_age;
  logic [7:0]        trailing_overruns;

  logic        push;
  logic        push_stored;
  logic        push_overrun;
  logic        push_slot;
  logic        searching;
  logic        pop_allowed;
  logic        pop_overrun;
  logic        pop_stored;
  logic        pop_trailing;
  logic        start;
  logic        result_done;

  logic        active_buffer;
  logic [31:0] active_window_start;
  logic [17:0] active_age;

  // No job is taken while the bank is in reset or in the cycle after
  logic accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign cap_job_ready = accepting & region_enable;
  assign push          = cap_job_valid & cap_job_ready;
  assign push_stored   = push & ~cap_job_overrun;
  assign push_overrun  = push & cap_job_overrun;
  assign push_slot     = queue_valid[0];

  // Pops wait for a cycle without a push, to keep the queue update simple
  assign pop_allowed   = ~push & ~searching & ~job_valid;
  assign pop_overrun   = pop_allowed & queue_valid[0] & (queue_overruns[0] != 8'd0);
  assign pop_stored    = pop_allowed & queue_valid[0] & (queue_overruns[0] == 8'd0);
  assign pop_trailing  = pop_allowed & ~queue_valid[0] & (trailing_overruns != 8'd0);
  assign start         = pop_stored;

  function automatic logic [17:0] older(input logic [17:0] age);
    older = (age == 18'h3FFFF) ? age : age + 18'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid       <= '0;
      trailing_overruns <= '0;
      queue_overruns    <= '0;
    end else begin
      if (push_stored) begin
        queue_valid[push_slot]    <= 1'b1;
        queue_overruns[push_slot] <= trailing_overruns;
        trailing_overruns         <= '0;
      end else if (push_overrun) begin
        trailing_overruns <= (trailing_overruns == 8'hFF) ? trailing_overruns : trailing_overruns + 8'd1;
      end else if (pop_trailing) begin
        trailing_overruns <= trailing_overruns - 8'd1;
      end else if (pop_overrun) begin
        queue_overruns[0] <= queue_overruns[0] - 8'd1;
      end else if (pop_stored) begin
        queue_valid       <= {1'b0, queue_valid[1]};
        queue_overruns[0] <= queue_overruns[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_stored) begin
      queue_buffer[push_slot]       <= cap_job_buffer;
      queue_window_start[push_slot] <= cap_job_window_start;
    end else if (pop_stored) begin
      queue_buffer[0]       <= queue_buffer[1];
      queue_window_start[0] <= queue_window_start[1];
    end
  end

  // Ages count from the cycle that the window closed in
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      queue_age[k] <= older(queue_age[k]);
    end
    if (push_stored) begin
      queue_age[push_slot] <= 18'd1;
    end else if (pop_stored) begin
      queue_age[0] <= older(queue_age[1]);
    end
  end

  // ------------------------------------------------------------------
  // Active search
  // ------------------------------------------------------------------

  logic [5:0] first_bin;
  logic [5:0] last_bin;
  logic [6:0] bin_end;

  assign bin_end = {1'b0, search_first} + search_count - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end else if (result_done) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_buffer       <= queue_buffer[0];
      active_window_start <= queue_window_start[0];
      first_bin           <= search_first;
      last_bin            <= (bin_end > 7'd63) ? 6'd63 : bin_end[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_age <= older(queue_age[0]);
    end else begin
      active_age <= older(active_age);
    end
  end

  // ------------------------------------------------------------------
  // Sequencer and read port
  // ------------------------------------------------------------------

  logic       sequence_start;
  logic       read_enable;
  logic [8:0] read_address;
  logic       pass_start;
  logic       tap_first;
  logic [5:0] pass_bin;
  logic [1:0] reference_quadrant;
  logic       segment_first;
  logic       segment_end;
  logic       offset_end;
  logic       search_end;

  // first_bin and last_bin settle in the cycle after start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_start <= 1'b0;
    end else begin
      sequence_start <= start;
    end
  end

  search_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (sequence_start),
    .first_bin          (first_bin),
    .last_bin           (last_bin),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .pass_start         (pass_start),
    .tap_first          (tap_first),
    .pass_bin           (pass_bin),
    .reference_quadrant (reference_quadrant),
    .segment_first      (segment_first),
    .segment_end        (segment_end),
    .offset_end         (offset_end),
    .search_end         (search_end)
  );

  assign srch_rd_en     = read_enable;
  assign srch_rd_buffer = active_buffer;
  assign srch_rd_addr   = read_address;

  // ------------------------------------------------------------------
  // Control delays
  // ------------------------------------------------------------------

  // The sample reaches the broadcast register three cycles after its
  // read, so every flag is delayed to the lane stage that uses it.
  logic [1:0]      pass_start_delay;
  logic [1:0]      tap_first_delay;
  logic [1:0][5:0] pass_bin_delay;
  logic [4:0][1:0] quadrant_delay;
  logic [4:0]      segment_first_delay;
  logic [7:0]      segment_end_delay;
  logic [9:0]      offset_end_delay;
  logic [9:0]      search_end_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_delay    <= '0;
      tap_first_delay     <= '0;
      segment_first_delay <= '0;
      segment_end_delay   <= '0;
      offset_end_delay    <= '0;
      search_end_delay    <= '0;
    end else begin
      pass_start_delay    <= {pass_start_delay[0], pass_start};
      tap_first_delay     <= {tap_first_delay[0], tap_first};
      segment_first_delay <= {segment_first_delay[3:0], segment_first};
      segment_end_delay   <= {segment_end_delay[6:0], segment_end};
      offset_end_delay    <= {offset_end_delay[8:0], offset_end};
      search_end_delay    <= {search_end_delay[8:0], search_end};
    end
  end

  always_ff @(posedge clk) begin
    pass_bin_delay <= {pass_bin_delay[0], pass_bin};
    quadrant_delay <= {quadrant_delay[3:0], reference_quadrant};
  end

  // ------------------------------------------------------------------
  // Broadcast and lanes
  // ------------------------------------------------------------------

  logic [31:0]             broadcast_sample;
  logic [LANES-1:0][17:0]  lane_metric;

  always_ff @(posedge clk) begin
    broadcast_sample <= srch_rd_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    correlator_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk                (clk),
      .next_pass_start    (pass_start_delay[1]),
      .next_tap_first     (tap_first_delay[1]),
      .pass_bin           (pass_bin_delay[1]),
      .sample_i           (broadcast_sample[15:0]),
      .sample_q           (broadcast_sample[31:16]),
      .reference_quadrant (quadrant_delay[4]),
      .segment_first      (segment_first_delay[4]),
      .segment_done       (segment_end_delay[7]),
      .segment_second     (offset_end_delay[7]),
      .offset_done        (offset_end_delay[8]),
      .metric             (lane_metric[lane])
    );
  end

  // ------------------------------------------------------------------
  // Peak sorter
  // ------------------------------------------------------------------

  logic             sorter_done;
  logic             sorter_found;
  logic [3:0][31:0] sorter_candidate;

  peak_sorter #(
    .LANES (LANES)
  ) u_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (sequence_start),
    .first_bin   (first_bin),
    .last_bin    (last_bin),
    .threshold   (detect_threshold),
    .group_valid (offset_end_delay[9]),
    .group_final (search_end_delay[9]),
    .lane_metric (lane_metric),
    .done        (sorter_done),
    .found       (sorter_found),
    .candidate   (sorter_candidate)
  );

  assign result_done = sorter_done;

  // ------------------------------------------------------------------
  // Job to the detector
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      job_overrun <= 1'b0;
    end else if (sorter_done) begin
      job_valid   <= 1'b1;
      job_overrun <= 1'b0;
    end else if (pop_overrun | pop_trailing) begin
      job_valid   <= 1'b1;
      job_overrun <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // The sorter and the active job hold still until the job is taken,
  // because the next search waits for that, so the job reads them
  // directly. An overrun job shows zeros.
  always_ff @(posedge clk) begin
    if (sorter_done) begin
      job_search_cycles <= older(active_age);
    end else if (pop_overrun | pop_trailing) begin
      job_search_cycles <= '0;
    end
  end

  logic [31:0] stored_mask;

  assign stored_mask      = {32{~job_overrun}};
  assign job_buffer       = active_buffer & ~job_overrun;
  assign job_found        = sorter_found & ~job_overrun;
  assign job_window_start = active_window_start & stored_mask;
  assign job_cand0        = sorter_candidate[0] & stored_mask;
  assign job_cand1        = sorter_candidate[1] & stored_mask;
  assign job_cand2        = sorter_candidate[2] & stored_mask;
  assign job_cand3        = sorter_candidate[3] & stored_mask;
  assign job_offset       = job_cand0[13:7];
  assign job_bin          = job_cand0[6:1];

  assign busy = job_valid | searching | queue_valid[0] | (trailing_overruns != 8'd0);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  property stored_job_has_room;
    @(posedge free_clock) disable iff (!rst_n) push_stored |-> !queue_valid[1];
  endproperty

  assert property (stored_job_has_room)
    else $error("correlator_bank: a third stored job arrived");
  /* verilator lint_on SYNCASYNCNET */

endmodule
