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
  input  logic       ctl_retune,
  input  logic       ctl_toggle,
  output logic [7:0] fe_channel,
  output logic       fe_rx_on,
  output logic       fe_tx_on,
  output logic       fe_retune,
  output logic [3:0] decim
);

  logic       toggle_synced;
  logic       toggle_seen;
  logic       toggle_changed;
  logic [2:0] primed;
  logic       first_look;

  // ------------------------------------------------------------------
  // Toggle synchronizer
  // ------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ctl_toggle),
    .sync_out (toggle_synced)
  );

  // After a front-end reset the synchronizer holds its reset value
  // for two cycles. Changes are ignored until it has filled, so that
  // a toggle left high by control is not taken as a new request. A
  // core reset clears the toggle at an unknown time against stop, so
  // the same wait starts again when stop falls.
  assign toggle_changed = (toggle_synced ^ toggle_seen) & primed[2];
  assign first_look     = primed[1] & ~primed[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      primed      <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      if (stop) begin
        primed <= '0;
      end else begin
        primed <= {primed[1:0], 1'b1};
      end
    end
  end

  // ------------------------------------------------------------------
  // Held settings
  // ------------------------------------------------------------------

  // The control fields and the retune request are stable before the
  // toggle moves, so a change samples them all. The channel alone
  // waits for a retune request, because the radio may only see it
  // change together with the fe_retune pulse. The decimation is also
  // taken once after a front-end reset, because control keeps its
  // DECIM register, and during a core reset, which returns DECIM to
  // its reset value without necessarily moving the toggle.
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
      fe_retune <= toggle_changed & ctl_retune;
      if (toggle_changed & ctl_retune) begin
        fe_channel <= ctl_channel;
      end
      if (toggle_changed) begin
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
