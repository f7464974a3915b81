-- Link protocol between one port and its device, one rule per message event.
--
-- Frames are whole messages on two ordered lossy channels, each side has a
-- sender and a receiver, and the port alone is reset and hibernates. Sizes are
-- cut to the smallest at which every sequence class occurs: numbers modulo 4,
-- a window of 2, a duplicate range of 2 and an RX queue of 2 words. Each FIX_
-- constant set to 0 restores the literal reading of the rule that it amends.

const
  NSEQ: 4;
  WINDOW: 2;
  DUP_RANGE: 2;
  QUEUE_DEPTH: 2;
  AFC_STEP: 1;
  CHAN_DEPTH: 2;
  PORT_FRAMES: 3;
  DEVICE_FRAMES: 1;
  MAX_FAULTS: 2;
  MAX_RESETS: 1;
  MAX_HIBERNATES: 1;
  MAX_EARLY: 1;
  QUIET_MAX: 4;

  FIX_ACK: 1;
  FIX_INIT_WAIT: 1;
  FIX_BACKLOG: 1;
  FIX_INIT_TAG: 1;
  FIX_NAC_ONCE: 1;

  PORT: 0;
  DEVICE: 1;
  MAX_FRAMES: 3;
  MAX_WORDS: 2 * MAX_FRAMES;
  MAX_LIMIT: MAX_WORDS + QUEUE_DEPTH;

type
  Side: 0..1;
  Seq: 0..NSEQ-1;
  Fid: 0..MAX_FRAMES;
  Outstanding: 0..WINDOW;
  Words: 0..MAX_WORDS;
  Limit: 0..MAX_LIMIT;
  Occupancy: 0..QUEUE_DEPTH;
  Epoch: 0..MAX_RESETS;

  Kind: enum { FRAME, AFC, NAC, INIT_REQ, INIT_ACK };

  Msg: record
    kind: Kind;
    seq: Seq;
    fid: Fid;
    good: boolean;
    limit: Limit;
    tag: Epoch;
  end;

  Chan: record
    count: 0..CHAN_DEPTH;
    slot: array [0..CHAN_DEPTH-1] of Msg;
  end;

  Sender: record
    acked: Seq;
    out: Outstanding;
    oldest: Fid;
    queued: Fid;
    submitted: Fid;
    used: Words;
    limit: Limit;
    replay: boolean;
    replay_pos: Outstanding;
  end;

  Receiver: record
    expected: Seq;
    nac_sent: boolean;
    nac_repeated: boolean;
    nac_due: boolean;
    afc_due: boolean;
    occupancy: Occupancy;
    delivered: Words;
    backlog: Occupancy;
    last_limit: Limit;
    check_next: Fid;
    lost_below: Fid;
  end;

  LinkState: enum { DOWN, WAIT, UP };
  HibState: enum { ACTIVE, PARK, ENTER, HIBERNATED, EXIT, RESTORE, UNPARK };

var
  chan: array [Side] of Chan;
  tx: array [Side] of Sender;
  rx: array [Side] of Receiver;
  link: array [Side] of LinkState;

  -- port only
  hib: HibState;
  parked: Fid;
  epoch: Epoch;
  init_ack_due: boolean;
  init_ack_tag: Epoch;
  reset_pending: boolean;

  -- bounds and progress
  faults: 0..MAX_FAULTS;
  early: 0..MAX_EARLY;
  quiet: 0..QUIET_MAX;
  resets: 0..MAX_RESETS;
  hibernates: 0..MAX_HIBERNATES;

function frames_of(s: Side): Fid;
begin
  if s = PORT then
    return PORT_FRAMES;
  else
    return DEVICE_FRAMES;
  endif;
end;

function length_of(f: Fid): Words;
begin
  return 1 + f % 2;
end;

function credit_limit(s: Side): Limit;
begin
  return rx[s].delivered + QUEUE_DEPTH - rx[s].backlog;
end;

