// ------------------------------------------------------------------
// host_bridge.sv  host stream FIFOs and their reset handling
// ------------------------------------------------------------------

module host_bridge (
  // Host side
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        host_bridge_rst_n,
  input  logic        scan_enable,

  input  logic [31:0] host_s_axis_tdata,
  input  logic        host_s_axis_tvalid,
  input  logic        host_s_axis_tlast,
  output logic        host_s_axis_tready,

  output logic [31:0] host_m_axis_tdata,
  output logic        host_m_axis_tvalid,
  output logic        host_m_axis_tlast,
  input  logic        host_m_axis_tready,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_bridge_rst_n,
  input  logic        gclk_decoder,
  output logic        host_reset_core,

  output logic        ingress_valid,
  output logic [31:0] ingress_data,
  output logic        ingress_last,
  input  logic        ingress_ready,

  input  logic        egress_write,
  input  logic [31:0] egress_data,
  input  logic        egress_last,
  output logic [6:0]  egress_free
);

  logic        host_running;

  logic        ingress_full_next;
  logic        ingress_empty;
  logic        ingress_push;
  logic        ingress_beat;
  logic        ingress_take;
  logic        ingress_release;
  logic [32:0] ingress_word;
  logic        ingress_in_packet;
  logic        ingress_discard;
  logic        ingress_discard_next;

  logic        egress_empty;
  logic        egress_take;
  logic        egress_release;
  logic        egress_beat;
  logic [32:0] egress_word;
  logic        egress_in_packet;
  logic        egress_close;

  logic        gclk_ingress_register;
  logic        gclk_egress_output;

  // ----------------------------------------------------------------
  // Host side after a bridge reset
  // ----------------------------------------------------------------

  // Both streams stay stalled until the first edge after release,
  // where the cut-packet flags below are taken over.
  always_ff @(posedge clk_host or negedge host_bridge_rst_n) begin
    if (!host_bridge_rst_n) begin
      host_running <= 1'b0;
    end else begin
      host_running <= 1'b1;
    end
  end

  // Packet state of the host's own streams
  // These flops see only the host reset, so they still know after a
  // core reset whether the host was in the middle of a packet.
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ingress_in_packet <= 1'b0;
      egress_in_packet  <= 1'b0;
    end else begin
      if (ingress_beat) begin
        ingress_in_packet <= ~host_s_axis_tlast;
      end
      if (egress_beat) begin
        egress_in_packet <= ~host_m_axis_tlast;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ingress stream
  // ----------------------------------------------------------------

  assign ingress_beat = host_s_axis_tvalid & host_s_axis_tready;
  assign ingress_push = ingress_beat & ~ingress_discard;

  always_comb begin
    ingress_discard_next = ingress_discard;
    if (!host_running) begin
      ingress_discard_next = ingress_in_packet;
    end else if (ingress_beat && host_s_axis_tlast) begin
      ingress_discard_next = 1'b0;
    end
  end

  // tready is computed a cycle ahead so that the port sees a flop
  always_ff @(posedge clk_host or negedge host_bridge_rst_n) begin
    if (!host_bridge_rst_n) begin
      ingress_discard    <= 1'b0;
      host_s_axis_tready <= 1'b0;
    end else begin
      ingress_discard    <= ingress_discard_next;
      host_s_axis_tready <= ingress_discard_next | ~ingress_full_next;
    end
  end

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (4),
    .WORD_GATES (1'b1)
  ) u_ingress_fifo (
    .write_clk       (clk_host),
    .write_rst_n     (host_bridge_rst_n),
    .storage_clk     (clk_host),
    .scan_enable     (scan_enable),
    .write_enable    (ingress_push),
    .write_data      ({host_s_axis_tlast, host_s_axis_tdata}),
    .write_full_next (ingress_full_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_free      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk        (clk_core),
    .read_rst_n      (core_bridge_rst_n),
    .read_enable     (ingress_take),
    .read_release    (ingress_release),
    .read_data       (ingress_word),
    .read_empty      (ingress_empty)
  );

  // Core-side word register
  // The crossing ends here, ahead of the parser's checks.
  assign ingress_take    = ~ingress_empty & (~ingress_valid | ingress_ready);
  assign ingress_release = ingress_valid & ingress_ready;

  always_ff @(posedge clk_core or negedge core_bridge_rst_n) begin
    if (!core_bridge_rst_n) begin
      ingress_valid <= 1'b0;
    end else if (ingress_take) begin
      ingress_valid <= 1'b1;
    end else if (ingress_ready) begin
      ingress_valid <= 1'b0;
    end
  end

  clock_gate gate_ingress_register (
    .clk         (clk_core),
    .enable      (ingress_take),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_ingress_register)
  );

  always_ff @(posedge gclk_ingress_register) begin
    if (ingress_take) begin
      ingress_last <= ingress_word[32];
      ingress_data <= ingress_word[31:0];
    end
  end

  // ----------------------------------------------------------------
  // Egress stream
  // ----------------------------------------------------------------

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (6)
  ) u_egress_fifo (
    .write_clk       (clk_core),
    .write_rst_n     (core_bridge_rst_n),
    .storage_clk     (gclk_decoder),
    .scan_enable     (scan_enable),
    .write_enable    (egress_write),
    .write_data      ({egress_last, egress_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_full_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_free      (egress_free),
    .read_clk        (clk_host),
    .read_rst_n      (host_bridge_rst_n),
    .read_enable     (egress_take),
    .read_release    (egress_release),
    .read_data       (egress_word),
    .read_empty      (egress_empty)
  );

  // Host-side output register
  // The crossing ends at these flops and they drive the ports directly.
  assign egress_beat    = host_m_axis_tvalid & host_m_axis_tready;
  assign egress_take    = host_running & ~egress_empty & (~host_m_axis_tvalid | host_m_axis_tready);
  assign egress_release = egress_beat & ~egress_close;

  // A packet cut by a reset is closed with one zero word carrying tlast.
  // The data flops are reset to zero, so only tvalid and tlast are set.
  always_ff @(posedge clk_host or negedge host_bridge_rst_n) begin
    if (!host_bridge_rst_n) begin
      host_m_axis_tvalid <= 1'b0;
      host_m_axis_tlast  <= 1'b0;
      egress_close       <= 1'b0;
    end else if (!host_running) begin
      host_m_axis_tvalid <= egress_in_packet;
      host_m_axis_tlast  <= egress_in_packet;
      egress_close       <= egress_in_packet;
    end else if (egress_take) begin
      host_m_axis_tvalid <= 1'b1;
      host_m_axis_tlast  <= egress_word[32];
      egress_close       <= 1'b0;
    end else if (host_m_axis_tready) begin
      host_m_axis_tvalid <= 1'b0;
      egress_close       <= 1'b0;
    end
  end

  // Output data
  // egress_take includes host_running, so this select equals the one
  // that the data had beside tvalid and tlast.
  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation.
  clock_gate gate_egress_output (
    .clk         (clk_host),
    .enable      (~host_bridge_rst_n | egress_take),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_egress_output)
  );

  always_ff @(posedge gclk_egress_output or negedge host_bridge_rst_n) begin
    if (!host_bridge_rst_n) begin
      host_m_axis_tdata <= 32'd0;
    end else if (egress_take) begin
      host_m_axis_tdata <= egress_word[31:0];
    end
  end

  // ----------------------------------------------------------------
  // Host reset seen in the core domain
  // ----------------------------------------------------------------

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_host_reset_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (~host_rst_n),
    .sync_out (host_reset_core)
  );

endmodule
