// Host ingress: credit counts, host_space and the per-port park sequence.
// Each port has a word and a frame count, filled by the port's credits and
// emptied by the words sent to it. While the port is parked host_space shows
// the bank's free words and table entries instead. The host inputs reach
// registers through the lane-to-port decode alone: a beat is applied in the
// next cycle, where its registered decode picks one of the outcomes that were
// computed a cycle ahead for each count, so host_space still counts every beat
// taken before the current cycle.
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

  output logic [3:0]   lane_to_port [8],
  output logic [3:0]   lane_to_bank [8],
  output logic [7:0]   bank_first,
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
  logic [3:0] lane_match [8];
  logic [3:0] lane_first [8];
  logic       beat_valid;
  logic [3:0] beat_lanes;
  logic [3:0] beat_first [8];
  logic [7:0] beat_hit;
  logic [7:0] beat_sof;
  logic [7:0] beat_eof;
  logic [7:0] open_before;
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

  // First lane of the beat for each port; later lanes for the same port are dropped
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        lane_match[p][k] = host_in_lane_valid[k] && (host_in_port[3*k +: 3] == 3'(p));
      end
      lane_first[p][0] = lane_match[p][0];
      lane_first[p][1] = lane_match[p][1] && !lane_match[p][0];
      lane_first[p][2] = lane_match[p][2] && !(|lane_match[p][1:0]);
      lane_first[p][3] = lane_match[p][3] && !(|lane_match[p][2:0]);
    end
  end

  // Registered beat, with each port's word and its frame flags picked out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_hit <= '0;
      for (int p = 0; p < 8; p++) begin
        beat_first[p] <= '0;
      end
    end else begin
      beat_valid <= host_in_valid && ready;
      for (int p = 0; p < 8; p++) begin
        beat_hit[p] <= host_in_valid && ready && (|lane_match[p]);
        beat_first[p] <= lane_first[p] & {4{host_in_valid && ready}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      beat_sof[p] <= |(lane_first[p] & host_in_sof);
      beat_eof[p] <= |(lane_first[p] & host_in_eof);
    end
    beat_lanes <= host_in_lane_valid;
    lane_sof <= host_in_sof;
    lane_eof <= host_in_eof;
    lane_data <= host_in_data;
  end

  // Errors of the registered beat
  logic [3:0] first_lanes;
  logic [7:0] refused;

  always_comb begin
    first_lanes = '0;
    for (int p = 0; p < 8; p++) begin
      first_lanes = first_lanes | beat_first[p];
      refused[p] = beat_hit[p] && !open_before[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_port_error <= 1'b0;
      no_space_error <= 1'b0;
    end else begin
      same_port_error <= beat_valid && (|(beat_lanes & ~first_lanes));
      no_space_error <= beat_valid && (|refused);
    end
  end

  // Per-port counts and park sequence
  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic [2:0] state;
    logic [2:0] state_next;
    logic [1:0] bank_flight;
    logic       flight_before;
    logic [3:0] close_count;
    logic [9:0] port_words;
    logic [5:0] port_frames;
    logic [9:0] bank_words;
    logic [5:0] bank_frames;
    logic [9:0] space;
    logic       in_frame_before;
    logic       direct_before;
    logic       bank_before;

    // Outcomes for the beat of the next cycle, from the counts of this one
    logic [9:0] port_words_none;
    logic [9:0] port_words_word;
    logic [5:0] port_frames_none;
    logic [5:0] port_frames_start;
    logic [9:0] bank_words_none;
    logic [9:0] bank_words_word;
    logic [5:0] bank_frames_none;
    logic [5:0] bank_frames_word;
    logic [9:0] space_none;
    logic [9:0] space_word;
    logic       open_none;
    logic       open_word;
    logic       single_allowed_before;
    logic       last_allowed_before;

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
    logic       hold_allowed;
    logic       single_allowed;
    logic       last_allowed;

    logic       accept;
    logic       sof_in;
    logic       eof_in;
    logic       word_inside;
    logic       word_single;
    logic       word_last;
    logic       word_shown;

    // The registered beat picks this cycle's counts among last cycle's outcomes
    always_comb begin
      accept = beat_hit[p] && open_before[p];
      sof_in = beat_sof[p];
      eof_in = beat_eof[p];
      word_inside = accept && !eof_in;
      word_single = accept && eof_in && sof_in;
      word_last = accept && eof_in && !sof_in;

      word_shown = word_inside || (word_single && single_allowed_before) || (word_last && last_allowed_before);
      space = ({10{!accept}} & space_none) | ({10{word_shown}} & space_word);
      port_words = accept ? port_words_word : port_words_none;
      port_frames = (accept && sof_in) ? port_frames_start : port_frames_none;
      bank_words = accept ? bank_words_word : bank_words_none;
      bank_frames = accept ? bank_frames_word : bank_frames_none;
      bank_flight = {flight_before, accept && bank_before};
    end

    assign space_open[p] = (!accept && open_none) || (word_shown && open_word);
    assign in_frame[p] = accept ? !eof_in : in_frame_before;

    assign lane_to_port[p] = beat_first[p] & {4{open_before[p] && direct_before}};
    assign lane_to_bank[p] = beat_first[p] & {4{open_before[p] && bank_before}};
    assign bank_first[p] = !in_frame_before;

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

    // Counts without the next beat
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

    // Whether host_space stays shown after each kind of beat: no word, a word
    // inside a frame (always), a one-word frame, and the last word of a frame
    always_comb begin
      hold_allowed = in_frame[p] || (frames_hold_live && !pending);
      single_allowed = frames_take_sof_live && !pending;
      last_allowed = frames_take_live && !pending;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_words_none <= '0;
        port_words_word <= '0;
        port_frames_none <= '0;
        port_frames_start <= '0;
        bank_words_none <= '0;
        bank_words_word <= '0;
        bank_frames_none <= '0;
        bank_frames_word <= '0;
        space_none <= '0;
        space_word <= '0;
        open_none <= 1'b0;
        open_word <= 1'b0;
        single_allowed_before <= 1'b0;
        last_allowed_before <= 1'b0;
        open_before[p] <= 1'b0;
        in_frame_before <= 1'b0;
        direct_before <= 1'b0;
        bank_before <= 1'b0;
        flight_before <= 1'b0;
        park_eod[p] <= 1'b0;
      end else begin
        port_words_none <= port_words_hold;
        port_words_word <= direct_mode[p] ? port_words_minus : port_words_hold;
        port_frames_none <= port_frames_hold;
        port_frames_start <= direct_mode[p] ? port_frames_minus : port_frames_hold;
        bank_words_none <= bank_words_hold;
        bank_words_word <= bank_mode[p] ? bank_words_minus : bank_words_hold;
        bank_frames_none <= bank_frames_hold;
        bank_frames_word <= (bank_mode[p] && !in_frame[p]) ? bank_frames_minus : bank_frames_hold;
        space_none <= (shown && hold_allowed) ? words_hold : 10'd0;
        space_word <= shown ? words_take : 10'd0;
        open_none <= (words_hold != 10'd0) && hold_allowed;
        open_word <= (words_take != 10'd0);
        single_allowed_before <= single_allowed;
        last_allowed_before <= last_allowed;
        open_before[p] <= space_open[p];
        in_frame_before <= in_frame[p];
        direct_before <= direct_mode[p];
        bank_before <= bank_mode[p];
        // A parked word spends up to two cycles in the beat register and the
        // crossbar stages before its bank counts it, so FLUSH waits those out
        flight_before <= bank_flight[0];
        park_eod[p] <= switch_to_bank;
      end
    end

    assign host_space[10*p +: 10] = space;
    assign alloc_request[p] = (state == ALLOC);
    assign port_drain[p] = (state == DRAIN);
    // The bank reads these only while draining, and no host word is taken for
    // the port then, so the counts without a beat are the counts
    assign port_word_credit[p] = (port_words_none != 10'd0);
    assign port_frame_credit[p] = (port_frames_none != 6'd0);
    assign park_busy[p] = !direct_mode[p] || (state == PENDING);
    assign port_parked[p] = !direct_mode[p];
  end

endmodule