function may_send(s: Side): boolean;
begin
  return link[s] = UP & hib != ENTER & hib != HIBERNATED & hib != EXIT &
         (s = PORT | !init_ack_due);
end;

function ack_due(s: Side): boolean;
begin
  return rx[s].afc_due | rx[s].nac_due |
         credit_limit(s) >= rx[s].last_limit + AFC_STEP;
end;

-- Both timers are far longer than the round trip, so we let them expire when
-- nothing is in flight or due, and MAX_EARLY times at any moment.
function quiescent(): boolean;
begin
  return !init_ack_due &
         forall s: Side do
           chan[s].count = 0 & !(may_send(s) & (ack_due(s) | tx[s].replay))
         endforall;
end;

function nac_repeat(s: Side): boolean;
begin
  return rx[s].nac_sent & (FIX_NAC_ONCE = 0 | !rx[s].nac_repeated);
end;

-- A port that is down drops every word sent before the next INIT_ACK, so
-- we keep the device's timers still until one is on its way.
function peer_listens(s: Side): boolean;
begin
  return link[1 - s] != DOWN |
         exists i: 0..CHAN_DEPTH-1 do
           i < chan[s].count & chan[s].slot[i].kind = INIT_ACK
         endexists;
end;

-- We let the AFC timer send only what the peer has missed, because a copy of
-- an AFC that arrived changes nothing there.
function stale_at_peer(s: Side): boolean;
begin
  return link[1 - s] = WAIT | tx[1 - s].limit != credit_limit(s) |
         (tx[1 - s].out > 0 & tx[1 - s].acked != (rx[s].expected + NSEQ - 1) % NSEQ);
end;

function all_delivered(): boolean;
begin
  return forall s: Side do
    tx[s].submitted = frames_of(s) & parked = 0 & tx[s].queued = 0 &
    tx[s].out = 0 &
    (rx[1 - s].check_next = frames_of(s) |
     rx[1 - s].lost_below >= frames_of(s))
  endforall;
end;

-- A timer that expires again and again with no progress in between is a
-- livelock. Progress is any change that the bounds keep finite.
procedure timer_expired();
begin
  if !quiescent() then
    early := early + 1;
  endif;
  assert quiet < QUIET_MAX "no progress after repeated timer expiry";
  quiet := quiet + 1;
end;

procedure progress();
begin
  quiet := 0;
end;

-- channel
procedure clear_msg(var m: Msg);
begin
  undefine m.kind;
  undefine m.seq;
  undefine m.fid;
  undefine m.good;
  undefine m.limit;
  undefine m.tag;
end;

procedure push(s: Side; m: Msg);
begin
  assert chan[s].count < CHAN_DEPTH "push on a full channel";
  chan[s].slot[chan[s].count] := m;
  chan[s].count := chan[s].count + 1;
end;

procedure remove(s: Side; i: 0..CHAN_DEPTH-1);
begin
  for j: 0..CHAN_DEPTH-2 do
    if j >= i & j + 1 < chan[s].count then
      chan[s].slot[j] := chan[s].slot[j + 1];
    endif;
  endfor;
  chan[s].count := chan[s].count - 1;
  clear_msg(chan[s].slot[chan[s].count]);
end;

procedure send_frame(s: Side; pos: Outstanding);
var m: Msg;
begin
  clear_msg(m);
  m.kind := FRAME;
  m.seq := (tx[s].acked + 1 + pos) % NSEQ;
  m.fid := tx[s].oldest + pos;
  m.good := true;
  push(s, m);
end;

procedure send_ack(s: Side; nac: boolean);
var m: Msg;
begin
  clear_msg(m);
  if nac then
    m.kind := NAC;
    rx[s].nac_sent := true;
  else
    m.kind := AFC;
  endif;
  m.seq := (rx[s].expected + NSEQ - 1) % NSEQ;
  m.limit := credit_limit(s);
  rx[s].last_limit := m.limit;
  rx[s].nac_due := false;
  rx[s].afc_due := false;
  push(s, m);
end;

