// ------------------------------------------------------------------
// radio_control_tb.sv  radio control against core resets and skew
// ------------------------------------------------------------------

`timescale 1ns/1ps
module radio_control_tb;

  localparam real PERIOD_FE   = 102.56;
  localparam real PERIOD_CORE = 12.82;

  // Each crossing path is bounded to 10.0 ns, so an arrival that falls
  // one clk_fe edge before or after another is placed 1.0 ns either
  // side of the edge
  localparam real EDGE_MARGIN = 1.0;
  localparam real MID_CYCLE   = PERIOD_FE / 2.0;
  localparam real LATE        = 2.0;
  localparam real EARLY       = 0.2;
  localparam real RETUNE_WIRE = 1.5;

  localparam logic [3:0] DECIM_RESET = 4'd10;

  logic       clk;
  logic       rst_n;
  logic       stop;
  logic       stop_n;
  logic [7:0] fe_channel;
  logic       fe_rx_on;
  logic       fe_tx_on;
  logic       fe_retune;
  logic [3:0] decim;

  // ================================================================
  // control side and its wires
  // ================================================================

  // The core's registers change at once, and each reaches the front
  // end after its own wire delay
  logic       core_rst_n;
  logic [7:0] core_channel;
  logic       core_rx_on;
  logic       core_tx_on;
  logic [3:0] core_decim;
  logic       core_retune;
  logic       core_toggle;
  logic       core_retune_toggle;

  real data_delay;
  real toggle_delay;
  real reset_delay;

  logic       core_rst_wire;
  logic [7:0] channel_wire;
  logic       rx_on_wire;
  logic       tx_on_wire;
  logic [3:0] decim_wire;
  logic       retune_wire;
  logic       toggle_wire;
  logic       retune_toggle_wire;

  always @(core_rst_n)         core_rst_wire      <= #(reset_delay) core_rst_n;
  always @(core_channel)       channel_wire       <= #(data_delay) core_channel;
  always @(core_rx_on)         rx_on_wire         <= #(data_delay) core_rx_on;
  always @(core_tx_on)         tx_on_wire         <= #(data_delay) core_tx_on;
  always @(core_decim)         decim_wire         <= #(data_delay) core_decim;
  always @(core_retune)        retune_wire        <= #(data_delay) core_retune;
  always @(core_toggle)        toggle_wire        <= #(toggle_delay) core_toggle;
  always @(core_retune_toggle) retune_toggle_wire <= #(toggle_delay + RETUNE_WIRE) core_retune_toggle;

  // ================================================================
  // front end
  // ================================================================

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_wire),
    .test_mode   (1'b0),
    .sync_rst_n  (stop_n)
  );

  assign stop = ~stop_n;

`ifdef TWO_TOGGLES
  // Release 4.0's ports, with a toggle for the update and one for the
  // retune, on a wire 1.5 ns longer
  radio_control dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .stop              (stop),
    .ctl_channel       (channel_wire),
    .ctl_rx_on         (rx_on_wire),
    .ctl_tx_on         (tx_on_wire),
    .ctl_decim         (decim_wire),
    .ctl_toggle        (toggle_wire),
    .ctl_retune_toggle (retune_toggle_wire),
    .fe_channel        (fe_channel),
    .fe_rx_on          (fe_rx_on),
    .fe_tx_on          (fe_tx_on),
    .fe_retune         (fe_retune),
    .decim             (decim)
  );
