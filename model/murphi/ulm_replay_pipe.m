-- Replay pipeline of ulm_replay and ulm_dl_tx, one rule step per core cycle.
--
-- We model the write side (input register, write holding register, parity
-- striped SRAMs, frame table, credit pulses), the read side (frame number
-- chosen one cycle ahead, issue stage S0 reading its table entry, SRAM stage
-- S1, build stage S2, frame word queue) and the sender state (acknowledged and
-- next numbers, window with its registered check, NAC rewind chosen in the
-- decode cycle and issued only after its CRC check, replay request at the
-- next frame boundary, free walker). The top, the receiver's AFC and NAC words and
-- the replay timer's expiry are free inputs. Sizes are cut to the smallest at
-- which requests meet: 4 table entries, 4 words in two SRAMs of 2, a window of
-- 2 and frames of 1 or 2 words.
--
-- Left out: the credit check against the peer's credit limit, frames cut at
-- 36 words and words without a credit, ALIGN, INIT and AFC insertion at the
-- output, TX FIFO back-pressure (the queue is drained every cycle), link
-- initialisation and hibernate. A drain that loops without repeating a state
-- would not be reported.

const
  NSEQ: 4;
  FRAME_CREDITS: 3;
  NWORDS: 4;
  WINDOW: 2;
  MAXLEN: 2;
  FQ_DEPTH: 2;
  NFID: 4;

type
  Seq: 0..NSEQ-1;
  Addr: 0..NWORDS-1;
  Len: 0..MAXLEN;
  Idx: 0..MAXLEN-1;
  Fid: 0..NFID-1;
  WordCount: 0..NWORDS;
  FrameCount: 0..FRAME_CREDITS;

  Tag: record
    fid: Fid;
    idx: Idx;
  end;

  SlotKind: enum { HDR, PAY, TRL };

  Slot: record
    valid: boolean;
    kind: SlotKind;
    seq: Seq;
    fid: Fid;
    len: Len;
    tag: Tag;
  end;

  IssueState: enum { BOUND, PAYLOAD, TRAILER };
  CtrlKind: enum { NONE, AFC, NAC };
  TopWord: enum { T_NONE, T_SOF, T_SOF_EOF, T_MID, T_EOF };

var
  -- top side: credits held and its own frame in progress
  top_words: WordCount;
  top_frames: FrameCount;
  top_open: boolean;
  top_len: Len;

  -- input register
  in_valid: boolean;
  in_sof: boolean;
  in_eof: boolean;

  -- write side
  wr_addr: Addr;
  hold_valid: boolean;
  hold_addr: Addr;
  hold_tag: Tag;
  open_valid: boolean;
  open_start: Addr;
  open_len: Len;
  open_fid: Fid;
  next_fid: Fid;
  tail: Seq;
  live: FrameCount;
  free_seq: Seq;

  -- frame table and SRAM words
  tbl_start: array [Seq] of Addr;
  tbl_len: array [Seq] of Len;
  tbl_fid: array [Seq] of Fid;
  mem: array [Addr] of Tag;

  -- credits toward the top
  word_owed: WordCount;
  frame_owed: FrameCount;
  word_pulse: boolean;
  frame_pulse: boolean;

  -- sender
  acked: Seq;
  next_seq: Seq;
  issue_seq: Seq;
  s0: IssueState;
  rd_addr: Addr;
  left: Len;
  pend: boolean;
  next_closed: boolean;
  new_ok: boolean;

  -- frame chosen in the previous cycle
  cand_fresh: boolean;
  cand_nac: boolean;
  cand_pend: boolean;
  cand_replay: boolean;
  cand_seq: Seq;

  -- control word decoded in the previous cycle, checked in this one
  prev_kind: CtrlKind;
  prev_seq: Seq;

  -- read pipeline and frame word queue
  s1: Slot;
  s2: Slot;
  fq: array [0..FQ_DEPTH-1] of Slot;
  fq_count: 0..FQ_DEPTH;

  -- cooperative drain: no new frames, every frame acknowledged
  draining: boolean;

  -- checker state
  sent: array [Seq] of boolean;
  out_in_frame: boolean;
  out_fid: Fid;
  out_len: Len;
  out_idx: Len;

