// ------------------------------------------------------------------
// fellhorn_mdm_tb.sv  self-checking testbench of the modem
// ------------------------------------------------------------------
`timescale 1ns/1ps

module fellhorn_mdm_tb;

  // ------------------------------------------------------------------
  // Case sizes and codes
  // ------------------------------------------------------------------
  localparam int INGRESS_DEPTH = 8192;
  localparam int EGRESS_DEPTH  = 16384;
  localparam int RADIO_DEPTH   = 1024;
  localparam int TX_DEPTH      = 65536;
  localparam int RX_DEPTH      = 131072;
  localparam int SEGMENT_DEPTH = 256;
  localparam int PACKET_DEPTH  = 4096;
  localparam int SETUP_DEPTH   = 32;

  localparam logic [7:0] OP_WORD          = 8'h01;
  localparam logic [7:0] OP_WAIT_PACKETS  = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLES   = 8'h03;
  localparam logic [7:0] OP_WAIT_SEGMENTS = 8'h04;
  localparam logic [7:0] OP_WAIT_STARTED  = 8'h05;
  localparam logic [7:0] OP_RESET         = 8'h06;
  localparam logic [7:0] OP_WAIT_WORDS    = 8'h07;
  localparam logic [7:0] OP_TREADY        = 8'h08;
  localparam logic [7:0] OP_EXPECT_PINS   = 8'h09;
  localparam logic [7:0] OP_WAIT_RADIO    = 8'h0A;
  localparam logic [7:0] OP_WAIT_IRQ      = 8'h0B;
  localparam logic [7:0] OP_RESET_TIMED   = 8'h0C;
  localparam logic [7:0] OP_EXPECT_IDLE   = 8'h0D;
  localparam logic [7:0] OP_END           = 8'h0F;

  localparam logic [15:0] FLAG_LAST      = 16'h0001;
  localparam logic [15:0] FLAG_FIGURES   = 16'h0002;
  localparam logic [15:0] FLAG_LOSABLE   = 16'h0004;
  localparam logic [15:0] FLAG_REPORT_P0 = 16'h0008;
  localparam logic [15:0] FLAG_PROTECTED = 16'h0010;

  localparam logic [7:0] RADIO_RETUNE = 8'h01;
  localparam logic [7:0] RADIO_RX_ON  = 8'h02;
  localparam logic [7:0] RADIO_RX_OFF = 8'h03;
  localparam logic [7:0] RADIO_TX_ON  = 8'h04;
  localparam logic [7:0] RADIO_TX_OFF = 8'h05;

  localparam int MAX_SEARCH_CYCLES  = 80000;
  localparam int MAX_COMBINE_CYCLES = 4;
  localparam int DRAIN_CYCLES       = 4000;
  localparam int CHANNEL_LEAD       = 12;
  localparam int ERROR_LIMIT        = 8;
  localparam int REGIONS            = 5;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------
  logic        clk_core;
  logic        rst_core_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        clk_fe;
  logic        rst_fe_n;
  logic [11:0] fe_rx_i;
  logic [11:0] fe_rx_q;
  logic        fe_rx_valid;
  logic [9:0]  fe_tx_i;
  logic [9:0]  fe_tx_q;
  logic        fe_tx_valid;
  logic        fe_rx_on;
  logic        fe_tx_on;
  logic [7:0]  fe_channel;
  logic        fe_retune;
  logic        clk_host;
  logic        rst_host_n;
  logic [31:0] host_s_axis_tdata;
  logic        host_s_axis_tvalid;
  logic        host_s_axis_tlast;
  logic        host_s_axis_tready;
  logic [31:0] host_m_axis_tdata;
  logic        host_m_axis_tvalid;
  logic        host_m_axis_tlast;
  logic        host_m_axis_tready;
  logic        mcu_wake;
  logic        mcu_irq;

  fellhorn_mdm dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .clk_fe             (clk_fe),
    .rst_fe_n           (rst_fe_n),
    .fe_rx_i            (fe_rx_i),
    .fe_rx_q            (fe_rx_q),
    .fe_rx_valid        (fe_rx_valid),
    .fe_tx_i            (fe_tx_i),
    .fe_tx_q            (fe_tx_q),
    .fe_tx_valid        (fe_tx_valid),
    .fe_rx_on           (fe_rx_on),
    .fe_tx_on           (fe_tx_on),
    .fe_channel         (fe_channel),
    .fe_retune          (fe_retune),
    .clk_host           (clk_host),
    .rst_host_n         (rst_host_n),
    .host_s_axis_tdata  (host_s_axis_tdata),
    .host_s_axis_tvalid (host_s_axis_tvalid),
    .host_s_axis_tlast  (host_s_axis_tlast),
    .host_s_axis_tready (host_s_axis_tready),
    .host_m_axis_tdata  (host_m_axis_tdata),
    .host_m_axis_tvalid (host_m_axis_tvalid),
    .host_m_axis_tlast  (host_m_axis_tlast),
    .host_m_axis_tready (host_m_axis_tready),
    .mcu_wake           (mcu_wake),
    .mcu_irq            (mcu_irq)
  );

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  // The ECO's cases are written into its copy of the sources
`ifndef CASES_FOLDER
  `define CASES_FOLDER "build/eco2/src/tests/cases"
`endif

  logic [47:0] ingress      [INGRESS_DEPTH];
  logic [47:0] egress       [EGRESS_DEPTH];
  logic [15:0] radio        [RADIO_DEPTH];
  logic [19:0] tx_expected  [TX_DEPTH];
  logic [23:0] rx_samples   [RX_DEPTH];
  logic [31:0] segment_hold [SEGMENT_DEPTH];
  logic [31:0] segment_gap  [SEGMENT_DEPTH];
  logic [31:0] setup        [SETUP_DEPTH];

  string test_name;
  real   core_period;
  int    ingress_count;
  int    egress_count;
  int    radio_count;
  int    tx_count;
  int    segment_count;
  int    segment_samples;
  int    sample_hold;
  int    settle_cycles;
  int    drop_mode;
  int    watchdog_us;
  int    tready_seed;
  int    print_figures;
  int    tx_gap_cycles;
  int    fe_access_cycles;
  int    minimum_drops;
  int    search_limit;
  int    drops_total;
  int    gap_samples;

  int    packet_start [PACKET_DEPTH];
  int    packet_total;

  int    error_count = 0;
  logic  verbose;

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  // egress ready pattern
  logic [31:0] lfsr;
  int          tready_mode;
  int          tready_limit;
  int          stretch;
  logic        ready_level;

  // egress monitor
  logic [31:0] packet_words [64];
  int          packet_length;
  int          packets_received;
  int          words_received;
  int          packet_index;
  int          reports_dropped;
  int          expect_seq;
  logic        seq_resync;
  logic        seq_restarted;
  logic        expect_close;
  logic        core_reset_seen;
  logic        offer_pending;
  logic [31:0] offer_data;
  logic        offer_last;
  int          search_cycles_max;
  int          combine_cycles_max;

  // host sequencer
  logic [47:0] command;
  int          command_index;
  int          wait_count;
  logic        waiting;
  int          reset_delay;
  int          reset_length;
  int          reset_domain;
  logic        reset_pending;
  logic        reset_active;
  logic        timed_go;
  logic        timed_seen;
  int          timed_domain;
  int          timed_delay;
  int          timed_length;
  int          timed_state;
  int          timed_count;
  logic        releasing;
  logic        host_held;
  logic        skip_packet;
  logic        finishing;
  int          drain_count;
  int          ingress_stalls;

  // idle spans of the region clocks
  logic [REGIONS-1:0] idle_regions;
  real                idle_from_ns;
  int                 region_edges       [REGIONS] = '{default: 0};
  int                 region_edges_start [REGIONS];

  // receive segments
  int          segments_started;
  int          segments_done;
  int          retunes_pending;
  int          settle_count;
  int          stream_count;
  int          access_count;
  int          sample_index;
  int          hold_count;
  logic        settling;
  logic        streaming;
  logic        retune_previous;
  logic        fe_was_reset;
  int          gap_wait;
  int          gap_left;
  logic        gap_drive;

  // radio control and transmit samples
  int          radio_index;
  int          tx_index;
  int          tx_burst_cycles;
  logic        tx_cut;
  int          cycles_since_retune;
  int          core_reset_cycles;
  logic        rx_on_previous;
  logic        tx_on_previous;
  logic        retune_seen_previous;
  logic [7:0]  channel_previous;
  int          channel_staged;
  logic        channel_reported;
  int          quiet_cycles;

  task automatic fail(input string message);
    if (error_count < ERROR_LIMIT)
      $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
    error_count++;
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.82;
    for (int i = 0; i < SETUP_DEPTH; i++)
      setup[i] = '0;
    $readmemh({`CASES_FOLDER, "/", test_name, "/setup.hex"}, setup);
    ingress_count    = int'(setup[0]);
    egress_count     = int'(setup[1]);
    radio_count      = int'(setup[2]);
    tx_count         = int'(setup[3]);
    segment_count    = int'(setup[4]);
    segment_samples  = int'(setup[5]);
    sample_hold      = int'(setup[6]);
    settle_cycles    = int'(setup[7]);
    drop_mode        = int'(setup[8]);
    watchdog_us      = int'(setup[9]);
    tready_seed      = int'(setup[10]);
    print_figures    = int'(setup[11]);
    tx_gap_cycles    = int'(setup[12]);
    fe_access_cycles = int'(setup[13]);
    tx_burst_cycles  = int'(setup[14]) > 0 ? int'(setup[14]) : 1;
    minimum_drops    = int'(setup[15]);
    search_limit     = int'(setup[16]) > 0 ? int'(setup[16]) : MAX_SEARCH_CYCLES;
    gap_samples      = int'(setup[17]);
    if (ingress_count == 0) begin
      $display("BENCH FAIL no case %s/%s", `CASES_FOLDER, test_name);
      $finish;
    end
    $readmemh({`CASES_FOLDER, "/", test_name, "/ingress.hex"}, ingress, 0, ingress_count - 1);
    if (egress_count > 0)
      $readmemh({`CASES_FOLDER, "/", test_name, "/egress.hex"}, egress, 0, egress_count - 1);
    if (radio_count > 0)
      $readmemh({`CASES_FOLDER, "/", test_name, "/radio.hex"}, radio, 0, radio_count - 1);
    if (tx_count > 0)
      $readmemh({`CASES_FOLDER, "/", test_name, "/tx.hex"}, tx_expected, 0, tx_count - 1);
    if (segment_count > 0) begin
      $readmemh({`CASES_FOLDER, "/", test_name, "/segments.hex"}, segment_hold, 0, segment_count - 1);
      for (int i = 0; i < segment_count; i++)
        segment_gap[i] = '0;
      if (gap_samples != 0)
        $readmemh({`CASES_FOLDER, "/", test_name, "/gaps.hex"}, segment_gap, 0, segment_count - 1);
      $readmemh({`CASES_FOLDER, "/", test_name, "/rx.hex"}, rx_samples, 0, segment_count * segment_samples - 1);
    end
    packet_total = 0;
    for (int i = 0; i < egress_count; i++) begin
      if (i == 0 || (egress[i - 1][47:32] & FLAG_LAST) != 0) begin
        packet_start[packet_total] = i;
        packet_total++;
      end
    end
    packet_start[packet_total] = egress_count;
    $display("case %s: %0d ingress entries, %0d expected packets, %0d radio events, %0d transmit samples, %0d segments",
             test_name, ingress_count, packet_total, radio_count, tx_count, segment_count);
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  localparam real FE_PERIOD   = 102.56;
  localparam real HOST_PERIOD = 31.25;

  initial begin
    clk_core = 1'b0;
    #1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #3.3;
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    clk_host = 1'b0;
    #2.1;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  // ------------------------------------------------------------------
  // Static inputs and power-on reset
  // ------------------------------------------------------------------
  logic core_reset_request;
  logic host_reset_request;
  logic fe_reset_request;
  logic [2:0] timed_request;
  logic started;

  assign test_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = 8'h00;

  initial begin
    started = 1'b0;
    #1500.7;
    started = 1'b1;
  end

  // Reset pins follow the requests of the host sequencer, so that a
  // reset starts and ends at a known point of the stimulus.
  assign rst_core_n = started && !core_reset_request && !timed_request[0];
  assign rst_host_n = started && !host_reset_request && !timed_request[1];
  assign rst_fe_n   = started && !fe_reset_request && !timed_request[2];

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------
  initial begin
    #1;
    if (watchdog_us <= 0)
      watchdog_us = 5000;
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL watchdog after %0d us: ingress entry %0d of %0d, packets %0d of %0d, radio events %0d of %0d, transmit samples %0d of %0d, segments %0d of %0d",
             watchdog_us, command_index, ingress_count, packet_index, packet_total, radio_index, radio_count,
             tx_index, tx_count, segments_done, segment_count);
    $finish;
  end

  // ------------------------------------------------------------------
  // Egress ready pattern
  // ------------------------------------------------------------------

  always @(posedge clk_host) begin
    if (!started) begin
      lfsr               = 32'hACE1_2468 ^ tready_seed;
      stretch            = 0;
      ready_level        = 1'b1;
      host_m_axis_tready <= 1'b0;
    end else begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      case (tready_mode)
        0: host_m_axis_tready <= 1'b1;
        1: begin
          // long random stretches low, short ones high
          if (stretch == 0) begin
            ready_level = !ready_level;
            if (ready_level)
              stretch = 16 + int'(lfsr[8:0]);
            else
              stretch = 500 + int'(lfsr[13:0]);
          end else begin
            stretch--;
          end
          host_m_axis_tready <= ready_level && lfsr[3];
        end
        2: host_m_axis_tready <= 1'b0;
        default: host_m_axis_tready <= (words_received < tready_limit);
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Egress monitor and scoreboard
  // ------------------------------------------------------------------

  function automatic string packet_name(input logic [7:0] kind);
    case (kind)
      8'h82:   return "CONFIG_DATA";
      8'h83:   return "BURST_REPORT";
      8'h84:   return "TELEGRAM";
      8'h85:   return "EVENT";
      default: return $sformatf("type %02h", kind);
    endcase
  endfunction

  // Field-level description of the first difference within one word
  function automatic string word_difference(input logic [7:0] kind, input int word,
                                            input logic [31:0] expected, input logic [31:0] got);
    if (word == 0)
      return $sformatf("header type/arg/seq/count expected %02h/%02h/%02h/%02h got %02h/%02h/%02h/%02h",
                       expected[31:24], expected[23:16], expected[15:8], expected[7:0],
                       got[31:24], got[23:16], got[15:8], got[7:0]);
    if (kind == 8'h83 && word == 1)
      return $sformatf("P0 found/jammed/erased/overrun expected %b%b%b%b got %b%b%b%b, channel expected %0d got %0d, dropped expected %0d got %0d",
                       expected[31], expected[30], expected[29], expected[28], got[31], got[30], got[29], got[28],
                       expected[23:16], got[23:16], expected[15:0], got[15:0]);
    if (kind == 8'h83 && word >= 2 && word <= 5)
      return $sformatf("P%0d candidate metric/offset/bin expected %0d/%0d/%0d got %0d/%0d/%0d", word - 1,
                       expected[31:14], expected[13:7], expected[6:1], got[31:14], got[13:7], got[6:1]);
    if (kind == 8'h83 && word == 6)
      return $sformatf("P5 phase/frequency expected %04h/%04h got %04h/%04h",
                       expected[31:16], expected[15:0], got[31:16], got[15:0]);
    if (kind == 8'h84 && word == 1)
      return $sformatf("bursts received/erased expected %0d/%0d got %0d/%0d",
                       expected[31:24], expected[23:16], got[31:24], got[23:16]);
    if (kind == 8'h84)
      return $sformatf("telegram bytes %0d..%0d expected %08h got %08h", 4 * (word - 2), 4 * (word - 2) + 3,
                       expected, got);
    if (kind == 8'h82)
      return $sformatf("register %02h expected %06h got %02h/%06h", expected[31:24], expected[23:0],
                       got[31:24], got[23:0]);
    return $sformatf("expected %08h got %08h", expected, got);
  endfunction

  // Bounds of the throughput word P6 of a report
  task automatic check_figures(input int packet, input logic overrun, input logic [31:0] got);
    int search_value;
    int combine_value;
    search_value = int'(got[31:14]);
    combine_value = int'(got[7:0]);
    if (got[13:8] != 6'd0)
      fail($sformatf("packet %0d BURST_REPORT P6 reserved bits %02h are not zero", packet, got[13:8]));
    if (overrun && search_value != 0)
      fail($sformatf("packet %0d BURST_REPORT P6 search_cycles expected 0 for an overrun got %0d", packet, search_value));
    if (!overrun && (search_value == 0 || search_value > search_limit))
      fail($sformatf("packet %0d BURST_REPORT P6 search_cycles %0d outside 1..%0d", packet, search_value, search_limit));
    if (combine_value > MAX_COMBINE_CYCLES)
      fail($sformatf("packet %0d BURST_REPORT P6 combine_word_cycles %0d above %0d", packet, combine_value, MAX_COMBINE_CYCLES));
    if (search_value > search_cycles_max)
      search_cycles_max = search_value;
    if (combine_value > combine_cycles_max)
      combine_cycles_max = combine_value;
  endtask

  // Compare one received packet with expected packet `index`
  task automatic compare_packet(input int index, input int dropped);
    int          first;
    int          length;
    logic [7:0]  kind;
    logic [31:0] expected;
    logic [15:0] flags;
    logic        overrun;
    first = packet_start[index];
    length = packet_start[index + 1] - first;
    kind = egress[first][31:24];
    overrun = 1'b0;
    if (packet_length != length) begin
      fail($sformatf("packet %0d (%s arg %0d): length expected %0d words got %0d, %s", index, packet_name(kind),
                     egress[first][23:16], length, packet_length,
                     word_difference(kind, 0, egress[first][31:0], packet_words[0])));
      return;
    end
    for (int word = 0; word < length; word++) begin
      expected = egress[first + word][31:0];
      flags = egress[first + word][47:32];
      if (word == 0)
        expected[15:8] = 8'(expect_seq);
      if (word == 0 && seq_resync)
        expected[15:8] = packet_words[0][15:8];
      if ((flags & FLAG_REPORT_P0) != 0) begin
        overrun = expected[28];
        if (drop_mode != 0)
          expected[15:0] = 16'(dropped > 65535 ? 65535 : dropped);
      end
      if ((flags & FLAG_FIGURES) != 0) begin
        check_figures(index, overrun, packet_words[word]);
      end else if (packet_words[word] !== expected) begin
        fail($sformatf("packet %0d (%s arg %0d) word %0d: %s", index, packet_name(kind), egress[first][23:16], word,
                       word_difference(kind, word, expected, packet_words[word])));
      end
    end
  endtask

  function automatic logic packet_matches(input int index);
    logic [31:0] header;
    header = egress[packet_start[index]][31:0];
    return header[31:16] == packet_words[0][31:16] && header[7:0] == packet_words[0][7:0];
  endfunction

  task automatic packet_done;
    int skipped;
    int found;
    packets_received++;
    if (verbose)
      $display("%0.0f ns: received %s arg %0d seq %0d count %0d", $realtime, packet_name(packet_words[0][31:24]),
               packet_words[0][23:16], packet_words[0][15:8], packet_words[0][7:0]);
    found = -1;
    skipped = 0;
    for (int index = packet_index; index < packet_total && found < 0; index++) begin
      if (packet_matches(index))
        found = index;
      else if (drop_mode == 0 && (egress[packet_start[index]][47:32] & FLAG_LOSABLE) == 0)
        found = index;
    end
    if (found < 0) begin
      fail($sformatf("unexpected packet %s arg %0d seq %0d count %0d after %0d expected packets",
                     packet_name(packet_words[0][31:24]), packet_words[0][23:16], packet_words[0][15:8],
                     packet_words[0][7:0], packet_index));
      return;
    end
    for (int index = packet_index; index < found; index++) begin
      if ((egress[packet_start[index]][47:32] & FLAG_PROTECTED) != 0)
        fail($sformatf("packet %0d (%s) was dropped although the room rule protects it", index,
                       packet_name(egress[packet_start[index]][31:24])));
      // A packet lost to a reset may or may not have used a sequence number.
      if (drop_mode == 0 && !seq_restarted)
        seq_resync = 1'b1;
      skipped++;
    end
    reports_dropped += skipped;
    if (drop_mode != 0)
      drops_total += skipped;
    compare_packet(found, reports_dropped);
    seq_resync    = 1'b0;
    seq_restarted = 1'b0;
    expect_seq    = int'(packet_words[0][15:8]) + 1;
    if (egress[packet_start[found]][31:24] == 8'h83)
      reports_dropped = 0;
    packet_index = found + 1;
  endtask

  // Packets that a reset may cut are given up when the reset comes.
  task automatic skip_lost;
    while (packet_index < packet_total && (egress[packet_start[packet_index]][47:32] & FLAG_LOSABLE) != 0)
      packet_index++;
  endtask

  always @(posedge clk_host) begin
    if (!started) begin
      packet_length      = 0;
      offer_pending      = 1'b0;
      packets_received   = 0;
      words_received     = 0;
      packet_index       = 0;
      reports_dropped    = 0;
      drops_total        = 0;
      expect_seq         = 0;
      seq_resync         = 1'b0;
      seq_restarted      = 1'b0;
      expect_close       = 1'b0;
      core_reset_seen    = 1'b0;
      search_cycles_max  = 0;
      combine_cycles_max = 0;
    end else if (!rst_host_n) begin
      // The host itself restarts: a partly received packet is abandoned.
      packet_length = 0;
      offer_pending = 1'b0;
      seq_resync    = 1'b1;
      skip_lost();
      if (host_m_axis_tvalid !== 1'b0)
        fail("host_m_axis_tvalid is not low while the host side is in reset");
    end else begin
      if (!rst_core_n) begin
        if (!core_reset_seen) begin
          expect_close  = packet_length > 0;
          expect_seq    = 0;
          seq_resync    = 1'b0;
          seq_restarted = 1'b1;
          skip_lost();
        end
        core_reset_seen = 1'b1;
        if (host_m_axis_tvalid !== 1'b0)
          fail("host_m_axis_tvalid is not low while the core is in reset");
      end else begin
        core_reset_seen = 1'b0;
      end
      // an offered word stays until it is taken
      if (offer_pending && rst_core_n && !core_reset_seen &&
          (host_m_axis_tvalid !== 1'b1 || host_m_axis_tdata !== offer_data || host_m_axis_tlast !== offer_last))
        fail($sformatf("egress word %08h (tlast %b) was withdrawn or changed before it was taken: valid %b data %08h tlast %b",
                       offer_data, offer_last, host_m_axis_tvalid, host_m_axis_tdata, host_m_axis_tlast));
      offer_pending = host_m_axis_tvalid === 1'b1 && !host_m_axis_tready && rst_core_n;
      offer_data    = host_m_axis_tdata;
      offer_last    = host_m_axis_tlast;
      if (host_m_axis_tvalid === 1'b1 && rst_core_n && !expect_close && mcu_wake !== 1'b1)
        fail("mcu_wake is low while the egress stream offers a word");

      if (host_m_axis_tvalid === 1'b1 && host_m_axis_tready) begin
        words_received++;
        if (expect_close) begin
          // A core reset cut this packet: the bridge must close it with one zero word.
          if (host_m_axis_tdata !== 32'h0 || host_m_axis_tlast !== 1'b1)
            fail($sformatf("packet cut by the core reset: closing word expected 00000000 with tlast got %08h tlast %b",
                           host_m_axis_tdata, host_m_axis_tlast));
          expect_close  = 1'b0;
          packet_length = 0;
        end else begin
          if (packet_length < 64)
            packet_words[packet_length] = host_m_axis_tdata;
          packet_length++;
          if (host_m_axis_tlast === 1'b1) begin
            if (packet_length > 64)
              fail($sformatf("egress packet of %0d words is longer than any packet", packet_length));
            else
              packet_done();
            packet_length = 0;
          end
        end
      end else if ($isunknown(host_m_axis_tvalid)) begin
        fail("host_m_axis_tvalid is unknown");
      end
    end
  end

  // ------------------------------------------------------------------
  // Host ingress driver and sequencer
  // ------------------------------------------------------------------

  always @(posedge clk_host) begin
    if (!started) begin
      command_index      = 0;
      wait_count         = 0;
      waiting            = 1'b0;
      reset_pending      = 1'b0;
      reset_active       = 1'b0;
      timed_go           = 1'b0;
      skip_packet        = 1'b0;
      finishing          = 1'b0;
      drain_count        = 0;
      ingress_stalls     = 0;
      idle_regions       = '0;
      tready_mode        = 0;
      tready_limit       = 0;
      core_reset_request <= 1'b0;
      host_reset_request <= 1'b0;
      fe_reset_request   <= 1'b0;
      host_s_axis_tvalid <= 1'b0;
      host_s_axis_tdata  <= '0;
      host_s_axis_tlast  <= 1'b0;
    end else begin

      // reset pulses
      releasing = 1'b0;
      if (reset_pending) begin
        if (reset_delay > 0) begin
          reset_delay--;
        end else begin
          reset_pending = 1'b0;
          reset_active  = 1'b1;
          case (reset_domain)
            0:       core_reset_request <= 1'b1;
            1:       host_reset_request <= 1'b1;
            default: fe_reset_request   <= 1'b1;
          endcase
        end
      end else if (reset_active) begin
        if (reset_length > 0) begin
          reset_length--;
        end else begin
          reset_active = 1'b0;
          releasing    = 1'b1;
          core_reset_request <= 1'b0;
          host_reset_request <= 1'b0;
          fe_reset_request   <= 1'b0;
        end
      end

      if (host_s_axis_tvalid && host_s_axis_tready === 1'b0 && rst_host_n && rst_core_n)
        ingress_stalls++;

      // transfer of the presented word
      if (!rst_host_n || !rst_core_n) begin
        if (host_s_axis_tready !== 1'b0)
          fail("host_s_axis_tready is not low while the bridge is in reset");
      end
      if (!rst_host_n) begin
        // The host restarts too: it abandons the packet it was sending.
        if (host_s_axis_tvalid && !host_s_axis_tlast)
          skip_packet = 1'b1;
        if (host_s_axis_tvalid)
          command_index++;
        host_s_axis_tvalid <= 1'b0;
      end else if (host_s_axis_tvalid && host_s_axis_tready === 1'b1) begin
        command_index++;
        host_s_axis_tvalid <= 1'b0;
      end

      // next step, from the cycle in which a reset pin rises
      host_held = !rst_host_n && !releasing;
      if (!host_s_axis_tvalid || host_s_axis_tready === 1'b1 || !rst_host_n) begin
        if (command_index < ingress_count)
          command = ingress[command_index];
        else
          command = {OP_END, 40'h0};
        while (skip_packet && command[47:40] == OP_WORD && command_index < ingress_count) begin
          command_index++;
          if (command[32])
            skip_packet = 1'b0;
          command = command_index < ingress_count ? ingress[command_index] : {OP_END, 40'h0};
        end
        skip_packet = 1'b0;
        if (host_held) begin
          host_s_axis_tvalid <= 1'b0;
        end else begin
          case (command[47:40])
            OP_WORD: begin
              host_s_axis_tvalid <= 1'b1;
              host_s_axis_tdata  <= command[31:0];
              host_s_axis_tlast  <= command[32];
            end
            OP_WAIT_PACKETS: begin
              host_s_axis_tvalid <= 1'b0;
              if (packets_received >= int'(command[31:0]))
                command_index++;
            end
            OP_WAIT_CYCLES: begin
              host_s_axis_tvalid <= 1'b0;
              if (!waiting) begin
                waiting    = 1'b1;
                wait_count = int'(command[31:0]);
              end else if (wait_count > 0) begin
                wait_count--;
              end else begin
                waiting = 1'b0;
                command_index++;
              end
            end
            OP_WAIT_SEGMENTS: begin
              host_s_axis_tvalid <= 1'b0;
              if (segments_done >= int'(command[31:0]))
                command_index++;
            end
            OP_EXPECT_IDLE: begin
              host_s_axis_tvalid <= 1'b0;
              if (!waiting) begin
                waiting      = 1'b1;
                wait_count   = int'(command[31:0]);
                idle_regions = command[32 +: REGIONS];
                idle_from_ns = $realtime;
                for (int region = 0; region < REGIONS; region++)
                  region_edges_start[region] = region_edges[region];
              end else if (wait_count > 0) begin
                wait_count--;
              end else begin
                idle_span_done();
                waiting      = 1'b0;
                idle_regions = '0;
                command_index++;
              end
            end
            OP_WAIT_STARTED: begin
              host_s_axis_tvalid <= 1'b0;
              if (segments_started >= int'(command[31:0]))
                command_index++;
            end
            OP_WAIT_WORDS: begin
              host_s_axis_tvalid <= 1'b0;
              if (words_received >= int'(command[31:0]))
                command_index++;
            end
            OP_WAIT_RADIO: begin
              host_s_axis_tvalid <= 1'b0;
              if (radio_index >= int'(command[31:0]))
                command_index++;
            end
            OP_WAIT_IRQ: begin
              host_s_axis_tvalid <= 1'b0;
              if (mcu_irq === command[0])
                command_index++;
            end
            OP_RESET: begin
              host_s_axis_tvalid <= 1'b0;
              reset_pending = 1'b1;
              reset_domain  = int'(command[39:32]);
              reset_delay   = int'(command[31:16]);
              reset_length  = int'(command[15:0]);
              command_index++;
            end
            OP_RESET_TIMED: begin
              host_s_axis_tvalid <= 1'b0;
              timed_domain = int'(command[39:32]);
              timed_delay  = int'(command[31:16]);
              timed_length = int'(command[15:0]);
              timed_go     = !timed_go;
              command_index++;
            end
            OP_TREADY: begin
              host_s_axis_tvalid <= 1'b0;
              tready_mode  = int'(command[39:32]);
              tready_limit = int'(command[31:0]);
              command_index++;
            end
            OP_EXPECT_PINS: begin
              host_s_axis_tvalid <= 1'b0;
              if (mcu_irq !== command[0])
                fail($sformatf("entry %0d: mcu_irq expected %b got %b", command_index, command[0], mcu_irq));
              if (command[8] && mcu_wake !== command[1])
                fail($sformatf("entry %0d: mcu_wake expected %b got %b", command_index, command[1], mcu_wake));
              command_index++;
            end
            default: begin
              host_s_axis_tvalid <= 1'b0;
              finishing = 1'b1;
            end
          endcase
        end
      end

      // end of the run
      if (finishing) begin
        if (packet_index >= packet_total && radio_index >= radio_count && tx_index >= tx_count &&
            segments_done >= segment_count && !reset_pending && !reset_active && timed_state == 0) begin
          drain_count++;
        end else begin
          drain_count = 0;
        end
        if (drain_count >= DRAIN_CYCLES)
          finish_run();
      end
    end
  end

  // ------------------------------------------------------------------
  // Reset pulses timed in clk_core cycles
  // ------------------------------------------------------------------

  // A reset that must meet one state of a schedule is placed to the core
  // cycle, which the host clock cannot resolve.
  always @(posedge clk_core) begin
    if (!started) begin
      timed_seen    = 1'b0;
      timed_state   = 0;
      timed_count   = 0;
      timed_request <= 3'b000;
    end else if (timed_go != timed_seen) begin
      timed_seen  = timed_go;
      timed_state = 1;
      timed_count = timed_delay;
    end else if (timed_state == 1) begin
      if (timed_count > 0) begin
        timed_count--;
      end else begin
        timed_state = 2;
        timed_count = timed_length;
        timed_request[timed_domain] <= 1'b1;
      end
    end else if (timed_state == 2) begin
      if (timed_count > 0) begin
        timed_count--;
      end else begin
        timed_state = 0;
        timed_request <= 3'b000;
      end
    end
  end

  task automatic finish_run;
    if (drops_total < minimum_drops)
      fail($sformatf("only %0d packets were dropped under backpressure, the run needs at least %0d", drops_total,
                     minimum_drops));
    if (print_figures != 0) begin
      $display("FIGURE search_cycles %0d", search_cycles_max);
      $display("FIGURE combine_word_cycles %0d", combine_cycles_max);
    end
    if (error_count == 0) begin
      $display("packets %0d, radio events %0d, transmit samples %0d, segments %0d, ingress stall cycles %0d",
               packet_index, radio_index, tx_index, segments_done, ingress_stalls);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Region clocks in idle spans
  // ------------------------------------------------------------------

  function automatic string region_name(input int region);
    case (region)
      0:       return "capture";
      1:       return "correlator";
      2:       return "detector";
      3:       return "decoder";
      default: return "transmit";
    endcase
  endfunction

`ifdef IDLE_CLOCK_CHECK
  // The gated clocks have no port, so this count reads them inside the
  // design. Sign-off builds the bench without it, because its runs must
  // stay at the ports and also run on netlists that lack these nets.
  localparam string CLOCK_COUNT = "region clocks counted";

  logic [REGIONS-1:0] region_clock;

  assign region_clock = {dut.gclk_transmit, dut.gclk_decoder, dut.gclk_detector, dut.gclk_correlator,
                         dut.gclk_capture};

  for (genvar region = 0; region < REGIONS; region++) begin : g_region_edges
    always @(posedge region_clock[region])
      region_edges[region]++;
  end
`else
  localparam string CLOCK_COUNT = "region clocks not counted, built without IDLE_CLOCK_CHECK";
`endif

  task automatic idle_span_done;
    int edges;
    for (int region = 0; region < REGIONS; region++) begin
      edges = region_edges[region] - region_edges_start[region];
      if (idle_regions[region] && edges != 0)
        fail($sformatf("the %s clock ticked %0d times in the idle span from %0.0f ns", region_name(region), edges,
                       idle_from_ns));
    end
    $display("idle span of regions %05b from %0.0f ns to %0.0f ns, %s", idle_regions, idle_from_ns, $realtime,
             CLOCK_COUNT);
  endtask

  // ------------------------------------------------------------------
  // Radio: receive segments
  // ------------------------------------------------------------------

  always @(posedge clk_fe) begin
    if (!started) begin
      segments_started = 0;
      segments_done    = 0;
      retunes_pending  = 0;
      settling         = 1'b0;
      streaming        = 1'b0;
      retune_previous  = 1'b0;
      fe_was_reset     = 1'b0;
      access_count     = 0;
      gap_wait         = 0;
      gap_left         = 0;
      fe_rx_valid      <= 1'b0;
      fe_rx_i          <= '0;
      fe_rx_q          <= '0;
    end else if (!rst_fe_n) begin
      // An fe reset ends the segment in flight: the radio drops the burst.
      if (streaming)
        segments_done++;
      settling        = 1'b0;
      streaming       = 1'b0;
      retunes_pending = 0;
      retune_previous = 1'b0;
      fe_was_reset    = 1'b1;
      gap_wait        = 0;
      gap_left        = 0;
      fe_rx_valid     <= 1'b0;
    end else begin
      // only retunes for a reception start a segment
      if (fe_retune === 1'b1 && !retune_previous && fe_rx_on === 1'b1)
        retunes_pending++;
      retune_previous = fe_retune === 1'b1;

      if (fe_was_reset) begin
        fe_was_reset = 1'b0;
        access_count = fe_access_cycles;
      end

      // zero samples in the gap after a segment, while the radio stays on
      gap_drive = 1'b0;
      if (gap_wait > 0) begin
        gap_wait--;
      end else if (gap_left > 0) begin
        gap_left--;
        gap_drive = 1'b1;
      end

      if (access_count > 0) begin
        // zero samples from the first cycle after the fe reset
        access_count--;
        fe_rx_valid <= 1'b1;
        fe_rx_i     <= '0;
        fe_rx_q     <= '0;
      end else if (streaming) begin
        fe_rx_valid <= 1'b1;
        fe_rx_i     <= rx_samples[sample_index][11:0];
        fe_rx_q     <= rx_samples[sample_index][23:12];
        hold_count++;
        if (hold_count == sample_hold) begin
          hold_count = 0;
          sample_index++;
        end
        stream_count--;
        if (stream_count == 0) begin
          streaming = 1'b0;
          gap_wait  = int'(segment_gap[segments_started - 1][31:16]);
          gap_left  = int'(segment_gap[segments_started - 1][15:0]);
          segments_done++;
        end
      end else if (settling) begin
        fe_rx_valid <= gap_drive;
        if (gap_drive) begin
          fe_rx_i <= '0;
          fe_rx_q <= '0;
        end
        if (settle_count > 0) begin
          settle_count--;
        end else begin
          settling = 1'b0;
          if (fe_rx_on === 1'b1 && segments_started < segment_count) begin
            streaming    = 1'b1;
            // a segment shorter than its slot gives its own sample count
            stream_count = segment_hold[segments_started][31:16] != 16'd0
                           ? int'(segment_hold[segments_started][31:16]) * sample_hold
                           : segment_samples * sample_hold;
            sample_index = segments_started * segment_samples;
            hold_count   = 0;
            segments_started++;
          end
        end
      end else begin
        fe_rx_valid <= gap_drive;
        if (gap_drive) begin
          fe_rx_i <= '0;
          fe_rx_q <= '0;
        end
        if (retunes_pending > 0) begin
          retunes_pending--;
          settling     = 1'b1;
          settle_count = settle_cycles;
          if (segments_started < segment_count)
            settle_count = settle_cycles + int'(segment_hold[segments_started][15:0]);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Radio: control sequence and transmit samples
  // ------------------------------------------------------------------

  function automatic string radio_name(input logic [7:0] kind);
    case (kind)
      RADIO_RETUNE: return "retune";
      RADIO_RX_ON:  return "fe_rx_on rise";
      RADIO_RX_OFF: return "fe_rx_on fall";
      RADIO_TX_ON:  return "fe_tx_on rise";
      RADIO_TX_OFF: return "fe_tx_on fall";
      default:      return "nothing";
    endcase
  endfunction

  task automatic radio_event(input logic [7:0] kind, input logic [7:0] value);
    if (radio_index >= radio_count) begin
      fail($sformatf("radio event %0d: unexpected %s (channel %0d)", radio_index, radio_name(kind), value));
    end else if (radio[radio_index][15:8] != kind ||
                 (kind == RADIO_RETUNE && radio[radio_index][7:0] != value)) begin
      fail($sformatf("radio event %0d: expected %s (channel %0d) got %s (channel %0d)", radio_index,
                     radio_name(radio[radio_index][15:8]), radio[radio_index][7:0], radio_name(kind), value));
    end
    radio_index++;
  endtask

  always @(posedge clk_fe) begin
    if (!started) begin
      radio_index         = 0;
      tx_index            = 0;
      cycles_since_retune = 0;
      core_reset_cycles   = 0;
      rx_on_previous      = 1'b0;
      tx_on_previous      = 1'b0;
      retune_seen_previous = 1'b0;
      tx_cut               = 1'b0;
      channel_previous     = 8'h00;
      channel_staged       = 0;
      channel_reported     = 1'b0;
      quiet_cycles         = 0;
    end else begin

      // outputs under reset
      if (!rst_fe_n) begin
        if (fe_rx_on !== 1'b0 || fe_tx_on !== 1'b0 || fe_tx_valid !== 1'b0 || fe_retune !== 1'b0 ||
            fe_channel !== 8'h00)
          fail($sformatf("radio outputs in fe reset: rx_on %b tx_on %b tx_valid %b retune %b channel %02h",
                         fe_rx_on, fe_tx_on, fe_tx_valid, fe_retune, fe_channel));
      end
      if (!rst_core_n)
        core_reset_cycles++;
      else
        core_reset_cycles = 0;
      if (core_reset_cycles > 6) begin
        if (fe_rx_on !== 1'b0 || fe_tx_on !== 1'b0 || fe_tx_valid !== 1'b0)
          fail($sformatf("radio outputs in core reset: rx_on %b tx_on %b tx_valid %b", fe_rx_on, fe_tx_on,
                         fe_tx_valid));
        if (mcu_irq !== 1'b0 || mcu_wake !== 1'b0)
          fail($sformatf("mcu_irq %b mcu_wake %b in core reset", mcu_irq, mcu_wake));
      end
      if ($isunknown({fe_rx_on, fe_tx_on, fe_tx_valid, fe_retune, fe_channel}))
        fail("a radio control output is unknown");

      // control sequence
      if (rst_fe_n) begin
        if (rx_on_previous && fe_rx_on === 1'b0)
          radio_event(RADIO_RX_OFF, 8'h00);
        if (tx_on_previous && fe_tx_on === 1'b0)
          radio_event(RADIO_TX_OFF, 8'h00);
        if (!rx_on_previous && fe_rx_on === 1'b1)
          radio_event(RADIO_RX_ON, 8'h00);
        if (!tx_on_previous && fe_tx_on === 1'b1) begin
          radio_event(RADIO_TX_ON, 8'h00);
          if (cycles_since_retune < tx_gap_cycles)
            fail($sformatf("fe_tx_on rose %0d fe cycles after the retune, before the transmit gap of %0d",
                           cycles_since_retune, tx_gap_cycles));
        end
        if (fe_retune === 1'b1 && !retune_seen_previous) begin
          radio_event(RADIO_RETUNE, fe_channel);
          cycles_since_retune = 0;
        end
        if (fe_retune === 1'b1 && retune_seen_previous)
          fail("fe_retune is high for more than one cycle");
        // The channel may be staged one control step (64 clk_core cycles)
        // ahead of its retune pulse, but no further.
        if (fe_channel !== channel_previous && fe_retune !== 1'b1 && quiet_cycles > 8) begin
          channel_staged = 1;
        end else if (channel_staged > 0 && fe_retune === 1'b1) begin
          if (channel_staged > CHANNEL_LEAD && !channel_reported) begin
            fail($sformatf("fe_channel changed to %0d %0d clk_fe cycles before its retune pulse", fe_channel,
                           channel_staged));
            channel_reported = 1'b1;
          end
          channel_staged = 0;
        end else if (channel_staged > 0) begin
          channel_staged++;
        end
      end
      if (rst_fe_n && rst_core_n)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      channel_previous     = fe_channel;
      cycles_since_retune++;
      retune_seen_previous = fe_retune === 1'b1;
      rx_on_previous       = fe_rx_on === 1'b1;
      tx_on_previous       = fe_tx_on === 1'b1;

      // A reset cuts the burst in flight, and the next burst is compared
      // from its start once the reset is over.
      if (!rst_core_n || !rst_fe_n) begin
        tx_cut = 1'b1;
      end else if (tx_cut) begin
        tx_cut = 1'b0;
        if (tx_index % tx_burst_cycles != 0)
          tx_index += tx_burst_cycles - tx_index % tx_burst_cycles;
      end

      // transmit samples
      if (fe_tx_valid === 1'b1) begin
        if (fe_tx_on !== 1'b1)
          fail("fe_tx_valid is high while fe_tx_on is low");
        if (tx_index >= tx_count)
          fail($sformatf("transmit sample %0d: unexpected i %0d q %0d", tx_index, $signed(fe_tx_i), $signed(fe_tx_q)));
        else if ({fe_tx_q, fe_tx_i} !== tx_expected[tx_index])
          fail($sformatf("transmit sample %0d (burst %0d, cycle %0d): expected i %0d q %0d got i %0d q %0d", tx_index,
                         tx_index / tx_burst_cycles, tx_index % tx_burst_cycles,
                         $signed(tx_expected[tx_index][9:0]), $signed(tx_expected[tx_index][19:10]),
                         $signed(fe_tx_i), $signed(fe_tx_q)));
        tx_index++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Known outputs after reset
  // ------------------------------------------------------------------
  always @(posedge clk_core) begin
    if (started && rst_core_n && rst_host_n) begin
      if ($isunknown({mcu_irq, mcu_wake}))
        fail("mcu_irq or mcu_wake is unknown");
      if (mcu_irq === 1'b1 && mcu_wake !== 1'b1)
        fail("mcu_wake is low while mcu_irq is high");
    end
  end

endmodule
