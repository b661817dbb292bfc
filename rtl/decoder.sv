// ------------------------------------------------------------------
// decoder.sv  decoder region: combiner, LLR store, Viterbi decoder
// ------------------------------------------------------------------

module decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       region_enable,
  input  logic       free_clock,
  input  logic       rx_start,
  input  logic [6:0] telegram_length,
  input  logic       burst_valid,
  input  logic       burst_erased,
  output logic       burst_ready,
  input  logic       llr_valid,
  input  logic [7:0] llr,
  output logic       llr_ready,
  input  logic       decode_start,
  output logic [7:0] bursts_combined,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  input  logic       byte_ready,
  output logic       decode_done,
  output logic [7:0] combine_word_cycles,
  output logic       busy
);

  logic [6:0]  length;
  logic        decode_pending;
  logic        viterbi_start;
  logic        combiner_idle;
  logic        combiner_busy;
  logic        viterbi_busy;
  logic        viterbi_byte_valid;
  logic        viterbi_done;

  logic        combiner_select;
  logic        combiner_write;
  logic [3:0]  combiner_byte_enable;
  logic [8:0]  combiner_address;
  logic [31:0] combiner_write_data;
  logic        reader_select;
  logic [8:0]  reader_address;
  logic [31:0] store_read_data;

  logic        survivor_select;
  logic        survivor_write;
  logic [7:0]  survivor_address;
  logic [63:0] survivor_write_data;
  logic [63:0] survivor_read_data;

  // ------------------------------------------------------------------
  // Reception control
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rx_start) begin
      length <= telegram_length;
    end
  end

  // A decode request waits for the combiner to finish its burst, and
  // a new reception abandons a decode in progress
  assign viterbi_start = decode_pending & combiner_idle & ~viterbi_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_pending <= 1'b0;
    end else if (rx_start) begin
      decode_pending <= 1'b0;
    end else if (decode_start) begin
      decode_pending <= 1'b1;
    end else if (viterbi_start) begin
      decode_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Combiner
  // ------------------------------------------------------------------

  combiner u_combiner (
    .clk                 (clk),
    .rst_n               (rst_n),
    .region_enable       (region_enable),
    .rx_start            (rx_start),
    .telegram_length     (telegram_length),
    .hold                (decode_pending | viterbi_busy),
    .burst_valid         (burst_valid),
    .burst_erased        (burst_erased),
    .burst_ready         (burst_ready),
    .llr_valid           (llr_valid),
    .llr                 (llr),
    .llr_ready           (llr_ready),
    .idle                (combiner_idle),
    .bursts_combined     (bursts_combined),
    .combine_word_cycles (combine_word_cycles),
    .busy                (combiner_busy),
    .store_select        (combiner_select),
    .store_write         (combiner_write),
    .store_byte_enable   (combiner_byte_enable),
    .store_address       (combiner_address),
    .store_write_data    (combiner_write_data),
    .store_read_data     (store_read_data)
  );

  // ------------------------------------------------------------------
  // LLR store
  // ------------------------------------------------------------------

  // The combiner and the Viterbi reader never use the store at once
  sram_32x512 u_llr_store (
    .clk          (clk),
    .macro_clock  (clk),
    .select       ((combiner_select | reader_select) & region_enable),
    .write        (combiner_write),
    .byte_enable  (combiner_byte_enable),
    .address      (reader_select ? reader_address : combiner_address),
    .write_data   (combiner_write_data),
    .read_data    (store_read_data),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  // ------------------------------------------------------------------
  // Viterbi decoder
  // ------------------------------------------------------------------

  viterbi_decoder u_viterbi (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (rx_start),
    .start               (viterbi_start),
    .telegram_length     (length),
    .llr_select          (reader_select),
    .llr_address         (reader_address),
    .llr_data            (store_read_data),
    .survivor_select     (survivor_select),
    .survivor_write      (survivor_write),
    .survivor_address    (survivor_address),
    .survivor_write_data (survivor_write_data),
    .survivor_read_data  (survivor_read_data),
    .byte_valid          (viterbi_byte_valid),
    .byte_data           (byte_data),
    .byte_ready          (byte_ready),
    .done                (viterbi_done),
    .busy                (viterbi_busy)
  );

  // ------------------------------------------------------------------
  // Survivors
  // ------------------------------------------------------------------

  sram_32x256 u_survivor0 (
    .clk          (clk),
    .select       (survivor_select & region_enable),
    .write        (survivor_write),
    .byte_enable  (4'b1111),
    .address      (survivor_address),
    .write_data   (survivor_write_data[31:0]),
    .read_data    (survivor_read_data[31:0]),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  sram_32x256 u_survivor1 (
    .clk          (clk),
    .select       (survivor_select & region_enable),
    .write        (survivor_write),
    .byte_enable  (4'b1111),
    .address      (survivor_address),
    .write_data   (survivor_write_data[63:32]),
    .read_data    (survivor_read_data[63:32]),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  // ------------------------------------------------------------------
  // Outputs to control
  // ------------------------------------------------------------------

  // Valids are masked like the readies, so a transfer only happens in
  // a cycle in which this region's clock ticks
  assign byte_valid  = viterbi_byte_valid & region_enable;
  assign decode_done = viterbi_done & region_enable;
  assign busy        = combiner_busy | viterbi_busy | decode_pending;

endmodule
