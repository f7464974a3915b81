// Far end of one port's link: link layer, PHY stand-in, lane clocks and error injection
module ulm_device #(
  parameter int SEED = 1
) (
  output logic        tx_symclk,
  output logic        rx_symclk0,
  output logic        rx_symclk1,
  output logic [31:0] rmmi_rx0_data,
  output logic [3:0]  rmmi_rx0_ctrl,
  output logic [31:0] rmmi_rx1_data,
  output logic [3:0]  rmmi_rx1_ctrl,
  input  logic [31:0] rmmi_tx0_data,
  input  logic [3:0]  rmmi_tx0_ctrl,
  input  logic [31:0] rmmi_tx1_data,
  input  logic [3:0]  rmmi_tx1_ctrl,
  input  logic        phy_hibern8_req,
  output logic        phy_hibern8_ack,
  input  logic [2:0]  phy_gear,
  output logic [1:0]  phy_rx_lane_up
);

  timeunit 1ns;
  timeprecision 1ps;

  import ulm_tb_pkg::*;

  // Clock settings, read when the lane timeline starts
  int  gear = 5;
  real ppm_tx = 40.0;
  real ppm_lane [2] = '{-25.0, -25.0};
  real lane_phase [2] = '{0.30, 0.55};
  int  lane_delay [2] = '{1, 2};
  real tx_phase = 0.17;

  // Link settings
  int dev_queue_depth = 4096;
  bit hold_delivery = 0;
  int port_queue_depth = RXQ_DEPTH;
  // Words that the port has delivered and the bench has not seen yet, as in the top's egress pipeline
  int port_delivery_slack = 0;
  int replay_timeout = 800;
  int afc_timeout = 200;
  int ack_delay = 0;
  bit hold_acks = 0;
  bit answer_init = 1;
  bit init_ack_hold = 0;
  int init_ack_release = 0;
  int init_ack_delay = 0;
  bit expect_clean = 1;
  bit tolerant = 0;
  bit verbose = 0;

  initial verbose = $test$plusargs("device_verbose");

  // Error injection, each a count of events still to inject
  int corrupt_frames = 0;
  int corrupt_afcs = 0;
  int drop_afcs = 0;
  int corrupt_nacs = 0;
  int drop_nacs = 0;
  int bad_words = 0;
  int bad_words_in_frame = 0;
  int flagged_trailers = 0;
  int duplicate_frames = 0;
  int out_of_order_frames = 0;
  int lose_port_frames = 0;
  int ignore_port_acks = 0;
  int align_faults = 0;
  int frames_while_down = 0;
  int corrupt_port_frames = 0;
  bit nac_now = 0;
  bit nac_at_hibernate = 0;
  // One-word frames, each followed by a trailer outside a frame, so that every frame brings a NAC
  int nac_storm = 0;
  bit stray_due = 0;
  bit nac_on_replay = 0;
  // Payload words and trailers outside a frame, each tagged on the lanes with tag 2
  int stray_payloads = 0;
  int stray_trailers = 0;
  bit stray_tag = 0;

  // Hibernate settings
  int hib_extra_edges = 0;
  int hib_lane_lead = 1;

  // Counters the bench reads
  int unsigned new_frames_sent = 0;
  int unsigned epoch_frames_sent = 0;
  int unsigned epoch_frames_committed = 0;
  int unsigned epoch_words_committed = 0;
  int unsigned frames_resent = 0;
  int unsigned frames_committed = 0;
  int unsigned duplicates_received = 0;
  int unsigned nacs_sent = 0;
  int unsigned nacs_received = 0;
  int unsigned afcs_received = 0;
  real         nac_launch_ns = 0.0;
  int unsigned acks_sent = 0;
  int unsigned replay_timeouts = 0;
  int unsigned crc_errors_injected = 0;
  int unsigned inits_seen = 0;
  int unsigned init_reqs_seen = 0;
  int unsigned init_acks_sent = 0;
  int unsigned lost_to_device = 0;
  int unsigned lost_to_core = 0;
  int unsigned host_delivered = 0;
  int unsigned lost_words = 0;
  int unsigned port_frames_bad = 0;
  int unsigned port_replays_seen = 0;
  int unsigned port_headers = 0;
  real         nac_latency_ns = 0.0;
  real         nac_latency_max_ns = 0.0;
  int unsigned nac_latency_count = 0;
  bit          link_up = 0;
  bit          hibernated = 0;
  logic [15:0] last_credit_sent = '0;
  logic [15:0] last_credit_received = '0;
  logic [4:0]  init_number = '0;
  bit          init_number_valid = 0;
  bit          awaiting_init = 0;

  // Acknowledgements that the port has received for certain: sent 200 symbols ago or more, with no
  // word lost on the lanes since. A frame that one of them acknowledged must not be sent again.
  localparam real ACK_SETTLE_SYMBOLS = 200.0;
  logic [4:0]  ack_sent_seq [$];
  real         ack_sent_time [$];
  bit          port_has_ack = 0;
  logic [4:0]  port_ack_seq = '0;
  real         port_ack_time = 0.0;
  int          ack_blind = 0;

  // Port frames after a hibernate exit: replays of the restore_target outstanding frames, then an AFC
  logic [4:0]  port_next_seq = '0;
  bit          watch_restore = 0;
  int          restore_target = 0;
  bit          restore_afc_seen = 0;
  logic [15:0] restore_afc_credit = '0;
  int unsigned restore_replays = 0;
  int unsigned restore_new_early = 0;

  // Lane timeline
  real  sym_period = 1.3717;
  real  timeline_start = 0.0;
  real  timeline_shift = 0.0;
  int   timeline_epoch = 0;
  logic lane_clk [2];
  bit   lane_gate [2] = '{1'b1, 1'b1};
  int   lane_stop_edges [2] = '{-1, -1};
  logic [47:0] lane_queue0 [$];
  logic [47:0] lane_queue1 [$];
  logic [31:0] lane_data [2];
  logic [3:0]  lane_ctrl [2];
  real  tag_time [2];
  int   tag_seen [2];

  assign rx_symclk0 = lane_clk[0];
  assign rx_symclk1 = lane_clk[1];
  assign rmmi_rx0_data = lane_data[0];
  assign rmmi_rx0_ctrl = lane_ctrl[0];
  assign rmmi_rx1_data = lane_data[1];
  assign rmmi_rx1_ctrl = lane_ctrl[1];

  // Device transmitter state
  typedef enum int {LINK_DOWN, LINK_ACKED, LINK_UP} link_state_t;
  link_state_t state = LINK_DOWN;
  bit          gen_paused = 1;
  bit          stop_request = 0;
  int          align_left = 0;
  int          since_align = 0;
  logic [4:0]  init_ack_number [$];
  int          init_ack_wait = 0;
  logic [4:0]  tx_next_seq = '0;
  logic [4:0]  tx_acked = 5'd31;
  logic [15:0] tx_words_sent = '0;
  logic [15:0] port_credit = '0;
  bit          replay_restart = 0;
  bit          replay_active = 0;
  logic [4:0]  replay_seq = '0;
  int          replay_timer = 0;
  link_word_t  frame_words [$];
  bit          in_frame = 0;
  int          nac_tag = 0;
  bit          nac_armed = 0;
  bit          nac_replay_due = 0;
  bit          arm_latency = 0;
  logic [4:0]  last_ack_seq_sent = 5'd31;

  // Frames waiting to be sent and frames outstanding
  logic [63:0] pending_word [$];
  bit          pending_last [$];
  bit          pending_error [$];
  logic [63:0] table_word [32][MAX_PAYLOAD];
  int          table_length [32];
  bit          table_error [32];
  bit          table_valid [32];

  // Words the core side of the port must deliver
  logic [63:0] core_word [$];
  bit          core_sof [$];
  bit          core_eof [$];
  bit          core_error [$];

  // Device receiver state
  logic [4:0]  rx_expected = '0;
  bit          rx_nac_sent = 0;
  bit          rx_nac_repeated = 0;
  bit          afc_due = 0;
  bit          nac_due = 0;
  int          due_age = 0;
  int          afc_idle = 0;
  logic [15:0] rx_committed_words = '0;
  int unsigned rx_queued = 0;
  int unsigned rx_backlog = 0;
  logic [15:0] rx_freed = '0;
  logic [15:0] rx_free_at_init = '0;
  logic [15:0] credit_at_last_afc = '0;
  bit          rx_in_frame = 0;
  logic [63:0] rx_header;
  logic [63:0] rx_payload [$];
  logic [15:0] rx_crc;
  bit          rx_frame_bad = 0;
  int          port_quiet = 0;
  int          hibernate_req_edges = 0;
  bit          port_started = 0;
  real         last_tx_edge = 0.0;

  // Frames the port must send
  logic [63:0] expect_word [$];
  bit          expect_eof [$];
  bit          expect_has_crc [$];
  logic [15:0] expect_crc [$];

  int unsigned random_state = SEED;

  function automatic logic [31:0] next_random();
    random_state = random_state * 1103515245 + 12345;
    return {random_state[30:15], random_state[30:15] ^ random_state[15:0]};
  endfunction

  function automatic logic [63:0] random_word();
    logic [31:0] high;
    logic [31:0] low;
    high = next_random();
    low = next_random();
    return {high, low};
  endfunction

  function automatic int outstanding();
    return int'(5'(tx_next_seq - tx_acked - 5'd1));
  endfunction

  // Words queued at initialisation are not counted when they are delivered
  function automatic logic [15:0] own_credit();
    return 16'(rx_freed + rx_free_at_init);
  endfunction

  function automatic void deliver_rx();
    while (rx_queued > 0) begin
      rx_queued--;
      if (rx_backlog > 0) begin
        rx_backlog--;
      end else begin
        rx_freed = 16'(rx_freed + 16'd1);
      end
    end
  endfunction

  function automatic void settle_acks();
    while (ack_sent_time.size() > 0 && $realtime - ack_sent_time[0] >= ACK_SETTLE_SYMBOLS * sym_period) begin
      port_ack_seq = ack_sent_seq.pop_front();
      port_ack_time = ack_sent_time.pop_front();
      port_has_ack = 1'b1;
    end
  endfunction

  // Acknowledgements still on the lanes are lost when the lanes stop or restart, and so are those sent
  // before the port's deskew has locked again
  function automatic void forget_recent_acks();
    ack_blind = 300;
    while (ack_sent_time.size() > 0 && $realtime - ack_sent_time[$] < 40.0 * sym_period) begin
      void'(ack_sent_seq.pop_back());
      void'(ack_sent_time.pop_back());
    end
  endfunction

  function automatic string hex72(link_word_t word);
    return $sformatf("%02h_%016h", word[71:64], word[63:0]);
  endfunction

  // Bench interface: frames to send
  function automatic void add_frame_word(logic [63:0] data, bit last, bit error);
    pending_word.push_back(data);
    pending_last.push_back(last);
    pending_error.push_back(error);
  endfunction

  function automatic void add_frame(int length, bit error);
    for (int i = 0; i < length; i++) begin
      add_frame_word(random_word(), i == length - 1, error);
    end
  endfunction

  function automatic int frames_pending();
    int count;
    count = 0;
    foreach (pending_last[i]) begin
      if (pending_last[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Bench interface: frames the port must send
  function automatic void expect_port_word(logic [63:0] data, bit eof, bit has_crc, logic [15:0] crc);
    expect_word.push_back(data);
    expect_eof.push_back(eof);
    expect_has_crc.push_back(has_crc);
    expect_crc.push_back(crc);
  endfunction

  function automatic int expected_from_port();
    return expect_word.size();
  endfunction

  function automatic int expected_at_core();
    return core_word.size();
  endfunction

  // Bench interface: a word delivered on core_rx
  function automatic void check_core_word(logic [63:0] data, bit sof, bit eof, bit error);
    if (core_word.size() == 0) begin
      fail($sformatf("core_rx delivered %016h with no frame outstanding", data));
      return;
    end
    if (data !== core_word[0] || sof !== core_sof[0] || eof !== core_eof[0]) begin
      fail($sformatf("core_rx word %016h sof %0b eof %0b, expected %016h sof %0b eof %0b",
                     data, sof, eof, core_word[0], core_sof[0], core_eof[0]));
    end else if (eof && error !== core_error[0]) begin
      fail($sformatf("core_rx_error %0b on the last word, expected %0b", error, core_error[0]));
    end
    void'(core_word.pop_front());
    void'(core_sof.pop_front());
    void'(core_eof.pop_front());
    void'(core_error.pop_front());
    host_delivered++;
  endfunction

  // Bench interface: the port is being reset, so its next INIT_REQ must carry a new number
  function automatic void port_was_reset();
    awaiting_init = 1'b1;
  endfunction

  function automatic bit quiet();
    return pending_word.size() == 0 && outstanding() == 0 && expect_word.size() == 0
           && core_word.size() == 0 && !in_frame && !afc_due && !nac_due;
  endfunction

  // Clocks
  initial begin : tx_clock
    real next;
    int  epoch;
    tx_symclk = 1'b0;
    forever begin
      epoch = timeline_epoch;
      next = $realtime + tx_phase * sym_period;
      while (epoch == timeline_epoch) begin
        next = next + sym_period * (1.0 + ppm_tx * 1.0e-6) / 2.0;
        if (next > $realtime) begin
          #(next - $realtime);
        end
        tx_symclk = ~tx_symclk;
      end
    end
  end

  task automatic lane_loop(input int lane);
    real next;
    real period;
    real shift;
    int  epoch;
    logic [47:0] entry;
    lane_clk[lane] = 1'b0;
    lane_data[lane] = '0;
    lane_ctrl[lane] = '0;
    forever begin
      epoch = timeline_epoch;
      shift = timeline_shift;
      period = sym_period * (1.0 + ppm_lane[lane] * 1.0e-6);
      next = timeline_start + lane_phase[lane] * sym_period;
      while (epoch == timeline_epoch) begin
        if (timeline_shift != shift) begin
          next = next + (timeline_shift - shift) * sym_period;
          shift = timeline_shift;
        end
        if (next > $realtime) begin
          #(next - $realtime);
        end
        if (epoch != timeline_epoch) begin
          break;
        end

        // Lane stop counts rising edges
        if (lane_stop_edges[lane] == 0) begin
          lane_gate[lane] = 1'b0;
        end
        if (lane_stop_edges[lane] >= 0) begin
          lane_stop_edges[lane]--;
        end

        if (lane == 0) begin
          entry = lane_queue0.size() > 0 ? lane_queue0.pop_front() : 48'h0;
        end else begin
          entry = lane_queue1.size() > 0 ? lane_queue1.pop_front() : 48'h0;
        end
        if (lane_gate[lane]) begin
          lane_clk[lane] = 1'b1;
        end
        next = next + period / 2.0;
        if (next > $realtime) begin
          #(next - $realtime);
        end
        lane_clk[lane] = 1'b0;

        // Data changes on the falling edge, half a symbol before the port captures it
        if (lane_gate[lane]) begin
          lane_data[lane] = entry[31:0];
          lane_ctrl[lane] = entry[35:32];
          if (entry[47:36] != 0) begin
            tag_time[lane] = $realtime;
            tag_seen[lane] = int'(entry[47:36]);
          end
        end
        next = next + period / 2.0;
      end
    end
  endtask

  initial lane_loop(0);
  initial lane_loop(1);

  // Restart the lane timeline with the current gear; lane FIFOs give each lane its delay
  function automatic void restart_timeline();
    sym_period = gear_period(gear);
    timeline_start = $realtime;
    lane_queue0.delete();
    lane_queue1.delete();
    for (int i = 0; i < lane_delay[0]; i++) begin
      lane_queue0.push_back({12'h0, 4'h1, 24'h0, KIND_IDLE});
    end
    for (int i = 0; i < lane_delay[1]; i++) begin
      lane_queue1.push_back(48'h0);
    end
    timeline_epoch++;
  endfunction

  // Shift every device clock by a fraction of a symbol; skew and lane delays stay
  function automatic void shift_phase(real fraction);
    timeline_shift = timeline_shift + fraction;
  endfunction

  initial begin : generator
    real next;
    real shift;
    int  epoch;
    link_word_t word;
    #0.001;
    restart_timeline();
    forever begin
      epoch = timeline_epoch;
      shift = timeline_shift;
      next = timeline_start;
      while (epoch == timeline_epoch) begin
        next = next + sym_period * (1.0 + ppm_lane[0] * 1.0e-6);
        if (timeline_shift != shift) begin
          next = next + (timeline_shift - shift) * sym_period;
          shift = timeline_shift;
        end
        if (next > $realtime) begin
          #(next - $realtime);
        end
        if (epoch != timeline_epoch) begin
          break;
        end
        generate_word(word);
        if (verbose && !(word[71:64] == 8'h01 && word[7:0] == KIND_IDLE)) begin
          info($sformatf("device sends %s", hex72(word)));
        end
        push_lanes(word);
      end
    end
  end

  function automatic void push_lanes(link_word_t word);
    logic [11:0] tag;
    tag = '0;
    if (stray_tag) begin
      stray_tag = 1'b0;
      tag_seen[0] = 0;
      tag_seen[1] = 0;
      tag = 12'd2;
    end else if (word[71:64] == 8'h01 && word[7:0] == KIND_NAC && nac_armed && nac_tag == 0) begin
      nac_tag = 1;
      tag_seen[0] = 0;
      tag_seen[1] = 0;
      tag = 12'd1;
    end
    lane_queue0.push_back({tag, word[67:64], word[31:0]});
    lane_queue1.push_back({tag, word[71:68], word[63:32]});
  endfunction

  // Transmit side
  function automatic link_word_t ack_word();
    link_word_t word;
    logic [7:0] kind;
    kind = nac_due ? KIND_NAC : KIND_AFC;
    word = make_control(kind, 5'(rx_expected - 5'd1), own_credit());
    last_credit_sent = own_credit();
    credit_at_last_afc = own_credit();
    if (nac_due) begin
      rx_nac_sent = 1'b1;
      if (drop_nacs > 0) begin
        drop_nacs--;
        word = make_idle();
      end else if (corrupt_nacs > 0) begin
        corrupt_nacs--;
        word[48] = ~word[48];
      end else begin
        nacs_sent++;
        last_ack_seq_sent = 5'(rx_expected - 5'd1);
        if (ack_blind == 0) begin
          ack_sent_seq.push_back(last_ack_seq_sent);
          ack_sent_time.push_back($realtime);
        end
        if (arm_latency) begin
          nac_armed = 1'b1;
          nac_tag = 0;
          nac_replay_due = rx_expected != port_next_seq;
        end
      end
      arm_latency = 1'b0;
    end else if (drop_afcs > 0) begin
      drop_afcs--;
      word = make_idle();
    end else if (corrupt_afcs > 0) begin
      corrupt_afcs--;
      word[48] = ~word[48];
    end else begin
      acks_sent++;
      last_ack_seq_sent = 5'(rx_expected - 5'd1);
      if (ack_blind == 0) begin
        ack_sent_seq.push_back(last_ack_seq_sent);
        ack_sent_time.push_back($realtime);
      end
    end
    afc_due = 1'b0;
    nac_due = 1'b0;
    due_age = 0;
    afc_idle = 0;
    return word;
  endfunction

  function automatic void build_frame(logic [4:0] seq, bit bogus);
    logic [15:0] crc;
    link_word_t header;
    logic [63:0] data;
    int length;
    length = bogus ? 1 + int'(next_random() % 8) : table_length[seq];
    header = make_header(seq, bogus ? 1'b0 : table_error[seq], length);
    crc = crc_bytes(16'hFFFF, header[63:0], 8);
    frame_words.delete();
    frame_words.push_back(header);
    for (int i = 0; i < length; i++) begin
      data = bogus ? random_word() : table_word[seq][i];
      crc = crc_bytes(crc, data, 8);
      frame_words.push_back({8'h00, data});
    end
    // A corrupted frame has one payload bit flipped on the wire and keeps its CRC
    if (!bogus && corrupt_frames > 0) begin
      corrupt_frames--;
      crc_errors_injected++;
      frame_words[1][0] = ~frame_words[1][0];
    end
    frame_words.push_back(make_trailer(crc));
    // A trailer with the flag of byte 1 set keeps its code and CRC, and is a bad word to the receiver
    if (!bogus && flagged_trailers > 0) begin
      flagged_trailers--;
      frame_words[frame_words.size() - 1][65] = 1'b1;
    end
    in_frame = 1'b1;
  endfunction

  function automatic bit start_new_frame();
    int length;
    logic [4:0] seq;
    if (pending_word.size() == 0 || outstanding() >= MAX_OUTSTANDING) begin
      return 1'b0;
    end
    length = 0;
    while (length < pending_last.size() && !pending_last[length]) begin
      length++;
    end
    length++;
    if (length > pending_last.size()) begin
      return 1'b0;
    end
    if (credit_margin(port_credit, 16'(tx_words_sent + 16'(length))) < 0) begin
      return 1'b0;
    end
    seq = tx_next_seq;
    table_length[seq] = length;
    table_error[seq] = pending_error[0];
    table_valid[seq] = 1'b1;
    for (int i = 0; i < length; i++) begin
      table_word[seq][i] = pending_word.pop_front();
      void'(pending_last.pop_front());
      void'(pending_error.pop_front());
      core_word.push_back(table_word[seq][i]);
      core_sof.push_back(i == 0);
      core_eof.push_back(i == length - 1);
      core_error.push_back(table_error[seq]);
    end
    if (outstanding() == 0) begin
      replay_timer = 0;
    end
    tx_next_seq = seq_add(tx_next_seq, 1);
    tx_words_sent = 16'(tx_words_sent + 16'(length));
    new_frames_sent++;
    epoch_frames_sent++;
    build_frame(seq, 1'b0);
    return 1'b1;
  endfunction

  function automatic link_word_t bad_word();
    link_word_t word;
    case (next_random() % 3)
      0: word = {8'h01, 48'h0, 8'h00, 8'h1C};
      1: begin
        word = make_control(KIND_AFC, 5'(rx_expected - 5'd1), own_credit());
        word[71:64] = 8'h03;
      end
      default: begin
        word = make_control(KIND_AFC, 5'(rx_expected - 5'd1), own_credit());
        word[50] = ~word[50];
      end
    endcase
    return word;
  endfunction

  task automatic generate_word(output link_word_t word);
    bit frame_boundary;

    if (!hold_delivery) begin
      deliver_rx();
    end
    if (ack_blind > 0) begin
      ack_blind--;
    end

    if (gen_paused) begin
      word = make_idle();
      return;
    end

    // Timers
    if (state == LINK_UP) begin
      if (outstanding() > 0) begin
        replay_timer++;
        if (replay_timer >= replay_timeout) begin
          replay_timer = 0;
          replay_timeouts++;
          replay_restart = 1'b1;
          if (expect_clean) begin
            fail($sformatf("device replay timer expired with %0d frames unacknowledged", outstanding()));
          end
        end
      end
      afc_idle++;
      if (afc_idle >= afc_timeout && !hold_acks) begin
        if (rx_nac_sent && !rx_nac_repeated) begin
          nac_due = 1'b1;
          rx_nac_repeated = 1'b1;
        end else begin
          afc_due = 1'b1;
        end
      end
      if (credit_margin(own_credit(), credit_at_last_afc) >= 16) begin
        afc_due = 1'b1;
      end
      if (afc_due || nac_due) begin
        due_age++;
      end
    end

    frame_boundary = !in_frame;

    // Lane start
    if (align_left > 0) begin
      align_left--;
      since_align = 0;
      word = make_align();
      return;
    end

    if (align_faults > 0 && frame_boundary) begin
      align_faults--;
      forget_recent_acks();
      word = {8'h0F, 32'h0, {4{KIND_ALIGN}}};
      return;
    end

    // INIT_ACKs go out in the order of their INIT_REQs; a held one is still in flight
    if (init_ack_wait > 0) begin
      init_ack_wait--;
    end else if (init_ack_number.size() > 0 && (!init_ack_hold || init_ack_release > 0)) begin
      if (init_ack_hold) begin
        init_ack_release--;
      end
      word = make_control(KIND_INIT_ACK, init_ack_number.pop_front(), own_credit());
      last_credit_sent = own_credit();
      credit_at_last_afc = own_credit();
      init_acks_sent++;
      return;
    end

    if (state == LINK_UP && nac_now) begin
      nac_now = 1'b0;
      nac_due = 1'b1;
      arm_latency = 1'b1;
      word = ack_word();
      return;
    end

    if (state == LINK_UP && !hold_acks && (nac_due || (afc_due && due_age >= ack_delay))) begin
      word = ack_word();
      return;
    end

    if (bad_words > 0 && frame_boundary) begin
      bad_words--;
      word = bad_word();
      return;
    end

    if (stray_due && frame_boundary) begin
      stray_due = 1'b0;
      word = make_trailer(16'(next_random()));
      return;
    end

    if (stray_payloads > 0 && frame_boundary) begin
      stray_payloads--;
      stray_tag = 1'b1;
      word = {8'h00, random_word()};
      return;
    end

    if (stray_trailers > 0 && frame_boundary) begin
      stray_trailers--;
      stray_tag = 1'b1;
      word = make_trailer(16'(next_random()));
      return;
    end

    if (bad_words_in_frame > 0 && in_frame && frame_words.size() >= 2) begin
      bad_words_in_frame--;
      word = bad_word();
      return;
    end

    if (in_frame) begin
      word = frame_words.pop_front();
      if (frame_words.size() == 0) begin
        in_frame = 1'b0;
      end
      since_align++;
      return;
    end

    // Frames that a port whose link is down must drop
    if (state != LINK_UP && frames_while_down > 0) begin
      frames_while_down--;
      build_frame(5'd0, 1'b1);
      word = frame_words.pop_front();
      return;
    end

    // Frame start
    if (state == LINK_UP && !stop_request) begin
      if (duplicate_frames > 0 && table_valid[tx_acked]) begin
        duplicate_frames--;
        build_frame(tx_acked, 1'b0);
        word = frame_words.pop_front();
        return;
      end
      if (out_of_order_frames > 0) begin
        out_of_order_frames--;
        build_frame(seq_add(tx_next_seq, 1), 1'b1);
        word = frame_words.pop_front();
        return;
      end
      if (replay_restart) begin
        replay_restart = 1'b0;
        replay_seq = seq_add(tx_acked, 1);
        replay_active = replay_seq != tx_next_seq;
      end
      if (replay_active) begin
        build_frame(replay_seq, 1'b0);
        frames_resent++;
        replay_seq = seq_add(replay_seq, 1);
        replay_active = replay_seq != tx_next_seq;
        word = frame_words.pop_front();
        return;
      end
      if (nac_storm > 0 && pending_word.size() == 0) begin
        add_frame(1, 1'b0);
      end
      if (start_new_frame()) begin
        if (nac_storm > 0) begin
          nac_storm--;
          stray_due = 1'b1;
        end
        word = frame_words.pop_front();
        return;
      end
    end

    since_align++;
    if (since_align >= 128) begin
      since_align = 0;
      word = make_align();
    end else begin
      word = make_idle();
    end
  endtask

  // Receive side
  function automatic void reinitialise(logic [15:0] credit);
    int lost;
    if (state == LINK_UP) begin
      lost = 0;
      foreach (core_eof[i]) begin
        if (core_eof[i]) begin
          lost++;
        end
      end
      lost_to_core += lost;
      lost = 0;
      foreach (expect_eof[i]) begin
        if (expect_eof[i]) begin
          lost++;
        end
      end
      lost_to_device += lost;
      info($sformatf("device re-initialised: %0d frames toward the core and %0d toward the device lost",
                     lost_to_core, lost_to_device));
    end
    core_word.delete();
    core_sof.delete();
    core_eof.delete();
    core_error.delete();
    expect_word.delete();
    expect_eof.delete();
    expect_has_crc.delete();
    expect_crc.delete();
    for (int i = 0; i < 32; i++) begin
      table_valid[i] = 1'b0;
    end
    tx_next_seq = '0;
    tx_acked = 5'd31;
    tx_words_sent = '0;
    port_credit = credit;
    last_credit_received = credit;
    replay_restart = 1'b0;
    replay_active = 1'b0;
    replay_timer = 0;
    in_frame = 1'b0;
    frame_words.delete();
    rx_expected = '0;
    port_next_seq = '0;
    lost_words = 0;
    rx_nac_sent = 1'b0;
    rx_nac_repeated = 1'b0;
    afc_due = 1'b0;
    nac_due = 1'b0;
    last_ack_seq_sent = 5'd31;
    ack_sent_seq.delete();
    ack_sent_time.delete();
    port_has_ack = 1'b0;
    rx_committed_words = '0;
    rx_backlog = rx_queued;
    rx_free_at_init = 16'(dev_queue_depth - int'(rx_queued));
    rx_freed = '0;
    rx_in_frame = 1'b0;
    host_delivered = 0;
    epoch_frames_sent = 0;
    epoch_frames_committed = 0;
    epoch_words_committed = 0;
    if (init_ack_number.size() == 0) begin
      init_ack_wait = init_ack_delay;
      init_ack_delay = 0;
    end
    init_ack_number.push_back(init_number);
    inits_seen++;
    state = LINK_ACKED;
    link_up = 1'b0;
  endfunction

  function automatic void port_anomaly(string message);
    port_frames_bad++;
    if (!tolerant) begin
      fail(message);
    end
  endfunction

  function automatic void take_ack(logic [63:0] data, bit is_nac);
    logic [4:0] acked;
    logic [15:0] credit;
    int distance;
    acked = data[12:8];
    credit = data[31:16];
    if (awaiting_init) begin
      port_anomaly($sformatf("%s from the port after its reset and before its INIT_REQ", is_nac ? "NAC" : "AFC"));
    end
    if (credit_margin(credit, 16'(host_delivered)) > port_queue_depth + port_delivery_slack) begin
      fail($sformatf("port advertised credit limit %0d with %0d words delivered and a queue of %0d",
                     credit, host_delivered, port_queue_depth));
    end
    if (watch_restore && !is_nac && !restore_afc_seen && int'(restore_replays) >= restore_target) begin
      restore_afc_seen = 1'b1;
      restore_afc_credit = credit;
    end
    if (is_nac) begin
      nacs_received++;
      nac_launch_ns = last_tx_edge;
      if (expect_clean && !tolerant) begin
        fail($sformatf("port sent NAC %0d with no error injected", acked));
      end
    end else begin
      afcs_received++;
    end
    if (state == LINK_ACKED) begin
      if (acked != 5'd31) begin
        port_anomaly($sformatf("first AFC or NAC after INIT_ACK acknowledges %0d, not 31", acked));
      end
      state = LINK_UP;
      link_up = 1'b1;
    end
    if (state != LINK_UP) begin
      return;
    end
    if (ignore_port_acks > 0) begin
      ignore_port_acks--;
      return;
    end
    port_credit = credit;
    last_credit_received = credit;
    distance = int'(5'(acked - tx_acked));
    if (distance > outstanding()) begin
      port_anomaly($sformatf("port acknowledged %0d, outside the outstanding frames %0d to %0d",
                             acked, seq_add(tx_acked, 1), seq_add(tx_next_seq, -1)));
    end else if (distance > 0) begin
      tx_acked = acked;
      replay_timer = 0;
    end
    // The NACs of a storm ask for no frame that was lost
    if (is_nac && nac_storm == 0 && !stray_due) begin
      replay_restart = 1'b1;
    end
  endfunction

  function automatic void frame_done();
    logic [4:0] seq;
    int length;
    seq = rx_header[12:8];
    length = int'(rx_header[21:16]);
    rx_in_frame = 1'b0;

    // Any frame from the port lets the device start sending after INIT_ACK
    if (state == LINK_ACKED) begin
      state = LINK_UP;
      link_up = 1'b1;
    end

    if (rx_frame_bad || length != rx_payload.size() || length == 0 || length > MAX_PAYLOAD || rx_crc != rx_payload_crc()) begin
      port_anomaly($sformatf("bad frame %0d from the port: length field %0d, %0d words, crc %04h",
                             seq, length, rx_payload.size(), rx_crc));
      if (!rx_nac_sent) begin
        nac_due = 1'b1;
      end
      return;
    end

    // Words of new frames lost here stay owed until their replay is committed
    if (lose_port_frames > 0) begin
      lose_port_frames--;
      if (seq == seq_add(port_next_seq, -1)) begin
        lost_words += length;
      end
      return;
    end

    // A frame taken as corrupted on the wire
    if (corrupt_port_frames > 0 && seq == rx_expected) begin
      corrupt_port_frames--;
      if (!rx_nac_sent) begin
        nac_due = 1'b1;
      end
      return;
    end

    if (seq == rx_expected) begin
      if (int'(5'(seq - last_ack_seq_sent)) > MAX_OUTSTANDING) begin
        fail($sformatf("port sent frame %0d with %0d frames unacknowledged", seq, int'(5'(seq - last_ack_seq_sent))));
      end
      if (credit_margin(last_credit_sent, 16'(rx_committed_words + 16'(length))) < 0) begin
        fail($sformatf("port sent frame %0d of %0d words beyond the device credit limit %0d",
                       seq, length, last_credit_sent));
      end
      if (rx_queued + length > dev_queue_depth) begin
        fail($sformatf("frame %0d of %0d words overruns the device RX queue, %0d of %0d words taken",
                       seq, length, rx_queued, dev_queue_depth));
      end
      for (int i = 0; i < length; i++) begin
        if (expect_word.size() == 0) begin
          fail($sformatf("port sent frame %0d that the bench never gave it", seq));
          break;
        end
        if (rx_payload[i] !== expect_word[0] || (i == length - 1) !== expect_eof[0]) begin
          fail($sformatf("frame %0d word %0d is %016h, expected %016h (last %0b)",
                         seq, i, rx_payload[i], expect_word[0], expect_eof[0]));
        end
        if (i == length - 1 && expect_has_crc[0] && rx_crc !== expect_crc[0]) begin
          fail($sformatf("frame %0d CRC %04h, the model gives %04h", seq, rx_crc, expect_crc[0]));
        end
        void'(expect_word.pop_front());
        void'(expect_eof.pop_front());
        void'(expect_has_crc.pop_front());
        void'(expect_crc.pop_front());
      end
      rx_expected = seq_add(rx_expected, 1);
      rx_committed_words = 16'(rx_committed_words + 16'(length));
      rx_queued += length;
      lost_words = lost_words > length ? lost_words - length : 0;
      if (!hold_delivery) begin
        deliver_rx();
      end
      rx_nac_sent = 1'b0;
      rx_nac_repeated = 1'b0;
      frames_committed++;
      epoch_frames_committed++;
      epoch_words_committed += length;
      afc_due = 1'b1;
    end else if (int'(5'(rx_expected - seq)) <= 16) begin
      duplicates_received++;
      afc_due = 1'b1;
    end else begin
      port_anomaly($sformatf("port sent frame %0d while %0d was expected", seq, rx_expected));
      if (!rx_nac_sent) begin
        nac_due = 1'b1;
      end
    end
  endfunction

  function automatic logic [15:0] rx_payload_crc();
    logic [15:0] crc;
    crc = crc_bytes(16'hFFFF, rx_header, 8);
    foreach (rx_payload[i]) begin
      crc = crc_bytes(crc, rx_payload[i], 8);
    end
    return crc;
  endfunction

  function automatic void receive_word(link_word_t word);
    logic [7:0] flags;
    logic [63:0] data;
    real latency;
    flags = word[71:64];
    data = word[63:0];
    if (verbose && !(flags == 8'h01 && data[7:0] == KIND_IDLE)) begin
      info($sformatf("device receives %s", hex72(word)));
    end

    if (flags == 8'hFF && data == {8{KIND_ALIGN}}) begin
      port_started = 1'b1;
      return;
    end
    if (!port_started) begin
      return;
    end
    if (flags == 8'h00) begin
      port_quiet = 0;
      if (!rx_in_frame) begin
        port_anomaly($sformatf("payload word %016h outside a frame", data));
      end else if (rx_payload.size() >= MAX_PAYLOAD) begin
        port_anomaly("frame from the port longer than 36 words");
        rx_frame_bad = 1'b1;
      end else begin
        rx_payload.push_back(data);
      end
      return;
    end
    if (flags != 8'h01) begin
      port_anomaly($sformatf("bad word %s from the port", hex72(word)));
      rx_frame_bad = 1'b1;
      return;
    end

    case (data[7:0])
      KIND_IDLE: begin
        port_quiet++;
        if (data[63:8] != 0) begin
          port_anomaly($sformatf("IDLE with data %s", hex72(word)));
        end
      end
      KIND_SOF: begin
        port_quiet = 0;
        if (awaiting_init) begin
          port_anomaly("frame from the port after its reset and before its INIT_REQ");
        end
        if (hibernate_req_edges >= 2) begin
          port_anomaly($sformatf("frame header %s sent after phy_hibern8_req rose", hex72(word)));
        end
        if (rx_in_frame) begin
          port_anomaly("header inside a frame from the port");
          if (!rx_nac_sent) begin
            nac_due = 1'b1;
          end
        end
        // Timed to the replay's first header, a frame already sent once. A new frame's header that was in
        // flight when the NAC arrived does not count.
        if (nac_armed && nac_tag != 0 && data[12:8] != port_next_seq) begin
          latency = last_tx_edge - ((tag_time[0] > tag_time[1]) ? tag_time[0] : tag_time[1]);
          if (tag_seen[0] == 1 && tag_seen[1] == 1) begin
            nac_latency_ns = latency;
            nac_latency_count++;
            if (latency > nac_latency_max_ns) begin
              nac_latency_max_ns = latency;
            end
          end
          nac_armed = 1'b0;
          nac_tag = 0;
        end
        if (nac_on_replay && rx_nac_sent) begin
          nac_on_replay = 1'b0;
          nac_due = 1'b1;
        end
        if (int'(5'(rx_expected - data[12:8])) <= 16 && data[12:8] != rx_expected) begin
          port_replays_seen++;
        end
        settle_acks();
        if (port_has_ack && int'(5'(rx_expected - data[12:8])) >= 1 && int'(5'(rx_expected - data[12:8])) <= 16
            && int'(5'(rx_expected - data[12:8])) >= int'(5'(rx_expected - port_ack_seq))) begin
          port_anomaly($sformatf("%m: port sent frame %0d again, acknowledged by an AFC or NAC for %0d sent at %0.1f ns",
                                 data[12:8], port_ack_seq, port_ack_time));
        end
        if (data[12:8] == port_next_seq) begin
          port_next_seq = seq_add(port_next_seq, 1);
          if (watch_restore && !restore_afc_seen) begin
            restore_new_early++;
          end
        end else if (watch_restore && !restore_afc_seen) begin
          restore_replays++;
        end
        port_headers++;
        if (data[63:22] != 0 || data[15:14] != 0) begin
          port_anomaly($sformatf("header with nonzero spare bits %s", hex72(word)));
        end
        rx_in_frame = 1'b1;
        rx_frame_bad = 1'b0;
        rx_header = data;
        rx_payload.delete();
      end
      KIND_EOF: begin
        port_quiet = 0;
        if (!rx_in_frame) begin
          port_anomaly("trailer outside a frame from the port");
        end else begin
          if (data[47:8] != 0) begin
            rx_frame_bad = 1'b1;
          end
          rx_crc = data[63:48];
          frame_done();
        end
      end
      KIND_AFC, KIND_NAC, KIND_INIT_REQ: begin
        if (!control_crc_good(data) || (data[7:0] != KIND_INIT_REQ && data[47:32] != 0)
            || (data[7:0] == KIND_INIT_REQ && data[47:32] != 0) || data[15:13] != 0) begin
          port_anomaly($sformatf("control word with bad CRC or spare bits %s", hex72(word)));
        end else if (data[7:0] == KIND_INIT_REQ) begin
          if (data[31:16] != 16'(port_queue_depth)) begin
            port_anomaly($sformatf("INIT_REQ credit limit %0d, expected %0d", data[31:16], port_queue_depth));
          end
          if (awaiting_init && init_number_valid && data[12:8] == init_number) begin
            port_anomaly($sformatf("INIT_REQ after a port reset repeats initialisation number %0d", init_number));
          end
          awaiting_init = 1'b0;
          init_number = data[12:8];
          init_number_valid = 1'b1;
          init_reqs_seen++;
          if (answer_init) begin
            reinitialise(data[31:16]);
          end
        end else begin
          take_ack(data, data[7:0] == KIND_NAC);
        end
      end
      default: begin
        port_anomaly($sformatf("unknown control word %s from the port", hex72(word)));
        rx_frame_bad = 1'b1;
      end
    endcase
  endfunction

  always @(posedge tx_symclk) begin
    link_word_t word;
    word = {rmmi_tx1_ctrl, rmmi_tx0_ctrl, rmmi_tx1_data, rmmi_tx0_data};
    hibernate_req_edges = phy_hibern8_req === 1'b1 ? hibernate_req_edges + 1 : 0;
    if (!$isunknown(word)) begin
      if ((rmmi_tx0_ctrl == 4'hF && rmmi_tx0_data == {4{KIND_ALIGN}})
          != (rmmi_tx1_ctrl == 4'hF && rmmi_tx1_data == {4{KIND_ALIGN}})) begin
        port_anomaly("ALIGN on one TX lane only");
      end else begin
        receive_word(word);
      end
    end else if (!tolerant) begin
      fail("unknown value on rmmi_tx");
    end
    last_tx_edge = $realtime;
  end

  // PHY stand-in
  task automatic lanes_up();
    repeat (4) @(posedge lane_clk[0]);
    phy_rx_lane_up = 2'b11;
    repeat (6) @(posedge lane_clk[0]);
    gen_paused = 1'b0;
    align_left = 8;
  endtask

  // Take one lane down with its clock stopped, then bring it back
  task automatic lane_down(input int lane, input int symbols);
    forget_recent_acks();
    phy_rx_lane_up[lane] = 1'b0;
    lane_stop_edges[lane] = 1;
    repeat (symbols) @(posedge tx_symclk);
    lane_stop_edges[lane] = -1;
    lane_gate[lane] = 1'b1;
    repeat (4) @(posedge tx_symclk);
    phy_rx_lane_up[lane] = 1'b1;
    repeat (4) @(posedge tx_symclk);
    align_left = 8;
  endtask

  // Restart both lanes with new delays and phases, as after a lane loss
  task automatic relane(input int delay0, input int delay1, input real phase0, input real phase1);
    forget_recent_acks();
    phy_rx_lane_up = 2'b00;
    lane_stop_edges = '{1, 1};
    wait (!lane_gate[0] && !lane_gate[1]);
    lane_stop_edges = '{-1, -1};
    repeat (8) @(posedge tx_symclk);
    lane_delay = '{delay0, delay1};
    lane_phase = '{phase0, phase1};
    restart_timeline();
    lane_gate = '{1'b1, 1'b1};
    repeat (4) @(posedge lane_clk[0]);
    phy_rx_lane_up = 2'b11;
    repeat (16) @(posedge lane_clk[0]);
    align_left = 8;
  endtask

  initial begin : phy
    phy_hibern8_ack = 1'b0;
    phy_rx_lane_up = 2'b00;
    #0.002;
    lanes_up();
    forever begin
      wait (phy_hibern8_req === 1'b1);
      stop_request = 1'b1;
      if (nac_at_hibernate) begin
        nac_at_hibernate = 1'b0;
        lose_port_frames = 0;
        nac_now = 1'b1;
      end
      wait (!in_frame && port_quiet >= 16);
      repeat (4) @(posedge tx_symclk);
      phy_hibern8_ack = 1'b1;
      hibernated = 1'b1;
      gen_paused = 1'b1;
      repeat (2) @(posedge tx_symclk);
      forget_recent_acks();
      phy_rx_lane_up = 2'b00;
      lane_stop_edges[0] = 2 + hib_extra_edges + (hib_lane_lead > 0 ? hib_lane_lead : 0);
      lane_stop_edges[1] = 2 + hib_extra_edges + (hib_lane_lead < 0 ? -hib_lane_lead : 0);
      wait (!lane_gate[0] && !lane_gate[1]);
      lane_stop_edges = '{-1, -1};

      wait (phy_hibern8_req === 1'b0);
      if (phy_gear < 3'd1 || phy_gear > 3'd5) begin
        fail($sformatf("phy_gear %0d at hibernate exit", phy_gear));
      end else begin
        gear = int'(phy_gear);
      end
      #5;
      restart_timeline();
      lane_gate = '{1'b1, 1'b1};
      repeat (4) @(posedge lane_clk[0]);
      phy_rx_lane_up = 2'b11;
      repeat (2) @(posedge lane_clk[0]);
      phy_hibern8_ack = 1'b0;
      repeat (4) @(posedge lane_clk[0]);
      hibernated = 1'b0;
      stop_request = 1'b0;
      forget_recent_acks();
      gen_paused = 1'b0;
      align_left = 8;
      replay_restart = outstanding() > 0;
    end
  end

endmodule
