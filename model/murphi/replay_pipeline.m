-- CONSTANTS

const
  N: 4;                 -- sequence numbers and retry words
  FRAMES: 5;            -- RETRY.Frame flits ahead of RETRY.Req and RETRY.Ack
  LIMIT: 11;            -- RETRY.Req at RX FIFO read data to first replayed flit written
  RX_FLITS: 5;          -- flits the peer sends
  NEW_FLITS: 3;         -- flits tx_pack offers
  TIMEOUTS: 1;

-- TYPES

type
  seq_t: 0..N-1;
  count_t: 0..N-1;
  frame_t: 0..FRAMES;
  age_t: 0..LIMIT + RX_FLITS;
  bubble_t: 0..RX_FLITS;

  input_t: enum { IDLE, SEQUENCED, CORRUPTED, CORRUPTED_REQUEST, RETRY_REQ, RETRY_ACK, RETRY_FRAME };
  remote_t: enum { REMOTE_IDLE, REMOTE_FRAMES, REMOTE_ACK, REMOTE_FIRST };
  local_t: enum { LOCAL_IDLE, LOCAL_SEND, LOCAL_WAIT };
  write_t: enum { NONE, REMOTE_FRAME, ACK, FIRST_REPLAY, LOCAL_FRAME, REQ, REPLAY, NEW };

  rx_flit_t: record
    kind: input_t;        -- CORRUPTED_REQUEST: bad CRC, looks like a RETRY.Req
    seq: seq_t;           -- RETRY.Req eseq, RETRY.Ack seq
    frees: boolean;       -- carries an ack for one retry word
  end;

  accept_t: record
    eseq: seq_t;
    discard: boolean;
  end;

  word_t: record
    number: seq_t;
    lap: boolean;         -- ghost
  end;

var
  -- RX stages, named by the edge that loads them
  rx_in: rx_flit_t;                                 -- 1
  lanes: rx_flit_t;                                 -- 2
  accept: accept_t;                                 -- 3
  start_local: boolean;                             -- 3
  request_valid: boolean;                           -- 3
  request: seq_t;

  -- retry_remote and its part of tx_mux
  remote: remote_t;
  remote_frames: frame_t;
  resume: boolean;                                  -- frame 1 interrupted a RETRY.Ack sequence
  empty: boolean;
  session: boolean;                                 -- 4
  read_pointer: seq_t;                              -- 4
  send_pointer: seq_t;
  flight: boolean;                                  -- read sampled, data at the macro output
  flight_word: word_t;
  held: boolean;                                    -- replay register
  held_word: word_t;

  -- retry_local
  local: local_t;
  local_frames: frame_t;
  local_finish: boolean;

  -- sender
  wr_ptr: seq_t;
  unacked: count_t;
  lap: boolean;                                     -- ghost
  word_lap: array [seq_t] of boolean;               -- ghost

  -- checks
  reference: accept_t;
  first_pending: boolean;
  age: age_t;
  bubbles: bubble_t;                                -- cycles lost to corrupted RETRY.Req look-alikes
  excused: boolean;                                 -- sequence restarted by an out-of-window request
  tx_next: word_t;
  frame_run: frame_t;

  rx_budget: 0..RX_FLITS;
  new_budget: 0..NEW_FLITS;
  timeout_budget: 0..TIMEOUTS;

-- FUNCTIONS

function oldest(): seq_t;
begin
  return (wr_ptr + N - unacked) % N;
end;

function next_word(w: word_t): word_t;
var n: word_t;
begin
  n.number := (w.number + 1) % N;
  n.lap := (n.number = 0) ? !w.lap : w.lap;
  return n;
end;

function stored(number: seq_t): word_t;
var w: word_t;
begin
  w.number := number;
  w.lap := word_lap[number];
  return w;
end;

-- Judge the flit at the CRC compare. The same procedure moves the reference,
-- which sees every flit in order with no pipeline between them.
procedure judge(var state: accept_t; flit: rx_flit_t; var start: boolean;
                var ack_taken: boolean; var accepted: boolean);
begin
  start := false;
  ack_taken := false;
  accepted := false;
  switch flit.kind
  case CORRUPTED, CORRUPTED_REQUEST:
    if !state.discard then
      state.discard := true;
      start := true;
    end;
  case SEQUENCED:
    if !state.discard then
      state.eseq := (state.eseq + 1) % N;
      accepted := true;
    end;
  case RETRY_ACK:
    if flit.seq = state.eseq then
      state.discard := false;
      ack_taken := true;
    elsif !state.discard then
      state.discard := true;
      start := true;
    end;
  end;
end;

procedure write_tx(kind: write_t; w: word_t);
begin
  if kind = NONE then
    return;
  end;

  if kind = REMOTE_FRAME | kind = LOCAL_FRAME then
    if frame_run < FRAMES then
      frame_run := frame_run + 1;
    end;
    return;
  end;

  if kind = REQ | kind = ACK then
    assert frame_run = FRAMES "RETRY.Req or RETRY.Ack without its frames";
  end;
  frame_run := 0;

  if kind = FIRST_REPLAY | kind = REPLAY | kind = NEW then
    assert w.number = tx_next.number & w.lap = tx_next.lap "replay stream out of order";
    tx_next := next_word(tx_next);
  end;
