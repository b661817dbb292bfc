// ------------------------------------------------------------------
// control.sv  ungated control: packets, registers, schedule, clocks
// ------------------------------------------------------------------

module control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        host_reset,
  input  logic        fe_reset,

  // Host bridge, core side
  input  logic        ingress_valid,
  input  logic [31:0] ingress_data,
  input  logic        ingress_last,
  output logic        ingress_ready,
  input  logic [6:0]  egress_free,
  output logic        egress_write,
  output logic [31:0] egress_data,
  output logic        egress_last,

  // Region state
  input  logic        capture_busy,
  input  logic        correlator_busy,
  input  logic        detector_busy,
  input  logic        decoder_busy,
  input  logic        transmit_busy,
  input  logic        window_busy,
  input  logic        cap_job_valid,
  input  logic        job_valid,
  input  logic        burst_valid,
  input  logic        llr_valid,

  // Gate enables
  output logic        capture_enable,
  output logic        correlator_enable,
  output logic        detector_enable,
  output logic        decoder_enable,
  output logic        transmit_enable,

  // Configuration bus
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [23:0] cfg_wdata,
  input  logic [5:0]  search_first,
  input  logic [6:0]  search_count,
  input  logic [7:0]  detect_threshold,
  input  logic [7:0]  jam_threshold,
  input  logic [3:0]  llr_shift,
  input  logic [2:0]  track_gain,

  // Capture
  output logic        window_open,
  input  logic        window_closed,

  // Detector and decoder
  output logic        rx_start,
  output logic [6:0]  rx_telegram_length,
  input  logic        result_valid,
  input  logic        result_found,
  input  logic        result_jammed,
  input  logic        result_erased,
  input  logic        result_overrun,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_frequency,
  input  logic [31:0] result_cand0,
  input  logic [31:0] result_cand1,
  input  logic [31:0] result_cand2,
  input  logic [31:0] result_cand3,
  input  logic [17:0] result_search_cycles,
  output logic        result_ready,
  output logic        decode_start,
  input  logic [7:0]  bursts_combined,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,
  input  logic        decode_done,
  input  logic [7:0]  combine_word_cycles,

  // Transmit
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [7:0]  store_data,
  output logic        encode_start,
  output logic [6:0]  tx_telegram_length,
  input  logic        encode_done,
  output logic        burst_start,
  output logic [7:0]  burst_index,
  input  logic        burst_done,
  input  logic        burst_lost,

  // Front end
  output logic [7:0]  ctl_channel,
  output logic        ctl_rx_on,
  output logic        ctl_tx_on,
  output logic [3:0]  ctl_decim,
  output logic        ctl_retune,
  output logic        ctl_toggle,

  // MCU
  output logic        mcu_irq,
  output logic        mcu_wake
);

  logic        register_write;
  logic [2:0]  register_address;
  logic [16:0] register_data;
  logic [23:0] read_value;
  logic [3:0]  decim;
  logic [16:0] rx_gap;
  logic [16:0] tx_gap;
  logic [3:0]  irq_set;

  logic        cfg_request_correlator;
  logic        cfg_request_detector;
  logic        store_request;

  logic        read_pending;
  logic [4:0]  read_count;
  logic [3:0]  read_index;
  logic [7:0]  read_register;
  logic        read_done;

  logic        rx_active;
  logic        receiving;
  logic        tx_active;
  logic        rx_command;
  logic        tx_command;
  logic [7:0]  command_count;
  logic [6:0]  command_length;
  logic [7:0]  command_base;
  logic [7:0]  command_step;
  logic [7:0]  rx_base;
  logic [7:0]  rx_step;
  logic [7:0]  reports_done;

  logic        bad_packet;
  logic        upload_rejected;
  logic        start_rejected;
  logic        tx_done;
  logic        fe_abort;

  logic        window_request;
  logic        rx_start_request;
  logic        decode_request;
  logic        transmit_request;
  logic        egress_request;
  logic        capture_ticked;
  logic        decoder_ticked;
  logic        transmit_ticked;

  // ----------------------------------------------------------------
  // Ingress packets
  // ----------------------------------------------------------------

  packet_parser u_parser (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .flush                  (host_reset),
    .scan_enable            (scan_enable),
    .ingress_valid          (ingress_valid),
    .ingress_data           (ingress_data),
    .ingress_last           (ingress_last),
    .ingress_ready          (ingress_ready),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_data          (register_data),
    .correlator_enable      (correlator_enable),
    .detector_enable        (detector_enable),
    .cfg_request_correlator (cfg_request_correlator),
    .cfg_request_detector   (cfg_request_detector),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .transmit_enable        (transmit_enable),
    .store_request          (store_request),
    .store_write            (store_write),
    .store_address          (store_address),
    .store_data             (store_data),
    .telegram_length        (tx_telegram_length),
    .read_pending           (read_pending),
    .read_count             (read_count),
    .read_index             (read_index),
    .read_register          (read_register),
    .read_done              (read_done),
    .rx_active              (rx_active),
    .tx_active              (tx_active),
    .rx_command             (rx_command),
    .tx_command             (tx_command),
    .command_count          (command_count),
    .command_length         (command_length),
    .command_base           (command_base),
    .command_step           (command_step),
    .bad_packet             (bad_packet),
    .upload_rejected        (upload_rejected),
    .start_rejected         (start_rejected)
  );

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  control_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .write_enable     (register_write),
    .write_address    (register_address),
    .write_data       (register_data),
    .read_address     (read_register),
    .read_data        (read_value),
    .search_first     (search_first),
    .search_count     (search_count),
    .detect_threshold (detect_threshold),
    .jam_threshold    (jam_threshold),
    .llr_shift        (llr_shift),
    .track_gain       (track_gain),
    .decim            (decim),
    .rx_gap           (rx_gap),
    .tx_gap           (tx_gap),
    .irq_set          (irq_set),
    .egress_free      (egress_free),
    .mcu_irq          (mcu_irq),
    .mcu_wake         (mcu_wake)
  );

  // ----------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------

  burst_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .rx_command        (rx_command),
    .tx_command        (tx_command),
    .command_count     (command_count),
    .command_length    (command_length),
    .command_base      (command_base),
    .command_step      (command_step),
    .rx_gap            (rx_gap),
    .tx_gap            (tx_gap),
    .decim             (decim),
    .fe_reset          (fe_reset),
    .rx_active         (rx_active),
    .receiving         (receiving),
    .tx_active         (tx_active),
    .rx_length         (rx_telegram_length),
    .rx_base           (rx_base),
    .rx_step           (rx_step),
    .capture_enable    (capture_enable),
    .detector_enable   (detector_enable),
    .decoder_enable    (decoder_enable),
    .transmit_enable   (transmit_enable),
    .capture_ticked    (capture_ticked),
    .decoder_ticked    (decoder_ticked),
    .transmit_ticked   (transmit_ticked),
    .correlator_busy   (correlator_busy),
    .detector_busy     (detector_busy),
    .decoder_busy      (decoder_busy),
    .transmit_busy     (transmit_busy),
    .window_busy       (window_busy),
    .cap_job_valid     (cap_job_valid),
    .window_request    (window_request),
    .window_open       (window_open),
    .window_closed     (window_closed),
    .rx_start_request  (rx_start_request),
    .rx_start          (rx_start),
    .bursts_combined   (bursts_combined),
    .reports_done      (reports_done),
    .decode_request    (decode_request),
    .decode_start      (decode_start),
    .decode_done       (decode_done),
    .transmit_request  (transmit_request),
    .encode_start      (encode_start),
    .encode_done       (encode_done),
    .burst_start       (burst_start),
    .burst_index       (burst_index),
    .burst_done        (burst_done),
    .burst_lost        (burst_lost),
    .ctl_channel       (ctl_channel),
    .ctl_rx_on         (ctl_rx_on),
    .ctl_tx_on         (ctl_tx_on),
    .ctl_decim         (ctl_decim),
    .ctl_retune        (ctl_retune),
    .ctl_toggle        (ctl_toggle),
    .tx_done           (tx_done),
    .fe_abort          (fe_abort)
  );

  // ----------------------------------------------------------------
  // Egress packets
  // ----------------------------------------------------------------

  packet_builder u_builder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .flush                (host_reset),
    .scan_enable          (scan_enable),
    .decoder_enable       (decoder_enable),
    .detector_enable      (detector_enable),
    .egress_free          (egress_free),
    .egress_request       (egress_request),
    .egress_write         (egress_write),
    .egress_data          (egress_data),
    .egress_last          (egress_last),
    .read_pending         (read_pending),
    .read_count           (read_count),
    .read_index           (read_index),
    .read_register        (read_register),
    .read_value           (read_value),
    .read_done            (read_done),
    .rx_start             (rx_start),
    .rx_length            (rx_telegram_length),
    .rx_base              (rx_base),
    .rx_step              (rx_step),
    .bursts_combined      (bursts_combined),
    .combine_word_cycles  (combine_word_cycles),
    .reports_done         (reports_done),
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
    .byte_valid           (byte_valid),
    .byte_data            (byte_data),
    .byte_ready           (byte_ready),
    .event_set            ({fe_abort, bad_packet, start_rejected, upload_rejected, tx_done}),
    .irq_set              (irq_set)
  );

  // ----------------------------------------------------------------
  // Region clocks
  // ----------------------------------------------------------------

  clock_controller u_clocks (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .capture_busy           (capture_busy),
    .correlator_busy        (correlator_busy),
    .detector_busy          (detector_busy),
    .decoder_busy           (decoder_busy),
    .transmit_busy          (transmit_busy),
    .cap_job_valid          (cap_job_valid),
    .job_valid              (job_valid),
    .burst_valid            (burst_valid),
    .llr_valid              (llr_valid),
    .receiving              (receiving),
    .window_request         (window_request),
    .cfg_request_correlator (cfg_request_correlator),
    .cfg_request_detector   (cfg_request_detector),
    .rx_start_request       (rx_start_request),
    .decode_request         (decode_request),
    .egress_request         (egress_request),
    .store_request          (store_request),
    .transmit_request       (transmit_request),
    .capture_enable         (capture_enable),
    .correlator_enable      (correlator_enable),
    .detector_enable        (detector_enable),
    .decoder_enable         (decoder_enable),
    .transmit_enable        (transmit_enable),
    .capture_ticked         (capture_ticked),
    .decoder_ticked         (decoder_ticked),
    .transmit_ticked        (transmit_ticked)
  );

endmodule
