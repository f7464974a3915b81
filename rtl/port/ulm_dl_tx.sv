// TX link layer: link initialisation, frame build, control word insertion and
// the sender's replay rules.
// The issue stage walks the frame table one link word a cycle (header, payload
// read from ulm_replay, trailer), the words go through the SRAM stage and the
// build stage, where the CRC is added, into a short frame word queue. The
// output register takes INIT_REQ, AFC or NAC words ahead of frame words, but
// never two control words in a row while a frame word waits, and writes
// whenever the TX FIFO has room, behind the ALIGN run of a lane start.
// The frame to issue is chosen a cycle ahead. A decoded NAC chooses its
// replay while its CRC is checked, and the replay issues once the check passes.
module ulm_dl_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ctrl_valid,
  input  logic [1:0]  ctrl_kind,
  input  logic [4:0]  ctrl_seq,
  input  logic [15:0] ctrl_credit,
  input  logic        ctrl_checked,
  input  logic        ctrl_crc_ok,
  input  logic [4:0]  ack_seq,
  input  logic [15:0] credit_limit,
  input  logic        afc_due,
  input  logic        nac_due,
  output logic        ctrl_sent,

  output logic        link_up,
  output logic [7:0]  init_count,
  output logic [4:0]  next_seq,
  output logic [4:0]  acked_seq,
  output logic [15:0] tx_credit_limit,
  output logic        replay_active,
  output logic        frames_drained,
  output logic        tx_drained,

  input  logic [4:0]  tail_seq,
  output logic [4:0]  lookup_seq,
  input  logic [8:0]  lookup_start,
  input  logic [5:0]  lookup_length,
  input  logic        lookup_error,
  input  logic [5:0]  new_length,
  output logic        read_req,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic [63:0] read_data,
  output logic        busy,
  output logic [4:0]  busy_seq,

  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_flags,
  input  logic        wr_ready,

  input  logic [15:0] replay_timeout,
  input  logic        lane_start,
  input  logic        tx_hold,
  input  logic        ctrl_hold,
  input  logic        replay_req,

  output logic        ev_nac_received,
  output logic        ev_nac_sent,
  output logic        ev_replay_start,
  output logic        ev_replay_timeout,
  output logic        ev_tx_frame
);

  localparam logic [1:0] KIND_AFC = 2'd0;
  localparam logic [1:0] KIND_NAC = 2'd1;
  localparam logic [1:0] KIND_INIT_ACK = 2'd3;
  localparam int WINDOW = 13;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    BOUNDARY,
    PAYLOAD,
    TRAILER
  } issue_state_t;

  typedef enum logic [1:0] {
    SLOT_HEADER,
    SLOT_PAYLOAD,
    SLOT_TRAILER
  } slot_kind_t;

  // sender state
  logic [4:0]  acked;
  logic [4:0]  issue_seq;
  logic [4:0]  outstanding;
  logic [15:0] peer_limit;
  logic [15:0] sent_words;
  logic        pend;
  logic        new_ok;
  logic        frame_is_replay;
  issue_state_t state;
  logic [5:0]  left;

  assign outstanding = next_seq - acked - 5'd1;

  // control word awaiting its CRC check
  logic        check_valid;
  logic [1:0]  check_kind;
  logic [4:0]  check_seq;
  logic [15:0] check_credit;
  logic        check_good;
  logic        check_in_range;
  logic        ack_frees;
  logic        init_match;

  assign check_good = check_valid && ctrl_checked && ctrl_crc_ok;
  assign check_in_range = (check_seq - acked) <= outstanding;
  assign ack_frees = check_good && link_up && (check_kind == KIND_AFC || check_kind == KIND_NAC)
                     && check_in_range && check_seq != acked;
  assign init_match = check_good && !link_up && check_kind == KIND_INIT_ACK
                      && check_seq == init_count[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_kind <= '0;
      check_seq <= '0;
      check_credit <= '0;
    end else begin
      check_valid <= ctrl_valid;
      check_kind <= ctrl_kind;
      check_seq <= ctrl_seq;
      check_credit <= ctrl_credit;
    end
  end

  // initialisation number
  // The count has no reset. It steps in the first cycle of every core_rst_n,
  // so each initialisation sends a new number and an INIT_ACK that answered
  // the INIT_REQ of an earlier one does not match.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      init_count <= init_count + 8'd1;
    end
  end

  // link initialisation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else if (init_match) begin
      link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_limit <= '0;
    end else if (init_match) begin
      peer_limit <= check_credit;
    end else if (check_good && link_up && (check_kind == KIND_AFC || check_kind == KIND_NAC)) begin
      peer_limit <= check_credit;
    end
  end

  // replay timer
  logic [15:0] replay_timer;
  logic        timer_expired;

  assign timer_expired = link_up && !tx_hold && outstanding != 5'd0 && replay_timer >= replay_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || outstanding == 5'd0 || ack_frees || timer_expired) begin
      replay_timer <= '0;
    end else if (!tx_hold) begin
      replay_timer <= replay_timer + 16'd1;
    end
  end

  // acknowledgement and replay requests
  logic nac_decoded;
  logic nac_started;
  logic nac_pends;
  logic pend_event;
  logic issue_header;
  logic cand_nac;
  logic cand_pend;

  assign nac_decoded = ctrl_valid && ctrl_kind == KIND_NAC;
  assign nac_started = issue_header && cand_nac;
  assign nac_pends = check_good && link_up && check_kind == KIND_NAC && !nac_started
                     && check_in_range && check_seq + 5'd1 != next_seq;
  assign pend_event = nac_pends || timer_expired || (replay_req && outstanding != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      acked <= 5'd31;
    end else if (ack_frees) begin
      acked <= check_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pend <= 1'b0;
    end else if (pend_event) begin
      pend <= 1'b1;
    end else if (issue_header && (cand_pend || cand_nac)) begin
      pend <= 1'b0;
    end else if (outstanding == 5'd0) begin
      pend <= 1'b0;
    end
  end

  assign ev_nac_received = check_good && link_up && check_kind == KIND_NAC;
  assign ev_replay_timeout = timer_expired;

  // frame choice
  // The number of the next frame is chosen a cycle ahead from registered
  // state (the candidate), and its table entry is read in the issue cycle. In
  // TRAILER the choice already looks past the frame being finished. An
  // acknowledgement or a replay request makes the candidate stale for one
  // cycle. A decoded NAC chooses the frame after the one it names, and that
  // candidate issues only if the CRC check of the next cycle passes, so a bad
  // NAC never starts a replay.
  logic [4:0]  base_seq;
  logic        nac_in_range;
  logic        nac_rewind;
  logic        issue_stale;
  logic        after_stale;
  logic        base_stale;
  logic        pend_start;
  logic        cand_fresh;
  logic        cand_replay;
  logic [4:0]  choice_seq;
  logic [4:0]  cand_seq;

  assign base_seq = state == TRAILER ? issue_seq + 5'd1 : issue_seq;
  assign nac_in_range = (ctrl_seq - acked) <= outstanding;
  assign nac_rewind = nac_decoded && link_up && nac_in_range && ctrl_seq + 5'd1 != next_seq;
  // Both range checks run on issue_seq itself, so the increment stays off them
  assign issue_stale = (issue_seq - acked - 5'd1) > outstanding;
  assign after_stale = (issue_seq - acked) > outstanding;
  assign base_stale = state == TRAILER ? after_stale : issue_stale;
  assign pend_start = pend && acked + 5'd1 != next_seq;

  always_comb begin
    if (nac_rewind) begin
      choice_seq = ctrl_seq + 5'd1;
    end else if (pend_start || base_stale) begin
      choice_seq = acked + 5'd1;
    end else begin
      choice_seq = base_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cand_fresh <= 1'b0;
      cand_nac <= 1'b0;
      cand_pend <= 1'b0;
      cand_replay <= 1'b0;
    end else begin
      cand_fresh <= !ack_frees && !pend_event;
      cand_nac <= nac_rewind;
      cand_pend <= pend_start && !nac_rewind;
      cand_replay <= choice_seq != next_seq;
    end
  end

  always_ff @(posedge clk) begin
    cand_seq <= choice_seq;
  end

  assign lookup_seq = cand_seq;

  // issue stage
  // A decoded NAC holds back an ordinary frame for a cycle, so that the
  // replay it asks for is not queued behind a whole new frame.
  logic [2:0]  queue_count;
  logic        s1_valid;
  logic        s2_valid;
  logic        room;
  logic        issue_new;
  logic        issue_payload;
  logic        issue_trailer;
  logic [8:0]  read_pointer;

  assign room = ({1'b0, queue_count} + {3'd0, s1_valid} + {3'd0, s2_valid}) < 4'(QUEUE_DEPTH);
  assign issue_new = !cand_replay && new_ok;
  assign issue_header = state == BOUNDARY && link_up && !tx_hold && room && cand_fresh
                        && (cand_nac ? check_good : !nac_decoded)
                        && (cand_replay || new_ok);
  assign read_req = state == PAYLOAD && room;
  assign read_addr = read_pointer;
  assign issue_payload = read_req && read_grant;
  assign issue_trailer = state == TRAILER && room;

  // One count per rewound header, however many requests it merged
  assign ev_replay_start = issue_header && (cand_nac || cand_pend);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      state <= BOUNDARY;
      issue_seq <= '0;
      frame_is_replay <= 1'b0;
    end else begin
      if (issue_header) begin
        state <= PAYLOAD;
        issue_seq <= cand_seq;
        frame_is_replay <= cand_replay;
      end else if (issue_payload && left == 6'd1) begin
        state <= TRAILER;
      end else if (issue_trailer) begin
        state <= BOUNDARY;
        issue_seq <= issue_seq + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      read_pointer <= lookup_start;
      left <= lookup_length;
    end else if (issue_payload) begin
      read_pointer <= read_pointer + 9'd1;
      left <= left - 6'd1;
    end
  end

  assign busy = state != BOUNDARY;
  assign busy_seq = issue_seq;

  // new frames, window and credit
  // The credit check takes two registered steps. Headers issue at most every
  // third cycle, so the check has always seen the last new frame.
  logic        next_closed;
  logic [5:0]  next_length;
  logic [15:0] credit_used;
  logic [15:0] credit_margin;

  assign credit_margin = credit_used + {10'd0, next_length};

  always_ff @(posedge clk) begin
    next_length <= new_length;
    credit_used <= sent_words - peer_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      next_closed <= 1'b0;
      new_ok <= 1'b0;
    end else begin
      next_closed <= tail_seq != next_seq;
      new_ok <= next_closed && outstanding < 5'(WINDOW)
                && (credit_margin[15] || credit_margin == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      next_seq <= '0;
      sent_words <= '0;
    end else if (issue_header && issue_new) begin
      next_seq <= next_seq + 5'd1;
      sent_words <= sent_words + {10'd0, lookup_length};
    end
  end

  assign ev_tx_frame = issue_header && issue_new;

  // SRAM stage
  slot_kind_t s1_kind;
  logic [4:0] s1_seq;
  logic [5:0] s1_length;
  logic       s1_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_header || issue_payload || issue_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      s1_kind <= SLOT_HEADER;
      s1_seq <= cand_seq;
      s1_length <= lookup_length;
      s1_error <= lookup_error;
    end else if (issue_payload) begin
      s1_kind <= SLOT_PAYLOAD;
    end else if (issue_trailer) begin
      s1_kind <= SLOT_TRAILER;
    end
  end

  // build stage
  slot_kind_t  s2_kind;
  logic [4:0]  s2_seq;
  logic [5:0]  s2_length;
  logic        s2_error;
  logic [15:0] crc;
  logic [63:0] header_word;
  logic [63:0] build_word;
  logic [7:0]  build_flags;
  logic [15:0] crc_in;
  logic [63:0] crc_data;
  logic [15:0] crc_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_seq <= s1_seq;
    s2_length <= s1_length;
    s2_error <= s1_error;
  end

  assign header_word = {42'd0, s2_length, 2'b00, s2_error, s2_seq, 8'hFB};

  always_comb begin
    case (s2_kind)
      SLOT_HEADER: begin
        build_word = header_word;
        build_flags = 8'h01;
      end
      SLOT_PAYLOAD: begin
        build_word = read_data;
        build_flags = 8'h00;
      end
      default: begin
        build_word = {crc, 40'd0, 8'hFD};
        build_flags = 8'h01;
      end
    endcase
  end

  assign crc_in = s2_kind == SLOT_HEADER ? 16'hFFFF : crc;
  assign crc_data = s2_kind == SLOT_HEADER ? header_word : read_data;

  ulm_crc16_64 #(.BYTES(8)) u_frame_crc (
    .crc_in (crc_in),
    .data   (crc_data),
    .crc_out(crc_out)
  );

  always_ff @(posedge clk) begin
    if (s2_valid && s2_kind != SLOT_TRAILER) begin
      crc <= crc_out;
    end
  end

  // frame word queue
  logic [71:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (s2_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, s2_valid} - {2'd0, queue_pop};
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;
    logic [71:0] entry;

    ulm_clock_gate u_gate (
      .clk    (clk),
      .enable (s2_valid && queue_tail == 2'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {build_flags, build_word};
    end

    assign queue[e] = entry;
  end

  // output word selection
  // The ALIGN run of a lane start is put in front of the output register, so
  // a word that waits in the register, or is loaded in the cycle of the lane
  // start, leaves after the run.
  logic [3:0]  align_left;
  logic [7:0]  init_timer;
  logic        init_due;
  logic        afc_local;
  logic        run_align;
  logic        out_valid;
  logic        out_frame;
  logic [63:0] out_data;
  logic [7:0]  out_flags;
  logic        out_free;
  logic        load;
  logic        send_init;
  logic        send_ctrl;
  logic        send_frame;
  logic        ctrl_last;
  logic        frame_turn;
  logic [47:0] ctrl_body;
  logic [7:0]  ctrl_code;
  logic [15:0] ctrl_crc;

  assign run_align = align_left != 4'd0;
  assign wr_valid = run_align || out_valid;
  assign wr_data = run_align ? {8{8'hF7}} : out_data;
  assign wr_flags = run_align ? 8'hFF : out_flags;

  assign out_free = !out_valid || (wr_ready && !run_align);
  assign load = out_free && !tx_hold;
  assign send_init = load && !link_up && init_due;
  // A frame word that waits behind a control word goes next, so AFC words that
  // a short AFC_TIMEOUT asks for in every slot leave every other slot to frames
  assign frame_turn = ctrl_last && queue_count != 3'd0;
  assign send_ctrl = load && link_up && !ctrl_hold && !frame_turn && (afc_local || afc_due || nac_due);
  assign send_frame = load && !send_init && !send_ctrl && queue_count != 3'd0;
  assign queue_pop = send_frame;
  assign ctrl_sent = send_ctrl;
  assign ev_nac_sent = send_ctrl && nac_due;

  always_comb begin
    if (!link_up) begin
      ctrl_code = 8'h3C;
    end else if (nac_due) begin
      ctrl_code = 8'h9C;
    end else begin
      ctrl_code = 8'h5C;
    end
  end

  assign ctrl_body = {16'd0, credit_limit, 3'd0, link_up ? ack_seq : init_count[4:0], ctrl_code};

  ulm_crc16_64 #(.BYTES(6)) u_ctrl_crc (
    .crc_in (16'hFFFF),
    .data   (ctrl_body),
    .crc_out(ctrl_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else if (out_free) begin
      out_valid <= send_init || send_ctrl || send_frame;
      out_frame <= send_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (send_init || send_ctrl) begin
      out_data <= {ctrl_crc, ctrl_body};
      out_flags <= 8'h01;
    end else if (send_frame) begin
      {out_flags, out_data} <= queue[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_last <= 1'b0;
    end else if (load) begin
      ctrl_last <= send_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lane_start) begin
      align_left <= 4'd8;
    end else if (run_align && wr_ready) begin
      align_left <= align_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_timer <= '0;
      init_due <= 1'b1;
    end else if (link_up) begin
      init_timer <= '0;
      init_due <= 1'b0;
    end else begin
      init_timer <= init_timer + 8'd1;
      if (init_timer == 8'd255) begin
        init_due <= 1'b1;
      end else if (send_init) begin
        init_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afc_local <= 1'b0;
    end else if (init_match) begin
      afc_local <= 1'b1;
    end else if (send_ctrl) begin
      afc_local <= 1'b0;
    end
  end

  // status
  assign acked_seq = acked;
  assign tx_credit_limit = peer_limit;
  assign replay_active = link_up && (pend || (state == BOUNDARY ? cand_replay : frame_is_replay));
  assign frames_drained = state == BOUNDARY && cand_fresh && !cand_replay && tail_seq == next_seq
                          && !s1_valid && !s2_valid && queue_count == 3'd0 && !run_align && !out_frame;
  assign tx_drained = frames_drained && !out_valid;

endmodule
