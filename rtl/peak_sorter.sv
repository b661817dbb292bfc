// ------------------------------------------------------------------
// peak_sorter.sv  best four candidates and the found decision
// ------------------------------------------------------------------

module peak_sorter #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    clear,
  input  logic [5:0]              first_bin,
  input  logic [5:0]              last_bin,
  input  logic [7:0]              threshold,

  input  logic                    group_valid,
  input  logic                    group_final,
  input  logic [LANES-1:0][17:0]  lane_metric,

  output logic                    done,
  output logic                    found,
  output logic [3:0][31:0]        candidate
);

  localparam int INDEX_BITS = $clog2(LANES);
  localparam int SLOTS      = 2 ** INDEX_BITS;

  // ------------------------------------------------------------------
  // Lane scan
  // ------------------------------------------------------------------

  logic                   scanning;
  logic                   scan_final;
  logic [INDEX_BITS-1:0]  scan_index;
  logic [6:0]             group_bin;
  logic [6:0]             group_offset;
  logic [6:0]             scan_bin;
  logic                   scan_last;
  logic [SLOTS-1:0][17:0] slot_metric;

  // Pad the lanes with zero metrics up to a power of two, so that no
  // value of the scan index reads past the last lane.
  assign slot_metric = (SLOTS * 18)'(lane_metric);

  assign scan_bin  = group_bin + 7'(scan_index);
  assign scan_last = scan_index == INDEX_BITS'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning     <= 1'b0;
      scan_final   <= 1'b0;
      scan_index   <= '0;
      group_bin    <= '0;
      group_offset <= '0;
    end else if (clear) begin
      scanning     <= 1'b0;
      scan_final   <= 1'b0;
      scan_index   <= '0;
      group_bin    <= {1'b0, first_bin};
      group_offset <= '0;
    end else if (group_valid) begin
      scanning     <= 1'b1;
      scan_final   <= group_final;
      scan_index   <= '0;
    end else if (scanning) begin
      scan_index <= scan_index + 1'b1;
      if (scan_last) begin
        scanning <= 1'b0;
        if (group_offset == 7'd95) begin
          group_offset <= '0;
          group_bin    <= group_bin + 7'(LANES);
        end else begin
          group_offset <= group_offset + 7'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Candidate register
  // ------------------------------------------------------------------

  // Keys hold {metric, ~bin, ~offset}: inverting the fields orders
  // lower bins and offsets first, as 63 - bin and 95 - offset do.
  logic        entry_valid;
  logic [30:0] entry_key;
  logic        last_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      last_entry  <= 1'b0;
    end else begin
      entry_valid <= scanning & (scan_bin <= {1'b0, last_bin});
      last_entry  <= scanning & scan_last & scan_final;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      entry_key <= {slot_metric[scan_index], ~scan_bin[5:0], ~group_offset};
    end
  end

  // ------------------------------------------------------------------
  // Best four, count and sum
  // ------------------------------------------------------------------

  logic [3:0][30:0] best_key;
  logic [3:0]       greater;
  logic [30:0]      total;
  logic [31:0]      left_product;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      greater[k] = entry_key > best_key[k];
    end
  end

  // The list is sorted, so greater is a thermometer code and each
  // entry takes the new key, its upper neighbour, or stays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
    end else if (clear) begin
      best_key <= '0;
    end else if (entry_valid) begin
      best_key[0] <= greater[0] ? entry_key : best_key[0];
      for (int k = 1; k < 4; k++) begin
        if (greater[k - 1]) begin
          best_key[k] <= best_key[k - 1];
        end else if (greater[k]) begin
          best_key[k] <= entry_key;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Threshold test, 4 best count >= threshold sum, shift and add
  // ------------------------------------------------------------------

  logic        multiplying;
  logic [3:0]  step;
  logic        comparing;
  logic [17:0] best_metric;
  logic [18:0] left_sum;
  logic [39:0] right_product;
  logic [31:0] right_sum;

  assign best_metric = best_key[0][30:13];
  assign left_sum    = left_product[31:13] + (left_product[0] ? {1'b0, best_metric} : 19'd0);
  assign right_sum   = right_product[39:8] + (right_product[0] ? {1'b0, total} : 32'd0);

  // left_product holds the metric count in its low bits until the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_product  <= '0;
      right_product <= '0;
      total         <= '0;
      multiplying   <= 1'b0;
      comparing     <= 1'b0;
      step          <= '0;
    end else if (clear) begin
      left_product  <= '0;
      right_product <= '0;
      total         <= '0;
      multiplying   <= 1'b0;
      comparing     <= 1'b0;
      step          <= '0;
    end else begin
      if (entry_valid) begin
        left_product <= left_product + 32'd1;
        total        <= total + 31'(entry_key[30:13]);
      end

      if (last_entry) begin
        right_product <= {32'd0, threshold};
        multiplying   <= 1'b1;
        step          <= '0;
      end

      if (multiplying) begin
        left_product <= {1'b0, left_sum, left_product[12:1]};
        if (step < 4'd8) begin
          right_product <= {1'b0, right_sum, right_product[7:1]};
        end
        step        <= step + 4'd1;
        multiplying <= step != 4'd12;
      end

      comparing <= multiplying & (step == 4'd12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done  <= 1'b0;
      found <= 1'b0;
    end else begin
      done  <= comparing;
      found <= {8'd0, left_product[30:0], 2'b00} >= {1'b0, right_product};
    end
  end

  // ------------------------------------------------------------------
  // Candidate words {metric, offset, bin, 0}
  // ------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = {best_key[k][30:13], ~best_key[k][6:0], ~best_key[k][12:7], 1'b0};
    end
  end

endmodule
