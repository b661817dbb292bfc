// ------------------------------------------------------------------
// gmsk_modulator_tb.sv  modulator against the model at every ratio
// ------------------------------------------------------------------

`timescale 1ns/1ps
module gmsk_modulator_tb;

  localparam real PERIOD_FE = 102.56;

  localparam int RATIOS      = 9;
  localparam int BITS        = 80;
  localparam int MAX_SAMPLES = 524288;

  // The bench answers a request after this many cycles, within the
  // four that the handshake allows
  localparam int ANSWER_CYCLES = 2;

  logic        clk;
  logic        rst_n;
  logic [3:0]  decim;
  logic        symbol_bit;
  logic        symbol_toggle;
  logic        symbol_request;
  logic        symbol_ready;
  logic [9:0]  tx_i;
  logic [9:0]  tx_q;
  logic        tx_valid;

  logic        bits     [BITS];
  logic [19:0] expected [MAX_SAMPLES];
  logic [31:0] sizes    [4 * RATIOS];

  string       folder;
  int          ratio;
  int          sample_count;
  int          samples_seen;
  int          mismatches;
  int          failures;
  bit          comparing;

  gmsk_modulator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stop           (1'b0),
    .decim          (decim),
    .symbol_bit     (symbol_bit),
    .symbol_toggle  (symbol_toggle),
    .symbol_request (symbol_request),
    .symbol_ready   (symbol_ready),
    .tx_i           (tx_i),
    .tx_q           (tx_q),
    .tx_valid       (tx_valid)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_FE / 2.0) clk = ~clk;
  end

  // ================================================================
  // sample comparison
  // ================================================================

  always @(posedge clk) begin
    if (comparing && tx_valid === 1'b1) begin
      if (samples_seen >= sample_count) begin
        mismatches++;
        if (samples_seen == sample_count)
          $display("gmsk_modulator: FAIL d = %0d, samples beyond the model's %0d", ratio, sample_count);
      end else if ({tx_q, tx_i} !== expected[samples_seen]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("gmsk_modulator: FAIL d = %0d, sample %0d: I/Q expected %0d/%0d got %0d/%0d", ratio, samples_seen,
                   $signed(expected[samples_seen][9:0]), $signed(expected[samples_seen][19:10]),
                   $signed(tx_i), $signed(tx_q));
      end
      samples_seen++;
    end else if (comparing && tx_valid !== 1'b0) begin
      mismatches++;
      $display("gmsk_modulator: FAIL d = %0d, tx_valid is unknown", ratio);
    end
  end

  // ================================================================
  // one burst a ratio, each from reset
  // ================================================================

  task automatic run_ratio(input int index);
    int   handed;
    int   waited;
    logic request_seen;
    ratio        = int'(sizes[4 * index]);
    sample_count = int'(sizes[4 * index + 3]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES) begin
      $display("gmsk_modulator: FAIL d = %0d, no usable vectors (%0d samples)", ratio, sample_count);
      failures++;
      return;
    end
    for (int i = 0; i < BITS; i++)
      bits[i] = 1'bx;
    for (int i = 0; i < sample_count; i++)
      expected[i] = 'x;
    $readmemh($sformatf("%s/gmsk_d%0d_bits.hex", folder, ratio), bits);
    $readmemh($sformatf("%s/gmsk_d%0d_expected.hex", folder, ratio), expected, 0, sample_count - 1);

    @(negedge clk);
    rst_n         = 1'b0;
    decim         = 4'(ratio);
    symbol_bit    = 1'b0;
    symbol_toggle = 1'b0;
    comparing     = 1'b0;
    repeat (3) @(negedge clk);
    rst_n        = 1'b1;
    samples_seen = 0;
    mismatches   = 0;
    comparing    = 1'b1;
    repeat (4) @(negedge clk);
    if (symbol_ready !== 1'b1) begin
      mismatches++;
      $display("gmsk_modulator: FAIL d = %0d, symbol_ready is not high after the reset", ratio);
    end

    // Bit 0 starts the burst, each request takes the next bit, and the
    // request after bit 79 ends the burst
    symbol_bit    = bits[0];
    symbol_toggle = ~symbol_toggle;
    handed        = 1;
    request_seen  = symbol_request;
    waited        = 0;
    while (handed <= BITS && waited < sample_count + 1000) begin
      @(negedge clk);
      waited++;
      if (symbol_request !== request_seen) begin
        request_seen = symbol_request;
        if (handed < BITS) begin
          repeat (ANSWER_CYCLES - 1) @(negedge clk);
          symbol_bit    = bits[handed];
          symbol_toggle = ~symbol_toggle;
        end
        handed++;
      end
    end
    repeat (8) @(negedge clk);
    comparing = 1'b0;

    if (handed <= BITS) begin
      mismatches++;
      $display("gmsk_modulator: FAIL d = %0d, the burst did not end after %0d cycles", ratio, waited);
    end
    if (samples_seen != sample_count) begin
      mismatches++;
      $display("gmsk_modulator: FAIL d = %0d, %0d samples, the model gives %0d", ratio, samples_seen, sample_count);
    end
    if (symbol_request !== 1'b0 || symbol_toggle !== 1'b0) begin
      mismatches++;
      $display("gmsk_modulator: FAIL d = %0d, the toggles are not low after the burst", ratio);
    end
    if (mismatches == 0)
      $display("gmsk_modulator: d = %0d, %0d samples equal", ratio, sample_count);
    else
      failures++;
  endtask

  initial begin
    rst_n         = 1'b0;
    decim         = 4'd2;
    symbol_bit    = 1'b0;
    symbol_toggle = 1'b0;
    comparing     = 1'b0;
    failures      = 0;
    for (int i = 0; i < 4 * RATIOS; i++)
      sizes[i] = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("gmsk_modulator: FAIL no +vectors folder");
      $finish;
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    for (int index = 0; index < RATIOS; index++)
      run_ratio(index);
    if (failures == 0)
      $display("gmsk_modulator: passed at %0d ratios", RATIOS);
    else
      $display("gmsk_modulator: FAIL at %0d of %0d ratios", failures, RATIOS);
    $finish;
  end

endmodule
