// ------------------------------------------------------------------
// fellhorn_mdm.sv  telegram-splitting baseband modem, top level
// ------------------------------------------------------------------

module fellhorn_mdm #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [11:0] fe_rx_i,
  input  logic [11:0] fe_rx_q,
  input  logic        fe_rx_valid,
  output logic [9:0]  fe_tx_i,
  output logic [9:0]  fe_tx_q,
  output logic        fe_tx_valid,
  output logic        fe_rx_on,
  output logic        fe_tx_on,
  output logic [7:0]  fe_channel,
  output logic        fe_retune,

  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [31:0] host_s_axis_tdata,
  input  logic        host_s_axis_tvalid,
  input  logic        host_s_axis_tlast,
  output logic        host_s_axis_tready,
  output logic [31:0] host_m_axis_tdata,
  output logic        host_m_axis_tvalid,
  output logic        host_m_axis_tlast,
  input  logic        host_m_axis_tready,

  output logic        mcu_wake,
  output logic        mcu_irq
);

  // Resets
  logic        core_rst_n;
  logic        fe_rst_n;
  logic        host_rst_n;
  logic        bridge_rst_pin_n;
  logic        core_bridge_rst_n;
  logic        host_bridge_rst_n;
  logic        core_reset_fe_n;
  logic        core_reset_fe;
  logic        fe_reset_core;
  logic        host_reset_core;

  // Region clocks
  logic        capture_enable;
  logic        correlator_enable;
  logic        detector_enable;
  logic        decoder_enable;
  logic        transmit_enable;
  logic        gclk_capture;
  logic        gclk_correlator;
  logic        gclk_detector;
  logic        gclk_decoder;
  logic        gclk_transmit;

  // Host bridge
  logic        ingress_valid;
  logic [31:0] ingress_data;
  logic        ingress_last;
  logic        ingress_ready;
  logic [6:0]  egress_free;
  logic        egress_write;
  logic [31:0] egress_data;
  logic        egress_last;

  // Configuration bus
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [23:0] cfg_wdata;
  logic [5:0]  search_first;
  logic [6:0]  search_count;
  logic [7:0]  detect_threshold;
  logic [7:0]  jam_threshold;
  logic [3:0]  llr_shift;
  logic [2:0]  track_gain;

  // Front end
  logic [31:0] sample_data;
  logic        sample_toggle;
  logic [7:0]  ctl_channel;
  logic        ctl_rx_on;
  logic        ctl_tx_on;
  logic [3:0]  ctl_decim;
  logic        ctl_retune;
  logic        ctl_toggle;
  logic        tx_symbol_bit;
  logic        tx_symbol_toggle;
  logic        tx_symbol_request;
  logic        tx_symbol_ready;

  // Capture
  logic        window_open;
  logic        window_closed;
  logic        cap_job_valid;
  logic        cap_job_buffer;
  logic        cap_job_overrun;
  logic [31:0] cap_job_window_start;
  logic        cap_job_ready;
  logic        srch_rd_en;
  logic        srch_rd_buffer;
  logic [8:0]  srch_rd_addr;
  logic [31:0] srch_rd_data;
  logic        det_rd_en;
  logic        det_rd_buffer;
  logic [8:0]  det_rd_addr;
  logic [31:0] det_rd_data;
  logic        det_release;
  logic        det_release_buffer;
  logic        window_busy;
  logic        capture_busy;

  // Correlator bank
  logic        job_valid;
  logic        job_buffer;
  logic        job_found;
  logic        job_overrun;
  logic [6:0]  job_offset;
  logic [5:0]  job_bin;
  logic [31:0] job_window_start;
  logic [31:0] job_cand0;
  logic [31:0] job_cand1;
  logic [31:0] job_cand2;
  logic [31:0] job_cand3;
  logic [17:0] job_search_cycles;
  logic        job_ready;
  logic        correlator_busy;

  // Detector
  logic        rx_start;
  logic        burst_valid;
  logic        burst_erased;
  logic        burst_ready;
  logic        llr_valid;
  logic [7:0]  llr;
  logic        llr_ready;
  logic        result_valid;
  logic        result_found;
  logic        result_jammed;
  logic        result_erased;
  logic        result_overrun;
  logic [15:0] result_phase;
  logic [15:0] result_frequency;
  logic [31:0] result_cand0;
  logic [31:0] result_cand1;
  logic [31:0] result_cand2;
  logic [31:0] result_cand3;
  logic [17:0] result_search_cycles;
  logic        result_ready;
  logic        detector_busy;

  // Decoder
  logic [6:0]  rx_telegram_length;
  logic        decode_start;
  logic [7:0]  bursts_combined;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_ready;
  logic        decode_done;
  logic [7:0]  combine_word_cycles;
  logic        decoder_busy;

  // Transmit
  logic        store_write;
  logic [6:0]  store_address;
  logic [7:0]  store_data;
  logic        encode_start;
  logic [6:0]  tx_telegram_length;
  logic        encode_done;
  logic        burst_start;
  logic [7:0]  burst_index;
  logic        burst_done;
  logic        burst_lost;
  logic        transmit_busy;

  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_fe_reset_sync (
    .clk         (clk_fe),
    .async_rst_n (rst_fe_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fe_rst_n)
  );

  reset_sync u_host_reset_sync (
    .clk         (clk_host),
    .async_rst_n (rst_host_n),
    .test_mode   (test_mode),
    .sync_rst_n  (host_rst_n)
  );

  // The stream FIFOs reset with either domain and release on each side
  // through that side's own synchronizer
  assign bridge_rst_pin_n = rst_core_n & rst_host_n;

  reset_sync u_core_bridge_reset_sync (
    .clk         (clk_core),
    .async_rst_n (bridge_rst_pin_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_bridge_rst_n)
  );

  reset_sync u_host_bridge_reset_sync (
    .clk         (clk_host),
    .async_rst_n (bridge_rst_pin_n),
    .test_mode   (test_mode),
    .sync_rst_n  (host_bridge_rst_n)
  );

  // The core reset reaches the front end at once and is released on
  // clk_fe, so that stop is high before the toggle that the reset
  // clears can pass its synchronizer. The core sees the front-end
  // reset as a level.
  reset_sync u_core_reset_fe_sync (
    .clk         (clk_fe),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_fe_n)
  );

  assign core_reset_fe = ~core_reset_fe_n;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fe_reset_in_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (~fe_rst_n),
    .sync_out (fe_reset_core)
  );

  // ----------------------------------------------------------------
  // Region clock gates
  // ----------------------------------------------------------------

  clock_gate gate_capture (
    .clk         (clk_core),
    .enable      (capture_enable),
    .scan_enable (scan_en),
    .gated_clk   (gclk_capture)
  );

  clock_gate gate_correlator (
    .clk         (clk_core),
    .enable      (correlator_enable),
    .scan_enable (scan_en),
    .gated_clk   (gclk_correlator)
  );

  clock_gate gate_detector (
    .clk         (clk_core),
    .enable      (detector_enable),
    .scan_enable (scan_en),
    .gated_clk   (gclk_detector)
  );

  clock_gate gate_decoder (
    .clk         (clk_core),
    .enable      (decoder_enable),
    .scan_enable (scan_en),
    .gated_clk   (gclk_decoder)
  );

  clock_gate gate_transmit (
    .clk         (clk_core),
    .enable      (transmit_enable),
    .scan_enable (scan_en),
    .gated_clk   (gclk_transmit)
  );

  // ----------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------

  frontend u_frontend (
    .clk_fe            (clk_fe),
    .rst_n             (fe_rst_n),
    .scan_enable       (scan_en),
    .core_reset_fe     (core_reset_fe),
    .fe_rx_i           (fe_rx_i),
    .fe_rx_q           (fe_rx_q),
    .fe_rx_valid       (fe_rx_valid),
    .fe_tx_i           (fe_tx_i),
    .fe_tx_q           (fe_tx_q),
    .fe_tx_valid       (fe_tx_valid),
    .fe_rx_on          (fe_rx_on),
    .fe_tx_on          (fe_tx_on),
    .fe_channel        (fe_channel),
    .fe_retune         (fe_retune),
    .sample_data       (sample_data),
    .sample_toggle     (sample_toggle),
    .ctl_channel       (ctl_channel),
    .ctl_rx_on         (ctl_rx_on),
    .ctl_tx_on         (ctl_tx_on),
    .ctl_decim         (ctl_decim),
    .ctl_retune        (ctl_retune),
    .ctl_toggle        (ctl_toggle),
    .tx_symbol_bit     (tx_symbol_bit),
    .tx_symbol_toggle  (tx_symbol_toggle),
    .tx_symbol_request (tx_symbol_request),
    .tx_symbol_ready   (tx_symbol_ready)
  );

  // ----------------------------------------------------------------
  // Capture region
  // ----------------------------------------------------------------

  capture u_capture (
    .clk                  (gclk_capture),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .fe_reset             (fe_reset_core),
    .region_enable        (capture_enable),
    .free_clock           (clk_core),
    .sample_data          (sample_data),
    .sample_toggle        (sample_toggle),
    .window_open          (window_open),
    .window_closed        (window_closed),
    /* verilator lint_off PINCONNECTEMPTY */
    .window_overrun       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .window_busy          (window_busy),
    .cap_job_valid        (cap_job_valid),
    .cap_job_buffer       (cap_job_buffer),
    .cap_job_overrun      (cap_job_overrun),
    .cap_job_window_start (cap_job_window_start),
    .cap_job_ready        (cap_job_ready),
    .srch_rd_en           (srch_rd_en),
    .srch_rd_buffer       (srch_rd_buffer),
    .srch_rd_addr         (srch_rd_addr),
    .srch_rd_data         (srch_rd_data),
    .det_rd_en            (det_rd_en),
    .det_rd_buffer        (det_rd_buffer),
    .det_rd_addr          (det_rd_addr),
    .det_rd_data          (det_rd_data),
    .det_release          (det_release),
    .det_release_buffer   (det_release_buffer),
    .busy                 (capture_busy)
  );

  // ----------------------------------------------------------------
  // Correlator region
  // ----------------------------------------------------------------

  correlator_bank #(
    .LANES (LANES)
  ) u_correlator (
    .clk                  (gclk_correlator),
    .rst_n                (core_rst_n),
    .region_enable        (correlator_enable),
    .free_clock           (clk_core),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cap_job_valid        (cap_job_valid),
    .cap_job_buffer       (cap_job_buffer),
    .cap_job_overrun      (cap_job_overrun),
    .cap_job_window_start (cap_job_window_start),
    .cap_job_ready        (cap_job_ready),
    .srch_rd_en           (srch_rd_en),
    .srch_rd_buffer       (srch_rd_buffer),
    .srch_rd_addr         (srch_rd_addr),
    .srch_rd_data         (srch_rd_data),
    .job_valid            (job_valid),
    .job_buffer           (job_buffer),
    .job_found            (job_found),
    .job_overrun          (job_overrun),
    .job_offset           (job_offset),
    .job_bin              (job_bin),
    .job_window_start     (job_window_start),
    .job_cand0            (job_cand0),
    .job_cand1            (job_cand1),
    .job_cand2            (job_cand2),
    .job_cand3            (job_cand3),
    .job_search_cycles    (job_search_cycles),
    .job_ready            (job_ready),
    .search_first         (search_first),
    .search_count         (search_count),
    .detect_threshold     (detect_threshold),
    .busy                 (correlator_busy)
  );

  // ----------------------------------------------------------------
  // Detector region
  // ----------------------------------------------------------------

  detector u_detector (
    .clk                  (gclk_detector),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .region_enable        (detector_enable),
    .free_clock           (clk_core),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .rx_start             (rx_start),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_buffer           (job_buffer),
    .job_found            (job_found),
    .job_overrun          (job_overrun),
    .job_offset           (job_offset),
    .job_bin              (job_bin),
    .job_window_start     (job_window_start),
    .job_cand0            (job_cand0),
    .job_cand1            (job_cand1),
    .job_cand2            (job_cand2),
    .job_cand3            (job_cand3),
    .job_search_cycles    (job_search_cycles),
    .det_rd_en            (det_rd_en),
    .det_rd_buffer        (det_rd_buffer),
    .det_rd_addr          (det_rd_addr),
    .det_rd_data          (det_rd_data),
    .det_release          (det_release),
    .det_release_buffer   (det_release_buffer),
    .burst_valid          (burst_valid),
    .burst_erased         (burst_erased),
    .burst_ready          (burst_ready),
    .llr_valid            (llr_valid),
    .llr                  (llr),
    .llr_ready            (llr_ready),
    .result_valid         (result_valid),
    .result_found         (result_found),
    .result_jammed        (result_jammed),
    .result_erased        (result_erased),
    .result_overrun       (result_overrun),
    .result_phase         (result_phase),
    .result_frequency     (result_frequency),
    .result_cand0         (result_cand0),
    .result_cand1         (result_cand1),
    .result_cand2         (result_cand2),
    .result_cand3         (result_cand3),
    .result_search_cycles (result_search_cycles),
    .result_ready         (result_ready),
    .jam_threshold        (jam_threshold),
    .llr_shift            (llr_shift),
    .track_gain           (track_gain),
    .busy                 (detector_busy)
  );

  // ----------------------------------------------------------------
  // Decoder region
  // ----------------------------------------------------------------

  decoder u_decoder (
    .clk                 (gclk_decoder),
    .rst_n               (core_rst_n),
    .region_enable       (decoder_enable),
    .free_clock          (clk_core),
    .rx_start            (rx_start),
    .telegram_length     (rx_telegram_length),
    .burst_valid         (burst_valid),
    .burst_erased        (burst_erased),
    .burst_ready         (burst_ready),
    .llr_valid           (llr_valid),
    .llr                 (llr),
    .llr_ready           (llr_ready),
    .decode_start        (decode_start),
    .bursts_combined     (bursts_combined),
    .byte_valid          (byte_valid),
    .byte_data           (byte_data),
    .byte_ready          (byte_ready),
    .decode_done         (decode_done),
    .combine_word_cycles (combine_word_cycles),
    .busy                (decoder_busy)
  );

  // ----------------------------------------------------------------
  // Transmit region
  // ----------------------------------------------------------------

  transmit u_transmit (
    .clk               (gclk_transmit),
    .rst_n             (core_rst_n),
    .region_enable     (transmit_enable),
    .free_clock        (clk_core),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_data        (store_data),
    .encode_start      (encode_start),
    .telegram_length   (tx_telegram_length),
    .encode_done       (encode_done),
    .burst_start       (burst_start),
    .burst_index       (burst_index),
    .burst_done        (burst_done),
    .burst_lost        (burst_lost),
    .tx_symbol_bit     (tx_symbol_bit),
    .tx_symbol_toggle  (tx_symbol_toggle),
    .tx_symbol_request (tx_symbol_request),
    .tx_symbol_ready   (tx_symbol_ready),
    .busy              (transmit_busy)
  );

  // ----------------------------------------------------------------
  // Control and host bridge
  // ----------------------------------------------------------------

  control u_control (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .host_reset           (host_reset_core),
    .fe_reset             (fe_reset_core),
    .ingress_valid        (ingress_valid),
    .ingress_data         (ingress_data),
    .ingress_last         (ingress_last),
    .ingress_ready        (ingress_ready),
    .egress_free          (egress_free),
    .egress_write         (egress_write),
    .egress_data          (egress_data),
    .egress_last          (egress_last),
    .capture_busy         (capture_busy),
    .correlator_busy      (correlator_busy),
    .detector_busy        (detector_busy),
    .decoder_busy         (decoder_busy),
    .transmit_busy        (transmit_busy),
    .window_busy          (window_busy),
    .cap_job_valid        (cap_job_valid),
    .job_valid            (job_valid),
    .burst_valid          (burst_valid),
    .llr_valid            (llr_valid),
    .capture_enable       (capture_enable),
    .correlator_enable    (correlator_enable),
    .detector_enable      (detector_enable),
    .decoder_enable       (decoder_enable),
    .transmit_enable      (transmit_enable),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .search_first         (search_first),
    .search_count         (search_count),
    .detect_threshold     (detect_threshold),
    .jam_threshold        (jam_threshold),
    .llr_shift            (llr_shift),
    .track_gain           (track_gain),
    .window_open          (window_open),
    .window_closed        (window_closed),
    .rx_start             (rx_start),
    .rx_telegram_length   (rx_telegram_length),
    .result_valid         (result_valid),
    .result_found         (result_found),
    .result_jammed        (result_jammed),
    .result_erased        (result_erased),
    .result_overrun       (result_overrun),
    .result_phase         (result_phase),
    .result_frequency     (result_frequency),
    .result_cand0         (result_cand0),
    .result_cand1         (result_cand1),
    .result_cand2         (result_cand2),
    .result_cand3         (result_cand3),
    .result_search_cycles (result_search_cycles),
    .result_ready         (result_ready),
    .decode_start         (decode_start),
    .bursts_combined      (bursts_combined),
    .byte_valid           (byte_valid),
    .byte_data            (byte_data),
    .byte_ready           (byte_ready),
    .decode_done          (decode_done),
    .combine_word_cycles  (combine_word_cycles),
    .store_write          (store_write),
    .store_address        (store_address),
    .store_data           (store_data),
    .encode_start         (encode_start),
    .tx_telegram_length   (tx_telegram_length),
    .encode_done          (encode_done),
    .burst_start          (burst_start),
    .burst_index          (burst_index),
    .burst_done           (burst_done),
    .burst_lost           (burst_lost),
    .ctl_channel          (ctl_channel),
    .ctl_rx_on            (ctl_rx_on),
    .ctl_tx_on            (ctl_tx_on),
    .ctl_decim            (ctl_decim),
    .ctl_retune           (ctl_retune),
    .ctl_toggle           (ctl_toggle),
    .mcu_irq              (mcu_irq),
    .mcu_wake             (mcu_wake)
  );

  host_bridge u_host_bridge (
    .clk_host           (clk_host),
    .host_rst_n         (host_rst_n),
    .host_bridge_rst_n  (host_bridge_rst_n),
    .scan_enable        (scan_en),
    .host_s_axis_tdata  (host_s_axis_tdata),
    .host_s_axis_tvalid (host_s_axis_tvalid),
    .host_s_axis_tlast  (host_s_axis_tlast),
    .host_s_axis_tready (host_s_axis_tready),
    .host_m_axis_tdata  (host_m_axis_tdata),
    .host_m_axis_tvalid (host_m_axis_tvalid),
    .host_m_axis_tlast  (host_m_axis_tlast),
    .host_m_axis_tready (host_m_axis_tready),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .core_bridge_rst_n  (core_bridge_rst_n),
    .gclk_decoder       (gclk_decoder),
    .host_reset_core    (host_reset_core),
    .ingress_valid      (ingress_valid),
    .ingress_data       (ingress_data),
    .ingress_last       (ingress_last),
    .ingress_ready      (ingress_ready),
    .egress_write       (egress_write),
    .egress_data        (egress_data),
    .egress_last        (egress_last),
    .egress_free        (egress_free)
  );

endmodule
