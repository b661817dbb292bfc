// ------------------------------------------------------------------
// sram_8x1024.sv  1024x8 SRAM macro with registered read data
// ------------------------------------------------------------------

module sram_8x1024 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [7:0]  write_data,
  output logic [7:0]  read_data,
  input  logic        free_clock,
  input  logic        clock_enable
);

  logic [7:0]  macro_data;
  logic        read_pending;

  // Port 1 is unused: every access goes through port 0
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (1'b1),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

  // Read data register
  // The macro drives dout0 after the falling edge, so it is caught
  // here on the next rising edge before any logic sees it.
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // Region clock check
  // It starts at the second edge. A reset net that starts asserted
  // acts only at the first edge in simulation, so select and the
  // enable still hold their start values there.
  property select_needs_clock;
    @(posedge free_clock) 1'b1 |=> !select || clock_enable;
  endproperty

  assert property (select_needs_clock)
    else $error("sram_8x1024 selected while its region clock is off");

endmodule
