// ------------------------------------------------------------------
// correlator_lane.sv  one lane of the correlator bank
// ------------------------------------------------------------------

module correlator_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic               clk,

  // control for the sample arriving next cycle
  input  logic               next_pass_start,
  input  logic               next_tap_first,
  input  logic [5:0]         pass_bin,

  // sample, aligned with the lane's phase registers
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,

  // control delayed to the stage that uses it
  input  logic [1:0]         reference_quadrant,
  input  logic               segment_first,
  input  logic               segment_done,
  input  logic               segment_second,
  input  logic               offset_done,

  output logic [17:0]        metric
);

  // ------------------------------------------------------------------
  // Phase of the frequency hypothesis
  // ------------------------------------------------------------------

  logic [5:0]  bin;
  logic [5:0]  next_bin;
  logic [5:0]  bin_offset;
  logic [8:0]  offset_step;
  logic [8:0]  tap_step;
  logic [8:0]  base_phase;
  logic [8:0]  phase;
  logic [8:0]  next_base_phase;
  logic [8:0]  next_phase;

  assign next_bin    = pass_bin + 6'(LANE_INDEX);
  // bin - 32 as a 6-bit two's complement number
  assign bin_offset  = {~bin[5], bin[4:0]};
  assign offset_step = {{2{bin_offset[5]}}, bin_offset, 1'b0};
  assign tap_step    = {bin_offset[5], bin_offset, 2'b00};

  // Phases start at 4, half a sector, so that dropping the three
  // low bits rounds to the nearest 1/64 circle.
  always_comb begin
    next_base_phase = base_phase;
    next_phase      = phase + tap_step;
    if (next_pass_start) begin
      next_base_phase = 9'd4;
      next_phase      = 9'd4;
    end else if (next_tap_first) begin
      next_base_phase = base_phase + offset_step;
      next_phase      = base_phase + offset_step;
    end
  end

  always_ff @(posedge clk) begin
    if (next_pass_start) begin
      bin <= next_bin;
    end
  end

  always_ff @(posedge clk) begin
    base_phase <= next_base_phase;
    phase      <= next_phase;
  end

  // ------------------------------------------------------------------
  // Coefficients, round(127 cos) and round(127 sin) of 1/64 circle steps
  // ------------------------------------------------------------------

  logic [6:0] next_cosine;
  logic [6:0] next_sine;
  logic [6:0] cosine;
  logic [6:0] sine;
  logic [1:0] quadrant;

  always_comb begin
    unique case (next_phase[6:3])
      4'd0:    {next_cosine, next_sine} = {7'd127, 7'd0};
      4'd1:    {next_cosine, next_sine} = {7'd126, 7'd12};
      4'd2:    {next_cosine, next_sine} = {7'd125, 7'd25};
      4'd3:    {next_cosine, next_sine} = {7'd122, 7'd37};
      4'd4:    {next_cosine, next_sine} = {7'd117, 7'd49};
      4'd5:    {next_cosine, next_sine} = {7'd112, 7'd60};
      4'd6:    {next_cosine, next_sine} = {7'd106, 7'd71};
      4'd7:    {next_cosine, next_sine} = {7'd98,  7'd81};
      4'd8:    {next_cosine, next_sine} = {7'd90,  7'd90};
      4'd9:    {next_cosine, next_sine} = {7'd81,  7'd98};
      4'd10:   {next_cosine, next_sine} = {7'd71,  7'd106};
      4'd11:   {next_cosine, next_sine} = {7'd60,  7'd112};
      4'd12:   {next_cosine, next_sine} = {7'd49,  7'd117};
      4'd13:   {next_cosine, next_sine} = {7'd37,  7'd122};
      4'd14:   {next_cosine, next_sine} = {7'd25,  7'd125};
      default: {next_cosine, next_sine} = {7'd12,  7'd126};
    endcase
  end

  always_ff @(posedge clk) begin
    cosine   <= next_cosine;
    sine     <= next_sine;
    quadrant <= next_phase[8:7];
  end

  // ------------------------------------------------------------------
  // Fine rotation, (I + jQ)(C - jS)
  // ------------------------------------------------------------------

  logic signed [7:0]  cosine_signed;
  logic signed [7:0]  sine_signed;
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;
  logic [1:0]         quadrant_product;

  assign cosine_signed = signed'({1'b0, cosine});
  assign sine_signed   = signed'({1'b0, sine});

  always_ff @(posedge clk) begin
    product_ic       <= sample_i * cosine_signed;
    product_qs       <= sample_q * sine_signed;
    product_qc       <= sample_q * cosine_signed;
    product_is       <= sample_i * sine_signed;
    quadrant_product <= quadrant;
  end

  logic signed [23:0] sum_real;
  logic signed [23:0] sum_imag;
  logic signed [16:0] rotated_real;
  logic signed [16:0] rotated_imag;
  logic [1:0]         quadrant_rotated;

  assign sum_real = 24'(product_ic) + 24'(product_qs);
  assign sum_imag = 24'(product_qc) - 24'(product_is);

  // drop 7 bits, rounding towards minus infinity
  always_ff @(posedge clk) begin
    rotated_real     <= 17'(sum_real >>> 7);
    rotated_imag     <= 17'(sum_imag >>> 7);
    quadrant_rotated <= quadrant_product;
  end

  // ------------------------------------------------------------------
  // Quarter turns and segment accumulation
  // ------------------------------------------------------------------

  logic [1:0]         turn;
  logic signed [20:0] term_real;
  logic signed [20:0] term_imag;
  logic               negate_real;
  logic               negate_imag;
  logic signed [20:0] base_real;
  logic signed [20:0] base_imag;
  logic signed [20:0] accumulator_real;
  logic signed [20:0] accumulator_imag;

  // (u + jv)(-j)^turn: 0 (u, v), 1 (v, -u), 2 (-u, -v), 3 (-v, u)
  assign turn        = quadrant_rotated + reference_quadrant;
  assign term_real   = turn[0] ? 21'(rotated_imag) : 21'(rotated_real);
  assign term_imag   = turn[0] ? 21'(rotated_real) : 21'(rotated_imag);
  assign negate_real = turn[1];
  assign negate_imag = turn[1] ^ turn[0];
  assign base_real   = segment_first ? '0 : accumulator_real;
  assign base_imag   = segment_first ? '0 : accumulator_imag;

  always_ff @(posedge clk) begin
    accumulator_real <= base_real + (term_real ^ {21{negate_real}}) + 21'(negate_real);
    accumulator_imag <= base_imag + (term_imag ^ {21{negate_imag}}) + 21'(negate_imag);
  end

  // ------------------------------------------------------------------
  // Segment magnitude, max + min / 2
  // ------------------------------------------------------------------

  logic [19:0] absolute_real;
  logic [19:0] absolute_imag;
  logic [19:0] larger;
  logic [18:0] half_smaller;

  always_ff @(posedge clk) begin
    absolute_real <= accumulator_real[20] ? 20'(-accumulator_real) : 20'(accumulator_real);
    absolute_imag <= accumulator_imag[20] ? 20'(-accumulator_imag) : 20'(accumulator_imag);
  end

  always_ff @(posedge clk) begin
    if (absolute_real >= absolute_imag) begin
      larger       <= absolute_real;
      half_smaller <= absolute_imag[19:1];
    end else begin
      larger       <= absolute_imag;
      half_smaller <= absolute_real[19:1];
    end
  end

  // ------------------------------------------------------------------
  // Non-coherent sum and metric
  // ------------------------------------------------------------------

  logic [21:0] segment_sum;
  logic [21:0] sum_base;

  assign sum_base = segment_second ? segment_sum : '0;

  always_ff @(posedge clk) begin
    if (segment_done) begin
      segment_sum <= sum_base + 22'(larger) + 22'(half_smaller);
    end
  end

  always_ff @(posedge clk) begin
    if (offset_done) begin
      metric <= segment_sum[21] ? 18'h3FFFF : segment_sum[20:3];
    end
  end

endmodule