`else
  radio_control dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .ctl_channel (channel_wire),
    .ctl_rx_on   (rx_on_wire),
    .ctl_tx_on   (tx_on_wire),
    .ctl_decim   (decim_wire),
    .ctl_retune  (retune_wire),
    .ctl_toggle  (toggle_wire),
    .fe_channel  (fe_channel),
    .fe_rx_on    (fe_rx_on),
    .fe_tx_on    (fe_tx_on),
    .fe_retune   (fe_retune),
    .decim       (decim)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD_FE / 2.0) clk = ~clk;
  end

  // ================================================================
  // output monitor
  // ================================================================

  string      scenario;
  int         failures;
  int         scenarios;
  int         failed_scenarios;
  int         retunes;
  logic       retune_allowed;
  logic [7:0] expected_channel;
  logic       channel_held;
  logic [7:0] held_channel;
  logic       rx_on_previous;

  task automatic fail(input string message);
    failures++;
    if (failures <= 3)
      $display("radio_control: FAIL %s at %0.2f ns: %s", scenario, $realtime, message);
  endtask

  // Outputs are read 1 ns after each rising edge
  always @(posedge clk) begin
    #1.0;
    if (rst_n) begin
      if (fe_retune === 1'b1) begin
        retunes++;
        if (!retune_allowed)
          fail($sformatf("fe_retune with fe_channel %0d where no retune is due", fe_channel));
        else if (fe_channel !== expected_channel)
          fail($sformatf("fe_retune with fe_channel %0d, expected %0d", fe_channel, expected_channel));
        if (fe_rx_on !== core_rx_on)
          fail($sformatf("fe_retune with fe_rx_on %b, expected %b in the same cycle", fe_rx_on, core_rx_on));
      end
      if (fe_rx_on === 1'b1 && !rx_on_previous && retune_allowed && fe_retune !== 1'b1)
        fail($sformatf("fe_rx_on rose with fe_channel %0d, without its retune", fe_channel));
      if (channel_held && fe_channel !== held_channel) begin
        fail($sformatf("fe_channel changed to %0d across the core reset, expected %0d", fe_channel, held_channel));
        channel_held = 1'b0;
      end
      if ($isunknown({fe_channel, fe_rx_on, fe_tx_on, fe_retune}))
        fail("an output is unknown");
    end
    rx_on_previous = fe_rx_on === 1'b1;
  end

  // ================================================================
  // control steps
  // ================================================================

  task automatic reset_core_registers;
    core_channel       = 8'd0;
    core_rx_on         = 1'b0;
    core_tx_on         = 1'b0;
    core_decim         = DECIM_RESET;
    core_retune        = 1'b0;
    core_toggle        = 1'b0;
    core_retune_toggle = 1'b0;
  endtask

  // Both sides from reset, with no core reset pending
  task automatic begin_scenario(input string name);
    scenario       = name;
    scenarios++;
    failures       = 0;
    retune_allowed = 1'b0;
    channel_held   = 1'b0;
    data_delay     = EARLY;
    toggle_delay   = EARLY;
    reset_delay    = EARLY;
    rst_n          = 1'b0;
    core_rst_n     = 1'b1;
    reset_core_registers();
    repeat (3) @(posedge clk);
    #(PERIOD_FE / 2.0);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  task automatic end_scenario;
    if (failures != 0) begin
      failed_scenarios++;
      $display("radio_control: FAIL %s, %0d faults", scenario, failures);
    end
  endtask

  // An update `lead` ns before a clk_fe edge, with its data and toggle
  // on the given wires. A retune must come within six cycles.
  task automatic update(input logic [7:0] channel, input logic rx_on, input logic tx_on, input logic retune,
                        input real lead, input real data_wire, input real toggle_wire_delay);
    int earlier;
    @(posedge clk);
    #(PERIOD_FE - lead);
    data_delay       = data_wire;
    toggle_delay     = toggle_wire_delay;
    retune_allowed   = retune;
    expected_channel = channel;
    earlier           = retunes;
    core_channel     = channel;
    core_rx_on       = rx_on;
    core_tx_on       = tx_on;
    core_decim       = 4'd2;
    core_retune      = retune;
    core_toggle      = ~core_toggle;
    if (retune)
      core_retune_toggle = ~core_retune_toggle;
    repeat (6) @(posedge clk);
    #1.5;
    if (retune && retunes != earlier + 1)
      fail($sformatf("%0d retunes for an update to channel %0d, expected one", retunes - earlier, channel));
    if (!retune && retunes != earlier)
      fail($sformatf("%0d retunes for an update without a retune", retunes - earlier));
    if (fe_rx_on !== rx_on || fe_tx_on !== tx_on)
      fail($sformatf("fe_rx_on %b fe_tx_on %b after the update, expected %b %b", fe_rx_on, fe_tx_on, rx_on, tx_on));
    if (retune && fe_channel !== channel)
      fail($sformatf("fe_channel %0d after the update, expected %0d", fe_channel, channel));
    retune_allowed = 1'b0;
  endtask

  // A core reset `offset` ns after a clk_fe edge, `width` ns long at
  // the pin, which clears the core's registers at once. The outputs
  // must be low within three clk_fe cycles of the reset reaching the
  // front end, no retune may follow, and fe_channel must hold.
  task automatic core_reset(input real offset, input real width, input real reset_wire, input real toggle_wire_delay);
    int earlier;
    @(posedge clk);
    #(offset);
    reset_delay    = reset_wire;
    data_delay     = toggle_wire_delay;
    toggle_delay   = toggle_wire_delay;
    retune_allowed = 1'b0;
    held_channel   = fe_channel;
    channel_held   = 1'b1;
    earlier         = retunes;
    core_rst_n     = 1'b0;
    reset_core_registers();
    fork
      begin
        #(width);
        core_rst_n = 1'b1;
      end
      begin
        #(reset_wire + 3.0 * PERIOD_FE);
        if (fe_rx_on !== 1'b0 || fe_tx_on !== 1'b0 || fe_retune !== 1'b0)
          fail($sformatf("fe_rx_on %b fe_tx_on %b fe_retune %b three clk_fe cycles after the core reset",
                         fe_rx_on, fe_tx_on, fe_retune));
      end
    join
    repeat (12) @(posedge clk);
    #1.5;
    if (retunes != earlier)
      fail($sformatf("%0d retunes after the core reset", retunes - earlier));
    channel_held = 1'b0;
  endtask

  // ================================================================
  // scenarios
  // ================================================================

  // The core reset against an update that left the toggles moved
  // (retune_left) or back where the reset puts them, the reset level
  // and the toggles' clearing on either side of a clk_fe edge, or at a
  // phase with a delay each
  task automatic reset_case(input string name, input logic retune_left, input real offset, input real width,
                            input real reset_wire, input real toggle_wire_delay);
    begin_scenario(name);
    update(8'd37, 1'b1, 1'b0, 1'b1, MID_CYCLE, EARLY, EARLY);
    if (!retune_left)
      update(8'd38, 1'b1, 1'b0, 1'b1, MID_CYCLE, EARLY, EARLY);
    core_reset(offset, width, reset_wire, toggle_wire_delay);
    // the next update after the reset is taken whole
    update(8'd52, 1'b1, 1'b0, 1'b1, MID_CYCLE, EARLY, EARLY);
    end_scenario();
  endtask

  real widths  [5] = '{2.0 * PERIOD_CORE, 3.0 * PERIOD_CORE, 4.0 * PERIOD_CORE, 5.0 * PERIOD_CORE, 10.0 * PERIOD_FE};
  real offsets [6] = '{3.0, 21.0, 39.0, 57.0, 75.0, 93.0};

  initial begin
    rst_n            = 1'b0;
    core_rst_n       = 1'b1;
    data_delay       = EARLY;
    toggle_delay     = EARLY;
    reset_delay      = EARLY;
    scenarios        = 0;
    failed_scenarios = 0;
    retunes          = 0;
    retune_allowed   = 1'b0;
    channel_held     = 1'b0;
    rx_on_previous   = 1'b0;
    reset_core_registers();

    // The toggles' clearing one clk_fe edge before and after the reset
    // level, with short and long resets
    foreach (widths[index]) begin
      for (int moved = 0; moved < 2; moved++) begin
        reset_case($sformatf("toggle before reset, %0.2f ns, %s", widths[index], moved ? "toggle moved" : "toggle back"),
                   moved[0], PERIOD_FE - EDGE_MARGIN - EARLY, widths[index], LATE, EARLY);
        reset_case($sformatf("reset before toggle, %0.2f ns, %s", widths[index], moved ? "toggle moved" : "toggle back"),
                   moved[0], PERIOD_FE - EDGE_MARGIN - EARLY, widths[index], EARLY, LATE);
      end
    end

    // Pulses shorter than a clk_fe cycle at six phases, with the level
    // and the toggle at the ends of the 10.0 ns bound
    foreach (offsets[phase]) begin
      for (int index = 0; index < 4; index++) begin
        reset_case($sformatf("short reset %0.2f ns at %0.1f ns, toggle first", widths[index], offsets[phase]),
                   1'b1, offsets[phase], widths[index], 9.5, 0.5);
        reset_case($sformatf("short reset %0.2f ns at %0.1f ns, reset first", widths[index], offsets[phase]),
                   1'b1, offsets[phase], widths[index], 0.5, 9.5);
      end
    end

    // Bundled data of an update on either side of a clk_fe edge, no
    // later than its toggle: data before the edge and the toggle after
    // it, then both before it
    begin_scenario("data before the edge, toggle after it");
    update(8'd37, 1'b1, 1'b0, 1'b1, EDGE_MARGIN, EARLY, LATE);
    update(8'd45, 1'b1, 1'b0, 1'b1, EDGE_MARGIN, EARLY, LATE);
    update(8'd45, 1'b0, 1'b0, 1'b0, EDGE_MARGIN, EARLY, LATE);
    end_scenario();

    begin_scenario("data and toggle before the edge");
    update(8'd37, 1'b1, 1'b0, 1'b1, EDGE_MARGIN, EARLY, EARLY);
    update(8'd46, 1'b1, 1'b0, 1'b1, EDGE_MARGIN, EARLY, EARLY);
    update(8'd46, 1'b0, 1'b1, 1'b0, EDGE_MARGIN, EARLY, EARLY);
    end_scenario();

    if (failed_scenarios == 0)
      $display("radio_control: passed in %0d scenarios", scenarios);
    else
      $display("radio_control: FAIL in %0d of %0d scenarios", failed_scenarios, scenarios);
    $finish;
  end

endmodule