-- state after link initialisation
procedure clear_sender(s: Side; limit: Limit);
begin
  tx[s].acked := NSEQ - 1;
  tx[s].oldest := tx[s].oldest + tx[s].out;
  tx[s].out := 0;
  tx[s].used := 0;
  tx[s].limit := limit;
  tx[s].replay := false;
  tx[s].replay_pos := 0;
end;

procedure clear_receiver(s: Side);
begin
  rx[s].expected := 0;
  rx[s].nac_sent := false;
  rx[s].nac_repeated := false;
  rx[s].nac_due := false;
  rx[s].afc_due := false;
  rx[s].delivered := 0;
  if FIX_BACKLOG = 1 then
    rx[s].backlog := rx[s].occupancy;
  else
    rx[s].backlog := 0;
  endif;
  rx[s].last_limit := credit_limit(s);
end;

-- receiver rules
procedure receive_frame(s: Side; m: Msg);
var
  behind: Seq;
begin
  behind := (rx[s].expected + NSEQ - m.seq) % NSEQ;
  if m.good & m.seq = rx[s].expected then
    assert rx[s].occupancy + length_of(m.fid) <= QUEUE_DEPTH "RX queue overrun";
    assert m.fid >= rx[s].check_next "frame duplicated or reordered";
    assert m.fid = rx[s].check_next | m.fid <= rx[s].lost_below "frame lost";
    rx[s].check_next := m.fid + 1;
    progress();
    rx[s].occupancy := rx[s].occupancy + length_of(m.fid);
    rx[s].expected := (rx[s].expected + 1) % NSEQ;
    rx[s].afc_due := true;
    rx[s].nac_due := false;
    rx[s].nac_sent := false;
    rx[s].nac_repeated := false;
  elsif m.good & behind >= 1 & behind <= DUP_RANGE then
    rx[s].afc_due := true;
  elsif !rx[s].nac_sent then
    rx[s].nac_due := true;
  endif;
end;

-- sender rules
procedure receive_ack(s: Side; m: Msg);
var
  ahead: Seq;
  named: boolean;
begin
  ahead := (m.seq + NSEQ - tx[s].acked) % NSEQ;
  named := ahead >= 1 & ahead <= tx[s].out;
  if (FIX_ACK = 1 | named) & tx[s].limit != m.limit then
    tx[s].limit := m.limit;
    progress();
  endif;
  if named then
    progress();
    tx[s].acked := m.seq;
    tx[s].oldest := tx[s].oldest + ahead;
    tx[s].out := tx[s].out - ahead;
    if tx[s].replay_pos > ahead then
      tx[s].replay_pos := tx[s].replay_pos - ahead;
    else
      tx[s].replay_pos := 0;
    endif;
  endif;
  if m.kind = NAC & (named | (FIX_ACK = 1 & ahead = 0)) then
    tx[s].replay := true;
    tx[s].replay_pos := 0;
  endif;
  if tx[s].out = 0 | tx[s].replay_pos = tx[s].out then
    tx[s].replay := false;
    tx[s].replay_pos := 0;
  endif;
end;

startstate
  for s: Side do
    chan[s].count := 0;
    for i: 0..CHAN_DEPTH-1 do
      clear_msg(chan[s].slot[i]);
    endfor;
    tx[s].oldest := 0;
    tx[s].out := 0;
    tx[s].queued := 0;
    tx[s].submitted := 0;
    clear_sender(s, 0);
    rx[s].occupancy := 0;
    rx[s].check_next := 0;
    rx[s].lost_below := 0;
    clear_receiver(s);
  endfor;
  link[PORT] := DOWN;
  if FIX_INIT_WAIT = 1 then
    link[DEVICE] := WAIT;
  else
    link[DEVICE] := UP;
  endif;
  hib := ACTIVE;
  parked := 0;
  epoch := 0;
  init_ack_due := false;
  undefine init_ack_tag;
  reset_pending := false;
  faults := 0;
  resets := 0;
  hibernates := 0;
  early := 0;
  quiet := 0;
endstartstate;

