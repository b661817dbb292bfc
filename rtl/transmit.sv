// ------------------------------------------------------------------
// transmit.sv  telegram store, encoder, interleaver and framing
// ------------------------------------------------------------------

module transmit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       region_enable,
  input  logic       free_clock,

  input  logic       store_write,
  input  logic [6:0] store_address,
  input  logic [7:0] store_data,

  input  logic       encode_start,
  input  logic [6:0] telegram_length,
  output logic       encode_done,

  input  logic       burst_start,
  input  logic [7:0] burst_index,
  output logic       burst_done,
  output logic       burst_lost,

  output logic       tx_symbol_bit,
  output logic       tx_symbol_toggle,
  input  logic       tx_symbol_request,
  input  logic       tx_symbol_ready,

  output logic       busy
);

  logic        encoder_busy;
  logic [10:0] coded_count;
  logic        encoder_request;
  logic        encoder_write;
  logic [9:0]  encoder_address;
  logic [7:0]  encoder_data;
  logic        encoder_grant;

  logic        framer_busy;
  logic        framer_request;
  logic [9:0]  framer_address;
  logic        framer_grant;
  logic        link_up;

  logic        interleaver_busy;
  logic        restart;
  logic        advance;
  logic [10:0] position;

  logic        store_select;
  logic        store_write_enable;
  logic [9:0]  store_port_address;
  logic [7:0]  store_write_data;
  logic [7:0]  store_read_data;

  // ------------------------------------------------------------------
  // Store port
  // ------------------------------------------------------------------

  // Upload writes never wait, because the parser cannot hold them.
  // The encoder comes next and the framer last.
  assign encoder_grant = encoder_request & ~store_write;
  assign framer_grant  = framer_request & ~store_write & ~encoder_request;

  assign store_select       = store_write | encoder_request | framer_request;
  assign store_write_enable = store_write | (encoder_grant & encoder_write);

  always_comb begin
    if (store_write) begin
      store_port_address = {3'b000, store_address};
      store_write_data   = store_data;
    end else if (encoder_request) begin
      store_port_address = encoder_address;
      store_write_data   = encoder_data;
    end else begin
      store_port_address = framer_address;
      store_write_data   = encoder_data;
    end
  end

  sram_8x1024 u_telegram_store (
    .clk          (clk),
    .select       (store_select),
    .write        (store_write_enable),
    .address      (store_port_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data),
    .free_clock   (free_clock),
    .clock_enable (region_enable)
  );

  // ------------------------------------------------------------------
  // Front-end ready
  // ------------------------------------------------------------------

  // The region clock stops between bursts and across a front-end
  // reset, so the ready level is synchronized on the ungated clock.
  sync_2ff u_ready_sync (
    .clk      (free_clock),
    .rst_n    (rst_n),
    .async_in (tx_symbol_ready),
    .sync_out (link_up)
  );

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  conv_encoder u_conv_encoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (encode_start),
    .telegram_length (telegram_length),
    .done            (encode_done),
    .coded_count     (coded_count),
    .busy            (encoder_busy),
    .port_request    (encoder_request),
    .port_write      (encoder_write),
    .port_address    (encoder_address),
    .port_write_data (encoder_data),
    .port_grant      (encoder_grant),
    .port_read_data  (store_read_data)
  );

  interleaver u_interleaver (
    .clk        (clk),
    .rst_n      (rst_n),
    .setup      (encode_done),
    .coded_bits (coded_count),
    .restart    (restart),
    .advance    (advance),
    .position   (position),
    .busy       (interleaver_busy)
  );

  burst_framer u_burst_framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .burst_start       (burst_start),
    .burst_index       (burst_index),
    .burst_done        (burst_done),
    .burst_lost        (burst_lost),
    .busy              (framer_busy),
    .port_request      (framer_request),
    .port_address      (framer_address),
    .port_grant        (framer_grant),
    .port_read_data    (store_read_data),
    .position          (position),
    .restart           (restart),
    .advance           (advance),
    .tx_symbol_bit     (tx_symbol_bit),
    .tx_symbol_toggle  (tx_symbol_toggle),
    .tx_symbol_request (tx_symbol_request),
    .link_up           (link_up)
  );

  assign busy = encoder_busy | interleaver_busy | framer_busy;

endmodule
