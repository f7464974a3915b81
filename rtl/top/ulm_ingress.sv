// Host ingress: credit counts, host_space and the per-port park sequence.
// Each port has a word and a frame count, filled by the port's credits and
// emptied by the words sent to it. While the port is parked host_space shows
// the bank's free words and table entries instead. The counts and host_space
// are updated at the edge that takes the beat, so that every early term is
// computed from registers and the host inputs only steer the last mux.
module ulm_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [3:0]   host_in_lane_valid,
  input  logic [11:0]  host_in_port,
  input  logic [3:0]   host_in_sof,
  input  logic [3:0]   host_in_eof,
  input  logic [255:0] host_in_data,
  output logic [79:0]  host_space,

  input  logic [7:0]   credit_word,
  input  logic [7:0]   credit_frame,
  input  logic [7:0]   park_request,

  output logic [7:0]   alloc_request,
  input  logic [7:0]   alloc_grant,
  output logic [7:0]   port_drain,
  output logic [7:0]   port_word_credit,
  output logic [7:0]   port_frame_credit,
  input  logic [7:0]   port_drain_issue,
  input  logic [7:0]   port_drain_first,
  input  logic [7:0]   port_write_idle,
  input  logic [7:0]   port_drained,

  output logic [3:0]   lane_to_port,
  output logic [3:0]   lane_to_bank,
  output logic [11:0]  lane_port,
  output logic [3:0]   lane_first,
  output logic [3:0]   lane_sof,
  output logic [3:0]   lane_eof,
  output logic [255:0] lane_data,
  output logic [7:0]   park_eod,
  output logic [7:0]   park_busy,
  output logic [7:0]   port_parked,

  output logic         same_port_error,
  output logic         no_space_error
);

  localparam logic [2:0] DIRECT = 3'd0;
  localparam logic [2:0] ALLOC = 3'd1;
  localparam logic [2:0] PENDING = 3'd2;
  localparam logic [2:0] PARKED = 3'd3;
  localparam logic [2:0] CLOSING = 3'd4;
  localparam logic [2:0] FLUSH = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  localparam int CLOSE_CYCLES = 16;

  logic       ready;
  logic [3:0] lane_live;
  logic [2:0] live_port [4];
  logic [3:0] lane_duplicate;
  logic [3:0] lane_keep;
  logic [7:0] space_open;
  logic [7:0] in_frame;
  logic [7:0] direct_mode;
  logic [7:0] bank_mode;

  // Ready whenever out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign host_in_ready = ready;

  // Lane checks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_live[k] = host_in_valid && ready && host_in_lane_valid[k];
      live_port[k] = host_in_port[3*k +: 3];
      lane_duplicate[k] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (j < k && lane_live[j] && live_port[j] == live_port[k]) begin
          lane_duplicate[k] = 1'b1;
        end
      end
      lane_keep[k] = lane_live[k] && !lane_duplicate[k] && space_open[live_port[k]];
    end
  end

  // Registered beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_to_port <= '0;
      lane_to_bank <= '0;
      same_port_error <= 1'b0;
      no_space_error <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_to_port[k] <= lane_keep[k] && direct_mode[live_port[k]];
        lane_to_bank[k] <= lane_keep[k] && bank_mode[live_port[k]];
      end
      same_port_error <= |(lane_live & lane_duplicate);
      no_space_error <= |(lane_live & ~lane_duplicate & ~lane_keep);
    end
  end

  always_ff @(posedge clk) begin
    lane_port <= host_in_port;
    lane_sof <= host_in_sof;
    lane_eof <= host_in_eof;
    lane_data <= host_in_data;
    for (int k = 0; k < 4; k++) begin
      lane_first[k] <= !in_frame[live_port[k]];
    end
  end

  // Per-port counts and park sequence
  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic [2:0] state;
    logic [2:0] state_next;
    logic [1:0] bank_flight;
    logic [3:0] close_count;
    logic [9:0] port_words;
    logic [5:0] port_frames;
    logic [9:0] bank_words;
    logic [5:0] bank_frames;
    logic [9:0] space;

    logic       switch_to_bank;
    logic       source_port;
    logic       source_bank;
    logic       shown;
    logic       pending;

    logic [9:0] port_words_plus;
    logic [9:0] port_words_minus;
    logic [9:0] port_words_hold;
    logic [5:0] port_frames_plus;
    logic [5:0] port_frames_minus;
    logic [5:0] port_frames_hold;
    logic [9:0] bank_words_hold;
    logic [9:0] bank_words_minus;
    logic [5:0] bank_frames_hold;
    logic [5:0] bank_frames_minus;
    logic [9:0] words_take;
    logic [9:0] words_hold;
    logic       frames_hold_live;
    logic       frames_take_live;
    logic       frames_take_sof_live;

    logic [3:0] match;
    logic [3:0] first;
    logic       sof_in;
    logic       eof_in;
    logic       accept;
    logic       accept_direct;
    logic       accept_bank;
    logic       hold_allowed;
    logic       single_allowed;
    logic       last_allowed;
    logic [9:0] space_hold;
    logic [9:0] space_take;
    logic [9:0] space_single;
    logic [9:0] space_last;
    logic       open_hold;
    logic       open_take;
    logic       open_single;
    logic       open_last;
    logic       take_open;
    logic       take_single;
    logic       take_last;
    logic [9:0] space_next;
    logic       open_next;
    logic       in_frame_next;

    // Park sequence
    assign switch_to_bank = (state == PENDING) && !in_frame[p];

    always_comb begin
      state_next = state;
      case (state)
        DIRECT: begin
          if (park_request[p]) begin
            state_next = ALLOC;
          end
        end
        ALLOC: begin
          if (alloc_grant[p]) begin
            state_next = PENDING;
          end
        end
        PENDING: begin
          if (!in_frame[p]) begin
            state_next = PARKED;
          end
        end
        PARKED: begin
          if (!park_request[p]) begin
            state_next = CLOSING;
          end
        end
        CLOSING: begin
          if (close_count == 4'd0) begin
            state_next = FLUSH;
          end
        end
        FLUSH: begin
          if (port_write_idle[p] && bank_flight == 2'd0) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (port_drained[p]) begin
            state_next = DIRECT;
          end
        end
        default: begin
          state_next = DIRECT;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= DIRECT;
        close_count <= '0;
      end else begin
        state <= state_next;
        if (state != CLOSING) begin
          close_count <= 4'(CLOSE_CYCLES - 1);
        end else begin
          close_count <= close_count - 4'd1;
        end
      end
    end

    assign direct_mode[p] = (state == DIRECT) || (state == ALLOC) || (state == PENDING);
    assign bank_mode[p] = (state == PARKED) || (state == CLOSING);
    assign source_port = (state_next == DIRECT) || (state_next == ALLOC) || (state_next == PENDING);
    assign source_bank = (state_next == PARKED) || (state_next == CLOSING);
    assign shown = source_port || (state_next == PARKED);
    assign pending = (state_next == PENDING);

    // Early terms, from registers only
    assign port_words_plus = port_words + {9'd0, credit_word[p]};
    assign port_words_minus = port_words_plus - 10'd1;
    assign port_words_hold = port_drain_issue[p] ? port_words_minus : port_words_plus;
    assign port_frames_plus = port_frames + {5'd0, credit_frame[p]};
    assign port_frames_minus = (port_frames_plus == 6'd0) ? 6'd0 : port_frames_plus - 6'd1;
    assign port_frames_hold = port_drain_first[p] ? port_frames_minus : port_frames_plus;
    assign bank_words_hold = switch_to_bank ? 10'd512 : bank_words;
    assign bank_words_minus = bank_words - 10'd1;
    assign bank_frames_hold = switch_to_bank ? 6'd32 : bank_frames;
    assign bank_frames_minus = bank_frames - 6'd1;

    always_comb begin
      if (source_port) begin
        words_take = port_words_minus;
        words_hold = port_words_hold;
        frames_hold_live = (port_frames_hold != 6'd0);
        frames_take_live = (port_frames_hold != 6'd0);
        frames_take_sof_live = (port_frames_minus != 6'd0);
      end else if (source_bank) begin
        words_take = bank_words_minus;
        words_hold = bank_words_hold;
        frames_hold_live = (bank_frames_hold != 6'd0);
        frames_take_live = in_frame[p] ? (bank_frames_hold != 6'd0) : (bank_frames_minus != 6'd0);
        frames_take_sof_live = frames_take_live;
      end else begin
        words_take = '0;
        words_hold = '0;
        frames_hold_live = 1'b0;
        frames_take_live = 1'b0;
        frames_take_sof_live = 1'b0;
      end
    end

    // Outcomes of the four late cases: no word, a word that leaves the frame open,
    // a one-word frame, and the last word of a longer frame
    always_comb begin
      hold_allowed = in_frame[p] || (frames_hold_live && !pending);
      single_allowed = frames_take_sof_live && !pending;
      last_allowed = frames_take_live && !pending;
      space_hold = (shown && hold_allowed) ? words_hold : 10'd0;
      space_take = shown ? words_take : 10'd0;
      space_single = (shown && single_allowed) ? words_take : 10'd0;
      space_last = (shown && last_allowed) ? words_take : 10'd0;
      open_hold = (words_hold != 10'd0) && hold_allowed;
      open_take = (words_take != 10'd0);
      open_single = open_take && single_allowed;
      open_last = open_take && last_allowed;
    end

    // Late terms, steered by the host inputs
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        match[k] = lane_live[k] && (live_port[k] == 3'(p));
      end
      first[0] = match[0];
      first[1] = match[1] && !match[0];
      first[2] = match[2] && !(|match[1:0]);
      first[3] = match[3] && !(|match[2:0]);
      sof_in = |(first & host_in_sof);
      eof_in = |(first & host_in_eof);
      accept = (|match) && space_open[p];
      accept_direct = accept && direct_mode[p];
      accept_bank = accept && bank_mode[p];

      // One-hot choice among the outcomes, so the host inputs pass few gates
      take_open = space_open[p] && (|(first & ~host_in_eof));
      take_single = space_open[p] && (|(first & host_in_eof & host_in_sof));
      take_last = space_open[p] && (|(first & host_in_eof & ~host_in_sof));
      space_next = ({10{!accept}} & space_hold) | ({10{take_open}} & space_take)
                 | ({10{take_single}} & space_single) | ({10{take_last}} & space_last);
      open_next = (!accept && open_hold) || (take_open && open_take)
               || (take_single && open_single) || (take_last && open_last);
      in_frame_next = accept ? !eof_in : in_frame[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_words <= '0;
        port_frames <= '0;
        bank_words <= '0;
        bank_frames <= '0;
        in_frame[p] <= 1'b0;
        space_open[p] <= 1'b0;
        space <= '0;
        park_eod[p] <= 1'b0;
        bank_flight <= '0;
      end else begin
        port_words <= accept_direct ? port_words_minus : port_words_hold;
        port_frames <= (accept_direct && sof_in) ? port_frames_minus : port_frames_hold;
        bank_words <= accept_bank ? bank_words_minus : bank_words_hold;
        bank_frames <= (accept_bank && !in_frame[p]) ? bank_frames_minus : bank_frames_hold;
        in_frame[p] <= in_frame_next;
        space_open[p] <= open_next;
        space <= space_next;
        park_eod[p] <= switch_to_bank;
        // A parked word spends up to two cycles in the lane register and the
        // crossbar stages before its bank counts it, so FLUSH waits those out
        bank_flight <= {bank_flight[0], accept_bank};
      end
    end

    assign host_space[10*p +: 10] = space;
    assign alloc_request[p] = (state == ALLOC);
    assign port_drain[p] = (state == DRAIN);
    assign port_word_credit[p] = (port_words != 10'd0);
    assign port_frame_credit[p] = (port_frames != 6'd0);
    assign park_busy[p] = !direct_mode[p] || (state == PENDING);
    assign port_parked[p] = !direct_mode[p];
  end

endmodule