function dist(a: Seq; b: Seq): Seq;
begin
  return (b + NSEQ - a) % NSEQ;
end;

function inc(a: Seq): Seq;
begin
  return (a + 1) % NSEQ;
end;

function outstanding(): Seq;
begin
  return dist(inc(acked), next_seq);
end;

-- n names the acknowledged frame or an outstanding one
function ack_in_range(n: Seq): boolean;
begin
  return dist(acked, n) <= outstanding();
end;

function in_range(a: Addr; start: Addr; n: Len): boolean;
begin
  return n > 0 & (a + NWORDS - start) % NWORDS < n;
end;

-- no word of another frame that is queued, outstanding or open is overwritten
procedure check_write(a: Addr; t: Tag);
var s: Seq;
begin
  s := free_seq;
  for i: 1..FRAME_CREDITS do
    if i <= live then
      if tbl_fid[s] != t.fid then
        assert !in_range(a, tbl_start[s], tbl_len[s]) "write into a live frame";
      endif;
      s := inc(s);
    endif;
  endfor;
  if open_valid & open_fid != t.fid then
    assert !in_range(a, open_start, open_len) "write into the open frame";
  endif;
end;

procedure clear_slot(var x: Slot);
begin
  x.valid := false;
  undefine x.kind;
  undefine x.seq;
  undefine x.fid;
  undefine x.len;
  undefine x.tag;
end;

procedure header_slot(var x: Slot; s: Seq);
begin
  clear_slot(x);
  x.valid := true;
  x.kind := HDR;
  x.seq := s;
  x.fid := tbl_fid[s];
  x.len := tbl_len[s];
end;

-- frame word leaving the queue toward the TX FIFO
procedure check_out(x: Slot);
begin
  switch x.kind
  case HDR:
    assert !out_in_frame "header inside a frame";
    out_in_frame := true;
    out_fid := x.fid;
    out_len := x.len;
    out_idx := 0;
  case PAY:
    assert out_in_frame "payload outside a frame";
    assert out_idx < out_len "payload past the length";
    assert x.tag.fid = out_fid "payload of another frame";
    assert x.tag.idx = out_idx "payload out of order";
    out_idx := out_idx + 1;
  case TRL:
    assert out_in_frame "trailer outside a frame";
    assert out_idx = out_len "trailer before the last payload word";
    out_in_frame := false;
    undefine out_fid;
    undefine out_len;
    undefine out_idx;
  endswitch;
end;

procedure cycle(top: TopWord; ctrl: CtrlKind; ctrl_seq: Seq; ok: boolean;
                expire: boolean);
var
  room: boolean;
  started: boolean;
  grant: boolean;
  read_par: 0..1;
  idx: Seq;
  base: Seq;
  n_s1: Slot;
  new_acked: Seq;
  frees: boolean;
  pend_set: boolean;
  pend_clear: boolean;
  nac_rewind: boolean;
  pend_start: boolean;
  outstanding_reg: Seq;
  next_reg: Seq;
  s0_reg: IssueState;
  issue_reg: Seq;
  word_owed_reg: WordCount;
  frame_owed_reg: FrameCount;
  n_fresh: boolean;
  n_nac: boolean;
  n_pend: boolean;
  n_replay: boolean;
  n_seq: Seq;
  n_closed: boolean;
  n_new_ok: boolean;
  in_addr: Addr;
  in_tag: Tag;
  head: Slot;
  sram_busy: array [0..1] of boolean;