-- core side
ruleset s: Side do
  rule "submit frame"
    tx[s].submitted < frames_of(s)
  ==>
  begin
    progress();
    tx[s].submitted := tx[s].submitted + 1;
    if s = PORT & hib != ACTIVE then
      parked := parked + 1;
    else
      tx[s].queued := tx[s].queued + 1;
    endif;
  endrule;

  rule "deliver word"
    rx[s].occupancy > 0
  ==>
  begin
    progress();
    rx[s].occupancy := rx[s].occupancy - 1;
    if rx[s].backlog > 0 then
      rx[s].backlog := rx[s].backlog - 1;
    else
      rx[s].delivered := rx[s].delivered + 1;
    endif;
  endrule;
endruleset;

-- transmit
ruleset s: Side do
  rule "send new frame"
    may_send(s) & chan[s].count < CHAN_DEPTH & tx[s].queued > 0 &
    tx[s].out < WINDOW & !tx[s].replay &
    tx[s].used + length_of(tx[s].oldest + tx[s].out) <= tx[s].limit
  ==>
  begin
    send_frame(s, tx[s].out);
    tx[s].used := tx[s].used + length_of(tx[s].oldest + tx[s].out);
    tx[s].out := tx[s].out + 1;
    tx[s].queued := tx[s].queued - 1;
  endrule;

  rule "send replayed frame"
    may_send(s) & chan[s].count < CHAN_DEPTH & tx[s].replay
  ==>
  begin
    send_frame(s, tx[s].replay_pos);
    tx[s].replay_pos := tx[s].replay_pos + 1;
    if tx[s].replay_pos = tx[s].out then
      tx[s].replay := false;
      tx[s].replay_pos := 0;
    endif;
  endrule;

  rule "send due AFC or NAC"
    may_send(s) & chan[s].count < CHAN_DEPTH & ack_due(s)
  ==>
  begin
    send_ack(s, rx[s].nac_due);
  endrule;

  rule "AFC timer expires"
    may_send(s) & chan[s].count < CHAN_DEPTH & peer_listens(s) &
    (nac_repeat(s) | stale_at_peer(s)) & (quiescent() | early < MAX_EARLY)
  ==>
  var nac: boolean;
  begin
    timer_expired();
    nac := nac_repeat(s);
    if nac then
      rx[s].nac_repeated := true;
    endif;
    send_ack(s, nac);
  endrule;

  rule "replay timer expires"
    may_send(s) & tx[s].out > 0 & !tx[s].replay & peer_listens(s) &
    (quiescent() | early < MAX_EARLY)
  ==>
  begin
    timer_expired();
    tx[s].replay := true;
    tx[s].replay_pos := 0;
  endrule;
endruleset;

-- receive
ruleset s: Side do
  rule "receive"
    chan[1 - s].count > 0
  ==>
  var m: Msg;
  begin
    m := chan[1 - s].slot[0];
    remove(1 - s, 0);

    if s = PORT then
      switch m.kind
      case INIT_ACK:
        if link[PORT] = DOWN & (FIX_INIT_TAG = 0 | m.tag = epoch) then
          tx[PORT].limit := m.limit;
          link[PORT] := UP;
          rx[PORT].afc_due := true;
          progress();
        elsif link[PORT] = UP & FIX_INIT_TAG = 0 then
          tx[PORT].limit := m.limit;
          rx[PORT].afc_due := true;
        endif;
      case FRAME:
        if link[PORT] = UP then
          receive_frame(PORT, m);
        endif;
      case AFC, NAC:
        if link[PORT] = UP then
          receive_ack(PORT, m);
        endif;
      else
        error "port received an unexpected word";
      endswitch;
    else
      switch m.kind
      case INIT_REQ:
        if reset_pending & m.tag = epoch then
          rx[PORT].lost_below := tx[DEVICE].submitted;
          reset_pending := false;
        endif;
        clear_sender(DEVICE, m.limit);
        clear_receiver(DEVICE);
        if FIX_INIT_WAIT = 1 then
          link[DEVICE] := WAIT;
        endif;
        init_ack_due := true;
        init_ack_tag := m.tag;
        progress();
      case FRAME:
        if link[DEVICE] = WAIT then
          link[DEVICE] := UP;
          progress();
        endif;
        receive_frame(DEVICE, m);
      case AFC, NAC:
        if link[DEVICE] = WAIT then
          link[DEVICE] := UP;
          progress();
        endif;
        receive_ack(DEVICE, m);
      else
        error "device received an unexpected word";
      endswitch;
    endif;
  endrule;
