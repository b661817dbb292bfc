// ------------------------------------------------------------------
// burst_framer.sv  pilot and coded bits to the modulator
// ------------------------------------------------------------------

module burst_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        burst_start,
  input  logic [7:0]  burst_index,
  output logic        burst_done,
  output logic        burst_lost,
  output logic        busy,
  output logic        port_request,
  output logic [9:0]  port_address,
  input  logic        port_grant,
  input  logic [7:0]  port_read_data,
  input  logic [10:0] position,
  output logic        restart,
  output logic        advance,
  output logic        tx_symbol_bit,
  output logic        tx_symbol_toggle,
  input  logic        tx_symbol_request,
  input  logic        link_up
);

  localparam logic [6:0]  PILOT_BITS  = 7'd36;
  localparam logic [6:0]  BURST_BITS  = 7'd80;

  // Pilot word E4B1D287A bit-reversed, so that bit n is x_n
  localparam logic [63:0] PILOT_ORDER = 64'h5E14B8D27;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    READ,
    READ_WAIT,
    READ_TAKE,
    SEND,
    WAIT_REQUEST
  } state_t;

  state_t      state;
  logic [6:0]  symbol;
  logic [2:0]  bit_select;
  logic        request_synced;
  logic        request_seen;
  logic        request_arrived;

  // ------------------------------------------------------------------
  // Front-end handshake
  // ------------------------------------------------------------------

  // The request toggle moves only in a burst or at the front-end reset
  // that cuts one, and busy keeps this clock on until the change has
  // passed. link_up is synchronized on the ungated clock instead,
  // because its level must be current when this clock restarts.
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tx_symbol_request),
    .sync_out (request_synced)
  );

  assign request_arrived = request_synced ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // ------------------------------------------------------------------
  // Symbol sequence
  // ------------------------------------------------------------------

  // The front end answers 80 handed bits with 80 requests, the last
  // one when its ramp has ended, so both toggles are low when idle.
  // Losing the front end drops the toggle to match its reset, and a
  // burst that it cuts or never starts ends with burst_lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      symbol           <= '0;
      bit_select       <= '0;
      tx_symbol_bit    <= 1'b0;
      tx_symbol_toggle <= 1'b0;
      burst_done       <= 1'b0;
      burst_lost       <= 1'b0;
    end else if (!link_up) begin
      state            <= IDLE;
      tx_symbol_toggle <= 1'b0;
      burst_done       <= 1'b0;
      burst_lost       <= burst_start | (state != IDLE);
    end else begin
      burst_done <= 1'b0;
      burst_lost <= 1'b0;
      case (state)
        IDLE: begin
          if (burst_start) begin
            symbol <= '0;
            state  <= FETCH;
          end
        end
        FETCH: begin
          if (symbol < PILOT_BITS) begin
            tx_symbol_bit <= PILOT_ORDER[symbol[5:0]];
            state         <= SEND;
          end else begin
            bit_select <= position[2:0];
            state      <= READ;
          end
        end
        READ: begin
          if (port_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          state <= READ_TAKE;
        end
        READ_TAKE: begin
          tx_symbol_bit <= port_read_data[bit_select];
          state         <= SEND;
        end
        SEND: begin
          tx_symbol_toggle <= ~tx_symbol_toggle;
          symbol           <= symbol + 7'd1;
          state            <= WAIT_REQUEST;
        end
        WAIT_REQUEST: begin
          if (request_arrived) begin
            if (symbol == BURST_BITS) begin
              burst_done <= 1'b1;
              state      <= IDLE;
            end else begin
              state <= FETCH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Store and interleaver
  // ------------------------------------------------------------------

  assign port_request = (state == READ);
  assign port_address = {2'b01, position[10:3]};
  assign restart      = (state == IDLE) & burst_start & (burst_index == 8'd0);
  assign advance      = (state == READ) & port_grant;
  assign busy         = (state != IDLE) | burst_done | burst_lost;

endmodule