end;

-- CLOCK

procedure clock(input: rx_flit_t; timeout: boolean; offer: boolean);
var
  next_accept: accept_t;
  start: boolean;
  ack_taken: boolean;
  accepted: boolean;
  reference_start: boolean;
  reference_ack: boolean;
  reference_accepted: boolean;
  confirm: boolean;
  early: boolean;
  inside: boolean;
  request_empty: boolean;
  restart: boolean;
  window_error: boolean;
  offset: seq_t;
  local_now: local_t;
  write: write_t;
  word: word_t;
  take: boolean;
  capture: boolean;
  drop: boolean;
  issue: boolean;
begin
  -- WINDOW CHECK, CYCLE 3
  inside := false;
  request_empty := false;
  if request_valid then
    offset := (request + N - oldest()) % N;
    inside := offset <= unacked;
    request_empty := offset = unacked;
    if !inside then
      cover "request outside the window" true;
    end;
  end;
  restart := request_valid & inside;
  window_error := request_valid & !inside;

  -- CRC COMPARE AND DECODE, CYCLE 2
  next_accept := accept;
  start := false;
  ack_taken := false;
  accepted := false;
  if lanes.kind != IDLE then
    assert accept = reference "flit judged on stale accept state";
    judge(next_accept, lanes, start, ack_taken, accepted);
    judge(reference, lanes, reference_start, reference_ack, reference_accepted);
    if ack_taken & rx_in.kind = SEQUENCED then
      cover "flit right behind RETRY.Ack judged on the new state" true;
    end;
    if accepted & lanes.frees & unacked > 0 then
      unacked := unacked - 1;
    end;
  end;
  early := lanes.kind = RETRY_REQ | lanes.kind = CORRUPTED_REQUEST;
  confirm := lanes.kind = RETRY_REQ;

  -- RETRY_LOCAL
  local_now := local;
  if start_local | (timeout & local = LOCAL_WAIT & !ack_taken) then
    local_now := LOCAL_SEND;
    local_frames := 0;
    local_finish := false;
  end;
  if timeout & local = LOCAL_WAIT & early then
    cover "RETRY.Req at decode with a local retry timeout" true;
  end;

  -- An out-of-window request gives the cycles back to the RETRY.Ack sequence
  -- that its frame 1 interrupted, which starts again from frame 1.
  if window_error then
    remote := resume ? REMOTE_FRAMES : REMOTE_IDLE;
    remote_frames := 0;
    resume := false;
  end;

  -- TX_MUX
  write := NONE;
  undefine word;
  if early then
    if confirm then
      write := REMOTE_FRAME;
    end;
  elsif remote = REMOTE_FRAMES then
    write := REMOTE_FRAME;
  elsif remote = REMOTE_ACK then
    write := ACK;
  elsif remote = REMOTE_FIRST then
    if held then
      write := FIRST_REPLAY;
    end;
  elsif local_now = LOCAL_SEND then
    write := local_frames < FRAMES ? LOCAL_FRAME : REQ;
  elsif session & held then
    write := REPLAY;
  elsif offer & !session & remote = REMOTE_IDLE & unacked <= N - 2 then
    write := NEW;
    new_budget := new_budget - 1;
  end;
  if write = FIRST_REPLAY | write = REPLAY then
    word := held_word;
  end;
  if write = NEW then
    word_lap[wr_ptr] := lap;
    word := stored(wr_ptr);
  end;
  if (confirm | remote != REMOTE_IDLE) & local_now = LOCAL_SEND & local_frames > 0 then
    cover "RETRY.Ack sequence preempts a RETRY.Req sequence" true;
    local_frames := 0;
  end;

  -- READ PIPELINE
  -- A read issued at edge c is at the macro output after c and taken into the
  -- replay register at c+1, or dropped and issued again.
  take := write = FIRST_REPLAY | write = REPLAY;
  if restart then
    flight := false;
    undefine flight_word;
    held := false;
    undefine held_word;
    session := !request_empty;
    read_pointer := request;
    send_pointer := request;
    issue := false;
  else
    capture := flight & (!held | take);
    drop := flight & held & !take;
    if drop then
      cover "replay read dropped and issued again" true;
      read_pointer := flight_word.number;
    end;
    issue := session & read_pointer != wr_ptr & !drop;
    assert !(issue & write = NEW) "buffer port read and write in one cycle";
    if capture then
      held := true;
      held_word := flight_word;
    elsif take then
      held := false;
      undefine held_word;
    end;
    flight := issue;
    if issue then
      flight_word := stored(read_pointer);
      read_pointer := (read_pointer + 1) % N;
    else
      undefine flight_word;
    end;
    if take then
      send_pointer := (send_pointer + 1) % N;
      if send_pointer = wr_ptr then
        session := false;
      end;
    end;
  end;
  if !session then
    undefine read_pointer;
    undefine send_pointer;
  end;

  write_tx(write, word);

  -- SEQUENCE STATE
  switch write
  case REMOTE_FRAME:
    if confirm then
      resume := remote != REMOTE_IDLE;
      remote_frames := 1;
    else
      remote_frames := remote_frames + 1;
    end;
    remote := remote_frames = FRAMES ? REMOTE_ACK : REMOTE_FRAMES;
  case ACK:
    remote_frames := 0;
    remote := empty ? REMOTE_IDLE : REMOTE_FIRST;
  case FIRST_REPLAY:
    remote := REMOTE_IDLE;
  case LOCAL_FRAME:
    local_frames := local_frames + 1;
  case REQ:
    local_now := local_finish ? LOCAL_IDLE : LOCAL_WAIT;
    local_frames := 0;
    local_finish := false;
  case NEW:
    wr_ptr := (wr_ptr + 1) % N;
    if wr_ptr = 0 then
      lap := !lap;
    end;
    unacked := unacked + 1;
  end;
  if early & !confirm then
    cover "corrupted flit that looks like a RETRY.Req costs a cycle" true;
  end;

  -- A RETRY.Req sequence that has started is finished, with no timer after it.
  if ack_taken then
    if local_now = LOCAL_SEND & local_frames > 0 then
      local_finish := true;
    else
      local_now := LOCAL_IDLE;
      local_frames := 0;
    end;
  end;
  local := local_now;

  if restart then
    empty := request_empty;
    if empty then
      tx_next.number := wr_ptr;
      tx_next.lap := lap;
    else
      tx_next := stored(request);
      cover "replay of a full window" offset = 0 & wr_ptr = (request + N - 1) % N;
    end;
  end;

  -- LATENCY
  -- Each corrupted flit that looks like a RETRY.Req takes one write cycle, so
  -- the limit holds with at most two of them while the first replayed flit is
  -- due. A RETRY.Req outside the window that interrupts the sequence restarts
  -- it, and no limit is checked then.
  if restart then
    first_pending := !empty;
    age := 4;
    bubbles := (early & !confirm) ? 1 : 0;
    excused := false;
  elsif first_pending then
    if early & !confirm then
      bubbles := bubbles + 1;
    end;
    if window_error then
      excused := true;
    end;
    assert excused | age < LIMIT + (bubbles > 2 ? bubbles - 2 : 0) "first replayed flit later than the limit";
    if age < LIMIT + RX_FLITS then
      age := age + 1;
    end;
  end;
  if write = FIRST_REPLAY then
    assert first_pending "first replayed flit without a request";
    first_pending := false;
    if age = 9 then
      cover "first replayed flit in cycle 9" true;
    end;
    if age = LIMIT & !excused then
      cover "first replayed flit in cycle 11" true;
    end;
  end;
  if !first_pending then
    age := 0;
    bubbles := 0;
    excused := false;
  end;

  -- RX SHIFT
  accept := next_accept;
  start_local := start;
  request_valid := confirm;
  if confirm then
    request := lanes.seq;
  else
    undefine request;
  end;
  lanes := rx_in;
  rx_in := input;
