// ------------------------------------------------------------------
// cic_decimator_tb.sv  decimator against the model at every ratio
// ------------------------------------------------------------------

`timescale 1ns/1ps
module cic_decimator_tb;

  localparam real PERIOD_FE = 102.56;

  localparam int RATIOS      = 9;
  localparam int MAX_CYCLES  = 65536;
  localparam int MAX_OUTPUTS = 2048;

  logic        clk;
  logic        rst_n;
  logic [3:0]  decim;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [31:0] sample_data;
  logic        sample_toggle;

  logic [24:0] inputs   [MAX_CYCLES];
  logic [31:0] expected [MAX_OUTPUTS];
  logic [31:0] sizes    [4 * RATIOS];

  string       folder;
  int          ratio;
  int          output_count;
  int          outputs_seen;
  int          mismatches;
  int          failures;
  logic        toggle_seen;
  bit          comparing;

  cic_decimator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .decim         (decim),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .sample_data   (sample_data),
    .sample_toggle (sample_toggle)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_FE / 2.0) clk = ~clk;
  end

  // ================================================================
  // output comparison
  // ================================================================

  always @(posedge clk) begin
    if (comparing && sample_toggle !== toggle_seen) begin
      if (outputs_seen >= output_count) begin
        mismatches++;
        $display("cic_decimator: FAIL d = %0d, output %0d beyond the model's %0d", ratio, outputs_seen, output_count);
      end else if (sample_data !== expected[outputs_seen]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("cic_decimator: FAIL d = %0d, output %0d: I/Q expected %0d/%0d got %0d/%0d", ratio, outputs_seen,
                   $signed(expected[outputs_seen][15:0]), $signed(expected[outputs_seen][31:16]),
                   $signed(sample_data[15:0]), $signed(sample_data[31:16]));
      end
      outputs_seen++;
    end
    toggle_seen <= sample_toggle;
  end

  // ================================================================
  // one ratio after another, each from reset
  // ================================================================

  task automatic run_ratio(input int index);
    int cycles;
    ratio        = int'(sizes[4 * index]);
    cycles       = int'(sizes[4 * index + 1]);
    output_count = int'(sizes[4 * index + 2]);
    if (output_count == 0 || cycles > MAX_CYCLES || output_count > MAX_OUTPUTS) begin
      $display("cic_decimator: FAIL d = %0d, no usable vectors (%0d cycles, %0d outputs)", ratio, cycles, output_count);
      failures++;
      return;
    end
    for (int i = 0; i < MAX_OUTPUTS; i++)
      expected[i] = 'x;
    $readmemh($sformatf("%s/cic_d%0d_input.hex", folder, ratio), inputs, 0, cycles - 1);
    $readmemh($sformatf("%s/cic_d%0d_expected.hex", folder, ratio), expected, 0, output_count - 1);

    @(negedge clk);
    rst_n    = 1'b0;
    decim    = 4'(ratio);
    in_valid = 1'b0;
    comparing = 1'b0;
    repeat (3) @(negedge clk);
    rst_n        = 1'b1;
    outputs_seen = 0;
    mismatches   = 0;
    comparing    = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      in_valid = inputs[cycle][24];
      in_q     = inputs[cycle][23:12];
      in_i     = inputs[cycle][11:0];
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (16) @(negedge clk);
    comparing = 1'b0;

    if (outputs_seen != output_count) begin
      mismatches++;
      $display("cic_decimator: FAIL d = %0d, %0d outputs, the model gives %0d", ratio, outputs_seen, output_count);
    end
    if (mismatches == 0)
      $display("cic_decimator: d = %0d, %0d outputs equal", ratio, output_count);
    else
      failures++;
  endtask

  initial begin
    rst_n     = 1'b0;
    decim     = 4'd2;
    in_valid  = 1'b0;
    in_i      = '0;
    in_q      = '0;
    comparing = 1'b0;
    failures  = 0;
    for (int i = 0; i < 4 * RATIOS; i++)
      sizes[i] = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("cic_decimator: FAIL no +vectors folder");
      $finish;
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    for (int index = 0; index < RATIOS; index++)
      run_ratio(index);
    if (failures == 0)
      $display("cic_decimator: passed at %0d ratios", RATIOS);
    else
      $display("cic_decimator: FAIL at %0d of %0d ratios", failures, RATIOS);
    $finish;
  end

endmodule
