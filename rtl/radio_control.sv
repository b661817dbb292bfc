// ------------------------------------------------------------------
// radio_control.sv  radio control outputs in the front-end clock
// ------------------------------------------------------------------

module radio_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop,
  input  logic [7:0] ctl_channel,
  input  logic       ctl_rx_on,
  input  logic       ctl_tx_on,
  input  logic [3:0] ctl_decim,
  input  logic       ctl_toggle,
  input  logic       ctl_retune_toggle,
  output logic [7:0] fe_channel,
  output logic       fe_rx_on,
  output logic       fe_tx_on,
  output logic       fe_retune,
  output logic [3:0] decim
);

  logic [1:0] toggle_synced;
  logic [1:0] toggle_seen;
  logic [1:0] toggle_changed;
  logic [2:0] primed;
  logic       first_look;

  // ------------------------------------------------------------------
  // Toggle synchronizers
  // ------------------------------------------------------------------

  sync_2ff #(.WIDTH(2)) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ctl_retune_toggle, ctl_toggle}),
    .sync_out (toggle_synced)
  );

  // After a front-end reset the synchronizer holds its reset value
  // for two cycles. Changes are ignored until it has filled, so that
  // a toggle left high by control is not taken as a new request.
  assign toggle_changed = (toggle_synced ^ toggle_seen) & {2{primed[2]}};
  assign first_look     = primed[1] & ~primed[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      primed      <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      primed      <= {primed[1:0], 1'b1};
    end
  end

  // ------------------------------------------------------------------
  // Held settings
  // ------------------------------------------------------------------

  // The control fields are stable before either toggle moves, so a
  // change of either one samples them all. The channel alone waits
  // for a retune request, because the radio may only see it change
  // together with the fe_retune pulse. The decimation is also
  // taken once after a front-end reset, because control keeps its
  // DECIM register, and during a core reset, which returns DECIM to
  // its reset value without necessarily moving a toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_channel <= '0;
      fe_rx_on   <= 1'b0;
      fe_tx_on   <= 1'b0;
      fe_retune  <= 1'b0;
      decim      <= 4'd10;
    end else if (stop) begin
      fe_rx_on  <= 1'b0;
      fe_tx_on  <= 1'b0;
      fe_retune <= 1'b0;
      decim     <= ctl_decim;
    end else begin
      fe_retune <= toggle_changed[1];
      if (toggle_changed[1]) begin
        fe_channel <= ctl_channel;
      end
      if (|toggle_changed) begin
        fe_rx_on   <= ctl_rx_on;
        fe_tx_on   <= ctl_tx_on;
        decim      <= ctl_decim;
      end
      if (first_look) begin
        decim <= ctl_decim;
      end
    end
  end

endmodule
