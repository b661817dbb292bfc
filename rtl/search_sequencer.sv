// ------------------------------------------------------------------
// search_sequencer.sv  buffer reads in pass, offset, tap order
// ------------------------------------------------------------------

module search_sequencer #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [5:0] first_bin,
  input  logic [5:0] last_bin,

  output logic       read_enable,
  output logic [8:0] read_address,

  // flags of the tap being read
  output logic       pass_start,
  output logic       tap_first,
  output logic [5:0] pass_bin,
  output logic [1:0] reference_quadrant,
  output logic       segment_first,
  output logic       segment_end,
  output logic       offset_end,
  output logic       search_end
);

  // Pilot bits x_0 to x_35 from bit 35 down, padded to a power of two
  localparam logic [63:0] PILOT = {28'd0, 36'hE4B1D287A};

  logic [6:0] offset;
  logic [5:0] tap;
  logic [5:0] final_bin;
  logic [6:0] next_pass_bin;
  logic       last_tap;
  logic       last_offset;
  logic       last_pass;
  logic       pilot_bit;

  assign next_pass_bin = {1'b0, pass_bin} + 7'(LANES);
  assign last_tap      = tap == 6'd35;
  assign last_offset   = offset == 7'd95;
  assign last_pass     = next_pass_bin > {1'b0, final_bin};

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      pass_bin     <= '0;
      final_bin    <= '0;
      offset       <= '0;
      tap          <= '0;
      read_address <= '0;
    end else if (start) begin
      read_enable  <= 1'b1;
      pass_bin     <= first_bin;
      final_bin    <= last_bin;
      offset       <= '0;
      tap          <= '0;
      read_address <= '0;
    end else if (read_enable) begin
      if (!last_tap) begin
        tap          <= tap + 6'd1;
        read_address <= read_address + 9'd4;
      end else if (!last_offset) begin
        tap          <= '0;
        offset       <= offset + 7'd1;
        read_address <= {1'b0, offset + 7'd1, 1'b0};
      end else begin
        tap          <= '0;
        offset       <= '0;
        read_address <= '0;
        pass_bin     <= next_pass_bin[5:0];
        read_enable  <= !last_pass;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tap flags
  // ------------------------------------------------------------------

  // Pilot reference (-j)^p (1 - 2 x_p) as a count of quarter turns
  assign pilot_bit          = PILOT[6'd35 - tap];
  assign reference_quadrant = tap[1:0] + {pilot_bit, 1'b0};

  assign tap_first     = read_enable & (tap == 6'd0);
  assign pass_start    = tap_first & (offset == 7'd0);
  assign segment_first = read_enable & ((tap == 6'd0) | (tap == 6'd18));
  assign segment_end   = read_enable & ((tap == 6'd17) | last_tap);
  assign offset_end    = read_enable & last_tap;
  assign search_end    = offset_end & last_offset & last_pass;

endmodule
