// ------------------------------------------------------------------
// frontend.sv  receive decimator, transmit modulator, radio control
// ------------------------------------------------------------------

module frontend (
  input  logic        clk_fe,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        core_reset_fe,

  input  logic [11:0] fe_rx_i,
  input  logic [11:0] fe_rx_q,
  input  logic        fe_rx_valid,
  output logic [9:0]  fe_tx_i,
  output logic [9:0]  fe_tx_q,
  output logic        fe_tx_valid,
  output logic        fe_rx_on,
  output logic        fe_tx_on,
  output logic [7:0]  fe_channel,
  output logic        fe_retune,

  output logic [31:0] sample_data,
  output logic        sample_toggle,

  input  logic [7:0]  ctl_channel,
  input  logic        ctl_rx_on,
  input  logic        ctl_tx_on,
  input  logic [3:0]  ctl_decim,
  input  logic        ctl_retune,
  input  logic        ctl_toggle,

  input  logic        tx_symbol_bit,
  input  logic        tx_symbol_toggle,
  output logic        tx_symbol_request,
  output logic        tx_symbol_ready
);

  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        rx_valid;
  logic [3:0]  decim;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= fe_rx_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    rx_i <= fe_rx_i;
    rx_q <= fe_rx_q;
  end

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  radio_control u_radio_control (
    .clk               (clk_fe),
    .rst_n             (rst_n),
    .stop              (core_reset_fe),
    .ctl_channel       (ctl_channel),
    .ctl_rx_on         (ctl_rx_on),
    .ctl_tx_on         (ctl_tx_on),
    .ctl_decim         (ctl_decim),
    .ctl_retune        (ctl_retune),
    .ctl_toggle        (ctl_toggle),
    .fe_channel        (fe_channel),
    .fe_rx_on          (fe_rx_on),
    .fe_tx_on          (fe_tx_on),
    .fe_retune         (fe_retune),
    .decim             (decim)
  );

  cic_decimator u_cic_decimator (
    .clk           (clk_fe),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .decim         (decim),
    .in_valid      (rx_valid),
    .in_i          (rx_i),
    .in_q          (rx_q),
    .sample_data   (sample_data),
    .sample_toggle (sample_toggle)
  );

  gmsk_modulator u_gmsk_modulator (
    .clk            (clk_fe),
    .rst_n          (rst_n),
    .stop           (core_reset_fe),
    .decim          (decim),
    .symbol_bit     (tx_symbol_bit),
    .symbol_toggle  (tx_symbol_toggle),
    .symbol_request (tx_symbol_request),
    .symbol_ready   (tx_symbol_ready),
    .tx_i           (fe_tx_i),
    .tx_q           (fe_tx_q),
    .tx_valid       (fe_tx_valid)
  );

endmodule
