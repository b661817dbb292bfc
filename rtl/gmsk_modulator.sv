// ------------------------------------------------------------------
// gmsk_modulator.sv  GMSK burst modulator with ramps
// ------------------------------------------------------------------

module gmsk_modulator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop,
  input  logic [3:0] decim,
  input  logic       symbol_bit,
  input  logic       symbol_toggle,
  output logic       symbol_request,
  output logic       symbol_ready,
  output logic [9:0] tx_i,
  output logic [9:0] tx_q,
  output logic       tx_valid
);

  localparam logic [6:0] LAST_DATA_REQUEST = 7'd78;
  localparam logic [6:0] LAST_DATA_PERIOD  = 7'd80;
  localparam logic [6:0] LAST_PERIOD       = 7'd83;

  logic        toggle_synced;
  logic        toggle_seen;
  logic        bit_arrived;
  logic        next_bit;

  logic        active;
  logic [6:0]  period;
  logic [3:0]  segment;
  logic [7:0]  count;
  logic [7:0]  count_mask;
  logic        segment_end;
  logic        period_end;
  logic        burst_end;
  logic        burst_ended;
  logic        next_is_data;
  logic        next_symbol_bit;
  logic        previous_bit;
  logic [2:0]  history;

  logic [7:0]  pulse_early;
  logic [7:0]  pulse_middle;
  logic [7:0]  pulse_late;
  logic [10:0] frequency;
  logic [23:0] frequency_wide;
  logic [23:0] increment;
  logic [23:0] phase;

  logic [1:0]  quadrant;
  logic [6:0]  table_index;
  logic [8:0]  rising;
  logic [8:0]  falling;
  logic [8:0]  cosine_magnitude;
  logic [8:0]  sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;
  logic [4:0]  level;
  logic [13:0] cosine_product;
  logic [13:0] sine_product;
  logic [9:0]  cosine_scaled;
  logic [9:0]  sine_scaled;

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  // Quarter sine of amplitude 511, sampled at the centre of each bin
  function automatic logic [8:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0  : quarter_sine = 9'd3;
      7'd1  : quarter_sine = 9'd9;
      7'd2  : quarter_sine = 9'd16;
      7'd3  : quarter_sine = 9'd22;
      7'd4  : quarter_sine = 9'd28;
      7'd5  : quarter_sine = 9'd34;
      7'd6  : quarter_sine = 9'd41;
      7'd7  : quarter_sine = 9'd47;
      7'd8  : quarter_sine = 9'd53;
      7'd9  : quarter_sine = 9'd59;
      7'd10 : quarter_sine = 9'd66;
      7'd11 : quarter_sine = 9'd72;
      7'd12 : quarter_sine = 9'd78;
      7'd13 : quarter_sine = 9'd84;
      7'd14 : quarter_sine = 9'd90;
      7'd15 : quarter_sine = 9'd97;
      7'd16 : quarter_sine = 9'd103;
      7'd17 : quarter_sine = 9'd109;
      7'd18 : quarter_sine = 9'd115;
      7'd19 : quarter_sine = 9'd121;
      7'd20 : quarter_sine = 9'd127;
      7'd21 : quarter_sine = 9'd133;
      7'd22 : quarter_sine = 9'd139;
      7'd23 : quarter_sine = 9'd145;
      7'd24 : quarter_sine = 9'd151;
      7'd25 : quarter_sine = 9'd157;
      7'd26 : quarter_sine = 9'd163;
      7'd27 : quarter_sine = 9'd169;
      7'd28 : quarter_sine = 9'd175;
      7'd29 : quarter_sine = 9'd181;
      7'd30 : quarter_sine = 9'd187;
      7'd31 : quarter_sine = 9'd193;
      7'd32 : quarter_sine = 9'd198;
      7'd33 : quarter_sine = 9'd204;
      7'd34 : quarter_sine = 9'd210;
      7'd35 : quarter_sine = 9'd216;
      7'd36 : quarter_sine = 9'd221;
      7'd37 : quarter_sine = 9'd227;
      7'd38 : quarter_sine = 9'd233;
      7'd39 : quarter_sine = 9'd238;
      7'd40 : quarter_sine = 9'd244;
      7'd41 : quarter_sine = 9'd249;
      7'd42 : quarter_sine = 9'd255;
      7'd43 : quarter_sine = 9'd260;
      7'd44 : quarter_sine = 9'd265;
      7'd45 : quarter_sine = 9'd271;
      7'd46 : quarter_sine = 9'd276;
      7'd47 : quarter_sine = 9'd281;
      7'd48 : quarter_sine = 9'd286;
      7'd49 : quarter_sine = 9'd292;
      7'd50 : quarter_sine = 9'd297;
      7'd51 : quarter_sine = 9'd302;
      7'd52 : quarter_sine = 9'd307;
      7'd53 : quarter_sine = 9'd312;
      7'd54 : quarter_sine = 9'd317;
      7'd55 : quarter_sine = 9'd322;
      7'd56 : quarter_sine = 9'd327;
      7'd57 : quarter_sine = 9'd331;
      7'd58 : quarter_sine = 9'd336;
      7'd59 : quarter_sine = 9'd341;
      7'd60 : quarter_sine = 9'd345;
      7'd61 : quarter_sine = 9'd350;
      7'd62 : quarter_sine = 9'd355;
      7'd63 : quarter_sine = 9'd359;
      7'd64 : quarter_sine = 9'd364;
      7'd65 : quarter_sine = 9'd368;
      7'd66 : quarter_sine = 9'd372;
      7'd67 : quarter_sine = 9'd377;
      7'd68 : quarter_sine = 9'd381;
      7'd69 : quarter_sine = 9'd385;
      7'd70 : quarter_sine = 9'd389;
      7'd71 : quarter_sine = 9'd393;
      7'd72 : quarter_sine = 9'd397;
      7'd73 : quarter_sine = 9'd401;
      7'd74 : quarter_sine = 9'd405;
      7'd75 : quarter_sine = 9'd409;
      7'd76 : quarter_sine = 9'd412;
      7'd77 : quarter_sine = 9'd416;
      7'd78 : quarter_sine = 9'd420;
      7'd79 : quarter_sine = 9'd423;
      7'd80 : quarter_sine = 9'd427;
      7'd81 : quarter_sine = 9'd430;
      7'd82 : quarter_sine = 9'd433;
      7'd83 : quarter_sine = 9'd437;
      7'd84 : quarter_sine = 9'd440;
      7'd85 : quarter_sine = 9'd443;
      7'd86 : quarter_sine = 9'd446;
      7'd87 : quarter_sine = 9'd449;
      7'd88 : quarter_sine = 9'd452;
      7'd89 : quarter_sine = 9'd455;
      7'd90 : quarter_sine = 9'd458;
      7'd91 : quarter_sine = 9'd461;
      7'd92 : quarter_sine = 9'd463;
      7'd93 : quarter_sine = 9'd466;
      7'd94 : quarter_sine = 9'd468;
      7'd95 : quarter_sine = 9'd471;
      7'd96 : quarter_sine = 9'd473;
      7'd97 : quarter_sine = 9'd476;
      7'd98 : quarter_sine = 9'd478;
      7'd99 : quarter_sine = 9'd480;
      7'd100: quarter_sine = 9'd482;
      7'd101: quarter_sine = 9'd484;
      7'd102: quarter_sine = 9'd486;
      7'd103: quarter_sine = 9'd488;
      7'd104: quarter_sine = 9'd490;
      7'd105: quarter_sine = 9'd492;
      7'd106: quarter_sine = 9'd493;
      7'd107: quarter_sine = 9'd495;
      7'd108: quarter_sine = 9'd496;
      7'd109: quarter_sine = 9'd498;
      7'd110: quarter_sine = 9'd499;
      7'd111: quarter_sine = 9'd501;
      7'd112: quarter_sine = 9'd502;
      7'd113: quarter_sine = 9'd503;
      7'd114: quarter_sine = 9'd504;
      7'd115: quarter_sine = 9'd505;
      7'd116: quarter_sine = 9'd506;
      7'd117: quarter_sine = 9'd507;
      7'd118: quarter_sine = 9'd508;
      7'd119: quarter_sine = 9'd508;
      7'd120: quarter_sine = 9'd509;
      7'd121: quarter_sine = 9'd509;
      7'd122: quarter_sine = 9'd510;
      7'd123: quarter_sine = 9'd510;
      7'd124: quarter_sine = 9'd511;
      7'd125: quarter_sine = 9'd511;
      7'd126: quarter_sine = 9'd511;
      default: quarter_sine = 9'd511;
    endcase
  endfunction

  // First 32 entries of the BT = 0.3 frequency pulse; the pulse is
  // symmetric, so entry 32 + s equals entry 15 - s.
  function automatic logic [7:0] pulse_value(input logic [4:0] position);
    case (position)
      5'd0 : pulse_value = 8'd4;
      5'd1 : pulse_value = 8'd5;
      5'd2 : pulse_value = 8'd7;
      5'd3 : pulse_value = 8'd10;
      5'd4 : pulse_value = 8'd13;
      5'd5 : pulse_value = 8'd18;
      5'd6 : pulse_value = 8'd23;
      5'd7 : pulse_value = 8'd29;
      5'd8 : pulse_value = 8'd37;
      5'd9 : pulse_value = 8'd46;
      5'd10: pulse_value = 8'd56;
      5'd11: pulse_value = 8'd67;
      5'd12: pulse_value = 8'd79;
      5'd13: pulse_value = 8'd92;
      5'd14: pulse_value = 8'd105;
      5'd15: pulse_value = 8'd119;
      5'd16: pulse_value = 8'd132;
      5'd17: pulse_value = 8'd145;
      5'd18: pulse_value = 8'd157;
      5'd19: pulse_value = 8'd167;
      5'd20: pulse_value = 8'd176;
      5'd21: pulse_value = 8'd183;
      5'd22: pulse_value = 8'd188;
      5'd23: pulse_value = 8'd190;
      5'd24: pulse_value = 8'd190;
      5'd25: pulse_value = 8'd188;
      5'd26: pulse_value = 8'd183;
      5'd27: pulse_value = 8'd176;
      5'd28: pulse_value = 8'd167;
      5'd29: pulse_value = 8'd157;
      5'd30: pulse_value = 8'd145;
      default: pulse_value = 8'd132;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Symbol handshake
  // ------------------------------------------------------------------

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (symbol_toggle),
    .sync_out (toggle_synced)
  );

  // A core reset returns the core's toggle to 0, so the seen copy
  // follows the synchronizer without acting until the reset ends.
  assign bit_arrived = (toggle_synced != toggle_seen) & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen  <= 1'b0;
      next_bit     <= 1'b0;
      symbol_ready <= 1'b0;
    end else begin
      toggle_seen  <= toggle_synced;
      symbol_ready <= ~stop;
      if (bit_arrived) begin
        next_bit <= symbol_bit;
      end
    end
  end

  // ------------------------------------------------------------------
  // Symbol timing
  // ------------------------------------------------------------------

  // A segment lasts 2^(d-2) cycles, a symbol 16 segments
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      count_mask[k] = (k + 2 < 32'(decim));
    end
  end

  assign segment_end  = &(count | ~count_mask);
  assign period_end   = segment_end & (segment == 4'd15);
  assign burst_end    = period_end & (period == LAST_PERIOD);
  assign next_is_data = (period < LAST_DATA_PERIOD);

  // Pads are zero bits, precoded like data
  assign next_symbol_bit = next_is_data & next_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      period         <= '0;
      segment        <= '0;
      count          <= '0;
      history        <= '0;
      previous_bit   <= 1'b0;
      symbol_request <= 1'b0;
      burst_ended    <= 1'b0;
    end else if (stop) begin
      active         <= 1'b0;
      symbol_request <= 1'b0;
      burst_ended    <= 1'b0;
    end else if (!active) begin
      burst_ended <= 1'b0;
      if (burst_ended) begin
        symbol_request <= ~symbol_request;
      end
      if (bit_arrived) begin
        active       <= 1'b1;
        period       <= '0;
        segment      <= '0;
        count        <= '0;
        history      <= '0;
        previous_bit <= 1'b0;
      end
    end else begin
      count <= segment_end ? 8'd0 : count + 8'd1;
      if (segment_end) begin
        segment <= segment + 4'd1;
      end
      if (period_end) begin
        period       <= period + 7'd1;
        history      <= {history[1:0], next_symbol_bit ^ previous_bit};
        previous_bit <= next_symbol_bit;
      end
      if (period_end & (period <= LAST_DATA_REQUEST)) begin
        symbol_request <= ~symbol_request;
      end
      // The closing request leaves with the last sample, so the core
      // sees the end only once fe_tx_valid has fallen
      if (burst_end) begin
        active      <= 1'b0;
        burst_ended <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frequency and phase
  // ------------------------------------------------------------------

  // history[0] is the newest pseudo-symbol, 1 meaning -1
  assign pulse_early  = pulse_value({1'b0, segment});
  assign pulse_middle = pulse_value({1'b1, segment});
  assign pulse_late   = pulse_value({1'b0, ~segment});

  always_comb begin
    frequency = '0;
    frequency = history[0] ? frequency - 11'(pulse_early)  : frequency + 11'(pulse_early);
    frequency = history[1] ? frequency - 11'(pulse_middle) : frequency + 11'(pulse_middle);
    frequency = history[2] ? frequency - 11'(pulse_late)   : frequency + 11'(pulse_late);
  end

  // One segment adds 4 * frequency in units of 2^-16 turn, spread
  // evenly over its 2^(d-2) cycles with 8 fraction bits
  assign frequency_wide = {{13{frequency[10]}}, frequency};

  always_comb begin
    case (decim)
      4'd2:    increment = frequency_wide << 10;
      4'd3:    increment = frequency_wide << 9;
      4'd4:    increment = frequency_wide << 8;
      4'd5:    increment = frequency_wide << 7;
      4'd6:    increment = frequency_wide << 6;
      4'd7:    increment = frequency_wide << 5;
      4'd8:    increment = frequency_wide << 4;
      4'd9:    increment = frequency_wide << 3;
      default: increment = frequency_wide << 2;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (!active) begin
      phase <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  // ------------------------------------------------------------------
  // Sine, cosine and ramp
  // ------------------------------------------------------------------

  assign quadrant    = phase[23:22];
  assign table_index = phase[21:15];
  assign rising      = quarter_sine(table_index);
  assign falling     = quarter_sine(~table_index);

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_magnitude = falling;
        sine_magnitude   = rising;
      end
      2'd1: begin
        cosine_magnitude = rising;
        sine_magnitude   = falling;
      end
      2'd2: begin
        cosine_magnitude = falling;
        sine_magnitude   = rising;
      end
      default: begin
        cosine_magnitude = rising;
        sine_magnitude   = falling;
      end
    endcase
  end

  assign cosine_negative = (quadrant == 2'd1) | (quadrant == 2'd2);
  assign sine_negative   = quadrant[1];

  // Amplitude in sixteenths rises over the first symbol period and
  // falls over the last
  always_comb begin
    if (period == 7'd0) begin
      level = {1'b0, segment} + 5'd1;
    end else if (period == LAST_PERIOD) begin
      level = 5'd16 - {1'b0, segment};
    end else begin
      level = 5'd16;
    end
  end

  assign cosine_product = cosine_magnitude * level;
  assign sine_product   = sine_magnitude * level;
  assign cosine_scaled  = 10'(cosine_product >> 4);
  assign sine_scaled    = 10'(sine_product >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_i     <= '0;
      tx_q     <= '0;
      tx_valid <= 1'b0;
    end else if (stop | ~active) begin
      tx_i     <= '0;
      tx_q     <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_i     <= cosine_negative ? -cosine_scaled : cosine_scaled;
      tx_q     <= sine_negative ? -sine_scaled : sine_scaled;
      tx_valid <= 1'b1;
    end
  end

endmodule
