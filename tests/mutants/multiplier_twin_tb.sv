// ------------------------------------------------------------------
// multiplier_twin_tb.sv  multiplier against a mutated twin
// ------------------------------------------------------------------

`timescale 1ns/1ps
module multiplier_twin_tb;

  localparam int CYCLES = 200000;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [21:0] multiplicand;
  logic        [21:0] multiplier;
  logic signed [43:0] product;
  logic signed [43:0] twin_product;
  logic               done;
  logic               twin_done;

  int products;
  int mismatches;

  detector_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product),
    .done         (done)
  );

  detector_multiplier_twin u_twin (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (twin_product),
    .done         (twin_done)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Starts come at random, most after the product, some during it
  initial begin
    rst_n        = 1'b0;
    start        = 1'b0;
    multiplicand = '0;
    multiplier   = '0;
    products     = 0;
    mismatches   = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      start        <= ($urandom_range(0, 29) == 0);
      multiplicand <= 22'($urandom);
      multiplier   <= 22'($urandom);
      if (done !== twin_done || (done && product !== twin_product)) begin
        mismatches++;
        if (mismatches <= 5)
          $display("multiplier_twin: cycle %0d done %b/%b product %0d/%0d", cycle, done, twin_done, product, twin_product);
      end
      if (done)
        products++;
    end
    if (mismatches == 0 && products > 0)
      $display("multiplier_twin: passed, %0d products equal on %0d cycles", products, CYCLES);
    else
      $display("multiplier_twin: FAIL, %0d mismatches in %0d products", mismatches, products);
    $finish;
  end

endmodule
