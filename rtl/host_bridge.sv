// ------------------------------------------------------------------
// host_bridge.sv  host stream FIFOs and their reset handling
// ------------------------------------------------------------------

module host_bridge (
  // Host side
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        host_bridge_rst_n,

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

  logic        ingress_full;
  logic        ingress_empty;
  logic        ingress_push;
  logic        ingress_beat;
  logic        ingress_in_packet;
  logic        ingress_discard;

  logic        egress_empty;
  logic        egress_pop;
  logic        egress_beat;
  logic [32:0] egress_word;
  logic        egress_in_packet;
  logic        egress_close;

  logic        host_running;

  // ----------------------------------------------------------------
  // Host side after a bridge reset
  // ----------------------------------------------------------------

  // Both streams stay stalled until the first cycle after release,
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

  always_ff @(posedge clk_host or negedge host_bridge_rst_n) begin
    if (!host_bridge_rst_n) begin
      ingress_discard <= 1'b0;
      egress_close    <= 1'b0;
    end else if (!host_running) begin
      ingress_discard <= ingress_in_packet;
      egress_close    <= egress_in_packet;
    end else begin
      if (ingress_beat && host_s_axis_tlast) begin
        ingress_discard <= 1'b0;
      end
      if (egress_beat) begin
        egress_close <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ingress stream
  // ----------------------------------------------------------------

  assign host_s_axis_tready = host_running & (ingress_discard | ~ingress_full);
  assign ingress_beat       = host_s_axis_tvalid & host_s_axis_tready;
  assign ingress_push       = ingress_beat & ~ingress_discard;

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (4)
  ) u_ingress_fifo (
    .write_clk    (clk_host),
    .write_rst_n  (host_bridge_rst_n),
    .storage_clk  (clk_host),
    .write_enable (ingress_push),
    .write_data   ({host_s_axis_tlast, host_s_axis_tdata}),
    .write_full   (ingress_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_free   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk     (clk_core),
    .read_rst_n   (core_bridge_rst_n),
    .read_enable  (ingress_ready),
    .read_data    ({ingress_last, ingress_data}),
    .read_empty   (ingress_empty)
  );

  assign ingress_valid = ~ingress_empty;

  // ----------------------------------------------------------------
  // Egress stream
  // ----------------------------------------------------------------

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (6)
  ) u_egress_fifo (
    .write_clk    (clk_core),
    .write_rst_n  (core_bridge_rst_n),
    .storage_clk  (gclk_decoder),
    .write_enable (egress_write),
    .write_data   ({egress_last, egress_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_full   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_free   (egress_free),
    .read_clk     (clk_host),
    .read_rst_n   (host_bridge_rst_n),
    .read_enable  (egress_pop),
    .read_data    (egress_word),
    .read_empty   (egress_empty)
  );

  // A packet cut by a reset is closed with one zero word carrying tlast
  assign host_m_axis_tvalid = host_running & (egress_close | ~egress_empty);
  assign host_m_axis_tdata  = egress_close ? 32'd0 : egress_word[31:0];
  assign host_m_axis_tlast  = egress_close | egress_word[32];
  assign egress_beat        = host_m_axis_tvalid & host_m_axis_tready;
  assign egress_pop         = egress_beat & ~egress_close;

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
