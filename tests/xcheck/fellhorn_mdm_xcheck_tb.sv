// ------------------------------------------------------------------
// fellhorn_mdm_xcheck_tb.sv  control outputs known after every reset
// ------------------------------------------------------------------

`timescale 1ns/1ps
module fellhorn_mdm_xcheck_tb;

  localparam real PERIOD_CORE = 12.82;
  localparam real PERIOD_FE   = 102.56;
  localparam real PERIOD_HOST = 31.25;

  // Time for a released domain to settle, in clk_fe periods
  localparam int SETTLE = 16;

  logic        clk_core;
  logic        clk_fe;
  logic        clk_host;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        rst_host_n;

  wire  [7:0]  scan_out;
  wire         fe_tx_valid;
  wire         fe_rx_on;
  wire         fe_tx_on;
  wire  [7:0]  fe_channel;
  wire         fe_retune;
  wire         host_s_axis_tready;
  wire         host_m_axis_tvalid;
  wire         host_m_axis_tlast;
  wire         mcu_wake;
  wire         mcu_irq;

  bit          checking;
  int          unknown;
  int          samples;
  string       phase;

  // ================================================================
  // design with idle inputs
  // ================================================================

  fellhorn_mdm dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .clk_fe             (clk_fe),
    .rst_fe_n           (rst_fe_n),
    .fe_rx_i            (12'd0),
    .fe_rx_q            (12'd0),
    .fe_rx_valid        (1'b0),
    .fe_tx_i            (),
    .fe_tx_q            (),
    .fe_tx_valid        (fe_tx_valid),
    .fe_rx_on           (fe_rx_on),
    .fe_tx_on           (fe_tx_on),
    .fe_channel         (fe_channel),
    .fe_retune          (fe_retune),
    .clk_host           (clk_host),
    .rst_host_n         (rst_host_n),
    .host_s_axis_tdata  (32'd0),
    .host_s_axis_tvalid (1'b0),
    .host_s_axis_tlast  (1'b0),
    .host_s_axis_tready (host_s_axis_tready),
    .host_m_axis_tdata  (),
    .host_m_axis_tvalid (host_m_axis_tvalid),
    .host_m_axis_tlast  (host_m_axis_tlast),
    .host_m_axis_tready (1'b1),
    .mcu_wake           (mcu_wake),
    .mcu_irq            (mcu_irq)
  );

  // ================================================================
  // clocks
  // ================================================================

  // The three clocks start at different phases, as they would on chip
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_CORE / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #3.1;
    forever #(PERIOD_FE / 2) clk_fe = ~clk_fe;
  end

  initial begin
    clk_host = 1'b0;
    #7.3;
    forever #(PERIOD_HOST / 2) clk_host = ~clk_host;
  end

  // ================================================================
  // control outputs
  // ================================================================

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(fe_rx_on))           names = {names, " fe_rx_on"};
    if ($isunknown(fe_tx_on))           names = {names, " fe_tx_on"};
    if ($isunknown(fe_tx_valid))        names = {names, " fe_tx_valid"};
    if ($isunknown(fe_retune))          names = {names, " fe_retune"};
    if ($isunknown(fe_channel))         names = {names, " fe_channel"};
    if ($isunknown(host_s_axis_tready)) names = {names, " host_s_axis_tready"};
    if ($isunknown(host_m_axis_tvalid)) names = {names, " host_m_axis_tvalid"};
    if ($isunknown(host_m_axis_tlast))  names = {names, " host_m_axis_tlast"};
    if ($isunknown(mcu_wake))           names = {names, " mcu_wake"};
    if ($isunknown(mcu_irq))            names = {names, " mcu_irq"};
    if ($isunknown(scan_out))           names = {names, " scan_out"};
    return names;
  endfunction

  // Sampled on every edge of every clock, just before it
  task automatic sample();
    string names;
    if (!checking)
      return;
    samples++;
    names = unknown_outputs();
    if (names != "") begin
      unknown++;
      if (unknown <= 20)
        $display("xcheck: %0.1f ns %s: unknown%s", $realtime, phase, names);
    end
  endtask

  always @(clk_core) sample();
  always @(clk_fe)   sample();
  always @(clk_host) sample();

  // ================================================================
  // resets
  // ================================================================

  task automatic wait_fe(input int cycles);
    repeat (cycles) @(posedge clk_fe);
    #1;
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_host_n = 1'b0;
    checking   = 1'b0;
    unknown    = 0;
    samples    = 0;

    // all three from power-up
    phase = "power-up";
    wait_fe(4);
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    rst_host_n = 1'b1;
    wait_fe(SETTLE);
    checking = 1'b1;
    wait_fe(SETTLE);

    // each reset alone, with the check running throughout
    phase = "rst_core_n";
    rst_core_n = 1'b0;
    wait_fe(4);
    rst_core_n = 1'b1;
    wait_fe(SETTLE);

    phase = "rst_fe_n";
    rst_fe_n = 1'b0;
    wait_fe(4);
    rst_fe_n = 1'b1;
    wait_fe(SETTLE);

    phase = "rst_host_n";
    rst_host_n = 1'b0;
    wait_fe(4);
    rst_host_n = 1'b1;
    wait_fe(SETTLE);

    if (unknown != 0)
      $display("xcheck: FAIL, %0d of %0d samples with an unknown control output", unknown, samples);
    else
      $display("xcheck: passed, %0d samples", samples);
    $finish;
  end

endmodule
