// ------------------------------------------------------------------
// cordic.sv  iterative CORDIC for rotation and vectoring
// ------------------------------------------------------------------

module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic        [17:0] angle_in,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out,
  output logic        [17:0] angle_out,
  output logic               done
);

  localparam int STEPS = 14;

  logic               running;
  logic        [3:0]  step;
  logic               mode_vectoring;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [17:0] z;

  // ------------------------------------------------------------------
  // Quadrant fold at load
  // ------------------------------------------------------------------

  logic        [1:0]  quadrant;
  logic signed [19:0] x_load;
  logic signed [19:0] y_load;
  logic        [17:0] z_load;

  always_comb begin
    quadrant      = angle_in[17:16] + {1'b0, angle_in[15]};
    x_load        = x_in;
    y_load        = y_in;
    z_load        = angle_in - {quadrant, 16'h0000};
    if (vectoring) begin
      z_load = 18'h00000;
      if (x_in[19]) begin
        x_load = -x_in;
        y_load = -y_in;
        z_load = 18'h20000;
      end
    end else begin
      case (quadrant)
        2'd1: begin
          x_load = -y_in;
          y_load = x_in;
        end
        2'd2: begin
          x_load = -x_in;
          y_load = -y_in;
        end
        2'd3: begin
          x_load = y_in;
          y_load = -x_in;
        end
        default: begin
          x_load = x_in;
          y_load = y_in;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // One micro-rotation per cycle
  // ------------------------------------------------------------------

  logic        [17:0] arctangent;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               counterclockwise;

  // round(atan(2^-i) * 2^18 / (2 pi))
  always_comb begin
    case (step)
      4'd0:    arctangent = 18'd32768;
      4'd1:    arctangent = 18'd19344;
      4'd2:    arctangent = 18'd10221;
      4'd3:    arctangent = 18'd5188;
      4'd4:    arctangent = 18'd2604;
      4'd5:    arctangent = 18'd1303;
      4'd6:    arctangent = 18'd652;
      4'd7:    arctangent = 18'd326;
      4'd8:    arctangent = 18'd163;
      4'd9:    arctangent = 18'd81;
      4'd10:   arctangent = 18'd41;
      4'd11:   arctangent = 18'd20;
      4'd12:   arctangent = 18'd10;
      default: arctangent = 18'd5;
    endcase
  end

  assign x_shifted        = x >>> step;
  assign y_shifted        = y >>> step;
  assign counterclockwise = mode_vectoring ? y[19] : ~z[17];

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_load;
      y <= y_load;
      z <= z_load;
    end else if (running) begin
      if (counterclockwise) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  // ------------------------------------------------------------------
  // Step control
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      step           <= 4'd0;
      mode_vectoring <= 1'b0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running        <= 1'b1;
        step           <= 4'd0;
        mode_vectoring <= vectoring;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  assign x_out     = x;
  assign y_out     = y;
  assign angle_out = z;

endmodule