begin
  clear_slot(n_s1);
  started := false;
  grant := false;
  new_acked := acked;
  frees := false;
  pend_set := false;
  pend_clear := false;
  outstanding_reg := outstanding();
  next_reg := next_seq;
  s0_reg := s0;
  issue_reg := issue_seq;
  word_owed_reg := word_owed;
  frame_owed_reg := frame_owed;
  sram_busy[0] := false;
  sram_busy[1] := false;

  -- frame choice for the next cycle, from this cycle's registers and table
  if s0 = TRAILER then
    base := inc(issue_seq);
  else
    base := issue_seq;
  endif;
  nac_rewind := ctrl = NAC & ack_in_range(ctrl_seq) & inc(ctrl_seq) != next_seq;
  pend_start := pend & inc(acked) != next_seq;
  if nac_rewind then
    n_seq := inc(ctrl_seq);
  elsif pend_start | dist(inc(acked), base) > outstanding() then
    n_seq := inc(acked);
  else
    n_seq := base;
  endif;
  n_nac := nac_rewind;
  n_pend := pend_start & !nac_rewind;
  n_replay := n_seq != next_seq;
  n_closed := tail != next_seq;
  n_new_ok := next_closed & outstanding() < WINDOW;

  -- issue stage
  room := (s1.valid ? 1 : 0) + (s2.valid ? 1 : 0) + fq_count < FQ_DEPTH;
  if room then
    switch s0
    case BOUND:
      if cand_fresh & (cand_replay | new_ok)
         & (cand_nac ? (prev_kind = NAC & ok) : ctrl != NAC) then
        idx := cand_seq;
        assert !isundefined(tbl_len[idx]) "issue from a table entry not written or freed";
        if cand_replay then
          assert sent[idx] "replay of a frame never sent";
        else
          assert idx = next_seq "new frame out of order";
          sent[idx] := true;
          next_seq := inc(next_seq);
        endif;
        header_slot(n_s1, idx);
        issue_seq := idx;
        rd_addr := tbl_start[idx];
        left := tbl_len[idx];
        s0 := PAYLOAD;
        started := cand_nac;
        pend_clear := cand_pend | cand_nac;
      endif;
    case PAYLOAD:
      grant := !(hold_valid & hold_addr % 2 = rd_addr % 2);
      if grant then
        read_par := rd_addr % 2;
        sram_busy[read_par] := true;
        n_s1.valid := true;
        n_s1.kind := PAY;
        n_s1.tag := mem[rd_addr];
        left := left - 1;
        if left = 0 then
          s0 := TRAILER;
          undefine rd_addr;
          undefine left;
        else
          rd_addr := (rd_addr + 1) % NWORDS;
        endif;
      endif;
    case TRAILER:
      n_s1.valid := true;
      n_s1.kind := TRL;
      s0 := BOUND;
      issue_seq := inc(issue_seq);
    endswitch;
  endif;

  -- check of last cycle's control word, against this cycle's registers
  if prev_kind != NONE & ok then
    if dist(acked, prev_seq) <= outstanding_reg then
      frees := prev_seq != acked;
      new_acked := prev_seq;
      if prev_kind = NAC & !started & inc(prev_seq) != next_reg then
        pend_set := true;
      endif;
    endif;
  endif;

  -- replay timer
  if expire then
    pend_set := true;
  endif;

  -- a candidate issues only fresh and at a frame boundary, so otherwise its
  -- fields are cleared
  n_fresh := !frees & !pend_set & s0 = BOUND;
  if !n_fresh then
    n_nac := false;
    n_pend := false;
    n_replay := false;
    n_seq := 0;
  endif;

  -- free walker: one entry a cycle, never the frame being read
  if free_seq != inc(acked) & !(s0_reg != BOUND & issue_reg = free_seq) then
    assert live > 0 "free of an entry never closed";
    -- freed words hold nothing the model tracks
    for i: 0..MAXLEN-1 do
      if i < tbl_len[free_seq] then
        undefine mem[(tbl_start[free_seq] + i) % NWORDS];
      endif;
    endfor;
    word_owed := word_owed + tbl_len[free_seq];
    frame_owed := frame_owed + 1;
    live := live - 1;
    sent[free_seq] := false;
    undefine tbl_start[free_seq];
    undefine tbl_len[free_seq];
    undefine tbl_fid[free_seq];
    free_seq := inc(free_seq);
  endif;
  acked := new_acked;
  -- a new request wins over the start of the replay it would repeat
  pend := pend_set | (pend & !pend_clear & outstanding_reg != 0);
  cand_fresh := n_fresh;
  cand_nac := n_nac;
  cand_pend := n_pend;
  cand_replay := n_replay;
  cand_seq := n_seq;
  next_closed := n_closed;
  new_ok := n_new_ok;

  -- held word first, then the incoming word unless the read took its SRAM
  if hold_valid then
    assert !sram_busy[hold_addr % 2] "read and held write in one SRAM";
    check_write(hold_addr, hold_tag);
    mem[hold_addr] := hold_tag;
    sram_busy[hold_addr % 2] := true;
    hold_valid := false;
    undefine hold_addr;
    undefine hold_tag;
  endif;
  if in_valid then
    in_addr := wr_addr;
    if in_sof then
      assert !open_valid "frame start while a frame is open";
      open_valid := true;
      open_start := wr_addr;
      open_len := 0;
      open_fid := next_fid;
      next_fid := (next_fid + 1) % NFID;
    endif;
    in_tag.fid := open_fid;
    in_tag.idx := open_len;
    open_len := open_len + 1;
    wr_addr := (wr_addr + 1) % NWORDS;
    if grant & in_addr % 2 = read_par then
      hold_valid := true;
      hold_addr := in_addr;
      hold_tag := in_tag;
    else
      assert !sram_busy[in_addr % 2] "two writes or a read and a write in one SRAM";
      check_write(in_addr, in_tag);
      mem[in_addr] := in_tag;
    endif;
    if in_eof then
      assert live < NSEQ "table entry overwritten";
      tbl_start[tail] := open_start;
      tbl_len[tail] := open_len;
      tbl_fid[tail] := open_fid;
      tail := inc(tail);
      live := live + 1;
      open_valid := false;
      undefine open_start;
      undefine open_len;
      undefine open_fid;
    endif;
  endif;

  -- top word into the input register
  in_valid := top != T_NONE;
  in_sof := top = T_SOF | top = T_SOF_EOF;
  in_eof := top = T_SOF_EOF | top = T_EOF;
  if in_valid then
    top_words := top_words - 1;
  endif;
  if in_sof then
    top_frames := top_frames - 1;
    top_open := true;
    top_len := 0;
  endif;
  if in_valid then
    top_len := top_len + 1;
  endif;
  if in_eof then
    top_open := false;
    undefine top_len;
  endif;
  if !in_valid then
    undefine in_sof;
    undefine in_eof;
  endif;

  -- credit pulses, seen by the top in the next cycle
  if word_pulse then
    top_words := top_words + 1;
  endif;
  if frame_pulse then
    top_frames := top_frames + 1;
  endif;
  word_pulse := word_owed_reg > 0;
  frame_pulse := frame_owed_reg > 0;
  if word_pulse then
    word_owed := word_owed - 1;
  endif;
  if frame_pulse then
    frame_owed := frame_owed - 1;
  endif;

  -- frame word queue toward the TX FIFO
  if fq_count > 0 then
    head := fq[0];
    check_out(head);
    for i: 0..FQ_DEPTH-2 do
      fq[i] := fq[i+1];
    endfor;
    clear_slot(fq[FQ_DEPTH-1]);
    fq_count := fq_count - 1;
  endif;
  if s2.valid then
    assert fq_count < FQ_DEPTH "frame word queue overrun";
    fq[fq_count] := s2;
    fq_count := fq_count + 1;
  endif;
  s2 := s1;
  s1 := n_s1;

  prev_kind := ctrl;
  prev_seq := ctrl_seq;
  if ctrl = NONE then
    undefine prev_seq;
  endif;
