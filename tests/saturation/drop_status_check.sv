// ------------------------------------------------------------------
// drop_status_check.sv  proof harness of IRQ_STATUS bit 3
// ------------------------------------------------------------------

module drop_status_check (
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_enable,

  // Builder inputs
  input  logic        decoder_enable,
  input  logic        detector_enable,
  input  logic [6:0]  egress_free,
  input  logic        read_pending,
  input  logic [4:0]  read_count,
  input  logic [7:0]  read_register,
  input  logic [23:0] read_value,
  input  logic        rx_start,
  input  logic [6:0]  rx_length,
  input  logic [7:0]  rx_base,
  input  logic [7:0]  rx_step,
  input  logic [7:0]  bursts_combined,
  input  logic [7:0]  combine_word_cycles,
  input  logic        result_valid,
  input  logic        result_found,
  input  logic        result_jammed,
  input  logic        result_erased,
  input  logic        result_overrun,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_frequency,
  input  logic [31:0] result_cand0,
  input  logic [31:0] result_cand1,
  input  logic [31:0] result_cand2,
  input  logic [31:0] result_cand3,
  input  logic [17:0] result_search_cycles,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [4:0]  event_set,

  // Register inputs
  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [16:0] write_data,
  input  logic [7:0]  read_address,
  input  logic [5:0]  search_first,
  input  logic [6:0]  search_count,
  input  logic [7:0]  detect_threshold,
  input  logic [7:0]  jam_threshold,
  input  logic [3:0]  llr_shift,
  input  logic [2:0]  track_gain
);

  // The reset is held off, so that every state, reachable or not, is a
  // start state of the proof, a dropped count of 16'hFFFF among them.
  logic        rst_n;
  logic        egress_request;
  logic        egress_write;
  logic [31:0] egress_data;
  logic        egress_last;
  logic [3:0]  read_index;
  logic        read_done;
  logic [7:0]  reports_done;
  logic        result_ready;
  logic        byte_ready;
  logic [3:0]  irq_set;
  logic [23:0] read_data;
  logic [3:0]  decim;
  logic [16:0] rx_gap;
  logic [16:0] tx_gap;
  logic        mcu_irq;
  logic        mcu_wake;

  assign rst_n = 1'b1;

  packet_builder u_builder (.*);

  control_registers u_registers (.*);

  // ----------------------------------------------------------------
  // Drops and the status bit
  // ----------------------------------------------------------------

  // A dropped pick, or a TELEGRAM cut by the flush
  logic lost;
  logic lost_seen;
  logic full_seen;
  logic clear_seen;
  logic started = 1'b0;

  assign lost = u_builder.u_lost.value;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    lost_seen  <= lost;
    full_seen  <= u_builder.dropped == 16'hFFFF;
    clear_seen <= write_enable && write_address == 3'd5 && write_data[3];
  end

  always_comb begin
    if (started && lost_seen)
      assert (u_registers.irq_status[3]);
  end

  // The saturated count, and a clear of bit 3 in the cycle of the drop
  always_comb begin
    cover (started && lost_seen && full_seen);
    cover (started && lost_seen && full_seen && clear_seen);
  end

endmodule

// The state name TELEGRAM is in scope only inside the builder, so a
// bound probe forms the drop condition there
module drop_status_probe (
  input logic value
);
endmodule

bind packet_builder drop_status_probe u_lost (.value(packet_drop || (state == TELEGRAM && flush)));
