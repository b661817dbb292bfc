// ------------------------------------------------------------------
// control_registers.sv  control registers, read mux, interrupt and wake
// ------------------------------------------------------------------

module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Writes from the parser, already checked
  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [16:0] write_data,

  // Reads for CONFIG_DATA
  input  logic [7:0]  read_address,
  output logic [23:0] read_data,

  // Region registers
  input  logic [5:0]  search_first,
  input  logic [6:0]  search_count,
  input  logic [7:0]  detect_threshold,
  input  logic [7:0]  jam_threshold,
  input  logic [3:0]  llr_shift,
  input  logic [2:0]  track_gain,

  // Register values
  output logic [3:0]  decim,
  output logic [16:0] rx_gap,
  output logic [16:0] tx_gap,

  // Interrupt sources and egress level
  input  logic [3:0]  irq_set,
  input  logic [6:0]  egress_free,
  output logic        mcu_irq,
  output logic        mcu_wake
);

  localparam logic [23:0] ID_VALUE = 24'h4D444D;

  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [3:0]  irq_clear;
  logic        irq_pending;
  logic        config_load;
  logic        gclk_config;

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  assign irq_clear = (write_enable && write_address == 3'd5) ? write_data[3:0] : 4'b0000;

  // The IRQ_STATUS clear at address 5 loads none of these
  assign config_load = write_enable && write_address >= 3'd1 && write_address <= 3'd4;

  // The gate also opens in reset, because a reset that is asserted from
  // the start gives these flops no edge in simulation. Every flop keeps
  // its own select, so none of them loads in reset.
  clock_gate gate_config (
    .clk         (clk),
    .enable      (~rst_n | config_load),
    .scan_enable (scan_enable),
    .gated_clk   (gclk_config)
  );

  always_ff @(posedge gclk_config or negedge rst_n) begin
    if (!rst_n) begin
      decim      <= 4'd10;
      rx_gap     <= 17'd80000;
      tx_gap     <= 17'd80000;
      irq_enable <= 4'b0000;
    end else if (config_load) begin
      case (write_address)
        3'd1:    decim      <= write_data[3:0];
        3'd2:    rx_gap     <= write_data;
        3'd3:    tx_gap     <= write_data;
        3'd4:    irq_enable <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // A status bit set in the cycle of its clear stays set, so that
  // no packet goes unannounced.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'b0000;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // ----------------------------------------------------------------
  // Read mux
  // ----------------------------------------------------------------

  always_comb begin
    case (read_address)
      8'h00:   read_data = ID_VALUE;
      8'h01:   read_data = {20'd0, decim};
      8'h02:   read_data = {7'd0, rx_gap};
      8'h03:   read_data = {7'd0, tx_gap};
      8'h04:   read_data = {20'd0, irq_enable};
      8'h05:   read_data = {20'd0, irq_status};
      8'h10:   read_data = {18'd0, search_first};
      8'h11:   read_data = {17'd0, search_count};
      8'h12:   read_data = {16'd0, detect_threshold};
      8'h20:   read_data = {16'd0, jam_threshold};
      8'h21:   read_data = {20'd0, llr_shift};
      8'h22:   read_data = {21'd0, track_gain};
      default: read_data = 24'd0;
    endcase
  end

  // ----------------------------------------------------------------
  // Interrupt and wake
  // ----------------------------------------------------------------

  assign irq_pending = |(irq_status & irq_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcu_irq  <= 1'b0;
      mcu_wake <= 1'b0;
    end else begin
      mcu_irq  <= irq_pending;
      mcu_wake <= irq_pending | (egress_free != 7'd64);
    end
  end

endmodule