endruleset;

-- faults
ruleset s: Side; i: 0..CHAN_DEPTH-1 do
  rule "word lost"
    faults < MAX_FAULTS & i < chan[s].count
  ==>
  begin
    faults := faults + 1;
    remove(s, i);
  endrule;

  rule "frame corrupted"
    faults < MAX_FAULTS & i < chan[s].count & chan[s].slot[i].kind = FRAME
  ==>
  begin
    faults := faults + 1;
    chan[s].slot[i].good := false;
  endrule;
endruleset;

-- link initialisation
rule "port sends INIT_REQ"
  link[PORT] = DOWN & chan[PORT].count < CHAN_DEPTH &
  (quiescent() | early < MAX_EARLY)
==>
var m: Msg;
begin
  timer_expired();
  clear_msg(m);
  m.kind := INIT_REQ;
  m.limit := credit_limit(PORT);
  m.tag := epoch;
  push(PORT, m);
endrule;

rule "device sends INIT_ACK"
  init_ack_due & chan[DEVICE].count < CHAN_DEPTH
==>
var m: Msg;
begin
  clear_msg(m);
  m.kind := INIT_ACK;
  m.limit := credit_limit(DEVICE);
  m.tag := init_ack_tag;
  push(DEVICE, m);
  init_ack_due := false;
  undefine init_ack_tag;
endrule;

rule "port reset"
  resets < MAX_RESETS & hibernates = 0
==>
begin
  resets := resets + 1;
  progress();
  epoch := epoch + 1;
  rx[DEVICE].lost_below := tx[PORT].submitted;
  reset_pending := true;
  tx[PORT].oldest := tx[PORT].submitted;
  tx[PORT].out := 0;
  tx[PORT].queued := 0;
  parked := 0;
  clear_sender(PORT, 0);
  rx[PORT].occupancy := 0;
  clear_receiver(PORT);
  link[PORT] := DOWN;
  hib := ACTIVE;
endrule;

-- hibernate
rule "hibernate requested"
  hib = ACTIVE & link[PORT] = UP & hibernates < MAX_HIBERNATES & resets = 0
==>
begin
  hibernates := hibernates + 1;
  hib := PARK;
  progress();
endrule;

rule "park done"
  hib = PARK & tx[PORT].queued = 0
==>
begin
  hib := ENTER;
  progress();
endrule;

rule "PHY enters hibernate"
  hib = ENTER
==>
begin
  for s: Side do
    while chan[s].count > 0 do
      remove(s, 0);
    endwhile;
  endfor;
  hib := HIBERNATED;
  progress();
endrule;

rule "hibernate exit requested"
  hib = HIBERNATED
==>
begin
  hib := EXIT;
  progress();
endrule;

rule "lanes up and locked"
  hib = EXIT
==>
begin
  tx[PORT].replay := tx[PORT].out > 0;
  tx[PORT].replay_pos := 0;
  rx[PORT].afc_due := true;
  hib := RESTORE;
  progress();
endrule;

rule "restore done"
  hib = RESTORE & !tx[PORT].replay
==>
begin
  hib := UNPARK;
  progress();
endrule;

rule "unpark"
  hib = UNPARK
==>
begin
  tx[PORT].queued := tx[PORT].queued + parked;
  parked := 0;
  hib := ACTIVE;
  progress();
endrule;

-- We give the end of a run a move of its own, so that the verifier's
-- deadlock check catches every other state without one.
rule "every frame delivered"
  all_delivered()
==>
begin
endrule;