end;

function top_ok(top: TopWord): boolean;
begin
  switch top
  case T_NONE:
    return true;
  case T_SOF, T_SOF_EOF:
    return !top_open & top_words > 0 & top_frames > 0;
  case T_MID:
    return top_open & top_len < MAXLEN - 1 & top_words > 0;
  case T_EOF:
    return top_open & top_words > 0;
  endswitch;
  return false;
end;

function buffered_words(): WordCount;
var
  n: WordCount;
  s: Seq;
begin
  n := 0;
  s := free_seq;
  for i: 1..FRAME_CREDITS do
    if i <= live then
      n := n + tbl_len[s];
      s := inc(s);
    endif;
  endfor;
  if open_valid then
    n := n + open_len;
  endif;
  if in_valid then
    n := n + 1;
  endif;
  return n;
end;

startstate "link up"
  top_words := 0;
  top_frames := 0;
  top_open := false;
  undefine top_len;
  in_valid := false;
  undefine in_sof;
  undefine in_eof;
  wr_addr := 0;
  hold_valid := false;
  undefine hold_addr;
  undefine hold_tag;
  open_valid := false;
  undefine open_start;
  undefine open_len;
  undefine open_fid;
  next_fid := 0;
  tail := 0;
  live := 0;
  free_seq := 0;
  undefine tbl_start;
  undefine tbl_len;
  undefine tbl_fid;
  undefine mem;
  word_owed := NWORDS;
  frame_owed := FRAME_CREDITS;
  word_pulse := false;
  frame_pulse := false;
  acked := NSEQ - 1;
  next_seq := 0;
  issue_seq := 0;
  s0 := BOUND;
  undefine rd_addr;
  undefine left;
  pend := false;
  next_closed := false;
  new_ok := false;
  cand_fresh := false;
  cand_nac := false;
  cand_pend := false;
  cand_replay := false;
  cand_seq := 0;
  prev_kind := NONE;
  undefine prev_seq;
  clear_slot(s1);
  clear_slot(s2);
  for i: 0..FQ_DEPTH-1 do
    clear_slot(fq[i]);
  endfor;
  fq_count := 0;
  for s: Seq do
    sent[s] := false;
  endfor;
  draining := false;
  out_in_frame := false;
  undefine out_fid;
  undefine out_len;
  undefine out_idx;
