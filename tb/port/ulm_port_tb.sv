// Self-checking testbench of the port partition against its device model
module ulm_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ulm_tb_pkg::*;

  localparam int MODEL_WORDS = 8192;
  localparam logic [71:0] MODEL_END = {72{1'b1}};

  // Register indices
  localparam logic [4:0] REG_CTRL = 5'd0;
  localparam logic [4:0] REG_STATUS = 5'd1;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd2;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] REG_CRC_ERRORS = 5'd4;
  localparam logic [4:0] REG_NACS = 5'd5;
  localparam logic [4:0] REG_REPLAYS = 5'd6;
  localparam logic [4:0] REG_REPLAY_TIMEOUT = 5'd7;
  localparam logic [4:0] REG_AFC_TIMEOUT = 5'd8;
  localparam logic [4:0] REG_CREDITS = 5'd9;
  localparam logic [4:0] REG_FRAMES = 5'd10;

  // IRQ_STATUS bits
  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_NAC_RECEIVED = 1;
  localparam int IRQ_REPLAY_TIMEOUT = 2;
  localparam int IRQ_EB_OVERFLOW = 3;
  localparam int IRQ_DESKEW_FAULT = 4;
  localparam int IRQ_TX_PROTOCOL = 5;
  localparam int IRQ_BAD_WORD = 6;
  localparam int IRQ_HIBERNATE_DONE = 7;

  // Hibernate states in STATUS
  localparam int HIB_ACTIVE = 0;
  localparam int HIB_HIBERNATED = 3;

  string test;
  real   core_period = 0.8888;
  int    seed = 1;

  // Port signals
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_symclk;
  logic        rx_symclk0;
  logic        rx_symclk1;
  logic [31:0] rmmi_rx0_data;
  logic [3:0]  rmmi_rx0_ctrl;
  logic [31:0] rmmi_rx1_data;
  logic [3:0]  rmmi_rx1_ctrl;
  logic [31:0] rmmi_tx0_data;
  logic [3:0]  rmmi_tx0_ctrl;
  logic [31:0] rmmi_tx1_data;
  logic [3:0]  rmmi_tx1_ctrl;
  logic        phy_hibern8_req;
  logic        phy_hibern8_ack;
  logic [2:0]  phy_gear;
  logic [1:0]  phy_rx_lane_up;
  logic        core_tx_valid = 1'b0;
  logic [63:0] core_tx_data = '0;
  logic        core_tx_sof = 1'b0;
  logic        core_tx_eof = 1'b0;
  logic        core_tx_credit;
  logic        core_tx_frame_credit;
  logic        core_rx_valid;
  logic        core_rx_ready = 1'b0;
  logic [63:0] core_rx_data;
  logic        core_rx_sof;
  logic        core_rx_eof;
  logic        core_rx_error;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        park_req;
  logic        park_eod = 1'b0;
  logic        park_busy = 1'b0;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ulm_port dut (
    .rx_symclk0          (rx_symclk0),
    .rx_symclk1          (rx_symclk1),
    .tx_symclk           (tx_symclk),
    .rmmi_rx0_data       (rmmi_rx0_data),
    .rmmi_rx0_ctrl       (rmmi_rx0_ctrl),
    .rmmi_rx1_data       (rmmi_rx1_data),
    .rmmi_rx1_ctrl       (rmmi_rx1_ctrl),
    .rmmi_tx0_data       (rmmi_tx0_data),
    .rmmi_tx0_ctrl       (rmmi_tx0_ctrl),
    .rmmi_tx1_data       (rmmi_tx1_data),
    .rmmi_tx1_ctrl       (rmmi_tx1_ctrl),
    .phy_hibern8_req     (phy_hibern8_req),
    .phy_hibern8_ack     (phy_hibern8_ack),
    .phy_gear            (phy_gear),
    .phy_rx_lane_up      (phy_rx_lane_up),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_tx_valid       (core_tx_valid),
    .core_tx_data        (core_tx_data),
    .core_tx_sof         (core_tx_sof),
    .core_tx_eof         (core_tx_eof),
    .core_tx_credit      (core_tx_credit),
    .core_tx_frame_credit(core_tx_frame_credit),
    .core_rx_valid       (core_rx_valid),
    .core_rx_ready       (core_rx_ready),
    .core_rx_data        (core_rx_data),
    .core_rx_sof         (core_rx_sof),
    .core_rx_eof         (core_rx_eof),
    .core_rx_error       (core_rx_error),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .park_req            (park_req),
    .park_eod            (park_eod),
    .park_busy           (park_busy),
    .irq                 (irq),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  ulm_device dev (
    .tx_symclk      (tx_symclk),
    .rx_symclk0     (rx_symclk0),
    .rx_symclk1     (rx_symclk1),
    .rmmi_rx0_data  (rmmi_rx0_data),
    .rmmi_rx0_ctrl  (rmmi_rx0_ctrl),
    .rmmi_rx1_data  (rmmi_rx1_data),
    .rmmi_rx1_ctrl  (rmmi_rx1_ctrl),
    .rmmi_tx0_data  (rmmi_tx0_data),
    .rmmi_tx0_ctrl  (rmmi_tx0_ctrl),
    .rmmi_tx1_data  (rmmi_tx1_data),
    .rmmi_tx1_ctrl  (rmmi_tx1_ctrl),
    .phy_hibern8_req(phy_hibern8_req),
    .phy_hibern8_ack(phy_hibern8_ack),
    .phy_gear       (phy_gear),
    .phy_rx_lane_up (phy_rx_lane_up)
  );

  // Core clock
  initial begin : core_clock
    real next;
    void'($value$plusargs("period_ns=%f", core_period));
    next = 0.0;
    forever begin
      next = next + core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Recent core clock edges, and launch times of the words other than IDLE on the TX lanes. The word
  // seen at a tx_symclk edge was launched at the edge before.
  localparam real EDGE_GUARD_NS = 0.003;
  real core_edges [$];
  real tx_launches [$];
  bit  tx_launch_align [$];
  real tx_prev_edge = 0.0;

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 64) begin
      void'(core_edges.pop_front());
    end
  end

  always @(posedge tx_symclk) begin
    if (!(rmmi_tx0_ctrl == 4'h1 && rmmi_tx0_data == 32'(KIND_IDLE) && rmmi_tx1_ctrl == 4'h0 && rmmi_tx1_data == 32'h0)) begin
      tx_launches.push_back(tx_prev_edge);
      tx_launch_align.push_back(rmmi_tx0_ctrl == 4'hF && rmmi_tx0_data == 32'hF7F7F7F7);
      if (tx_launches.size() > 64) begin
        void'(tx_launches.pop_front());
        void'(tx_launch_align.pop_front());
      end
    end
    tx_prev_edge = $realtime;
  end

  // Core edges after a time, and whether one falls within the guard of it
  function automatic int core_edges_between(real after, real upto);
    int count;
    count = 0;
    foreach (core_edges[i]) begin
      if (core_edges[i] > after && core_edges[i] <= upto) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit core_edge_near(real at);
    foreach (core_edges[i]) begin
      if (core_edges[i] > at - EDGE_GUARD_NS && core_edges[i] < at + EDGE_GUARD_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // TX lane words, one a symbol clock
  link_word_t tx_word;
  longint     tx_edges = 0;

  assign tx_word = {rmmi_tx1_ctrl, rmmi_tx0_ctrl, rmmi_tx1_data, rmmi_tx0_data};

  always @(posedge tx_symclk) begin
    tx_edges++;
  end

  // ALIGN run after a lane start. A TX side that restarts sends IDLE first, so words seen before the
  // first IDLE are left from before the start. After it, the first word other than IDLE must open a
  // run of exactly eight ALIGN words.
  localparam int ALIGN_RUN = 8;
  localparam int ALIGN_RUN_WAIT = 400;

  string run_what = "";
  bit    run_armed = 1'b0;
  bit    run_cleared = 1'b0;
  int    run_length = 0;
  int    run_waited = 0;
  int    runs_checked = 0;
  int    run_lengths [$];

  always @(posedge tx_symclk) begin
    if (run_armed) begin
      run_waited++;
      if (is_align(tx_word) && run_cleared) begin
        run_length++;
      end else if (run_length > 0) begin
        if (run_length != ALIGN_RUN) begin
          fail($sformatf("%s: run of %0d ALIGN words, then %s", run_what, run_length, word_name(tx_word)));
        end
        run_armed = 1'b0;
        runs_checked++;
        run_lengths.push_back(run_length);
      end else if (is_idle(tx_word)) begin
        run_cleared = 1'b1;
        if (run_waited > ALIGN_RUN_WAIT) begin
          fail($sformatf("%s: no ALIGN word within %0d symbols", run_what, ALIGN_RUN_WAIT));
          run_armed = 1'b0;
        end
      end else if (run_cleared) begin
        fail($sformatf("%s: %s ahead of the ALIGN run", run_what, word_name(tx_word)));
        run_armed = 1'b0;
      end
    end
  end

  function automatic void arm_align_run(string what);
    run_what = what;
    run_cleared = 1'b0;
    run_length = 0;
    run_waited = 0;
    run_armed = 1'b1;
  endfunction

  task automatic wait_align_run();
    wait (!run_armed);
  endtask

  // Spacing of idle ALIGN words. An ALIGN that follows another is in a run and only moves the mark.
  // A stretch with a word other than IDLE in it is not idle and is skipped.
  localparam int ALIGN_SPACING = 129;

  string  gap_what = "";
  bit     gap_armed = 1'b0;
  longint gap_index = 0;
  longint gap_last = -1;
  bit     gap_busy = 1'b0;
  bit     gap_prev_align = 1'b0;
  int     gaps_checked = 0;
  int     gaps_skipped = 0;

  always @(posedge tx_symclk) begin
    gap_index++;
    if (gap_armed) begin
      if (is_align(tx_word)) begin
        if (!gap_prev_align && gap_last >= 0) begin
          if (gap_busy) begin
            gaps_skipped++;
          end else begin
            gaps_checked++;
            if (gap_index - gap_last != ALIGN_SPACING) begin
              fail($sformatf("%s: %0d words between two idle ALIGN words, expected %0d",
                             gap_what, gap_index - gap_last - 1, ALIGN_SPACING - 1));
            end
          end
        end
        gap_last = gap_index;
        gap_busy = 1'b0;
      end else if (!is_idle(tx_word)) begin
        gap_busy = 1'b1;
      end
    end
    gap_prev_align = is_align(tx_word);
  end

  function automatic void arm_align_gaps(string what);
    gap_what = what;
    gap_last = -1;
    gap_busy = 1'b0;
    gaps_checked = 0;
    gaps_skipped = 0;
    gap_armed = 1'b1;
  endfunction

  // Idle stretches at the symbol period of a gear, each about 130 words
  task automatic check_align_gaps(input int gear, input int count, input string what);
    int limit;
    limit = int'(real'(count + 2) * 140.0 * gear_period(gear) / core_period);
    arm_align_gaps(what);
    for (int waited = 0; waited < limit && gaps_checked < count; waited += 10) begin
      wait_cycles(10);
    end
    gap_armed = 1'b0;
    info($sformatf("%s: %0d idle ALIGN spacings checked, %0d stretches with other words skipped",
                   what, gaps_checked, gaps_skipped));
    if (gaps_checked < count) begin
      fail($sformatf("%s: %0d idle ALIGN spacings seen in %0d cycles, %0d needed", what, gaps_checked, limit, count));
    end
  endtask

  // Words that the TX FIFO has sent since its TX side left reset, as the lanes show them: every word
  // other than IDLE. A TX side in reset sends IDLE, so the count starts at the first IDLE after a reset.
  int  fifo_words = 0;
  bit  fifo_count_on = 1'b0;
  bit  fifo_count_wait = 1'b0;
  bit  fifo_wrapped = 1'b0;

  always @(posedge tx_symclk) begin
    fifo_wrapped = 1'b0;
    if (fifo_count_wait) begin
      if (is_idle(tx_word)) begin
        fifo_count_wait = 1'b0;
        fifo_count_on = 1'b1;
        fifo_words = 0;
      end
    end else if (fifo_count_on && !is_idle(tx_word)) begin
      fifo_words++;
      fifo_wrapped = fifo_words % 16 == 0;
    end
  end

  function automatic void restart_fifo_count();
    fifo_count_on = 1'b0;
    fifo_count_wait = 1'b1;
  endfunction

  // Reference model vectors
  logic [71:0] model_crc_mem [MODEL_WORDS];
  logic [71:0] model_ctrl_mem [MODEL_WORDS];
  int          model_frame_at [32][16];
  int          model_frame_count [32];
  int          model_frame_next [32];
  int          model_frames = 0;
  int          model_frames_used = 0;

  // Model lines are {data[63:0], flags[7:0]}
  function automatic logic [63:0] model_data(int index);
    return model_crc_mem[index][71:8];
  endfunction

  function automatic logic [7:0] model_flags(int index);
    return model_crc_mem[index][7:0];
  endfunction

  task automatic load_model();
    int index;
    int length;
    int controls;
    logic [15:0] crc;
    logic [63:0] word;

    if (crc_check_value() != 16'h29B1) begin
      fail($sformatf("bench CRC check value %04h, expected 29B1", crc_check_value()));
    end

    foreach (model_crc_mem[i]) begin
      model_crc_mem[i] = MODEL_END;
      model_ctrl_mem[i] = MODEL_END;
    end
    foreach (model_frame_count[i]) begin
      model_frame_count[i] = 0;
      model_frame_next[i] = 0;
    end
    $readmemh("tests/cases/model_crc.hex", model_crc_mem);
    $readmemh("tests/cases/model_ctrl.hex", model_ctrl_mem);

    // Frames: header, payload, trailer with the model's CRC
    index = 0;
    while (index < MODEL_WORDS && model_crc_mem[index] != MODEL_END) begin
      word = model_data(index);
      length = int'(word[21:16]);
      if (word[7:0] != KIND_SOF || model_flags(index) != 8'h01 || length < 1 || length > MAX_PAYLOAD
          || index + length + 1 >= MODEL_WORDS || model_data(index + length + 1)[7:0] != KIND_EOF
          || model_flags(index + length + 1) != 8'h01) begin
        fail($sformatf("model_crc.hex word %0d is not a frame header with its trailer: %018h", index, model_crc_mem[index]));
        return;
      end
      crc = crc_bytes(16'hFFFF, word, 8);
      for (int i = 1; i <= length; i++) begin
        if (model_flags(index + i) != 8'h00) begin
          fail($sformatf("model_crc.hex word %0d: payload with flags %02h", index + i, model_flags(index + i)));
        end
        crc = crc_bytes(crc, model_data(index + i), 8);
      end
      if (crc != model_data(index + length + 1)[63:48]) begin
        fail($sformatf("model frame at word %0d: bench CRC %04h, model CRC %04h",
                       index, crc, model_data(index + length + 1)[63:48]));
      end
      if (!word[13] && model_frame_count[word[12:8]] < 16) begin
        model_frame_at[word[12:8]][model_frame_count[word[12:8]]] = index;
        model_frame_count[word[12:8]]++;
      end
      model_frames++;
      index = index + length + 2;
    end
    if (model_frames == 0) begin
      fail("tests/cases/model_crc.hex is missing or holds no frame");
    end

    // Control words: the bench encoder must give the same words
    controls = 0;
    index = 0;
    while (index < MODEL_WORDS && model_ctrl_mem[index] != MODEL_END) begin
      word = model_ctrl_mem[index][71:8];
      case (word[7:0])
        KIND_AFC, KIND_NAC, KIND_INIT_REQ, KIND_INIT_ACK, KIND_IDLE: begin
          if (model_ctrl_mem[index][7:0] != 8'h01 || (word[7:0] == KIND_IDLE ? make_idle()
              : make_control(word[7:0], word[12:8], word[31:16])) != {8'h01, word}) begin
            fail($sformatf("model control word %018h, bench encodes %016h", model_ctrl_mem[index],
                           make_control(word[7:0], word[12:8], word[31:16]) & 72'hFF_FFFF_FFFF_FFFF_FFFF));
          end
        end
        KIND_ALIGN: begin
          if (make_align() != {model_ctrl_mem[index][7:0], word}) begin
            fail($sformatf("model ALIGN word %018h", model_ctrl_mem[index]));
          end
        end
        default: begin
          fail($sformatf("model_ctrl.hex word %0d unparsed: %018h", index, model_ctrl_mem[index]));
        end
      endcase
      controls++;
      index++;
    end
    if (controls == 0) begin
      fail("tests/cases/model_ctrl.hex is missing or holds no control word");
    end
    info($sformatf("model vectors: %0d frames, %0d control words", model_frames, controls));
  endtask

  // Core TX queue, the host engine's view
  logic [63:0] txq_data [$];
  bit          txq_sof [$];
  bit          txq_eof [$];
  bit          txq_has_crc [$];
  logic [15:0] txq_crc [$];
  int          tx_enqueue_seq = 0;
  bit          tx_enable = 1'b1;
  bit          tx_force = 1'b0;
  bit          tx_no_frame_credit = 1'b0;
  bit          tx_release_word = 1'b0;
  bit          tx_in_frame = 1'b0;
  int          tx_frame_index = 0;
  int          word_credits = 0;
  int          frame_credits = 0;
  longint      word_credits_total = 0;
  longint      frame_credits_total = 0;
  longint      words_cut = 0;
  int          min_word_credits = 1 << 30;
  int          min_frame_credits = 1 << 30;
  longint      tx_words_issued = 0;
  longint      tx_first_cycle = -1;
  longint      tx_last_cycle = -1;
  int          reset_low_cycles = 0;

  // Hibernate parking, as the top does it
  typedef enum int {PARK_IDLE, PARK_SWITCH, PARK_PARKED, PARK_CLOSE, PARK_DRAIN} park_state_t;
  park_state_t park_state = PARK_IDLE;
  int          park_close = 0;
  int          park_delay = 0;
  int          park_eod_delay = 0;
  int          park_drain_left = 0;
  int          parks_done = 0;
  real         park_eod_edge = 0.0;

  function automatic void queue_tx_words(int length, bit use_model);
    int index;
    logic [4:0] seq;
    seq = 5'(tx_enqueue_seq);
    if (use_model && model_frame_count[seq] > 0) begin
      index = model_frame_at[seq][model_frame_next[seq]];
      model_frame_next[seq] = (model_frame_next[seq] + 1) % model_frame_count[seq];
      length = int'(model_data(index)[21:16]);
      for (int i = 0; i < length; i++) begin
        txq_data.push_back(model_data(index + 1 + i));
        txq_sof.push_back(i == 0);
        txq_eof.push_back(i == length - 1);
        txq_has_crc.push_back(i == length - 1);
        txq_crc.push_back(model_data(index + 1 + length)[63:48]);
      end
      model_frames_used++;
    end else begin
      for (int i = 0; i < length; i++) begin
        txq_data.push_back({$urandom(), $urandom()});
        txq_sof.push_back(i == 0);
        txq_eof.push_back(i == length - 1);
        txq_has_crc.push_back(1'b0);
        txq_crc.push_back('0);
      end
    end
    tx_enqueue_seq++;
  endfunction

  function automatic void queue_tx_frame(int length);
    queue_tx_words(length, 1'b1);
  endfunction

  function automatic void queue_tx_exact(int length);
    queue_tx_words(length, 1'b0);
  endfunction

  function automatic int txq_frames();
    int count;
    count = 0;
    foreach (txq_eof[i]) begin
      if (txq_eof[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void flush_tx();
    txq_data.delete();
    txq_sof.delete();
    txq_eof.delete();
    txq_has_crc.delete();
    txq_crc.delete();
    tx_in_frame = 1'b0;
    tx_enqueue_seq = 0;
  endfunction

  always @(posedge core_clk) begin
    bit issue;
    bit direct_open;

    core_tx_valid <= 1'b0;
    core_tx_sof <= 1'b0;
    core_tx_eof <= 1'b0;
    park_eod <= 1'b0;

    // In test mode the port runs on scan_clk and the scan run checks it there
    if (test_mode) begin
    end else if (!core_rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 2 && (core_tx_credit || core_tx_frame_credit || core_rx_valid || park_req)) begin
        fail("core_tx credit, core_rx_valid or park_req high in reset");
      end
      word_credits = 0;
      frame_credits = 0;
      word_credits_total = 0;
      frame_credits_total = 0;
      words_cut = 0;
      park_state = PARK_IDLE;
      park_busy <= 1'b0;

      // A word without credit in the first cycle after reset
      if (tx_release_word) begin
        tx_release_word = 1'b0;
        core_tx_valid <= 1'b1;
        core_tx_data <= 64'hDEAD_0000_0000_0001;
        core_tx_sof <= 1'b1;
        core_tx_eof <= 1'b1;
      end
    end else begin
      reset_low_cycles = 0;

      // Credits returned in the last cycle
      if (core_tx_credit) begin
        word_credits++;
        word_credits_total++;
      end
      if (core_tx_frame_credit) begin
        frame_credits++;
        frame_credits_total++;
      end
      if (word_credits > REPLAY_WORDS || frame_credits > FRAME_ENTRIES) begin
        fail($sformatf("bench holds %0d word and %0d frame credits", word_credits, frame_credits));
      end
      if (word_credits_total > REPLAY_WORDS + longint'(dev.epoch_words_committed) + words_cut
          || frame_credits_total > FRAME_ENTRIES + longint'(dev.epoch_frames_committed)) begin
        fail($sformatf("port returned %0d word and %0d frame credits with %0d words and %0d frames acknowledged",
                       word_credits_total, frame_credits_total, dev.epoch_words_committed, dev.epoch_frames_committed));
      end

      // Parking
      direct_open = 1'b1;
      case (park_state)
        PARK_IDLE: begin
          if (park_req && !park_busy) begin
            park_busy <= 1'b1;
            park_delay = park_eod_delay;
            park_state = PARK_SWITCH;
          end
        end
        PARK_SWITCH: begin
          if (park_delay > 0) begin
            park_delay--;
          end else if (!tx_in_frame) begin
            park_eod <= 1'b1;
            park_eod_edge = $realtime;
            direct_open = 1'b0;
            park_state = PARK_PARKED;
          end
        end
        PARK_PARKED: begin
          direct_open = 1'b0;
          if (!park_req) begin
            park_close = 16;
            park_state = PARK_CLOSE;
          end
        end
        PARK_CLOSE: begin
          direct_open = 1'b0;
          park_close--;
          if (park_close == 0) begin
            park_drain_left = txq_data.size() < REPLAY_WORDS ? txq_data.size() : REPLAY_WORDS;
            park_state = PARK_DRAIN;
          end
        end
        PARK_DRAIN: begin
          if (park_drain_left == 0 && !tx_in_frame) begin
            park_busy <= 1'b0;
            parks_done++;
            park_state = PARK_IDLE;
          end
        end
        default: begin
        end
      endcase

      // Issue one word
      issue = 1'b0;
      if (tx_force && txq_data.size() > 0) begin
        issue = 1'b1;
      end else if (tx_no_frame_credit && txq_data.size() > 0 && word_credits > 0) begin
        issue = 1'b1;
      end else if (tx_enable && direct_open && txq_data.size() > 0 && word_credits > 0
                   && (!txq_sof[0] || frame_credits > 0)) begin
        issue = 1'b1;
      end
      if (issue) begin
        core_tx_valid <= 1'b1;
        core_tx_data <= txq_data[0];
        core_tx_sof <= txq_sof[0];
        core_tx_eof <= txq_eof[0];
        if (txq_sof[0]) begin
          tx_frame_index = 0;
        end
        // A first word without a frame credit spends its word credit and must be dropped
        if (tx_no_frame_credit) begin
          tx_no_frame_credit = 1'b0;
          word_credits--;
          words_cut++;
        end else if (!tx_force) begin
          word_credits--;
          if (txq_sof[0]) begin
            frame_credits--;
          end
          if (tx_frame_index < MAX_PAYLOAD) begin
            dev.expect_port_word(txq_data[0], txq_eof[0] || tx_frame_index == MAX_PAYLOAD - 1,
                                 txq_has_crc[0], txq_crc[0]);
          end else begin
            words_cut++;
          end
          if (park_state == PARK_DRAIN && park_drain_left > 0) begin
            park_drain_left--;
          end
          if (tx_first_cycle < 0) begin
            tx_first_cycle = longint'(cycle);
          end
          tx_last_cycle = longint'(cycle);
          tx_words_issued++;
        end
        tx_frame_index++;
        tx_in_frame = !txq_eof[0];
        void'(txq_data.pop_front());
        void'(txq_sof.pop_front());
        void'(txq_eof.pop_front());
        void'(txq_has_crc.pop_front());
        void'(txq_crc.pop_front());
      end
      if (word_credits < min_word_credits) begin
        min_word_credits = word_credits;
      end
      if (frame_credits < min_frame_credits) begin
        min_frame_credits = frame_credits;
      end
    end
  end

  // Hibernate request only after park_eod, with every direct word sent
  always @(posedge phy_hibern8_req) begin
    if (core_rst_n) begin
      if (park_state != PARK_PARKED) begin
        fail($sformatf("phy_hibern8_req rose with the top's parking in state %0d, before park_eod", park_state));
      end
      repeat (8) @(posedge tx_symclk);
      if (dev.expected_from_port() != int'(dev.lost_words)) begin
        fail($sformatf("phy_hibern8_req rose with %0d words taken before park_eod not yet sent (%0d lost on the way)",
                       dev.expected_from_port() - int'(dev.lost_words), dev.lost_words));
      end
    end
  end

  // PARK ends on the TX FIFO seen empty: the read pointer's two-flop synchronizer, the FIFO's empty flag,
  // the hibernate state and the phy_hibern8_req flop give five core edges after the last word's launch.
  // Where the last word is an idle ALIGN from the FIFO's read side, PARK ends on the quiet acknowledge
  // instead: the TX side's quiet synchronizer rose at that launch or up to three TX edges later, then
  // two core edges of the acknowledge, the state and the request flop, so 4 to 9 core edges at HS-G5.
  // Counted only where park_eod came early enough not to decide the exit. Its own path to the request
  // (its flop, eod_seen, the quiet request, the quiet synchronizers both ways, the state and the request
  // flop) is about nine core edges at HS-G5, so it must come at least six core edges before the last word.
  localparam int HIB_REQ_EOD_LEAD = 6;
  localparam int HIB_REQ_EDGES = 5;
  localparam int HIB_REQ_AFTER_ALIGN_MIN = 4;
  localparam int HIB_REQ_AFTER_ALIGN_MAX = 9;
  int hib_exact_entries = 0;

  always @(posedge phy_hibern8_req) begin
    real rise;
    real last;
    bit  last_align;
    rise = $realtime;
    repeat (2) @(posedge tx_symclk);
    last = 0.0;
    last_align = 1'b0;
    foreach (tx_launches[i]) begin
      if (tx_launches[i] < rise) begin
        last = tx_launches[i];
        last_align = tx_launch_align[i];
      end
    end
    if (core_rst_n && !test_mode && last > 0.0 && !core_edge_near(last) && core_edges_between(park_eod_edge, last) >= HIB_REQ_EOD_LEAD
        && last_align) begin
      if (core_edges_between(last, rise) < HIB_REQ_AFTER_ALIGN_MIN || core_edges_between(last, rise) > HIB_REQ_AFTER_ALIGN_MAX) begin
        fail($sformatf("phy_hibern8_req rose %0d core edges after an idle ALIGN, the last TX word, expected %0d to %0d",
                       core_edges_between(last, rise), HIB_REQ_AFTER_ALIGN_MIN, HIB_REQ_AFTER_ALIGN_MAX));
      end
    end else if (core_rst_n && !test_mode && last > 0.0 && !core_edge_near(last) && core_edges_between(park_eod_edge, last) >= HIB_REQ_EOD_LEAD) begin
      hib_exact_entries++;
      if (core_edges_between(last, rise) != HIB_REQ_EDGES) begin
        fail($sformatf("phy_hibern8_req rose %0d core edges after the last TX word, expected %0d",
                       core_edges_between(last, rise), HIB_REQ_EDGES));
      end
    end
  end

  // Core RX side
  int          rx_ready_mode = 1;
  int          rx_ready_percent = 70;
  bit          rx_in_frame = 1'b0;
  bit          rx_stalled = 1'b0;
  logic [66:0] rx_held;
  longint      rx_words = 0;
  longint      rx_ready_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || test_mode) begin
      rx_in_frame = 1'b0;
      rx_stalled = 1'b0;
    end else begin
      if (rx_stalled && (!core_rx_valid || {core_rx_data, core_rx_sof, core_rx_eof, core_rx_error} != rx_held)) begin
        fail("core_rx word changed or withdrawn while core_rx_ready was low");
      end
      if (core_rx_ready) begin
        rx_ready_cycles++;
      end
      if (core_rx_valid && core_rx_ready) begin
        dev.check_core_word(core_rx_data, core_rx_sof, core_rx_eof, core_rx_error);
        rx_words++;
        if (core_rx_sof == rx_in_frame) begin
          fail($sformatf("core_rx_sof %0b inside a frame %0b", core_rx_sof, rx_in_frame));
        end
        rx_in_frame = !core_rx_eof;
      end else if (rx_in_frame && !core_rx_valid) begin
        fail("core_rx_valid fell inside a frame");
      end
      rx_stalled = core_rx_valid && !core_rx_ready;
      rx_held = {core_rx_data, core_rx_sof, core_rx_eof, core_rx_error};
    end
    case (rx_ready_mode)
      0: core_rx_ready <= 1'b0;
      1: core_rx_ready <= 1'b1;
      default: core_rx_ready <= ($urandom_range(99) < rx_ready_percent);
    endcase
  end

  // Register port: ack one cycle after the access, read data 0 otherwise. The outputs hold their power-up
  // values until a core edge in reset has acted, so we judge them only from the edge after that one.
  bit prev_valid = 1'b0;
  bit prev_read = 1'b0;
  bit prev_reset_n = 1'b0;
  bit core_reset_taken = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_taken <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (test_mode || !core_reset_taken) begin
    end else if (reg_ack !== (prev_valid && prev_reset_n)) begin
      fail($sformatf("reg_ack %0b, expected %0b", reg_ack, prev_valid && prev_reset_n));
    end
    if (!test_mode && core_reset_taken && reg_rdata !== 32'h0 && !(reg_ack && prev_read)) begin
      fail($sformatf("reg_rdata %08h outside a read", reg_rdata));
    end
    prev_valid = reg_valid;
    prev_read = reg_valid && !reg_write;
    prev_reset_n = core_rst_n;
  end

  // Bench tasks drive on the falling edge, so the port samples them cleanly
  task automatic reg_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    result = reg_rdata;
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] result);
    reg_access(1'b0, address, '0, result);
  endtask

  task automatic reg_write_word(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [4:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] result;
    reg_read(address, result);
    if ((result & mask) != (value & mask)) begin
      fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", what, address, result, value, mask));
    end
  endtask

  function automatic logic [31:0] ctrl_value(int gear, bit hibernate);
    return {25'h0, 3'b000, 3'(gear), hibernate};
  endfunction

  // Common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge core_clk);
    dev.port_was_reset();
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_link(input int max_cycles, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = '0;
    while (!(dev.link_up && status[0]) && waited < max_cycles) begin
      wait_cycles(14);
      reg_read(REG_STATUS, status);
      waited += 16;
    end
    if (!(dev.link_up && status[0])) begin
      fail($sformatf("%s: link not up after %0d cycles (device %0b, STATUS %08h)", what, max_cycles, dev.link_up, status));
    end
  endtask

  task automatic wait_quiet(input int max_cycles, input string what);
    int waited;
    int settled;
    int saved_mode;
    saved_mode = rx_ready_mode;
    rx_ready_mode = 1;
    waited = 0;
    settled = 0;
    while (settled < 64 && waited < max_cycles) begin
      wait_cycles(8);
      waited += 8;
      if (txq_data.size() == 0 && !tx_in_frame && dev.quiet() && dev.frames_pending() == 0) begin
        settled += 8;
      end else begin
        settled = 0;
      end
    end
    rx_ready_mode = saved_mode;
    if (settled < 64) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (core_tx queue %0d, device pending %0d, unacknowledged %0d, owed to device %0d, owed to core %0d)",
                     what, max_cycles, txq_data.size(), dev.frames_pending(), dev.outstanding(),
                     dev.expected_from_port(), dev.expected_at_core()));
    end
  endtask

  // Link counters against the device at rest
  task automatic check_link_state(input string what);
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] credits;
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    reg_read(REG_FRAMES, frames);
    reg_read(REG_CREDITS, credits);
    if (status[0] !== 1'b1 || status[3:1] != 3'(HIB_ACTIVE) || status[4] !== 1'b1 || status[6:5] != 2'b11 || status[7] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, expected link up, ACTIVE, locked, both lanes up, no replay", what, status));
    end
    if (status[12:8] != dev.init_number) begin
      fail($sformatf("%s: STATUS.init_count %0d, the port's INIT_REQ carried %0d", what, status[15:8], dev.init_number));
    end
    if (status[20:16] != dev.rx_expected || status[25:21] != 5'(dev.rx_expected - 5'd1) || status[30:26] != dev.tx_next_seq) begin
      fail($sformatf("%s: STATUS sequence numbers %0d %0d %0d, device expects %0d and sends %0d next",
                     what, status[20:16], status[25:21], status[30:26], dev.rx_expected, dev.tx_next_seq));
    end
    if (frames[15:0] != 16'(dev.epoch_frames_sent) || frames[31:16] != 16'(dev.epoch_frames_committed)) begin
      fail($sformatf("%s: FRAMES %08h, device sent %0d and committed %0d new frames",
                     what, frames, dev.epoch_frames_sent, dev.epoch_frames_committed));
    end
    if (credits[15:0] != dev.last_credit_sent || credits[31:16] != 16'(dev.host_delivered + RXQ_DEPTH)
        || credits[31:16] != dev.last_credit_received) begin
      fail($sformatf("%s: CREDITS %08h, device limit %0d, core delivered %0d, port limit seen %0d",
                     what, credits, dev.last_credit_sent, dev.host_delivered, dev.last_credit_received));
    end
    if (word_credits != REPLAY_WORDS || frame_credits != FRAME_ENTRIES) begin
      fail($sformatf("%s: bench holds %0d word and %0d frame credits at rest, expected 512 and 31",
                     what, word_credits, frame_credits));
    end
  endtask

  task automatic start_link(input int reset_length);
    flush_tx();
    apply_reset(reset_length);
    wait_link(6000, "link initialisation");
  endtask

  task automatic traffic(input int frames_each_way, input int max_length);
    for (int i = 0; i < frames_each_way; i++) begin
      queue_tx_frame(1 + $urandom_range(max_length - 1));
      dev.add_frame(1 + $urandom_range(max_length - 1), $urandom_range(7) == 0);
    end
  endtask

  task automatic clear_irq();
    reg_write_word(REG_IRQ_STATUS, 32'hFF);
  endtask

  task automatic read_irq(output logic [31:0] value);
    reg_read(REG_IRQ_STATUS, value);
  endtask

  // workload: sustained traffic and the throughput figure
  task automatic run_workload();
    real tx_rate;
    real rx_rate;
    int backlog;
    longint start_cycle;
    longint start_words;
    logic [31:0] irq_status;

    start_link(20);

    // TX burst within the replay buffer, once every credit has arrived
    wait_cycles(600);
    if (word_credits != REPLAY_WORDS || frame_credits != FRAME_ENTRIES) begin
      fail($sformatf("credits after link initialisation: %0d words and %0d frames", word_credits, frame_credits));
    end
    tx_first_cycle = -1;
    tx_words_issued = 0;
    for (int i = 0; i < 13; i++) begin
      queue_tx_exact(MAX_PAYLOAD);
    end
    wait (txq_data.size() == 0);
    tx_rate = real'(tx_words_issued) / real'(tx_last_cycle - tx_first_cycle + 1);
    wait_quiet(8000, "TX burst");

    // RX backlog drain
    rx_ready_mode = 0;
    for (int i = 0; i < 24; i++) begin
      dev.add_frame(1 + $urandom_range(15), 1'b0);
    end
    wait_cycles(400);
    backlog = dev.expected_at_core();
    if (backlog < RXQ_DEPTH - 16) begin
      fail($sformatf("RX backlog of only %0d words with core_rx_ready low", backlog));
    end
    start_words = rx_words;
    start_cycle = rx_ready_cycles;
    rx_ready_mode = 1;
    wait (rx_words - start_words >= longint'(backlog));
    rx_rate = real'(rx_words - start_words) / real'(rx_ready_cycles - start_cycle);
    wait_quiet(8000, "RX backlog");

    // Sustained traffic both ways
    rx_ready_mode = 2;
    rx_ready_percent = 85;
    traffic(120, MAX_PAYLOAD);
    wait_quiet(60000, "sustained traffic");
    check_link_state("workload");
    read_irq(irq_status);
    if (irq_status[6:0] != 0) begin
      fail($sformatf("IRQ_STATUS %08h after clean traffic", irq_status));
    end

    info($sformatf("TX burst %0.3f words per cycle, RX drain %0.3f words per cycle over %0d words, %0d model frames sent",
                   tx_rate, rx_rate, backlog, model_frames_used));
    $display("FIGURE port_words_per_cycle %0.3f", tx_rate < rx_rate ? tx_rate : rx_rate);
  endtask

  // nac: replay latency and replay corner cases
  task automatic nac_round(input int lost);
    int committed;
    committed = dev.frames_committed;
    queue_tx_exact(2 + $urandom_range(6));
    wait (dev.frames_committed > committed);
    wait_cycles(40);
    dev.lose_port_frames = lost;
    for (int i = 0; i < lost; i++) begin
      queue_tx_exact(2 + $urandom_range(6));
    end
    wait (dev.lose_port_frames == 0);
    wait (dev.port_quiet >= 24);
  endtask

  // NAC to replay counted on the clock edges: the later lane's capture and elastic-buffer write (two of
  // its edges), the write-pointer synchronizer (two core edges), the core stages up to the TX FIFO write,
  // then the TX pointer synchronizer and the RMMI output flop (three tx_symclk edges). The core stages
  // are the nine cycles of the stage table from read and deskew to the TX FIFO write.
  localparam int NAC_CORE_CYCLES = 9;
  real nac_core_after [$];
  real nac_tx_after [$];
  bit  nac_edges_clean = 1'b0;

  task automatic follow_nac();
    real written [2];
    nac_core_after.delete();
    nac_tx_after.delete();
    wait (dev.nac_tag == 1);
    fork
      begin
        wait (dev.tag_seen[0] == 1);
        repeat (2) @(posedge rx_symclk0);
        written[0] = $realtime;
        repeat (2) @(posedge core_clk);
      end
      begin
        wait (dev.tag_seen[1] == 1);
        repeat (2) @(posedge rx_symclk1);
        written[1] = $realtime;
        repeat (2) @(posedge core_clk);
      end
    join
    nac_edges_clean = !core_edge_near(written[0]) && !core_edge_near(written[1]);
    fork
      repeat (20) begin
        @(posedge core_clk);
        nac_core_after.push_back($realtime);
      end
      repeat (24) begin
        @(posedge tx_symclk);
        nac_tx_after.push_back($realtime);
      end
    join
  endtask

  // Launch edge of the first replayed word for a count of core stages, or 0 where an edge is too close to call
  function automatic real nac_predicted(int core_cycles);
    real write;
    int  after;
    write = nac_core_after[core_cycles - 1];
    after = 0;
    foreach (nac_tx_after[i]) begin
      if (nac_tx_after[i] > write - EDGE_GUARD_NS && nac_tx_after[i] < write + EDGE_GUARD_NS) begin
        return 0.0;
      end
      if (nac_tx_after[i] > write) begin
        after++;
        if (after == 3) begin
          return nac_tx_after[i];
        end
      end
    end
    return 0.0;
  endfunction

  task automatic run_nac();
    real latency;
    int exact_rounds;
    int count;
    int headers;
    logic [31:0] value;
    logic [31:0] replays_before;

    start_link(20);
    dev.expect_clean = 1'b0;
    rx_ready_mode = 2;
    exact_rounds = 0;

    // Latency with the TX idle and the device clocks shifted each round
    for (int round = 0; round < 8; round++) begin
      dev.shift_phase(0.13 + 0.11 * round);
      wait_cycles(20 + round);
      count = dev.nac_latency_count;
      nac_round(2);
      dev.nac_now = 1'b1;
      fork
        follow_nac();
      join_none
      for (int waited = 0; waited < 400 && dev.nac_latency_count == count; waited++) begin
        wait_cycles(1);
      end
      if (dev.nac_latency_count == count) begin
        fail($sformatf("round %0d: no replay within 400 cycles of a NAC", round));
      end else begin
        real arrival;
        real launch;
        real predicted;
        int  others;
        latency = dev.nac_latency_ns / core_period;
        info($sformatf("round %0d: NAC to replay %0.1f core cycles", round, latency));
        if (latency > 32.0) begin
          fail($sformatf("NAC to replay %0.1f core cycles, above 32", latency));
        end

        // Exact on the edges, when no other word went out near the replay
        arrival = dev.tag_time[0] > dev.tag_time[1] ? dev.tag_time[0] : dev.tag_time[1];
        launch = arrival + dev.nac_latency_ns;
        others = 0;
        foreach (tx_launches[i]) begin
          if (tx_launches[i] > arrival - 5.0 && tx_launches[i] < launch - EDGE_GUARD_NS) begin
            others++;
          end
        end
        wait (nac_tx_after.size() == 24);
        predicted = nac_predicted(NAC_CORE_CYCLES);
        begin
          string fits;
          fits = "";
          for (int k = 1; k <= 16; k++) begin
            if (nac_predicted(k) != 0.0 && nac_predicted(k) > launch - EDGE_GUARD_NS && nac_predicted(k) < launch + EDGE_GUARD_NS) begin
              fits = {fits, $sformatf(" %0d", k)};
            end
          end
          info($sformatf("round %0d: %0d other words near the replay, core stages that fit:%s", round, others, fits));
        end
        if (others == 0 && nac_edges_clean && predicted != 0.0) begin
          exact_rounds++;
          if (predicted < launch - EDGE_GUARD_NS || predicted > launch + EDGE_GUARD_NS) begin
            fail($sformatf("round %0d: first replayed word launched at %0.3f ns, the clock edges give %0.3f ns",
                           round, launch, predicted));
          end
        end
      end
      wait_quiet(4000, "latency round");
    end
    if (exact_rounds < 4) begin
      fail($sformatf("NAC to replay compared with the clock edges in %0d rounds of 8, at least 4 needed", exact_rounds));
    end
    $display("FIGURE nac_replay_cycles %0.1f", dev.nac_latency_max_ns / core_period);
    expect_reg(REG_REPLAYS, 32'hFFFF, 32'd8, "REPLAYS after eight NACs");

    // NAC to replay while frames stream. For each payload length of 1 to 6 words, a NAC leaves the device at
    // each symbol offset after a header from the port. The shortest time of a length is the NAC that meets a
    // frame boundary; the longer ones include the rest of the frame in progress, which the figure leaves out.
    begin
      real idle_max;
      real boundary_worst;
      real stream_worst;
      int  samples;
      idle_max = dev.nac_latency_max_ns;
      boundary_worst = 0.0;
      stream_worst = 0.0;
      samples = 0;
      for (int length = 1; length <= 6; length++) begin
        real best;
        best = 1.0e9;
        for (int offset = 0; offset < length + 3; offset++) begin
          count = dev.nac_latency_count;
          headers = dev.port_headers;
          for (int i = 0; i < 12; i++) begin
            queue_tx_exact(length);
          end
          wait (dev.port_headers >= headers + 4);
          repeat (offset) @(posedge tx_symclk);
          dev.nac_now = 1'b1;
          wait (dev.nac_armed);
          // Where the device acknowledges every outstanding frame before the replay's first header, no
          // frame is sent again and the NAC is not timed
          if (dev.nac_replay_due) begin
            for (int waited = 0; waited < 600 && dev.nac_latency_count == count; waited++) begin
              wait_cycles(1);
            end
            if (dev.nac_latency_count != count) begin
              latency = dev.nac_latency_ns / core_period;
              samples++;
              best = latency < best ? latency : best;
              stream_worst = latency > stream_worst ? latency : stream_worst;
            end
          end
          wait_quiet(8000, "NAC while frames stream");
          dev.nac_armed = 1'b0;
        end
        info($sformatf("frames of %0d words streaming: NAC to replay %0.1f core cycles at best", length, best));
        boundary_worst = best > boundary_worst ? best : boundary_worst;
      end
      dev.nac_latency_max_ns = idle_max;
      info($sformatf("%0d NACs while frames stream: %0.1f core cycles at a frame boundary, %0.1f with a frame in progress",
                     samples, boundary_worst, stream_worst));
      $display("FIGURE nac_boundary_replay_cycles %0.1f", boundary_worst);
      if (samples < 30 || boundary_worst > 32.0) begin
        fail($sformatf("NAC to replay at a frame boundary %0.1f core cycles over %0d NACs, at most 32 over 30 or more",
                       boundary_worst, samples));
      end
    end

    // A NAC during a replay
    nac_round(5);
    dev.nac_on_replay = 1'b1;
    dev.nac_now = 1'b1;
    wait_quiet(6000, "NAC during replay");
    if (dev.nac_on_replay) begin
      fail("second NAC was never sent, no replay seen");
    end

    // A NAC with a bad CRC starts no replay
    clear_irq();
    nac_round(2);
    headers = dev.port_headers;
    dev.corrupt_nacs = 1;
    dev.nac_now = 1'b1;
    wait_cycles(200);
    if (dev.port_headers != headers) begin
      fail("port replayed after a NAC with a bad CRC");
    end
    read_irq(value);
    if (!value[IRQ_BAD_WORD]) begin
      fail($sformatf("NAC with a bad CRC not counted as a bad word, IRQ_STATUS %08h", value));
    end
    dev.nac_now = 1'b1;
    wait_quiet(4000, "after bad NAC");

    // Corrupted AFC at a full window, repaired by the replay timer
    clear_irq();
    reg_read(REG_REPLAYS, replays_before);
    dev.hold_acks = 1'b1;
    dev.afc_timeout = 100000;
    headers = dev.port_headers;
    for (int i = 0; i < 16; i++) begin
      queue_tx_exact(2);
    end
    wait (dev.port_headers >= headers + MAX_OUTSTANDING);
    wait_cycles(200);
    if (dev.port_headers != headers + MAX_OUTSTANDING) begin
      fail($sformatf("port sent %0d frames with no acknowledgement, window is 13", dev.port_headers - headers));
    end
    dev.corrupt_afcs = 1;
    dev.hold_acks = 1'b0;
    wait_quiet(8000, "corrupted AFC at a full window");
    dev.afc_timeout = 200;
    read_irq(value);
    if (!value[IRQ_REPLAY_TIMEOUT]) begin
      fail($sformatf("IRQ_STATUS.replay_timeout not set after the lost AFC (%08h)", value));
    end
    expect_reg(REG_REPLAYS, 32'hFFFF, replays_before + 1, "REPLAYS after one timeout");
    expect_reg(REG_NACS, 32'hFFFF, dev.nacs_sent, "NACS received");

    // A NAC naming the last acknowledged frame replays at once
    clear_irq();
    reg_read(REG_REPLAYS, replays_before);
    headers = dev.port_headers;
    dev.corrupt_port_frames = 1;
    queue_tx_exact(6);
    wait (dev.corrupt_port_frames == 0);
    begin
      real corrupted;
      corrupted = $realtime;
      wait (dev.port_headers >= headers + 2);
      latency = ($realtime - corrupted) / core_period;
      info($sformatf("NAC naming the last acknowledged frame: replay %0.1f core cycles after the bad frame", latency));
      if (latency > 200.0) begin
        fail($sformatf("replay %0.1f cycles after a NAC naming the last acknowledged frame", latency));
      end
    end
    wait_quiet(4000, "NAC naming the last acknowledged frame");
    read_irq(value);
    if (value[IRQ_REPLAY_TIMEOUT]) begin
      fail($sformatf("replay timer expired after a NAC naming the last acknowledged frame (%08h)", value));
    end
    expect_reg(REG_REPLAYS, 32'hFFFF, replays_before + 1, "REPLAYS after a NAC naming the last acknowledged frame");

    // A corrupted copy of a committed frame on an idle link: a NAC, one repeat, then AFCs
    dev.add_frame(4, 1'b0);
    wait_quiet(4000, "device frame before the bad duplicate");
    reg_write_word(REG_AFC_TIMEOUT, 32'd64);
    wait_cycles(100);
    reg_read(REG_NACS, value);
    count = dev.nacs_received;
    dev.corrupt_frames = 1;
    dev.duplicate_frames = 1;
    wait (dev.duplicate_frames == 0);
    begin
      int afcs;
      wait_cycles(200);
      afcs = dev.afcs_received;
      wait_cycles(10 * 64);
      afcs = dev.afcs_received - afcs;
      if (dev.nacs_received - count != 2 || afcs < 8) begin
        fail($sformatf("idle link after a bad duplicate: %0d NACs, then %0d AFCs in ten AFC timeouts",
                       dev.nacs_received - count, afcs));
      end
    end
    expect_reg(REG_NACS, 32'hFFFF_0000, value + 32'h0002_0000, "NACS sent on an idle link after a bad duplicate");
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    wait_quiet(4000, "idle link after a bad duplicate");
    check_link_state("nac");
  endtask

  // A payload word or a trailer outside a frame on an idle link. The NAC that it makes due must leave
  // within 32 core cycles of the word's last symbol on the later lane, the bound that the stage table
  // sets from a NAC's arrival to its replay, and the AFC timer must repeat it once and then send AFCs.
  localparam int STRAY_NAC_CYCLES = 32;
  localparam int STRAY_AFC_TIMEOUT = 64;

  task automatic stray_word(input bit trailer);
    string what;
    logic [31:0] value;
    logic [31:0] nacs;
    logic [31:0] credits;
    logic [31:0] frames;
    logic [31:0] status;
    longint delivered;
    int unsigned nacs_before;
    int afcs;
    int waited;
    real arrival;
    real first_nac;
    real cycles;

    what = trailer ? "trailer outside a frame" : "payload word outside a frame";

    // A committed frame first, so that a NAC is due again
    dev.add_frame(1 + $urandom_range(3), 1'b0);
    wait_quiet(4000, {what, ": frame before it"});
    reg_write_word(REG_AFC_TIMEOUT, STRAY_AFC_TIMEOUT);
    wait_cycles(2 * STRAY_AFC_TIMEOUT);
    clear_irq();
    read_irq(value);
    if (value[7:0] != 8'h00) begin
      fail($sformatf("%s: IRQ_STATUS %08h on an idle link before it", what, value));
    end
    reg_read(REG_NACS, nacs);
    reg_read(REG_CREDITS, credits);
    reg_read(REG_FRAMES, frames);
    reg_read(REG_STATUS, status);
    delivered = rx_words;
    nacs_before = dev.nacs_received;

    // The word, then its NAC
    dev.tag_seen[0] = 0;
    dev.tag_seen[1] = 0;
    if (trailer) begin
      dev.stray_trailers = 1;
    end else begin
      dev.stray_payloads = 1;
    end
    wait (dev.tag_seen[0] == 2 && dev.tag_seen[1] == 2);
    arrival = dev.tag_time[0] > dev.tag_time[1] ? dev.tag_time[0] : dev.tag_time[1];
    for (waited = 0; waited < 400 && dev.nacs_received == nacs_before; waited++) begin
      wait_cycles(1);
    end
    if (dev.nacs_received == nacs_before) begin
      fail($sformatf("%s: no NAC from the port within 400 cycles", what));
    end else begin
      first_nac = dev.nac_launch_ns;
      cycles = (first_nac - arrival) / core_period;
      info($sformatf("%s: NAC %0.1f core cycles after the word", what, cycles));
      if (cycles > real'(STRAY_NAC_CYCLES)) begin
        fail($sformatf("%s: NAC %0.1f core cycles after the word, above %0d", what, cycles, STRAY_NAC_CYCLES));
      end

      // The NAC repeated once at the AFC timer
      for (waited = 0; waited < 4 * STRAY_AFC_TIMEOUT && dev.nacs_received == nacs_before + 1; waited++) begin
        wait_cycles(1);
      end
      if (dev.nacs_received != nacs_before + 2) begin
        fail($sformatf("%s: %0d NACs from the port, expected the NAC and one repeat",
                       what, dev.nacs_received - nacs_before));
      end else begin
        cycles = (dev.nac_launch_ns - first_nac) / core_period;
        info($sformatf("%s: NAC repeated %0.1f core cycles after the first", what, cycles));
        if (cycles < real'(STRAY_AFC_TIMEOUT - 2) || cycles > real'(STRAY_AFC_TIMEOUT + 8)) begin
          fail($sformatf("%s: NAC repeated %0.1f core cycles after the first, AFC_TIMEOUT is %0d",
                         what, cycles, STRAY_AFC_TIMEOUT));
        end
      end
    end
    afcs = dev.afcs_received;
    wait_cycles(10 * STRAY_AFC_TIMEOUT);
    afcs = dev.afcs_received - afcs;
    if (dev.nacs_received - nacs_before != 2 || afcs < 8) begin
      fail($sformatf("%s: %0d NACs, then %0d AFCs in ten AFC timeouts", what, dev.nacs_received - nacs_before, afcs));
    end

    // A bad word, cleared by its write of 1
    read_irq(value);
    if (value[7:0] != 8'(1 << IRQ_BAD_WORD)) begin
      fail($sformatf("%s: IRQ_STATUS %08h, expected bad_word alone", what, value));
    end
    reg_write_word(REG_IRQ_STATUS, 32'(1 << IRQ_BAD_WORD));
    read_irq(value);
    if (value[IRQ_BAD_WORD]) begin
      fail($sformatf("%s: IRQ_STATUS.bad_word not cleared by writing 1 (%08h)", what, value));
    end

    // Nothing delivered, committed or lost
    if (rx_words != delivered) begin
      fail($sformatf("%s: %0d words delivered on core_rx", what, rx_words - delivered));
    end
    expect_reg(REG_NACS, 32'hFFFF_FFFF, nacs + 32'h0002_0000, {what, ": NACS"});
    expect_reg(REG_CREDITS, 32'hFFFF_FFFF, credits, {what, ": CREDITS"});
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, frames, {what, ": FRAMES"});
    expect_reg(REG_STATUS, 32'h7FFF_00FF, status, {what, ": STATUS"});
    if (dev.last_credit_received != credits[31:16]) begin
      fail($sformatf("%s: credit limit %0d from the port, CREDITS shows %0d", what, dev.last_credit_received, credits[31:16]));
    end
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
  endtask

  // rxerr: receive errors, credits with the queue full
  task automatic run_rxerr();
    logic [31:0] value;
    int sent;

    start_link(20);
    dev.expect_clean = 1'b0;
    clear_irq();

    // Queue filled to its credits with egress stalled, one frame corrupted
    rx_ready_mode = 0;
    for (int i = 0; i < RXQ_DEPTH / 4 + 8; i++) begin
      dev.add_frame(4, 1'b0);
    end
    wait (dev.new_frames_sent >= 9);
    dev.corrupt_frames = 1;
    wait_cycles(1500);
    sent = dev.expected_at_core();
    if (sent > RXQ_DEPTH) begin
      fail($sformatf("device could send %0d words into a queue of %0d", sent, RXQ_DEPTH));
    end
    if (credit_margin(dev.port_credit, dev.tx_words_sent) != 0 || sent != RXQ_DEPTH) begin
      fail($sformatf("with egress stalled: %0d words sent, port credit %0d for %0d words sent",
                     sent, dev.port_credit, dev.tx_words_sent));
    end
    expect_reg(REG_CREDITS, 32'hFFFF_0000, {16'(RXQ_DEPTH), 16'h0}, "RX credit limit with egress stalled");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 1, "CRC_ERRORS");
    rx_ready_mode = 2;
    wait_quiet(8000, "queue full with a bad frame");
    read_irq(value);
    if (!value[IRQ_CRC_ERROR]) begin
      fail($sformatf("IRQ_STATUS.crc_error not set (%08h)", value));
    end

    // Duplicates, out-of-order frames and bad words
    for (int i = 0; i < 30; i++) begin
      dev.add_frame(1 + $urandom_range(20), $urandom_range(3) == 0);
      queue_tx_frame(1 + $urandom_range(8));
    end
    wait (dev.new_frames_sent >= 30);
    dev.duplicate_frames = 3;
    wait (dev.new_frames_sent >= 36);
    dev.out_of_order_frames = 2;
    wait (dev.new_frames_sent >= 42);
    dev.bad_words = 3;
    dev.bad_words_in_frame = 2;
    wait_quiet(20000, "duplicates, out-of-order frames and bad words");
    read_irq(value);
    if (!value[IRQ_BAD_WORD] || !value[IRQ_CRC_ERROR]) begin
      fail($sformatf("IRQ_STATUS %08h, expected crc_error and bad_word", value));
    end
    expect_reg(REG_NACS, 32'hFFFF_0000, {16'(dev.nacs_received), 16'h0}, "NACs sent by the port");

    // Payload word and trailer outside a frame
    stray_word(1'b0);
    stray_word(1'b1);
    traffic(4, 8);
    wait_quiet(4000, "frames after the words outside a frame");
    check_link_state("rxerr");
  endtask

  // short: one-word and maximum-size frames against a slow device
  task automatic run_short();
    logic [31:0] value;
    start_link(20);
    wait_cycles(600);
    dev.ack_delay = 150;
    dev.afc_timeout = 400;
    min_word_credits = 1 << 30;
    min_frame_credits = 1 << 30;
    for (int i = 0; i < 200; i++) begin
      queue_tx_exact(1);
    end
    wait (txq_data.size() == 0);
    for (int i = 0; i < 16; i++) begin
      queue_tx_exact(MAX_PAYLOAD);
    end
    for (int i = 0; i < 40; i++) begin
      dev.add_frame(1 + (i % 2) * 35, 1'b0);
    end
    rx_ready_mode = 2;
    wait_quiet(40000, "short and maximum-size frames");
    if (min_frame_credits != 0 || min_word_credits != 0) begin
      fail($sformatf("credits never ran out: lowest %0d words and %0d frames", min_word_credits, min_frame_credits));
    end
    dev.ack_delay = 0;
    dev.afc_timeout = 200;
    read_irq(value);
    if (value[IRQ_TX_PROTOCOL]) begin
      fail("IRQ_STATUS.tx_protocol set for credited words");
    end
    check_link_state("short");

    // A first word with word credit and no frame credit is dropped, flagged and its word credit returned
    dev.hold_acks = 1'b1;
    for (int i = 0; i < FRAME_ENTRIES; i++) begin
      queue_tx_exact(1);
    end
    wait (txq_data.size() == 0);
    wait_cycles(20);
    if (frame_credits != 0 || word_credits == 0) begin
      fail($sformatf("%0d frame and %0d word credits with every table entry taken", frame_credits, word_credits));
    end
    queue_tx_exact(1);
    tx_no_frame_credit = 1'b1;
    wait (txq_data.size() == 0);
    wait_cycles(4);
    read_irq(value);
    if (!value[IRQ_TX_PROTOCOL]) begin
      fail($sformatf("first word without a frame credit not flagged (IRQ_STATUS %08h)", value));
    end
    clear_irq();
    dev.hold_acks = 1'b0;
    wait_quiet(20000, "first word without a frame credit");
    check_link_state("first word without a frame credit");
  endtask

  // hib: hibernate entry and exit with gear changes
  task automatic poll_state(input int wanted, input int max_cycles, input string what, output bit reached);
    logic [31:0] status;
    int waited;
    reached = 1'b0;
    waited = 0;
    while (waited < max_cycles) begin
      reg_read(REG_STATUS, status);
      waited += 3;
      if (int'(status[3:1]) == wanted) begin
        reached = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: hibernate state %0d not reached in %0d cycles (STATUS %08h)", what, wanted, max_cycles, status));
  endtask

  task automatic run_hib();
    bit reached;
    logic [31:0] value;
    int gear;
    int afcs;
    int replays;
    int unacknowledged;
    logic [15:0] credits_before_exit;

    start_link(20);
    rx_ready_mode = 2;
    gear = 5;
    for (int round = 0; round < 8; round++) begin
      dev.hib_extra_edges = round;
      dev.hib_lane_lead = (round % 2 == 0) ? 1 : -1;
      dev.expect_clean = 1'b0;
      clear_irq();

      // Traffic outstanding both ways, the device holding its AFCs, then the request
      traffic(10, 20);
      wait_cycles(150 + 37 * round);
      // The top's ingress may switch well after park_req, so park_eod comes late
      park_eod_delay = 40 * round;
      reg_write_word(REG_CTRL, ctrl_value(gear, 1'b1));
      gear = (gear == 5) ? 4 : 5;
      for (int i = 0; i < 6; i++) begin
        queue_tx_frame(1 + $urandom_range(10));
      end

      dev.restore_target = 0;
      dev.restore_replays = 0;
      if (round == 2) begin
        // Exit requested during entry takes effect once hibernated
        wait (park_req === 1'b1);
        afcs = dev.afcs_received;
        replays = dev.port_replays_seen;
        unacknowledged = 0;
        reg_write_word(REG_CTRL, ctrl_value(gear, 1'b0));
        wait (dev.hibernated);
      end else begin
        wait (park_state == PARK_PARKED);
        dev.hold_acks = 1'b1;

        // In odd rounds the frames that the port still sends in PARK are lost and a NAC meets it in
        // ENTER, so frames are outstanding while the port must stay quiet toward the PHY
        if (round % 2 == 1) begin
          dev.lose_port_frames = 1000;
          dev.nac_at_hibernate = 1'b1;
        end
        poll_state(HIB_HIBERNATED, 20000, "entry", reached);
        if (park_state != PARK_PARKED) begin
          fail($sformatf("hibernated with the top's ingress not parked (%0d)", park_state));
        end
        if (!dev.hibernated || phy_hibern8_req !== 1'b1) begin
          fail("HIBERNATED without the PHY in hibernate");
        end
        read_irq(value);
        if (!value[IRQ_HIBERNATE_DONE]) begin
          fail($sformatf("IRQ_STATUS.hibernate_done not set at entry (%08h)", value));
        end
        clear_irq();
        wait_cycles(150);
        if (round == 3) begin
          dev.corrupt_afcs = 1;
        end
        credits_before_exit = dev.last_credit_received;
        unacknowledged = int'(5'(dev.rx_expected - dev.last_ack_seq_sent - 5'd1));
        afcs = dev.afcs_received;
        replays = dev.port_replays_seen;
        dev.restore_target = int'(5'(dev.port_next_seq - dev.last_ack_seq_sent - 5'd1));
        dev.restore_afc_seen = 1'b0;
        dev.restore_replays = 0;
        dev.restore_new_early = 0;
        dev.watch_restore = 1'b1;
        reg_write_word(REG_CTRL, ctrl_value(gear, 1'b0));
      end

      wait (!dev.hibernated);
      if (dev.gear != gear) begin
        fail($sformatf("exit at gear %0d, CTRL.gear is %0d", dev.gear, gear));
      end
      poll_state(HIB_ACTIVE, 20000, "exit", reached);

      // The restore AFC may still be in the TX FIFO when ACTIVE shows
      for (int waited = 0; waited < 200 && dev.afcs_received == afcs; waited++) begin
        wait_cycles(1);
      end
      if (round != 2 && dev.afcs_received == afcs) begin
        fail("no AFC from the port within 200 cycles of ACTIVE after hibernate exit");
      end

      // Restore order: the outstanding frames, an AFC with the current credit limit, then new frames
      if (round != 2) begin
        if (!dev.restore_afc_seen || dev.restore_new_early != 0) begin
          fail($sformatf("after hibernate exit: %0d of %0d outstanding frames replayed, %0d new frames before the AFC that follows them (AFC seen %0b)",
                         dev.restore_replays, dev.restore_target, dev.restore_new_early, dev.restore_afc_seen));
        end
        if (credit_margin(dev.restore_afc_credit, credits_before_exit) < 0) begin
          fail($sformatf("restore AFC carries credit limit %0d, below the %0d advertised before hibernate",
                         dev.restore_afc_credit, credits_before_exit));
        end
      end
      dev.watch_restore = 1'b0;
      if (int'(dev.port_replays_seen - replays) < unacknowledged) begin
        fail($sformatf("%0d frames unacknowledged through hibernate, %0d replayed after exit",
                       unacknowledged, dev.port_replays_seen - replays));
      end
      dev.hold_acks = 1'b0;
      read_irq(value);
      if (!value[IRQ_HIBERNATE_DONE]) begin
        fail($sformatf("IRQ_STATUS.hibernate_done not set at exit (%08h)", value));
      end
      wait_quiet(40000, "after hibernate exit");
      info($sformatf("round %0d: gear %0d, %0d frames unacknowledged at entry, %0d replayed by the port after exit, %0d of %0d outstanding replayed before the restore AFC",
                     round, gear, unacknowledged, dev.port_replays_seen - replays, dev.restore_replays, dev.restore_target));
    end
    if (gear != 5) begin
      fail("hibernate rounds must end at HS-G5");
    end

    // PARK ends once every queued frame has been sent, acknowledged or not
    traffic(6, 20);
    wait_cycles(150);
    dev.hold_acks = 1'b1;
    wait_cycles(60);
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b1));
    poll_state(HIB_HIBERNATED, 6000, "entry with the device acknowledging nothing", reached);
    dev.hold_acks = 1'b0;
    if (!reached) begin
      poll_state(HIB_HIBERNATED, 20000, "entry once acknowledged", reached);
    end
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
    poll_state(HIB_ACTIVE, 20000, "exit", reached);
    wait_quiet(40000, "after the last hibernate exit");

    // Exits at HS-G3, HS-G2 and HS-G1 on an idle link, one frame each way at each gear, then back to HS-G5
    for (int slow = 3; slow >= 0; slow--) begin
      gear = slow == 0 ? 5 : slow;
      reg_write_word(REG_CTRL, ctrl_value(gear, 1'b1));
      poll_state(HIB_HIBERNATED, 6000, "idle entry", reached);
      reg_write_word(REG_CTRL, ctrl_value(gear, 1'b0));
      wait (!dev.hibernated);
      if (dev.gear != gear) begin
        fail($sformatf("exit at gear %0d, CTRL.gear is %0d", dev.gear, gear));
      end
      poll_state(HIB_ACTIVE, 20000, "idle exit", reached);
      queue_tx_exact(3);
      dev.add_frame(3, 1'b0);
      wait_quiet(20000, $sformatf("one frame each way at gear %0d", gear));
    end

    if (hib_exact_entries < 4) begin
      fail($sformatf("phy_hibern8_req timed against the last TX word at %0d entries of 13, at least 4 needed", hib_exact_entries));
    end
    info($sformatf("phy_hibern8_req timed against the last TX word at %0d entries of 13", hib_exact_entries));
    if (parks_done != 13) begin
      fail($sformatf("%0d parking rounds completed, expected 13", parks_done));
    end
    check_link_state("hib");
  endtask

  // deskew: lanes at the edge of the range, then a deskew fault
  task automatic run_deskew();
    logic [31:0] value;
    logic [31:0] nacs;
    start_link(20);

    // A whole ALIGN burst after a lane restart locks without a fault
    clear_irq();
    dev.relane(1, 5, 0.30, 0.25);
    wait_cycles(300);
    read_irq(value);
    if (value[IRQ_DESKEW_FAULT] || value[IRQ_EB_OVERFLOW]) begin
      fail($sformatf("lock on a full ALIGN burst with lane 1 late: IRQ_STATUS %08h", value));
    end
    expect_reg(REG_STATUS, 32'h0000_0071, 32'h0000_0071, "locked after the lane restart");

    clear_irq();
    reg_read(REG_NACS, nacs);
    rx_ready_mode = 2;
    rx_ready_percent = 90;

    // Lane 1 later by just under four symbols, drifting back by 0.6 symbol
    traffic(110, MAX_PAYLOAD);
    wait_quiet(60000, "lane 1 late");
    read_irq(value);
    if (value[IRQ_EB_OVERFLOW] || value[IRQ_DESKEW_FAULT] || value[IRQ_BAD_WORD] || value[IRQ_CRC_ERROR]) begin
      fail($sformatf("lane 1 four symbols late: IRQ_STATUS %08h", value));
    end
    expect_reg(REG_NACS, 32'hFFFF_0000, nacs, "no NAC at full skew");

    // Lane 0 later by four symbols
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    dev.ppm_lane = '{-25.0, -25.0};
    dev.relane(5, 1, 0.35, 0.35);
    wait_cycles(2000);
    wait_quiet(20000, "lane restart");
    dev.expect_clean = 1'b1;
    dev.tolerant = 1'b0;
    clear_irq();
    reg_read(REG_NACS, nacs);
    traffic(60, MAX_PAYLOAD);
    wait_quiet(40000, "lane 0 late");
    read_irq(value);
    if (value[IRQ_EB_OVERFLOW] || value[IRQ_DESKEW_FAULT] || value[IRQ_BAD_WORD] || value[IRQ_CRC_ERROR]) begin
      fail($sformatf("lane 0 four symbols late: IRQ_STATUS %08h", value));
    end
    expect_reg(REG_NACS, 32'hFFFF_0000, nacs, "no NAC at full skew");

    // ALIGN on one lane only
    dev.expect_clean = 1'b0;
    traffic(20, 12);
    wait (dev.new_frames_sent >= 175);
    dev.align_faults = 1;
    wait_quiet(40000, "deskew fault");
    read_irq(value);
    if (!value[IRQ_DESKEW_FAULT]) begin
      fail($sformatf("IRQ_STATUS.deskew_fault not set by a one-lane ALIGN (%08h)", value));
    end

    // Lane 1 later by nine symbols, beyond the range. An overflow drops lock and restarts both buffers
    // empty, and deskew then drops entries until the next ALIGN, so no second overflow may follow within
    // 150 cycles of the first.
    dev.tolerant = 1'b1;
    clear_irq();
    dev.relane(1, 10, 0.30, 0.25);
    begin
      int waited;
      waited = 0;
      value = '0;
      while (!value[IRQ_EB_OVERFLOW] && waited < 2000) begin
        read_irq(value);
        waited += 2;
      end
      if (!value[IRQ_EB_OVERFLOW]) begin
        fail($sformatf("no eb_overflow with lane 1 nine symbols late (IRQ_STATUS %08h)", value));
      end
      reg_write_word(REG_IRQ_STATUS, 32'(1) << IRQ_EB_OVERFLOW);
      value = '0;
      for (waited = 0; waited < 150 && !value[IRQ_EB_OVERFLOW]; waited += 2) begin
        read_irq(value);
      end
      if (value[IRQ_EB_OVERFLOW]) begin
        fail($sformatf("eb_overflow again %0d cycles after the first, with the buffers restarted", waited));
      end
    end
    dev.relane(1, 5, 0.30, 0.25);
    wait_cycles(2000);
    wait_quiet(20000, "lane restart after the overflow");
    dev.tolerant = 1'b0;
    traffic(10, 20);
    wait_quiet(20000, "after the overflow");
    check_link_state("deskew");
  endtask

  // Reset at its minimum length, then a register read and a core_tx word in the first cycle after it
  task automatic reset_then_access(input int length);
    logic [31:0] result;
    @(negedge core_clk);
    dev.port_was_reset();
    core_rst_n = 1'b0;
    repeat (length - 1) @(negedge core_clk);
    tx_release_word = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_CTRL;
    @(negedge core_clk);
    reg_valid = 1'b0;
    result = reg_rdata;
    if (result != ctrl_value(5, 1'b0)) begin
      fail($sformatf("CTRL reads %08h in the first cycle after reset", result));
    end
  endtask

  // rst_core: core reset alone with the device running on
  task automatic run_rst_core();
    logic [31:0] value;
    logic [31:0] status;
    start_link(16);
    rx_ready_mode = 2;
    for (int round = 0; round < 3; round++) begin
      traffic(40, 24);
      wait_cycles(300 + $urandom_range(900));
      dev.expect_clean = 1'b0;
      dev.tolerant = 1'b1;
      flush_tx();
      reset_then_access(16);
      read_irq(value);
      if (!value[IRQ_TX_PROTOCOL]) begin
        fail($sformatf("word without credit after reset not flagged (IRQ_STATUS %08h)", value));
      end
      wait_link(6000, "after core reset");
      clear_irq();
      dev.tolerant = 1'b0;
      dev.expect_clean = 1'b1;
      info($sformatf("round %0d: %0d frames toward the core and %0d toward the device lost so far",
                     round, dev.lost_to_core, dev.lost_to_device));
      traffic(30, 24);
      wait_quiet(30000, "after core reset");
      reg_read(REG_STATUS, status);
      check_link_state("rst_core");
    end
  endtask

  // rst_soft: each soft reset alone, and lane loss
  task automatic soft_reset(input int bit_index, input string what);
    logic [31:0] status;
    bit locked;
    int waited;
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    traffic(30, 30);
    if (bit_index == 4) begin
      wait (dev.rx_in_frame);
    end else begin
      wait (dev.in_frame);
    end
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0) | (32'h1 << bit_index));
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
    if (bit_index == 4) begin
      queue_tx_exact(5);
    end else begin
      locked = 1'b0;
      waited = 0;
      while (!locked && waited < 3000) begin
        reg_read(REG_STATUS, status);
        locked = status[4] && status[6:5] == 2'b11;
        waited += 3;
      end
      if (!locked) begin
        fail($sformatf("%s: deskew not locked again (STATUS %08h)", what, status));
      end
      dev.add_frame(3, 1'b0);
    end
    wait_quiet(30000, what);
    dev.tolerant = 1'b0;
    dev.expect_clean = 1'b1;
    check_link_state(what);
  endtask

  task automatic run_rst_soft();
    start_link(20);
    rx_ready_mode = 2;
    soft_reset(4, "CTRL.tx_reset");
    soft_reset(5, "CTRL.rx_reset[0]");
    soft_reset(6, "CTRL.rx_reset[1]");
    for (int lane = 0; lane < 2; lane++) begin
      dev.expect_clean = 1'b0;
      dev.tolerant = 1'b1;
      traffic(20, 30);
      wait (dev.in_frame);
      dev.lane_down(lane, 40);
      wait_quiet(30000, "lane down and up");
      dev.tolerant = 1'b0;
      dev.expect_clean = 1'b1;
      check_link_state("lane down and up");
    end

    // A lane down on an idle link while the other lane carries its idle ALIGN words. Deskew is held in
    // reset, so nothing may hold the running lane and its buffer must not overflow.
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] value;
      clear_irq();
      dev.lane_down(lane, 400);
      wait_cycles(300);
      read_irq(value);
      if (value[IRQ_EB_OVERFLOW] || value[IRQ_DESKEW_FAULT]) begin
        fail($sformatf("lane %0d down for 400 symbols on an idle link: IRQ_STATUS %08h", lane, value));
      end
      dev.add_frame(3, 1'b0);
      queue_tx_exact(3);
      wait_quiet(30000, "lane down on an idle link");
      check_link_state("lane down on an idle link");
    end
  endtask

  // rst_all: resets together, and reset start swept over a symbol period
  task automatic run_rst_all();
    start_link(16);
    rx_ready_mode = 2;

    // Every reset at once at its minimum length
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    traffic(20, 20);
    wait (dev.in_frame);
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0) | 32'h70);
    flush_tx();
    apply_reset(16);
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0) | 32'h70);
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
    wait_link(6000, "after every reset");
    dev.tolerant = 1'b0;
    traffic(20, 20);
    wait_quiet(30000, "after every reset");
    check_link_state("every reset");

    // Core reset and each soft reset started at each core cycle of a symbol period
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 3; offset++) begin
        dev.expect_clean = 1'b0;
        dev.tolerant = 1'b1;
        traffic(12, 16);
        if (kind == 1) begin
          wait (dev.rx_in_frame);
          @(posedge tx_symclk);
        end else begin
          wait (dev.in_frame);
          @(posedge rx_symclk0);
        end
        @(posedge core_clk);
        wait_cycles(offset);
        if (kind == 0) begin
          flush_tx();
          apply_reset(16);
          wait_link(6000, "after swept core reset");
        end else begin
          reg_write_word(REG_CTRL, ctrl_value(5, 1'b0) | (32'h8 << kind));
          reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
        end
        traffic(6, 16);
        wait_quiet(30000, $sformatf("reset %0d at offset %0d", kind, offset));
        dev.tolerant = 1'b0;
        dev.expect_clean = 1'b1;
      end
    end
    check_link_state("swept resets");
  endtask

  // regs: every register, W1C against a same-cycle event, irq
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] status;
    bit          reached;

    dev.answer_init = 1'b0;
    flush_tx();
    apply_reset(16);

    // Reset values, read from the first cycle after reset
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_000A, "CTRL reset");
    // STATUS.init_count steps at every reset, so it has no reset value
    expect_reg(REG_STATUS, 32'h0000_008F, 32'h0, "STATUS reset");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h0, "CRC_ERRORS reset");
    expect_reg(REG_NACS, 32'hFFFF_FFFF, 32'h0, "NACS reset");
    expect_reg(REG_REPLAYS, 32'hFFFF_FFFF, 32'h0, "REPLAYS reset");
    expect_reg(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd1024, "REPLAY_TIMEOUT reset");
    expect_reg(REG_AFC_TIMEOUT, 32'hFFFF_FFFF, 32'd256, "AFC_TIMEOUT reset");
    expect_reg(REG_CREDITS, 32'h0000_FFFF, 32'h0, "CREDITS reset");
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, 32'h0, "FRAMES reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // RW registers
    reg_write_word(REG_CTRL, 32'hFFFF_FF86);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0006, "CTRL.gear write");
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
    for (int pattern = 0; pattern < 2; pattern++) begin
      value = pattern == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5;
      reg_write_word(REG_IRQ_ENABLE, value);
      expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, value & 32'hFF, "IRQ_ENABLE");
      reg_write_word(REG_REPLAY_TIMEOUT, value);
      expect_reg(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF, value & 32'hFFFF, "REPLAY_TIMEOUT");
      reg_write_word(REG_AFC_TIMEOUT, value);
      expect_reg(REG_AFC_TIMEOUT, 32'hFFFF_FFFF, value & 32'hFFFF, "AFC_TIMEOUT");
    end
    reg_write_word(REG_IRQ_ENABLE, 32'h0);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd1024);
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);

    // RO registers ignore writes, unused indices read 0
    reg_read(REG_STATUS, status);
    for (int index = 4; index <= 10; index++) begin
      if (index == 7 || index == 8) begin
        continue;
      end
      reg_write_word(5'(index), 32'hFFFF_FFFF);
      expect_reg(5'(index), index == 9 ? 32'h0000_FFFF : 32'hFFFF_FFFF, 32'h0, "read-only register after a write");
    end
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0000_008F, status, "STATUS after a write");
    for (int index = 11; index < 32; index++) begin
      reg_write_word(5'(index), 32'hFFFF_FFFF);
      expect_reg(5'(index), 32'hFFFF_FFFF, 32'h0, "unused index");
    end

    // Frames while the link is down are dropped
    dev.frames_while_down = 3;
    wait (dev.frames_while_down == 0);
    wait_cycles(100);

    // Words without credit set tx_protocol in every cycle; a clear in that time loses to them
    for (int i = 0; i < 60; i++) begin
      txq_data.push_back({32'hBAD0_0000, 32'(i)});
      txq_sof.push_back(1'b1);
      txq_eof.push_back(1'b1);
      txq_has_crc.push_back(1'b0);
      txq_crc.push_back('0);
    end
    tx_force = 1'b1;
    wait_cycles(20);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_IRQ_STATUS;
    reg_wdata = 32'h0000_0020;
    @(negedge core_clk);
    reg_write = 1'b0;
    reg_wdata = '0;
    @(negedge core_clk);
    reg_valid = 1'b0;
    if (!reg_rdata[IRQ_TX_PROTOCOL]) begin
      fail($sformatf("tx_protocol clear won against an event in the same cycle (IRQ_STATUS %08h)", reg_rdata));
    end
    wait (txq_data.size() == 0);
    tx_force = 1'b0;
    wait_cycles(10);
    expect_reg(REG_IRQ_STATUS, 32'h0000_00FF, 32'h0000_0020, "tx_protocol only");
    reg_write_word(REG_IRQ_STATUS, 32'hFFFF_FFDF);
    expect_reg(REG_IRQ_STATUS, 32'h0000_00FF, 32'h0000_0020, "W1C of other bits");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    wait_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    reg_write_word(REG_IRQ_ENABLE, 32'h0000_00DF);
    wait_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high with the pending bit disabled");
    end
    reg_write_word(REG_IRQ_ENABLE, 32'h0000_0020);
    wait_cycles(2);
    if (irq !== 1'b1) begin
      fail("irq low with tx_protocol pending and enabled");
    end
    reg_write_word(REG_IRQ_STATUS, 32'h0000_0020);
    wait_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq high after tx_protocol was cleared");
    end
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after clear");
    reg_write_word(REG_IRQ_ENABLE, 32'h0);

    // Link up, then the timers and error counters
    dev.answer_init = 1'b1;
    wait_link(6000, "link initialisation");
    wait_cycles(600);
    reg_read(REG_STATUS, status);
    if (status[12:8] != dev.init_number || status[25:21] != 5'd31 || status[20:16] != 5'd0 || status[30:26] != 5'd0) begin
      fail($sformatf("STATUS %08h after link initialisation", status));
    end
    expect_reg(REG_CREDITS, 32'hFFFF_FFFF, {16'(RXQ_DEPTH), 16'(dev.dev_queue_depth)}, "CREDITS after initialisation");

    // AFC_TIMEOUT paces the port's idle AFCs
    reg_write_word(REG_AFC_TIMEOUT, 32'd64);
    wait_cycles(100);
    begin
      int afcs;
      afcs = dev.afcs_received;
      wait_cycles(2048);
      afcs = dev.afcs_received - afcs;
      if (afcs < 24 || afcs > 40) begin
        fail($sformatf("%0d idle AFCs in 2048 cycles with AFC_TIMEOUT 64", afcs));
      end
    end
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);

    // REPLAY_TIMEOUT sets the replay after a lost acknowledgement
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd300);
    dev.expect_clean = 1'b0;
    dev.hold_acks = 1'b1;
    begin
      int headers;
      real sent;
      real replayed;
      headers = dev.port_headers;
      queue_tx_exact(3);
      wait (dev.port_headers > headers);
      sent = $realtime;
      wait (dev.port_headers > headers + 1);
      replayed = $realtime;
      if ((replayed - sent) / core_period < 280.0 || (replayed - sent) / core_period > 400.0) begin
        fail($sformatf("replay %0.0f cycles after the frame with REPLAY_TIMEOUT 300", (replayed - sent) / core_period));
      end
    end
    dev.hold_acks = 1'b0;
    wait_quiet(6000, "replay timeout");
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd1024);

    // Error counters and their IRQ bits
    clear_irq();
    rx_ready_mode = 2;
    dev.corrupt_frames = 2;
    traffic(10, 12);
    wait_quiet(20000, "corrupted frames");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'd2, "CRC_ERRORS");
    expect_reg(REG_NACS, 32'hFFFF_0000, {16'(dev.nacs_received), 16'h0}, "NACs sent");
    nac_round(1);
    dev.nac_now = 1'b1;
    wait_quiet(6000, "NAC received");
    expect_reg(REG_NACS, 32'h0000_FFFF, dev.nacs_sent, "NACs received");
    read_irq(value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("IRQ_STATUS %08h, expected crc_error and nac_received", value));
    end
    reg_write_word(REG_IRQ_ENABLE, 32'h0000_0002);
    wait_cycles(2);
    if (irq !== 1'b1) begin
      fail("irq low with nac_received pending and enabled");
    end

    // A frame cut after 36 words returns its extra credits
    queue_tx_exact(40);
    wait_quiet(6000, "frame of 40 words");
    read_irq(value);
    if (!value[IRQ_TX_PROTOCOL]) begin
      fail($sformatf("frame of 40 words not flagged (IRQ_STATUS %08h)", value));
    end
    reg_write_word(REG_IRQ_ENABLE, 32'h0);

    // NACS[31:16] up to saturation. Every one-word frame of the storm is followed by a payload word
    // outside a frame, which makes a NAC due, and the AFC timer at 1 cycle sends each NAC once more.
    begin
      logic [31:0] start;
      int unsigned base;
      wait_quiet(6000, "before the NAC storm");
      reg_read(REG_NACS, start);
      reg_write_word(REG_AFC_TIMEOUT, 32'd1);
      base = dev.nacs_received;
      dev.nac_storm = 1 << 30;
      wait (dev.nacs_received - base + start[31:16] >= 65000);
      dev.nac_storm = 0;
      wait_quiet(6000, "NAC storm to 65000");
      expect_reg(REG_NACS, 32'hFFFF_0000, {16'(start[31:16] + dev.nacs_received - base), 16'h0},
                 "NACS sent below saturation");
      dev.nac_storm = 1 << 30;
      wait (dev.nacs_received - base + start[31:16] >= 65535 + 64);
      dev.nac_storm = 0;
      wait_quiet(6000, "NAC storm past saturation");
      expect_reg(REG_NACS, 32'hFFFF_0000, 32'hFFFF_0000, "NACS sent saturated");
      reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    end
    dev.expect_clean = 1'b1;
    poll_state(HIB_ACTIVE, 30, "regs", reached);
    check_link_state("regs");
  endtask

  // init: link initialisation races, and credits around a device RX backlog
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int max_cycles,
                             input string what, output logic [31:0] status);
    int waited;
    waited = 0;
    reg_read(REG_STATUS, status);
    while ((status & mask) != value && waited < max_cycles) begin
      wait_cycles(5);
      reg_read(REG_STATUS, status);
      waited += 8;
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %08h in %0d cycles, expected %08h under mask %08h", what, status, max_cycles, value, mask));
    end
  endtask

  task automatic run_init();
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  count;
    int          requests;
    int          afcs;
    int          held;
    real         released;

    start_link(20);
    rx_ready_mode = 2;
    traffic(10, 20);
    wait_quiet(20000, "first link");

    // Repeated INIT_REQ: the first INIT_ACK is held until the port's second INIT_REQ is about to arrive
    reg_read(REG_STATUS, status);
    count = status[15:8];
    requests = dev.init_reqs_seen;
    held = dev.init_acks_sent;
    dev.init_ack_delay = 155;
    flush_tx();
    apply_reset(16);
    wait (dev.init_reqs_seen > requests);
    for (int i = 0; i < 6; i++) begin
      dev.add_frame(1 + $urandom_range(30), 1'b0);
    end
    wait_link(6000, "INIT_ACK held 155 symbols");
    wait_cycles(400);
    info($sformatf("first INIT_ACK held: %0d INIT_REQs and %0d INIT_ACKs", dev.init_reqs_seen - requests, dev.init_acks_sent - held));
    if (dev.init_reqs_seen - requests < 2) begin
      fail($sformatf("port sent %0d INIT_REQs with the first INIT_ACK held 155 symbols", dev.init_reqs_seen - requests));
    end
    traffic(10, 20);
    wait_quiet(20000, "after a repeated INIT_REQ");
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'(count + 8'd1)) begin
      fail($sformatf("STATUS.init_count went from %0d to %0d over one reset", count, status[15:8]));
    end
    check_link_state("repeated INIT_REQ");

    // Two resets, the INIT_ACK of the first still in flight through the second
    count = status[15:8];
    dev.init_ack_hold = 1'b1;
    dev.init_ack_release = 0;
    requests = dev.init_reqs_seen;
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    flush_tx();
    apply_reset(16);
    wait (dev.init_reqs_seen > requests);
    wait_cycles(20);
    requests = dev.init_reqs_seen;
    apply_reset(16);
    dev.tolerant = 1'b0;
    wait (dev.init_reqs_seen > requests);
    poll_status(32'h0000_0071, 32'h0000_0070, 3000, "locked and down after the second reset", status);
    afcs = dev.afcs_received;
    held = dev.init_acks_sent;
    dev.init_ack_release = 1;
    wait (dev.init_acks_sent > held);
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[0] || dev.afcs_received != afcs) begin
      fail($sformatf("port came up on the INIT_ACK of its earlier initialisation (STATUS %08h, %0d AFCs)",
                     status, dev.afcs_received - afcs));
    end
    dev.init_ack_hold = 1'b0;
    wait_link(3000, "INIT_ACK of the current initialisation");
    dev.expect_clean = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'(count + 8'd2)) begin
      fail($sformatf("STATUS.init_count went from %0d to %0d over two resets", count, status[15:8]));
    end
    traffic(10, 20);
    wait_quiet(20000, "after a stale INIT_ACK");
    check_link_state("stale INIT_ACK");

    // Reset with words held in the device's RX queue: INIT_ACK grants only the free space
    rx_ready_mode = 1;
    dev.dev_queue_depth = RXQ_DEPTH;
    flush_tx();
    apply_reset(16);
    wait_link(6000, "device queue of 128 words");
    wait_cycles(300);
    dev.hold_delivery = 1'b1;
    for (int i = 0; i < 3; i++) begin
      queue_tx_exact(20);
    end
    wait_quiet(8000, "device backlog");
    if (dev.rx_queued != 60) begin
      fail($sformatf("device RX queue holds %0d words, expected 60", dev.rx_queued));
    end
    flush_tx();
    apply_reset(16);
    wait_link(6000, "reset with a device backlog");
    expect_reg(REG_CREDITS, 32'h0000_FFFF, RXQ_DEPTH - 60, "TX credit limit with 60 words of backlog at the device");
    for (int i = 0; i < 5; i++) begin
      queue_tx_exact(20);
    end
    wait_cycles(1500);
    if (dev.rx_committed_words != 60 || dev.expected_from_port() != 40) begin
      fail($sformatf("port sent %0d words into 68 words of free space, %0d still to send",
                     dev.rx_committed_words, dev.expected_from_port()));
    end

    // Every frame acknowledged and the credit used up: the stale AFC that follows delivery carries the credit
    clear_irq();
    reg_read(REG_REPLAYS, value);
    requests = dev.port_headers;
    dev.hold_delivery = 1'b0;
    released = $realtime;
    for (int waited = 0; waited < 300 && dev.port_headers == requests; waited++) begin
      wait_cycles(1);
    end
    if (dev.port_headers == requests) begin
      fail("waiting frame not sent within 300 cycles of the device delivering its queue");
    end else begin
      info($sformatf("frame sent %0.1f core cycles after the device delivered its queue", ($realtime - released) / core_period));
    end
    wait_quiet(8000, "credit after a stale AFC");
    read_irq(status);
    if (status[IRQ_REPLAY_TIMEOUT] || status[IRQ_NAC_RECEIVED]) begin
      fail($sformatf("replay timeout or NAC while waiting for credit (IRQ_STATUS %08h)", status));
    end
    expect_reg(REG_REPLAYS, 32'hFFFF, value, "REPLAYS while waiting for credit");
    check_link_state("stale AFC with credit");
  endtask

  // Hibernate entry and exit at a gear on an idle link, with the ALIGN run after the exit watched if asked
  task automatic hibernate_exit_at(input int gear, input bit watch_run, input string what, input int stay = 0);
    bit reached;
    reg_write_word(REG_CTRL, ctrl_value(gear, 1'b1));
    poll_state(HIB_HIBERNATED, 6000, {what, ": entry"}, reached);
    wait_cycles(stay);
    if (watch_run) begin
      arm_align_run(what);
    end
    reg_write_word(REG_CTRL, ctrl_value(gear, 1'b0));
    wait (!dev.hibernated);
    if (dev.gear != gear) begin
      fail($sformatf("%s: exit at gear %0d, CTRL.gear is %0d", what, dev.gear, gear));
    end
    poll_state(HIB_ACTIVE, 20000, {what, ": exit"}, reached);
    if (watch_run) begin
      wait_align_run();
    end
  endtask

  // Resets start with no AFC on the lanes. A word launched just before a reset reaches the device after
  // the reset has begun, and the device would take it for an AFC sent ahead of INIT_REQ.
  task automatic hold_afcs();
    reg_write_word(REG_AFC_TIMEOUT, 32'hFFFF);
    wait_cycles(300);
  endtask

  // The TX side stays in reset for two of its clocks after the write of 0, so the run is watched from then
  task automatic tx_reset_pulse(input int apart, input string what);
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0) | 32'h10);
    if (apart > 1) begin
      wait_cycles(apart - 1);
    end
    reg_write_word(REG_CTRL, ctrl_value(5, 1'b0));
    arm_align_run(what);
  endtask

  // align: the eight-ALIGN run after each kind of lane start
  task automatic run_align();
    flush_tx();
    apply_reset(20);
    arm_align_run("power-up at HS-G5");
    wait_align_run();
    wait_link(6000, "link initialisation");

    // core_rst_n on an idle link, started at each core cycle of a symbol period
    for (int offset = 0; offset < 3; offset++) begin
      hold_afcs();
      flush_tx();
      @(posedge tx_symclk);
      wait_cycles(offset);
      apply_reset(16);
      arm_align_run($sformatf("core_rst_n at core cycle %0d of a symbol", offset));
      wait_align_run();
      wait_link(6000, "core_rst_n on an idle link");
    end

    // core_rst_n with frames crossing
    rx_ready_mode = 2;
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    traffic(20, 20);
    wait (dev.in_frame);
    flush_tx();
    apply_reset(16);
    arm_align_run("core_rst_n with frames crossing");
    wait_align_run();
    wait_link(6000, "core_rst_n with frames crossing");
    wait_quiet(30000, "core_rst_n with frames crossing");
    dev.tolerant = 1'b0;
    dev.expect_clean = 1'b1;

    // CTRL.tx_reset written 1 and then 0, idle and with frames crossing
    for (int offset = 0; offset < 3; offset++) begin
      dev.expect_clean = 1'b0;
      dev.tolerant = 1'b1;
      @(posedge tx_symclk);
      wait_cycles(offset);
      tx_reset_pulse(1, $sformatf("CTRL.tx_reset at core cycle %0d of a symbol", offset));
      wait_align_run();
      wait_quiet(20000, "CTRL.tx_reset on an idle link");
      dev.tolerant = 1'b0;
      dev.expect_clean = 1'b1;
    end
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    traffic(20, 20);
    wait (dev.in_frame);
    tx_reset_pulse(1, "CTRL.tx_reset with frames crossing");
    wait_align_run();
    wait_quiet(30000, "CTRL.tx_reset with frames crossing");
    dev.tolerant = 1'b0;
    dev.expect_clean = 1'b1;

    // CTRL.tx_reset with an AFC due at almost any moment
    for (int timeout = 12; timeout <= 30; timeout += 2) begin
      reg_write_word(REG_AFC_TIMEOUT, timeout);
      wait_cycles(50 + timeout);
      tx_reset_pulse(1, $sformatf("CTRL.tx_reset with AFC_TIMEOUT %0d", timeout));
      wait_align_run();
      wait_quiet(20000, "CTRL.tx_reset with AFCs due");
    end
    reg_write_word(REG_AFC_TIMEOUT, 32'hFFFF);

    // Hibernate exits
    hibernate_exit_at(4, 1'b1, "hibernate exit to HS-G4");
    hibernate_exit_at(2, 1'b1, "hibernate exit to HS-G2");
    hibernate_exit_at(5, 1'b1, "hibernate exit to HS-G5");

    // Hibernated for longer than AFC_TIMEOUT, so that an AFC is due as the port leaves EXIT
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    hibernate_exit_at(5, 1'b1, "hibernate exit to HS-G5 with an AFC due", 400);
    hibernate_exit_at(4, 1'b1, "hibernate exit to HS-G4 with an AFC due", 400);
    hibernate_exit_at(5, 1'b1, "hibernate exit to HS-G5 with an AFC due", 400);
    begin
      string lengths;
      lengths = "";
      foreach (run_lengths[i]) begin
        lengths = {lengths, $sformatf(" %0d", run_lengths[i])};
      end
      info($sformatf("%0d ALIGN runs checked, of%s words", runs_checked, lengths));
    end
    traffic(10, 20);
    wait_quiet(30000, "after the lane starts");
    check_link_state("align");
  endtask

  // Reset of the TX path just after a tx_symclk edge at which the TX FIFO's read position reached a
  // multiple of 16, so that its synchronized position reads 0 before and after the reset. Just after the
  // edge the lanes already show the word launched at it, which must be IDLE.
  task automatic wait_fifo_wrap();
    do begin
      @(posedge tx_symclk);
      #0.01;
    end while (!(fifo_wrapped && is_idle(tx_word)));
  endtask

  task automatic check_no_tx_edge(input longint edges, input string what);
    if (tx_edges != edges) begin
      fail($sformatf("%s: %0d tx_symclk edges inside the reset, none intended", what, tx_edges - edges));
    end
  endtask

  task automatic core_reset_at_wrap(input int length, input string what);
    longint edges;
    flush_tx();
    wait_fifo_wrap();
    @(negedge core_clk);
    edges = tx_edges;
    dev.port_was_reset();
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    restart_fifo_count();
    arm_align_run(what);
    repeat (2) @(posedge core_clk);
    check_no_tx_edge(edges, what);
  endtask

  // CTRL.tx_reset written 1 and then 0, the writes taken apart cycles apart
  task automatic tx_reset_at_wrap(input int apart, input string what);
    longint edges;
    wait_fifo_wrap();
    edges = tx_edges;
    tx_reset_pulse(apart, what);
    restart_fifo_count();
    @(posedge core_clk);
    check_no_tx_edge(edges, what);
  endtask

  // Short frames each way at a low gear. A 36-word frame at HS-G1 outlasts the replay timer's reset value.
  task automatic slow_traffic(input int frames_each_way);
    for (int i = 0; i < frames_each_way; i++) begin
      queue_tx_exact(1 + $urandom_range(7));
      dev.add_frame(1 + $urandom_range(7), $urandom_range(7) == 0);
    end
  endtask

  // rst_gear: core_rst_n and CTRL.tx_reset at HS-G1 with no tx_symclk edge inside them
  localparam int G1_RESET_CYCLES = 16;
  localparam int G1_TX_RESET_APART = 21;

  task automatic run_rst_gear();
    string what;
    flush_tx();
    apply_reset(20);
    restart_fifo_count();
    wait_link(6000, "link initialisation");
    rx_ready_mode = 2;
    traffic(4, 8);
    wait_quiet(20000, "frames at HS-G5");
    hibernate_exit_at(1, 1'b0, "hibernate exit to HS-G1");
    slow_traffic(2);
    wait_quiet(20000, "frames at HS-G1");

    for (int round = 0; round < 2; round++) begin
      what = $sformatf("core_rst_n of %0d cycles at HS-G1, round %0d", G1_RESET_CYCLES, round);
      core_reset_at_wrap(G1_RESET_CYCLES, what);
      wait_align_run();
      wait_link(6000, what);
      slow_traffic(4);
      wait_quiet(20000, what);
      check_link_state(what);
    end

    for (int round = 0; round < 2; round++) begin
      what = $sformatf("CTRL.tx_reset written 1 and 0 %0d cycles apart at HS-G1, round %0d", G1_TX_RESET_APART, round);
      dev.expect_clean = 1'b0;
      dev.tolerant = 1'b1;
      tx_reset_at_wrap(G1_TX_RESET_APART, what);
      wait_align_run();
      wait_quiet(20000, what);
      dev.tolerant = 1'b0;
      dev.expect_clean = 1'b1;
      slow_traffic(4);
      wait_quiet(20000, what);
      check_link_state(what);
    end

    hibernate_exit_at(5, 1'b0, "hibernate exit to HS-G5");
    traffic(10, 20);
    wait_quiet(20000, "frames at HS-G5 again");
    check_link_state("rst_gear");
  endtask

  // align_gap: idle ALIGN spacing at HS-G5, and after core_rst_n at HS-G3, HS-G2 and HS-G1
  task automatic run_align_gap();
    start_link(20);
    reg_write_word(REG_AFC_TIMEOUT, 32'hFFFF);
    wait_cycles(400);
    check_align_gaps(5, 3, "idle at HS-G5");
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);

    for (int gear = 3; gear >= 1; gear--) begin
      int length;
      length = 16 + 12 * (gear - 1);
      hibernate_exit_at(gear, 1'b0, $sformatf("hibernate exit to HS-G%0d", gear));
      hold_afcs();
      flush_tx();
      apply_reset(length);
      wait_link(6000, $sformatf("core_rst_n of %0d cycles at HS-G%0d", length, gear));
      reg_write_word(REG_AFC_TIMEOUT, 32'hFFFF);
      wait_cycles(400);
      check_align_gaps(gear, 2, $sformatf("idle at HS-G%0d after core_rst_n of %0d cycles", gear, length));
      reg_write_word(REG_AFC_TIMEOUT, 32'd256);
      slow_traffic(3);
      wait_quiet(20000, $sformatf("frames at HS-G%0d after core_rst_n", gear));
      check_link_state($sformatf("HS-G%0d after core_rst_n", gear));
    end

    hibernate_exit_at(5, 1'b0, "hibernate exit to HS-G5");
    traffic(6, 20);
    wait_quiet(20000, "frames at HS-G5 again");
    check_link_state("align_gap");
  endtask

  // hib_afc: hibernate entry and exit with AFC_TIMEOUT shorter than a word's time in the TX FIFO
  task automatic hibernate_short_afc(input int gear, input int timeout);
    bit reached;
    int afcs;
    string what;
    what = $sformatf("HS-G%0d, AFC_TIMEOUT %0d", gear, timeout);
    reg_write_word(REG_AFC_TIMEOUT, timeout);
    wait_cycles(100);
    reg_write_word(REG_CTRL, ctrl_value(gear, 1'b1));
    poll_state(HIB_HIBERNATED, 6000, {what, ": entry"}, reached);
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    wait_cycles(100);
    reg_write_word(REG_AFC_TIMEOUT, timeout);
    reg_write_word(REG_CTRL, ctrl_value(gear, 1'b0));
    wait (!dev.hibernated);
    poll_state(HIB_ACTIVE, 20000, {what, ": exit"}, reached);
    if (park_req !== 1'b0) begin
      fail($sformatf("%s: park_req still 1 in ACTIVE", what));
    end

    // AFC words go on as the timer asks
    afcs = dev.afcs_received;
    wait_cycles(int'(80.0 * gear_period(gear) / core_period));
    if (dev.afcs_received - afcs < 10) begin
      fail($sformatf("%s: %0d AFC words in 80 symbols after the exit", what, dev.afcs_received - afcs));
    end
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    wait_cycles(100);
  endtask

  task automatic run_hib_afc();
    start_link(20);
    hibernate_short_afc(5, 2);
    hibernate_short_afc(5, 0);
    hibernate_short_afc(4, 8);
    hibernate_short_afc(1, 40);
    hibernate_short_afc(5, 4);
    traffic(6, 20);
    wait_quiet(20000, "frames after short AFC timers");
    check_link_state("hib_afc");
  endtask

  // afc_share: frames leave while AFC_TIMEOUT asks for an AFC in every TX slot
  task automatic frames_short_afc(input int gear, input int timeout);
    int committed;
    int afcs;
    int words;
    int limit;
    int waited;
    string what;
    what = $sformatf("HS-G%0d, AFC_TIMEOUT %0d", gear, timeout);
    reg_write_word(REG_AFC_TIMEOUT, 32'(timeout));
    reg_write_word(REG_REPLAY_TIMEOUT, 32'hFFFF);
    wait_cycles(300);
    committed = dev.frames_committed;
    afcs = dev.afcs_received;
    words = 0;
    for (int i = 0; i < 12; i++) begin
      queue_tx_exact(1 + i % 8);
      words += 3 + i % 8;
    end
    // Control and frame words in turn, and a margin for the path through the port and the lanes
    limit = int'(real'(2 * words + 40) * gear_period(gear) / core_period) + 300;
    waited = 0;
    while (waited < limit && !(int'(dev.frames_committed) - committed >= 12 && dev.expected_from_port() == 0)) begin
      wait_cycles(1);
      waited++;
    end
    if (int'(dev.frames_committed) - committed < 12) begin
      fail($sformatf("%s: %0d of 12 frames reached the device in %0d cycles", what,
                     int'(dev.frames_committed) - committed, limit));
    end else begin
      info($sformatf("%s: 12 frames of %0d words in all reached the device in %0d cycles (limit %0d), %0d AFC words meanwhile",
                     what, words, waited, limit, dev.afcs_received - afcs));
    end
    if (dev.afcs_received - afcs < 12) begin
      fail($sformatf("%s: %0d AFC words while 12 frames were sent", what, dev.afcs_received - afcs));
    end
    reg_write_word(REG_AFC_TIMEOUT, 32'd512);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd2048);
    wait_quiet(40000, what);
    check_link_state(what);
  endtask

  task automatic run_afc_share();
    start_link(20);
    reg_write_word(REG_AFC_TIMEOUT, 32'd512);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd2048);
    hibernate_exit_at(4, 1'b0, "hibernate exit to HS-G4");
    frames_short_afc(4, 0);
    frames_short_afc(4, 1);
    hibernate_exit_at(3, 1'b0, "hibernate exit to HS-G3");
    frames_short_afc(3, 4);
    hibernate_exit_at(2, 1'b0, "hibernate exit to HS-G2");
    frames_short_afc(2, 10);
    hibernate_exit_at(1, 1'b0, "hibernate exit to HS-G1");
    frames_short_afc(1, 22);
    frames_short_afc(1, 0);
    hibernate_exit_at(5, 1'b0, "hibernate exit to HS-G5");
    frames_short_afc(5, 0);
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd1024);
    traffic(6, 20);
    wait_quiet(20000, "frames after the short AFC timers");
    check_link_state("afc_share");
  endtask

  // credits: CREDITS[31:16] holds the RX credit limit last sent
  task automatic run_credits();
    logic [4:0] seq;
    int afcs;
    longint delivered;
    start_link(20);
    reg_write_word(REG_AFC_TIMEOUT, 32'd20000);
    wait_cycles(300);

    // A 7-word frame committed with core_rx_ready low, and its AFC
    rx_ready_mode = 0;
    delivered = rx_words;
    seq = dev.tx_next_seq;
    dev.add_frame(7, 1'b0);
    for (int waited = 0; waited < 2000 && dev.tx_acked != seq; waited += 10) begin
      wait_cycles(10);
    end
    if (dev.tx_acked != seq) begin
      fail($sformatf("frame %0d not acknowledged within 2000 cycles", seq));
    end
    if (dev.last_credit_received != 16'(RXQ_DEPTH)) begin
      fail($sformatf("AFC for frame %0d carries credit limit %0d, expected %0d with nothing delivered",
                     seq, dev.last_credit_received, RXQ_DEPTH));
    end
    wait_cycles(20);
    expect_reg(REG_CREDITS, 32'hFFFF_0000, {16'(RXQ_DEPTH), 16'h0}, "CREDITS with the frame held in the RX queue");

    // Seven words delivered free fewer than 16, so no AFC is due
    afcs = dev.afcs_received;
    rx_ready_mode = 1;
    wait (rx_words == delivered + 7);
    wait_cycles(40);
    if (dev.afcs_received != afcs) begin
      fail($sformatf("%0d AFCs sent for 7 words delivered with AFC_TIMEOUT 20000", dev.afcs_received - afcs));
    end
    expect_reg(REG_CREDITS, 32'hFFFF_0000, {dev.last_credit_received, 16'h0},
               "CREDITS[31:16] after 7 words delivered and no AFC sent");

    // The next AFC carries the new limit
    reg_write_word(REG_AFC_TIMEOUT, 32'd64);
    for (int waited = 0; waited < 400 && dev.afcs_received == afcs; waited += 2) begin
      wait_cycles(2);
    end
    if (dev.afcs_received == afcs) begin
      fail("no AFC within 400 cycles with AFC_TIMEOUT 64");
    end
    wait_cycles(20);
    if (dev.last_credit_received != 16'(RXQ_DEPTH + 7)) begin
      fail($sformatf("AFC after 7 words delivered carries credit limit %0d, expected %0d",
                     dev.last_credit_received, RXQ_DEPTH + 7));
    end
    expect_reg(REG_CREDITS, 32'hFFFF_0000, {dev.last_credit_received, 16'h0}, "CREDITS[31:16] after the next AFC");
    reg_write_word(REG_AFC_TIMEOUT, 32'd256);

    rx_ready_mode = 2;
    traffic(10, 20);
    wait_quiet(20000, "frames after the credit checks");
    check_link_state("credits");
  endtask

  // replays: REPLAYS against the frame copies sent, with the replay timer at 1 and 8
  task automatic replay_storm(input int timeout);
    logic [31:0] start;
    logic [31:0] finish;
    int copies;
    int counted;
    copies = dev.port_replays_seen;
    reg_read(REG_REPLAYS, start);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'(timeout));
    wait_cycles(2000);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'hFFFF);
    wait_cycles(300);
    reg_read(REG_REPLAYS, finish);
    copies = dev.port_replays_seen - copies;
    counted = int'(finish[15:0]) - int'(start[15:0]);
    info($sformatf("REPLAY_TIMEOUT %0d for 2000 cycles: REPLAYS up by %0d, %0d frame copies sent", timeout, counted, copies));
    if (copies == 0) begin
      fail($sformatf("no frame copy sent in 2000 cycles with REPLAY_TIMEOUT %0d", timeout));
    end
    if (counted > copies) begin
      fail($sformatf("REPLAYS up by %0d with REPLAY_TIMEOUT %0d, while %0d frame copies were sent",
                     counted, timeout, copies));
    end
    if (counted * 3 < copies) begin
      fail($sformatf("REPLAYS up by %0d with REPLAY_TIMEOUT %0d, while %0d copies of 3 outstanding frames were sent",
                     counted, timeout, copies));
    end
  endtask

  task automatic run_replays();
    logic [31:0] value;
    int headers;
    start_link(20);
    wait_cycles(600);
    dev.expect_clean = 1'b0;

    // Three 4-word frames outstanding, their acknowledgements withheld
    dev.hold_acks = 1'b1;
    headers = dev.port_headers;
    for (int i = 0; i < 3; i++) begin
      queue_tx_exact(4);
    end
    wait (dev.port_headers >= headers + 3);
    wait_cycles(100);
    replay_storm(1);
    replay_storm(8);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd1024);
    dev.hold_acks = 1'b0;
    wait_quiet(8000, "acknowledgements released");

    // One NAC, one replay
    for (int round = 0; round < 2; round++) begin
      reg_read(REG_REPLAYS, value);
      nac_round(2);
      dev.nac_now = 1'b1;
      wait_quiet(4000, "NAC after the replay storms");
      expect_reg(REG_REPLAYS, 32'hFFFF, value + 1, "REPLAYS after one NAC");
    end
    dev.expect_clean = 1'b1;
    check_link_state("replays");
  endtask

  // scan: test_mode with scan_clk on every domain, a register write and read through the port
  task automatic scan_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    @(negedge scan_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge scan_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    result = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("test mode: no reg_ack one scan_clk cycle after the access to register %0d", address));
    end
    @(negedge scan_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
      fail($sformatf("test mode: reg_ack %0b and reg_rdata %08h after the access", reg_ack, reg_rdata));
    end
  endtask

  task automatic run_scan();
    logic [31:0] value;
    dev.expect_clean = 1'b0;
    dev.tolerant = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    fork
      forever begin
        #5.0;
        scan_clk = ~scan_clk;
      end
    join_none

    @(negedge scan_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge scan_clk);
    core_rst_n = 1'b1;
    scan_access(1'b0, REG_CTRL, '0, value);
    if (value != ctrl_value(5, 1'b0)) begin
      fail($sformatf("test mode: CTRL reads %08h after reset", value));
    end
    scan_access(1'b1, REG_REPLAY_TIMEOUT, 32'h0000_5A3C, value);
    scan_access(1'b0, REG_REPLAY_TIMEOUT, '0, value);
    if (value != 32'h0000_5A3C) begin
      fail($sformatf("test mode: REPLAY_TIMEOUT reads %08h after a write of 00005A3C", value));
    end
    scan_access(1'b1, REG_IRQ_ENABLE, 32'h0000_00A5, value);
    scan_access(1'b0, REG_IRQ_ENABLE, '0, value);
    if (value != 32'h0000_00A5) begin
      fail($sformatf("test mode: IRQ_ENABLE reads %08h after a write of 000000A5", value));
    end

    // Test mode holds the symbol domains' resets released, so the TX side keeps running through a TX
    // soft reset: with its FIFO's core half in reset it has nothing stored and sends idle ALIGN words
    begin
      int aligns;
      aligns = 0;
      scan_access(1'b1, REG_CTRL, ctrl_value(5, 1'b0) | 32'h10, value);
      repeat (8) @(negedge scan_clk);
      repeat (300) begin
        @(negedge scan_clk);
        if (rmmi_tx0_ctrl == 4'hF && rmmi_tx0_data == 32'hF7F7F7F7 && rmmi_tx1_ctrl == 4'hF && rmmi_tx1_data == 32'hF7F7F7F7) begin
          aligns++;
        end
      end
      if (aligns < 2) begin
        fail($sformatf("test mode: %0d idle ALIGN words in 300 scan clocks with CTRL.tx_reset set, the TX side held in reset", aligns));
      end
      scan_access(1'b1, REG_CTRL, ctrl_value(5, 1'b0), value);
    end
  endtask

  final begin
    report_verdict();
  end

  // The TX lanes carry power-up values until the core reset has reached the TX domain, which takes a core
  // edge for the domain's run flop and up to two tx_symclk edges through its synchronizer. In test mode
  // the reset never reaches it, so the device stays tolerant.
  initial begin : tx_reset_reach
    dev.tolerant = 1'b1;
    @(posedge core_clk iff !core_rst_n);
    repeat (3) @(posedge tx_symclk);
    if (!test_mode) begin
      dev.tolerant = 1'b0;
    end
  end

  // Watchdog and dispatch
  initial begin : watchdog
    int limit_us;
    string name;
    limit_us = 200;
    if ($value$plusargs("test=%s", name) && name == "regs") begin
      limit_us = 400;
    end
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    test_name = test;
    void'($urandom(seed));
    dev.random_state = seed * 7919 + 17;

    // Lane skew per run, set before the device starts its lanes
    case (test)
      "nac": begin
        dev.lane_delay = '{1, 5};
        dev.lane_phase = '{0.45, 0.40};
      end
      "deskew": begin
        dev.lane_delay = '{1, 5};
        dev.lane_phase = '{0.30, 0.25};
        dev.ppm_lane = '{-25.0, -65.0};
      end
      "hib": begin
        dev.lane_delay = '{2, 1};
        dev.lane_phase = '{0.20, 0.70};
      end
      default: begin
      end
    endcase

    load_model();
    case (test)
      // Sign-off allows twelve runs, so the later checks follow an earlier run in the same simulation
      "workload": run_workload();
      "nac": begin
        run_nac();
        run_replays();
      end
      "rxerr": begin
        run_rxerr();
        run_credits();
      end
      "short": begin
        run_short();
        run_afc_share();
      end
      "hib": begin
        run_hib();
        run_align_gap();
        run_hib_afc();
      end
      "deskew": run_deskew();
      "rst_core": begin
        run_rst_core();
        run_rst_gear();
      end
      "rst_soft": run_rst_soft();
      "rst_all": run_rst_all();
      "regs": run_regs();
      "init": begin
        run_init();
        run_align();
      end
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test));
    endcase
    info($sformatf("%0d core cycles: device sent %0d new and %0d replayed frames, committed %0d, %0d duplicates, NACs %0d sent and %0d received, %0d replay timeouts, %0d words delivered on core_rx, %0d issued on core_tx",
                   cycle, dev.new_frames_sent, dev.frames_resent, dev.frames_committed, dev.duplicates_received,
                   dev.nacs_sent, dev.nacs_received, dev.replay_timeouts, rx_words, tx_words_issued));
    finish_run();
  end

endmodule
