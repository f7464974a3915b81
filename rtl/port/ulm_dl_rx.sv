// RX link layer: parses link words into frames and control words, checks the
// CRC and the sequence number, and commits good frames into the RX queue.
// The parse stage decodes each word and reports a control word at once, with
// its CRC result one cycle later. The frame stage runs the CRC over 64 bits a
// cycle and checks the frame at its trailer, and the outcome stage moves the
// queue tail, the expected sequence number and the AFC and NAC requests.
module ulm_dl_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_flags,

  output logic        ctrl_valid,
  output logic [1:0]  ctrl_kind,
  output logic [4:0]  ctrl_seq,
  output logic [15:0] ctrl_credit,
  output logic        ctrl_checked,
  output logic        ctrl_crc_ok,

  output logic [4:0]  ack_seq,
  output logic [15:0] credit_limit,
  output logic [15:0] credit_sent,
  output logic        afc_due,
  output logic        nac_due,
  input  logic        ctrl_sent,
  input  logic        force_afc,
  input  logic [15:0] afc_timeout,
  output logic [4:0]  expected_seq,

  output logic        core_rx_valid,
  input  logic        core_rx_ready,
  output logic [63:0] core_rx_data,
  output logic        core_rx_sof,
  output logic        core_rx_eof,
  output logic        core_rx_error,

  output logic        ev_crc_error,
  output logic        ev_bad_word,
  output logic        ev_rx_frame
);

  localparam int          QUEUE_DEPTH = 128;
  localparam logic [15:0] QUEUE_WORDS = 16'(QUEUE_DEPTH);
  localparam logic [5:0]  MAX_PAYLOAD = 6'd36;

  // Word decode
  logic [7:0] code;
  logic       control_word;
  logic       flags_clean;
  logic       is_payload;
  logic       is_header;
  logic       is_trailer;
  logic       is_afc;
  logic       is_nac;
  logic       is_init_req;
  logic       is_init_ack;
  logic       is_idle;
  logic       is_bad;
  logic       is_init;
  logic       report_control;

  assign code = word_data[7:0];
  assign control_word = word_flags[0];
  assign flags_clean = word_flags[7:1] == 7'd0;

  assign is_payload = word_flags == 8'h00;
  assign is_header = control_word && flags_clean && (code == 8'hFB);
  assign is_trailer = control_word && flags_clean && (code == 8'hFD);
  assign is_afc = control_word && flags_clean && (code == 8'h5C);
  assign is_nac = control_word && flags_clean && (code == 8'h9C);
  assign is_init_req = control_word && flags_clean && (code == 8'h3C);
  assign is_init_ack = control_word && flags_clean && (code == 8'h7C);
  assign is_idle = control_word && flags_clean && (code == 8'hBC);
  assign is_bad = !(is_payload || is_header || is_trailer || is_afc || is_nac || is_init_req || is_init_ack || is_idle);

  assign is_init = is_init_req || is_init_ack;
  assign report_control = word_valid && (is_init || (link_up && (is_afc || is_nac)));

  // Data half of the frame CRC
  // The CRC is linear, so the word's own term is computed here from a zero
  // state and the frame stage only folds its 16-bit state forward.
  logic [15:0] word_crc;

  ulm_crc16_64 #(.BYTES(8)) u_word_crc (
    .crc_in (16'h0000),
    .data   (word_data),
    .crc_out(word_crc)
  );

  // Parse stage
  logic        parse_payload;
  logic        parse_header;
  logic        parse_trailer;
  logic        parse_bad;
  logic [63:0] parse_data;
  logic [15:0] parse_crc;
  logic        frame_active;
  logic        stray_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_payload <= 1'b0;
      parse_header <= 1'b0;
      parse_trailer <= 1'b0;
      parse_bad <= 1'b0;
      ctrl_valid <= 1'b0;
    end else begin
      parse_payload <= word_valid && link_up && is_payload;
      parse_header <= word_valid && link_up && is_header;
      parse_trailer <= word_valid && link_up && is_trailer;
      parse_bad <= word_valid && link_up && is_bad;
      ctrl_valid <= report_control;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      parse_data <= word_data;
      parse_crc <= word_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_kind <= 2'd0;
      ctrl_seq <= 5'd0;
      ctrl_credit <= 16'd0;
    end else if (report_control) begin
      ctrl_kind <= {is_init, is_nac || is_init_ack};
      ctrl_seq <= word_data[12:8];
      ctrl_credit <= word_data[31:16];
    end
  end

  // Control word CRC
  logic [15:0] control_crc;
  logic        control_match;

  ulm_crc16_64 #(.BYTES(6)) u_control_crc (
    .crc_in (16'hFFFF),
    .data   (parse_data[47:0]),
    .crc_out(control_crc)
  );

  assign control_match = control_crc == parse_data[63:48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_checked <= 1'b0;
      ctrl_crc_ok <= 1'b0;
      ev_bad_word <= 1'b0;
    end else begin
      ctrl_checked <= ctrl_valid;
      ctrl_crc_ok <= ctrl_valid && control_match;
      ev_bad_word <= link_up && (parse_bad || stray_word || (ctrl_valid && !control_match));
    end
  end

  // Frame stage
  logic [4:0]  frame_seq;
  logic        frame_error;
  logic [5:0]  frame_length;
  logic [5:0]  frame_count;
  logic [15:0] frame_crc;
  logic        frame_bad;
  logic [15:0] state_crc;
  logic        control_failed;
  logic        last_word;
  logic        crc_good;
  logic [4:0]  behind;
  logic        frame_good;
  logic        accept;
  logic        duplicate;
  logic        overflow;

  ulm_crc16_64 #(.BYTES(8)) u_state_crc (
    .crc_in (parse_header ? 16'hFFFF : frame_crc),
    .data   (64'd0),
    .crc_out(state_crc)
  );

  // A control word with a bad CRC is known one cycle after the word, so it
  // marks the frame that is still open then, unless a header starts a new one.
  assign control_failed = ctrl_checked && !ctrl_crc_ok;

  // Payload and trailer outside a frame
  assign stray_word = !frame_active && (parse_payload || parse_trailer);

  assign last_word = (frame_count + 6'd1) == frame_length;
  assign crc_good = frame_crc == parse_data[63:48];
  assign behind = expected_seq - frame_seq;
  // Every frame is written before its number is checked, so a duplicate may
  // meet a full queue. It is dropped anyway, and only a new frame must have
  // all its words.
  assign frame_good = crc_good && (frame_count == frame_length) && !frame_bad && !control_failed;
  assign accept = frame_good && (frame_seq == expected_seq) && !overflow;
  assign duplicate = frame_good && (behind != 5'd0) && (behind <= 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      frame_active <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      if (parse_header) begin
        frame_active <= 1'b1;
        frame_bad <= (parse_data[21:16] == 6'd0) || (parse_data[21:16] > MAX_PAYLOAD);
      end else if (parse_trailer) begin
        frame_active <= 1'b0;
      end else if (frame_active && (parse_bad || control_failed)) begin
        frame_bad <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_header) begin
      frame_seq <= parse_data[12:8];
      frame_error <= parse_data[13];
      frame_length <= parse_data[21:16];
      frame_count <= 6'd0;
      frame_crc <= state_crc ^ parse_crc;
    end else if (parse_payload && frame_active) begin
      frame_count <= frame_count + 6'd1;
      frame_crc <= state_crc ^ parse_crc;
    end
  end

  // Outcome stage
  logic outcome_duplicate;
  logic outcome_fail;
  logic outcome_rewind;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      ev_rx_frame <= 1'b0;
      outcome_duplicate <= 1'b0;
      outcome_fail <= 1'b0;
      outcome_rewind <= 1'b0;
      ev_crc_error <= 1'b0;
    end else begin
      ev_rx_frame <= parse_trailer && frame_active && accept;
      outcome_duplicate <= parse_trailer && frame_active && duplicate;
      outcome_fail <= (parse_trailer && !(frame_active && (accept || duplicate))) || (parse_header && frame_active) || stray_word;
      outcome_rewind <= frame_active && ((parse_trailer && !accept) || parse_header);
      ev_crc_error <= parse_trailer && frame_active && !crc_good;
    end
  end

  // RX queue
  logic delivered;

  ulm_rx_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (!link_up),
    .wr_valid   (parse_payload && frame_active),
    .wr_data    (parse_data),
    .wr_eof     (last_word),
    .wr_error   (frame_error && last_word),
    .commit     (ev_rx_frame),
    .rewind     (outcome_rewind),
    .wr_overflow(overflow),
    .rd_valid   (core_rx_valid),
    .rd_ready   (core_rx_ready),
    .rd_data    (core_rx_data),
    .rd_sof     (core_rx_sof),
    .rd_eof     (core_rx_eof),
    .rd_error   (core_rx_error)
  );

  // The credit limit counts a delivered word one cycle late, which keeps
  // core_rx_ready off the adder's enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= core_rx_valid && core_rx_ready;
    end
  end

  // Sequence state
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      expected_seq <= 5'd0;
      ack_seq <= 5'd31;
    end else if (ev_rx_frame) begin
      expected_seq <= expected_seq + 5'd1;
      ack_seq <= expected_seq;
    end
  end

  // Credits
  logic [15:0] credit_freed;

  assign credit_freed = credit_limit - credit_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_limit <= QUEUE_WORDS;
      credit_sent <= QUEUE_WORDS;
    end else begin
      if (delivered) begin
        credit_limit <= credit_limit + 16'd1;
      end
      if (ctrl_sent) begin
        credit_sent <= credit_limit;
      end
    end
  end

  // AFC timer
  logic [15:0] afc_timer;
  logic        timer_expired;

  assign timer_expired = afc_timer >= afc_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || ctrl_sent) begin
      afc_timer <= 16'd0;
    end else if (!timer_expired) begin
      afc_timer <= afc_timer + 16'd1;
    end
  end

  // AFC and NAC requests
  // A word sent in this cycle carries the registered state of this cycle, so
  // an event of the same cycle still leaves its request set.
  // The receiver waits from sending a NAC until the next commit. The first
  // AFC timer expiry in that time sends the NAC again and later ones send
  // AFCs, since a NAC repeated on every expiry would never end on an idle link
  // after a corrupted duplicate.
  logic link_was_up;
  logic nac_sending;
  logic waiting;
  logic nac_repeated;
  logic repeat_nac;
  logic afc_event;
  logic nac_event;

  assign nac_sending = ctrl_sent && nac_due;
  assign repeat_nac = waiting && !nac_repeated;
  assign afc_event = ev_rx_frame || outcome_duplicate || force_afc || (link_up && !link_was_up) ||
                     (!ctrl_sent && (credit_freed >= 16'd16)) ||
                     (!ctrl_sent && timer_expired && !repeat_nac);
  assign nac_event = (outcome_fail && !waiting && !nac_sending) || (!ctrl_sent && timer_expired && repeat_nac);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_was_up <= 1'b0;
    end else begin
      link_was_up <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      afc_due <= 1'b0;
      nac_due <= 1'b0;
      waiting <= 1'b0;
      nac_repeated <= 1'b0;
    end else begin
      afc_due <= (afc_due && !ctrl_sent) || afc_event;
      nac_due <= !ev_rx_frame && ((nac_due && !ctrl_sent) || nac_event);
      if (ev_rx_frame) begin
        waiting <= 1'b0;
      end else if (nac_sending) begin
        waiting <= 1'b1;
      end
      if (ev_rx_frame) begin
        nac_repeated <= 1'b0;
      end else if (!ctrl_sent && timer_expired && repeat_nac) begin
        nac_repeated <= 1'b1;
      end
    end
  end

endmodule