endstartstate;

function drained(): boolean;
begin
  return top_words = NWORDS & top_frames = FRAME_CREDITS & live = 0
         & !open_valid & !in_valid & !hold_valid & !s1.valid & !s2.valid
         & fq_count = 0 & s0 = BOUND & !pend & prev_kind = NONE;
end;

-- The queue leaves a word every cycle. TX FIFO stalls only delay the queue,
-- which reads no table entry or word.
ruleset top: TopWord; ctrl: CtrlKind; cs: Seq; ok: boolean; expire: boolean do
  rule "cycle"
    !draining
    & top_ok(top)
    & (ctrl != NONE | cs = 0)
    & (prev_kind != NONE | ok)
    & (outstanding() > 0 | !expire)
  ==>
    cycle(top, ctrl, cs, ok, expire);
  endrule;
endruleset;

-- From any state the top may stop and the receiver acknowledge every frame.
-- The drain is deterministic, so a drain that cannot move is a repeated
-- state, which the verifier reports as a deadlock.
rule "start drain"
  !draining
==>
  draining := true;
endrule;

rule "drain cycle"
  draining & !drained()
==>
  cycle(top_open & top_words > 0 ? T_EOF : T_NONE,
        outstanding() > 0 & prev_kind = NONE ? AFC : NONE,
        outstanding() > 0 & prev_kind = NONE ? (next_seq + NSEQ - 1) % NSEQ : 0,
        true, false);
endrule;

rule "drain done"
  draining & drained()
==>
  draining := false;
endrule;

invariant "word credits conserved"
  top_words + (word_pulse ? 1 : 0) + word_owed + buffered_words() = NWORDS;

invariant "frame credits conserved"
  top_frames + (frame_pulse ? 1 : 0) + frame_owed + live
    + ((open_valid | (in_valid & in_sof)) ? 1 : 0) = FRAME_CREDITS;

invariant "window kept"
  outstanding() <= WINDOW;
