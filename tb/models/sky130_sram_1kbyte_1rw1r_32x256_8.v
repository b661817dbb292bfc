// ------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v  behavioural model of the 256x32 SRAM macro
// ------------------------------------------------------------------

// Port 0 samples its inputs on the rising edge, writes and reads
// on the falling edge, and drives read data 3 ns after it, as the
// macro's datasheet timing gives. Port 1 reads the same way.
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [4-1:0]        wmask0,
  input  wire [8-1:0]        addr0,
  input  wire [32-1:0]        din0,
  output reg  [32-1:0]        dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [8-1:0]        addr1,
  output reg  [32-1:0]        dout1
);

  reg [32-1:0] memory [0:256-1];

  reg             csb0_q;
  reg             web0_q;
  reg [4-1:0] wmask0_q;
  reg [8-1:0] addr0_q;
  reg [32-1:0] din0_q;
  reg             csb1_q;
  reg [8-1:0] addr1_q;
  integer         lane;

  // Input registers
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 memory[addr0_q];
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 memory[addr1_q];
    end
  end

endmodule
