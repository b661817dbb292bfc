// ------------------------------------------------------------------
// viterbi_decoder.sv  K=7 rate-1/3 Viterbi decoder with windowed traceback
// ------------------------------------------------------------------

module viterbi_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [6:0]  telegram_length,
  output logic        llr_select,
  output logic [8:0]  llr_address,
  input  logic [31:0] llr_data,
  output logic        survivor_select,
  output logic        survivor_write,
  output logic [7:0]  survivor_address,
  output logic [63:0] survivor_write_data,
  input  logic [63:0] survivor_read_data,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  input  logic        byte_ready,
  output logic        done,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    WAIT,
    TRACE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic        final_pass;
  logic [9:0]  step;
  logic [9:0]  last_step;
  logic [2:0]  window;
  logic [2:0]  next_window;
  logic [6:0]  bytes_remaining;
  logic [4:0]  pass_bytes;
  logic        window_end;
  logic        advance;
  logic        trace_start;
  logic        write_pending;
  logic [7:0]  write_address;

  logic        triple_valid;
  logic [23:0] triple_llr;
  logic        triple_ready;
  logic        branch_valid;
  logic [79:0] branch;
  logic [79:0] half_difference;
  logic [63:0] decisions;
  logic        trace_read;
  logic [7:0]  trace_address;
  logic        tracing;
  logic        trace_busy;

  // ------------------------------------------------------------------
  // Step control
  // ------------------------------------------------------------------

  // A window ends after steps 191, 319, 447, ... unless that step is
  // the last one, which the final passes trace instead
  assign last_step       = {telegram_length, 3'd0} + 10'd5;
  assign window_end      = (step[6:0] == 7'd63) & (step[9:7] != 3'd0);
  assign advance         = (phase == RUN) & branch_valid;
  assign next_window     = window + 3'd1;
  assign bytes_remaining = telegram_length - {window, 4'd0};
  assign pass_bytes      = (bytes_remaining > 7'd16) ? 5'd16 : bytes_remaining[4:0];
  assign trace_start     = (phase == WAIT) & ~write_pending & ~trace_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      final_pass    <= 1'b0;
      write_pending <= 1'b0;
      done          <= 1'b0;
    end else if (clear) begin
      phase         <= IDLE;
      final_pass    <= 1'b0;
      write_pending <= 1'b0;
      done          <= 1'b0;
    end else begin
      write_pending <= advance;
      done          <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= RUN;
            final_pass <= 1'b0;
          end
        end
        RUN: begin
          if (advance & (step == last_step)) begin
            phase      <= WAIT;
            final_pass <= 1'b1;
          end else if (advance & window_end) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (trace_start) begin
            phase <= TRACE;
          end
        end
        TRACE: begin
          if (!tracing) begin
            if (!final_pass) begin
              phase <= RUN;
            end else if (telegram_length > {next_window, 4'd0}) begin
              phase <= WAIT;
            end else begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          if (!trace_busy) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step   <= 10'd0;
      window <= 3'd0;
    end else begin
      if (advance) begin
        step <= step + 10'd1;
      end
      if ((phase == TRACE) && !tracing) begin
        window <= next_window;
      end
    end
  end

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------

  viterbi_llr_reader u_llr_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .enable       ((phase != IDLE) & ~final_pass),
    .read_select  (llr_select),
    .read_address (llr_address),
    .read_data    (llr_data),
    .out_valid    (triple_valid),
    .out_llr      (triple_llr),
    .out_ready    (triple_ready)
  );

  branch_metric u_branch_metric (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (start),
    .in_valid          (triple_valid),
    .in_llr            (triple_llr),
    .in_ready          (triple_ready),
    .out_valid         (branch_valid),
    .branch            (branch),
    .half_difference   (half_difference),
    .out_ready         (advance)
  );

  acs_array u_acs_array (
    .clk               (clk),
    .load              (start),
    .advance           (advance),
    .branch            (branch),
    .half_difference   (half_difference),
    .decisions         (decisions)
  );

  // ------------------------------------------------------------------
  // Survivors
  // ------------------------------------------------------------------

  // The decisions of step t are written one cycle after the step, at
  // address t mod 256; a traceback starts only after that write
  always_ff @(posedge clk) begin
    if (advance) begin
      write_address <= step[7:0];
    end
  end

  assign survivor_select     = write_pending | trace_read;
  assign survivor_write      = write_pending;
  assign survivor_address    = write_pending ? write_address : trace_address;
  assign survivor_write_data = decisions;

  traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (trace_start),
    .top           (step - 10'd1),
    .bottom_window (window),
    .byte_count    (pass_bytes),
    .read_select   (trace_read),
    .read_address  (trace_address),
    .survivor_data (survivor_read_data),
    .tracing       (tracing),
    .busy          (trace_busy),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_ready    (byte_ready)
  );

  assign busy = (phase != IDLE) | trace_busy | done;

endmodule
