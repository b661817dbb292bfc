// ------------------------------------------------------------------
// clock_controller.sv  enable registers of the five regional gates
// ------------------------------------------------------------------

module clock_controller (
  input  logic clk,
  input  logic rst_n,

  // Work inside the regions
  input  logic capture_busy,
  input  logic correlator_busy,
  input  logic detector_busy,
  input  logic decoder_busy,
  input  logic transmit_busy,

  // Valids between regions
  input  logic cap_job_valid,
  input  logic job_valid,
  input  logic burst_valid,
  input  logic llr_valid,

  // Requests from control
  input  logic receiving,
  input  logic window_request,
  input  logic cfg_request_correlator,
  input  logic cfg_request_detector,
  input  logic rx_start_request,
  input  logic decode_request,
  input  logic egress_request,
  input  logic store_request,
  input  logic transmit_request,

  // Gate enables
  output logic capture_enable,
  output logic correlator_enable,
  output logic detector_enable,
  output logic decoder_enable,
  output logic transmit_enable,

  // Regions that took a clock edge at the last rising edge
  output logic capture_ticked,
  output logic decoder_ticked,
  output logic transmit_ticked
);

  logic capture_next;
  logic correlator_next;
  logic detector_next;
  logic decoder_next;
  logic transmit_next;

  // ----------------------------------------------------------------
  // Next enables
  // ----------------------------------------------------------------

  // Search and detection read the capture buffers, so their work
  // keeps the capture clock on as well. The sample receiver counts
  // every decimated sample of a reception, so the capture clock stays
  // on for the whole reception.
  assign capture_next    = capture_busy | correlator_busy | detector_busy | receiving | window_request;
  assign correlator_next = correlator_busy | cap_job_valid | cfg_request_correlator;
  assign detector_next   = detector_busy | job_valid | cfg_request_detector | rx_start_request;
  assign decoder_next    = decoder_busy | burst_valid | llr_valid | rx_start_request
                         | decode_request | egress_request;
  assign transmit_next   = transmit_busy | store_request | transmit_request;

  // ----------------------------------------------------------------
  // Enable registers
  // ----------------------------------------------------------------

  // Each register drives its gate's GATE pin with no logic between.
  // Every region clock runs during the core reset, so that the regions'
  // flops see the reset at a clock edge in every simulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable    <= 1'b1;
      correlator_enable <= 1'b1;
      detector_enable   <= 1'b1;
      decoder_enable    <= 1'b1;
      transmit_enable   <= 1'b1;
    end else begin
      capture_enable    <= capture_next;
      correlator_enable <= correlator_next;
      detector_enable   <= detector_next;
      decoder_enable    <= decoder_next;
      transmit_enable   <= transmit_next;
    end
  end

  // A pulse from a region lasts until that region's next edge, so
  // control counts it only in the cycle after an edge of the region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_ticked  <= 1'b0;
      decoder_ticked  <= 1'b0;
      transmit_ticked <= 1'b0;
    end else begin
      capture_ticked  <= capture_enable;
      decoder_ticked  <= decoder_enable;
      transmit_ticked <= transmit_enable;
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // Each gate closes in the cycle after its region's last request. The
  // sampled rst_n keeps the edge that releases the reset out, because
  // the enables still load 1 there.
  /* verilator lint_off SYNCASYNCNET */
  property capture_stops;
    @(posedge clk) disable iff (!rst_n)
      rst_n && !(capture_busy | correlator_busy | detector_busy | receiving | window_request)
      |=> !capture_enable;
  endproperty

  property correlator_stops;
    @(posedge clk) disable iff (!rst_n)
      rst_n && !(correlator_busy | cap_job_valid | cfg_request_correlator) |=> !correlator_enable;
  endproperty

  property detector_stops;
    @(posedge clk) disable iff (!rst_n)
      rst_n && !(detector_busy | job_valid | cfg_request_detector | rx_start_request) |=> !detector_enable;
  endproperty

  property decoder_stops;
    @(posedge clk) disable iff (!rst_n)
      rst_n && !(decoder_busy | burst_valid | llr_valid | rx_start_request | decode_request | egress_request)
      |=> !decoder_enable;
  endproperty

  property transmit_stops;
    @(posedge clk) disable iff (!rst_n)
      rst_n && !(transmit_busy | store_request | transmit_request) |=> !transmit_enable;
  endproperty

  assert property (capture_stops)
    else $error("clock_controller: capture clock on with no request");

  assert property (correlator_stops)
    else $error("clock_controller: correlator clock on with no request");

  assert property (detector_stops)
    else $error("clock_controller: detector clock on with no request");

  assert property (decoder_stops)
    else $error("clock_controller: decoder clock on with no request");

  assert property (transmit_stops)
    else $error("clock_controller: transmit clock on with no request");
  /* verilator lint_on SYNCASYNCNET */

endmodule