end;

-- START

startstate "idle link"
begin
  undefine rx_in;
  rx_in.kind := IDLE;
  undefine lanes;
  lanes.kind := IDLE;
  accept.eseq := 0;
  accept.discard := false;
  reference := accept;
  start_local := false;
  request_valid := false;
  undefine request;

  remote := REMOTE_IDLE;
  remote_frames := 0;
  resume := false;
  empty := false;
  session := false;
  undefine read_pointer;
  undefine send_pointer;
  flight := false;
  undefine flight_word;
  held := false;
  undefine held_word;

  local := LOCAL_IDLE;
  local_frames := 0;
  local_finish := false;

  wr_ptr := 0;
  unacked := 0;
  lap := false;
  for i: seq_t do
    word_lap[i] := false;
  end;

  first_pending := false;
  age := 0;
  bubbles := 0;
  excused := false;
  tx_next.number := 0;
  tx_next.lap := false;
  frame_run := 0;

  rx_budget := RX_FLITS;
  new_budget := NEW_FLITS;
  timeout_budget := TIMEOUTS;
end;

-- RULES

ruleset kind: input_t; seq: seq_t; frees: boolean; timeout: boolean; offer: boolean do
  rule "clock"
    (kind = IDLE | rx_budget > 0)
    & (seq = 0 | kind = RETRY_REQ | kind = RETRY_ACK)
    & (!frees | kind = SEQUENCED)
    & (!timeout | (timeout_budget > 0 & local = LOCAL_WAIT))
    & (!offer | new_budget > 0)
  ==>
  var input: rx_flit_t;
  begin
    undefine input;
    input.kind := kind;
    if kind = RETRY_REQ | kind = RETRY_ACK then
      input.seq := seq;
    end;
    if kind = SEQUENCED then
      input.frees := frees;
    end;
    if kind != IDLE then
      rx_budget := rx_budget - 1;
    end;
    if timeout then
      timeout_budget := timeout_budget - 1;
    end;
    clock(input, timeout, offer);
  end;
end;

-- PROPERTIES

invariant "discard only while a request is open"
  accept.discard = ((local = LOCAL_SEND & !local_finish) | local = LOCAL_WAIT | start_local);
